#!/usr/bin/env python3
# usage: scripts/kit_models.py OUTPUT.v [--groups SEQ ...] [--flavors L R SL]
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--groups", nargs="+", default=["AO", "INVBUF", "OA", "SEQ", "SIMPLE"])
parser.add_argument("--flavors", nargs="+", default=["L", "R", "SL"])
arguments = parser.parse_args()

folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
primitives, modules = {}, []
for group in arguments.groups:
    files = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if len(files) != 1:
        print(f"kit_models: cannot run: {len(files)} model files of {group} in {folder}")
        sys.exit(2)
    text = open(files[0]).read()
    for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(found[1], found[0])
    modules += re.findall(r"^module\s+\w+.*?^endmodule", text, re.M | re.S)

# The models take their inputs through the delayed nets of their timing checks,
# which only some Icarus versions drive. Without the specify block, each delayed
# net is assigned its port.
plain = []
for module in modules:
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)[1].replace(" ", "").split(",")
    module = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", module, flags=re.M | re.S)
    delayed = [port for port in ports if re.search(rf"\bdelayed_{port}\b", module)]
    assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
    plain.append(re.sub(r"^endmodule", assigns + "endmodule", module, flags=re.M))

# The kit ships models for RVT alone, and every flavor has the same function.
with open(arguments.output, "w") as stream:
    stream.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    for flavor in arguments.flavors:
        stream.write("\n".join(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") for module in plain) + "\n")
