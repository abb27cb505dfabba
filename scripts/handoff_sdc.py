#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff import configured  # noqa: E402

HELPER = "source /opt/signoff/sdc.tcl"
BRANCH = re.compile(r"^if \{(!?)\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$")
CALL = re.compile(r"\[at_mean_arrival (\w+)\]")
COMMAND = re.compile(r"(?<!\\)\[\s*([A-Za-z_:][\w:]*)")

# commands that a chip team's timer has without the sign-off's helper
KNOWN = {
    "all_clocks", "all_inputs", "all_outputs", "create_clock", "create_generated_clock", "get_cells", "get_clocks",
    "get_lib_cells", "get_nets", "get_pins", "get_ports", "set_case_analysis", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_disable_timing", "set_driving_cell", "set_false_path", "set_input_delay",
    "set_load", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_timing_derate",
    "expr", "for", "foreach", "if", "incr", "info", "lappend", "list", "lmap", "set", "string",
}


class Unrecognised(Exception):
    pass


def kit_libs(tag):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for name in (f"AO_{flavor}_{tag}_nldm_211120.lib.gz", f"INVBUF_{flavor}_{tag}_nldm_220122.lib.gz",
                     f"OA_{flavor}_{tag}_nldm_211120.lib.gz", f"SIMPLE_{flavor}_{tag}_nldm_211120.lib.gz",
                     f"SEQ_{flavor}_{tag}_nldm_220123.lib"):
            libs.append(os.path.join(folder, f"asap7sc7p5t_{name}"))
    return libs


def corner_libs(level):
    libs = {corner: kit_libs(tag) for corner, tag in (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))}
    if level == "cqm_top":
        files = configured("cqm_top")
        for corner in libs:
            libs[corner].append(files[f"bank.{corner}.lib"])
    else:
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        for corner in libs:
            libs[corner] += [f"{folder}/fakeram_256x64.lib", f"{folder}/fakeram7_256x34.lib"]
    for path in sum(libs.values(), []):
        if not os.path.isfile(path):
            raise Unrecognised(f"{path} is missing")
    return libs


def resolve(options, work):
    answers = os.path.join(work, f"{options.level}.{options.mode}.answers")
    log = os.path.join(work, f"{options.level}.{options.mode}.log")
    if os.path.exists(answers):
        os.remove(answers)
    env = dict(os.environ, SDC_SOURCE=options.source, SDC_MODE=options.mode, SDC_ODB=options.odb,
               SDC_SPEF=options.spef, SDC_RESOLVED=answers)
    for corner, files in corner_libs(options.level).items():
        env[f"SDC_LIBS_{corner.upper()}"] = " ".join(files)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
    status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script, "-log", log],
                            env=env, stdout=subprocess.DEVNULL).returncode
    if status != 0 or not os.path.isfile(answers):
        raise Unrecognised(f"the session on {options.odb} failed (exit {status}), see {log}")
    with open(answers) as stream:
        return [tuple(line.split()) for line in stream if line.strip()]


def block(lines, start):
    """The lines of an if block's two branches, and the index after its closing brace."""
    taken, other, depth, index = [], [], 1, start + 1
    branch = taken
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if depth == 1 and stripped == "}":
            return taken, other, index + 1
        if depth == 1 and stripped == "} else {":
            branch = other
        else:
            if not stripped.startswith("#"):
                depth += stripped.count("{") - stripped.count("}")
            branch.append(line[2:] if line.startswith("  ") else line)
        index += 1
    raise Unrecognised(f"line {start + 1}: the if block has no end")


def rewrite(text, answers, note):
    lines = text.splitlines()
    out, calls, branches, index = [], iter(answers), 0, 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        number = index + 1
        index += 1
        if stripped.startswith("#") or not stripped:
            out.append(line)
            continue

        # the mode branches, taken as sign-off takes them
        match = BRANCH.match(stripped)
        if match:
            inside, outside, index = block(lines, index - 1)
            lines[index:index] = outside if match.group(1) else inside
            branches += 1
            continue
        if "::env" in line:
            raise Unrecognised(f"line {number} reads the environment: {stripped}")

        if stripped == HELPER:
            out.extend(note)
            continue
        if re.match(r"source\b", stripped) or "[source" in stripped:
            raise Unrecognised(f"line {number} sources a file: {stripped}")

        def answer(call):
            clock, *pin = next(calls, (None,))
            if clock != call.group(1) or not pin or not pin[0]:
                raise Unrecognised(f"line {number}: no reference pin for at_mean_arrival {call.group(1)}")
            return f"[list -clock {clock} -reference_pin [get_pins {{{pin[0]}}}]]"
        line = CALL.sub(answer, line)

        words = [stripped.split()[0]] + COMMAND.findall(line)
        unknown = [word for word in words if word not in KNOWN and not word.startswith(("}", "{", "$"))]
        if unknown:
            raise Unrecognised(f"line {number} calls {unknown[0]}, which the hand-off does not define: {stripped}")
        out.append(line)
    if next(calls, None) is not None:
        raise Unrecognised("the session answered more at_mean_arrival calls than the file holds")
    return "\n".join(out) + "\n", branches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("cqm_top", "cqm_bank"))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the committed SDC, as sign-off reads it")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    try:
        for path in (options.source, options.odb, options.spef):
            if not os.path.isfile(path):
                raise Unrecognised(f"{path} is missing")
        with open(options.source) as stream:
            text = stream.read()
        # every line is judged before the database is read
        rewrite(text, [(clock, "unresolved") for clock in CALL.findall(text)], [])
        answers = resolve(options, options.work) if CALL.search(text) else []
        pins = ", ".join(f"{clock} at {pin}" for clock, pin in answers)
        note = [
            "# Reference pins of the port budgets, resolved by make handoff (scripts/handoff_sdc.py) on the",
            "# routed database with the flow's extracted parasitics and propagated clocks. Each is the clock",
            "# pin of the register nearest the clock's mean arrival at SS, TT and FF together, by the",
            "# sign-off's mean-arrival rule:",
        ] + [f"#   {clock}: {pin}" for clock, pin in answers]
        resolved, branches = rewrite(text, answers, note)
    except Unrecognised as problem:
        print(f"FAIL sdc: {options.source}: {problem}")
        return 1

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out + ".part", "w") as stream:
        stream.write(resolved)
    os.replace(options.out + ".part", options.out)
    summary = {"source": options.source, "answers": answers, "branches": branches}
    with open(os.path.join(options.work, f"{options.level}.{options.mode}.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"handoff_sdc: {options.out} from {options.source}: {pins or 'no at_mean_arrival'}; "
          f"{branches} SIGNOFF_MODE branches taken as in sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
