include = "signoff/cqm_bank.limits.toml"
design = "designs/cqm_bank.json"

[files]
synth = "build/cqm_bank/results/asap7/cqm_bank/base/1_2_yosys.v"
odb = "build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb"
gds = "build/cqm_bank/results/asap7/cqm_bank/base/6_final.gds"

# SRAMs, with behavioral models that replace a word on write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/cqm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cqm_bank.shift.sdc"]

# port budgets, the top's side taking the larger share of each registered hop
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan flip-flops are swapped in after floorplanning and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the back end"

# bits between the widest entry and the status bits of a read result read 0 in every read form
[[allow]]
what = "constant_output"
names = ["cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]"]
reason = "a port entry is 27 bits and a flow entry 26, and bits 27 to 29 of every read result are 0 (Kokand-CQM interface, Register map)"
