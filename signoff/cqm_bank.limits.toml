# cqm_bank: one credit-lookup bank, hardened once and placed eight times
kind = "block"
kit = "asap7"

# planned 22,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 44000

[limits]
# 3% static drop per rail, shared as 1% inside the bank and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, at one read per cycle
[power.macro_mw]
fakeram_256x64 = 1.1
fakeram7_256x34 = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 100.44 x 145.26 um, which standard cells, taps and
# macros fill to 52% at the routed stage; the bounds allow less than one row either way
[[goal]]
figure = "die_area_um2"
min = 14580
max = 14600
