# Kokand-CQM

Kokand-CQM is the credit-to-queue mapping unit of a VOQ egress scheduler core, built for ASAP7 at 1.0625 GHz (941 ps). It takes up to eight scheduler credits per cycle on eight lanes, sorts them into eight banks by flow, coalesces credits of pending flows, looks each flow up in a flow table and a system-port table (SRAMs with SEC-DED), and sends one 32-bit credit message per bank per cycle to the fabric transmit block. The top level `cqm_top` is an L-shaped block with eight copies of the hardened partition `cqm_bank`. The design is not signed off yet: `cqm_bank` is routed and passes its full sign-off run (SIGNOFF PASS, bank route run 7); `cqm_top` is placed and clock-tree built against the bank's views, and its global route still overflows.

![cqm_top after detailed placement](runs/pictures/cqm_top_place.png)

The eight banks stand above and below the spine, which holds the ingress, the concentrators, the spine registers and the register block. The southeast notch belongs to the transmit block.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, credit to message, every bank | at most 15, equal for all | 14 for every bank | bench `test=workload`, commit 0aae801 |
| Throughput, spread over banks | 8.0 credits per cycle | 8.0 | bench `test=workload`, commit 0aae801 |
| Throughput, one hot bank | 4.0 credits per cycle | 4.0 | bench `test=workload`, commit 0aae801 |
| Core clock, bank routed | 941 ps | setup +7.1 ps at SS, hold +7.6 ps at FF, sign-off with extracted parasitics | `signoff run signoff/cqm_bank.toml --record`, bank route run 7, 7f6336b |
| Core clock at SS, top | 941 ps | +20.9 ps setup, +9.8 ps hold after the clock tree (placement parasitics, bank's own views) | top run 1, runs/cqm_top_route.rst |
| Cells per bank | about 22,000 | 21,754 after synthesis, 21,297 placed | runs/cqm_bank_depth.rst |
| Top's own cells | about 16,000 | 29,691 placed | top placement run 9 |
| SLVT share | at most 28% | bank 25.1%, top 22.7%, whole design 24.7% (placed) | `make vt-mix` on the placed databases of 0aae801 and 1b080cc |
| Bank utilization | 52% at the routed stage | 52.0% routed (die 100.44 x 145.26 um, 14,590 um2) | bank route run 7, runs/cqm_bank_route.rst |
| Mutants, top and bank | 26 of 30 and 14 of 20 | top 28 and 18, bank 28 and 19 | `signoff run --only mutants`, bench of 21795b1 |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.36% (pins as sources); top not run | bank route run 7 sign-off |
| Setup and hold with parasitics, every mode and corner | no negative slack | not run | |
| DRC and LVS | clean | bank passes sign-off's drc (36 of 165 windows, the command's sampling) and lvs; top not run | bank route run 7 sign-off |

Figures marked as placed rest on placement parasitics and an ideal clock, and the top's on a model of the bank built from its port budgets. The SRAMs have a typical-only timing view, so every figure that crosses an SRAM is an estimate with a 10% derate.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, and KLayout. `.ci/run` installs the Debian packages that the scripts use.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench and the mutant draw of both levels through `signoff run --only lock,design,bench,mutants`, takes the bank through placement and the top through synthesis, runs `signoff run --early` on both levels, holds the placed bank to the floorplan and placement rules, and runs the four-state reset check; each project rule is also run on a spoilt input, where it must fail. `.ci/run` calls it. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level bench through `signoff` |
| `make bank-synth`, `bank-floorplan`, `bank-place` | the bank's flow stages, in build/cqm_bank |
| `make top-synth`, `top-floorplan`, `top-place` | the top's flow stages, in build/flow_top and build/cqm_top |
| `make bank-early`, `top-early` | `signoff run --early` on the placed database or netlist |
| `make bank-check-floorplan`, `top-check-floorplan`, `bank-check-placed` | the project's floorplan and placement rules, and their failing cases |
| `make bank-picture`, `top-picture` | the layout pictures under runs/pictures |
| `make checks`, `checks-final`, `checks-bad` | the project's own checks (doc/verification.rst) |

`build/` holds every result and may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | behavioural models of the two SRAM macros |
| model/ | the reference model used by the bench |
| tb/ | the self-checking top-level bench |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks of each level, and shared hooks |
| signoff/ | sign-off configuration and the locked limits of each level |
| designs/, design.json | design descriptions of the bank and the top |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
| scripts/, tests/ | the project's own checks and their test inputs |

## Status

Done: the specification, interface and design review (doc/), the RTL of both levels with the coalescing-buffer depth set to 46 from the cell counts, the bench with the workload figures and both mutant bars met, both levels placed at 941 ps, the early sign-off of both levels, and the project's own checks for reset, Vt mix, scan shift, flat timing and IR.

Open, and not signed off:

- The bank is routed, streamed to GDS, has its abstract and one Liberty view per corner (each written in a session of its own), and passes `signoff run signoff/cqm_bank.toml` (runs/cqm_bank_route.rst, figures in runs/signoff.csv).
- The top is not routed: run 1 against the bank's views stitched the top's five chains and built the clock tree, but the tree's insertion delay is about 740 ps with 5,710 hold buffers, and global route left 352 overflows on M4 in one gcell row across the upper banks (runs/cqm_top_route.rst). The plan's clock trunk is not built. No sign-off run of the top has been made, so no check beyond lock, design, bench, mutants and the early checks has a verdict there.
- Static drop sources of the top are its M9 bump sites (signoff/cqm_top.bumps.toml, generated by `make top-bumps`); not yet run.
- The flat timing of both levels with extracted parasitics, the IR sum and the top's shift simulation need the routed top. `make signoff` (every level from a clean checkout) does not exist yet. The flat-timing estimate on the placed netlists shows -8.0 ps of hold at FF on the flow-table write enables, before any hold repair.
- The top's own cell count (29,691 placed) is over the plan's estimate of 16,000, mostly in the 64 lane FIFOs, and within the ceiling of 48,000 that the specification's limit allows after synthesis.
- Coverage is not run yet; it joins CI at RTL freeze.
