include = ["signoff/cqm_top.limits.toml", "signoff/cqm_top.bumps.toml"]
design = "design.json"

# the bank's views come from its own build, its sign-off from its own run, and the top's
# layout from make top-eco; -D bank=, bank_run= or top=FOLDER points at others
[vars]
bank = "build/cqm_bank/results/asap7/cqm_bank/base"
bank_run = "build/signoff/cqm_bank"
top = "build/cqm_top"

[files]
synth = "build/cqm_top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[macro]]
name = "cqm_bank"
lef = "$bank/cqm_bank.lef"
gds = "$bank/cqm_bank.gds"
report = "$bank_run/report.json"
lib = { slow = "$bank/cqm_bank_slow.lib", typical = "$bank/cqm_bank_typ.lib", fast = "$bank/cqm_bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_top.shift.sdc"]

# port budgets that the locked limits leave open: scan ports carry nothing in the
# functional mode, and the shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["crd_valid", "crd_data", "crd_ready"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["msg_valid", "msg_data"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after floorplanning and are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "request level of the register port, held until done is seen, into a two-stage synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.done*"]
reason = "done level of the core side, held until the request level falls, through a core reset too, into a two-stage synchronizer in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_wr*", "u_reg_port.access_addr*", "u_reg_port.access_wdata*"]
reason = "address, direction and data captured with the request and held while its level is high; the core side takes them once the synchronized level is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data*"]
reason = "read data loaded no later than done rises and held until the next access, through a core reset too, since no access starts in reset; reg_rdata takes it once the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously at the pin, into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register-port reset, asserted asynchronously at the pin, into its reset synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest table entry that a write carries is the port entry of 27 data bits; the upper bits of the 32-bit write data are ignored, as the interface states"

[[allow]]
what = "constant_output"
names = ["reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]"]
reason = "no table entry, counter or control register has a field in bits 27 to 29, which read as zero, as the interface states"
