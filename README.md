# Kokand-CQM

Kokand-CQM is the credit-to-queue mapping unit of a VOQ egress scheduler core, built for ASAP7 at 1.0625 GHz (941 ps). It takes up to eight scheduler credits per cycle on eight lanes, sorts them into eight banks by flow, coalesces credits of pending flows, looks each flow up in a flow table and a system-port table (SRAMs with SEC-DED), and sends one 32-bit credit message per bank per cycle to the fabric transmit block. The top level `cqm_top` is an L-shaped block with eight copies of the hardened partition `cqm_bank`. Both levels pass their full sign-off runs: `cqm_bank` (SIGNOFF PASS, bank route run 8) and `cqm_top`, routed to GDS against the bank's views (SIGNOFF PASS, top run 8, 29 checks passed). The sign-off's drc runs its deck on a sample of windows (363 of the top's 1,815). `make signoff` from a clean checkout of c78334f rebuilt both levels to GDS, signed both off with run 8's figures and ran the project's own checks (runs/release.rst).

![cqm_top after detailed routing, top run 8](runs/pictures/cqm_top_route.png)

The eight banks stand above and below the spine, which holds the ingress, the concentrators, the spine registers and the register block. The southeast notch belongs to the transmit block.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Latency, credit to message, every bank | at most 15, equal for all | 14 for every bank | bench `test=workload`, commit 0aae801 |
| Throughput, spread over banks | 8.0 credits per cycle | 8.0 | bench `test=workload`, commit 0aae801 |
| Throughput, one hot bank | 4.0 credits per cycle | 4.0 | bench `test=workload`, commit 0aae801 |
| Core clock, bank routed | 941 ps | setup +9.3 ps at SS, hold +7.5 ps at FF, sign-off with extracted parasitics | `signoff run signoff/cqm_bank.toml --record`, bank route run 8, a211612 |
| Core clock, top routed | 941 ps | setup and hold met in sign-off's slack check, every mode at SS, TT and FF with extracted parasitics (setup +58.4 ps, hold +4.5 ps); flow's final report the same; clock slew 33.1 ps at TT against 60 | `signoff run signoff/cqm_top.toml --record`, top run 8, 95d913e and 57d6e30, runs/cqm_top_route.rst |
| Cells per bank | about 22,000 | 21,754 after synthesis, 21,297 placed | runs/cqm_bank_depth.rst |
| Top's own cells | about 16,000 | 29,691 placed (top placement run 9); 35,078 routed, 3,731 of them hold buffers (top run 8) | top placement run 9, top run 8 |
| SLVT share | at most 28% | bank 25.8%, top 24.8%, whole design 25.7% (routed) | `make vt-mix` on bank route run 8 and top run 8 |
| Bank utilization | 52% at the routed stage | 52.0% routed (die 100.44 x 145.26 um, 14,590 um2) | bank route runs 7 and 8, runs/cqm_bank_route.rst |
| Top channels | at most 12 um | 7.992 um (lower row), 9.960 to 10.008 um (upper row) | `make top-check-floorplan`, top run 8 |
| Mutants, top and bank | 26 of 30 and 14 of 20 | top 30 and 19 (survivor: the command-data load condition, proved to change no table write by `make formal-command-hold`); bank 28 and 19 | `signoff run --only lock,design,bench,mutants,coverage` at both levels, bench of b500e61 |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.34% VDD, 0.51% VSS (pins as sources); top 1.67% VDD, 1.33% VSS (M9 bump sites as sources); both levels added 2.01% VDD, 1.84% VSS | bank route run 8 and top run 8 sign-off, `make ir-sum` |
| Setup and hold with parasitics, every mode and corner | no negative slack | sign-off's slack check passes at both levels; flat timing across both levels passes in func and shift at SS and FF (setup +9.3 ps at SS, hold +4.5 ps at FF, top run 8) | bank run 8, top run 8, `make flat-timing` |
| DRC and LVS | clean | bank passes sign-off's drc (the command's sampled windows) and lvs; top run 8 passes lvs, routing and drc on the command's 363 sampled windows; its detailed route ended with no violation | bank route run 8, top run 8 sign-off |

Figures marked as placed rest on placement parasitics and an ideal clock, and the top's on a model of the bank built from its port budgets. The SRAMs have a typical-only timing view, so every figure that crosses an SRAM is an estimate with a 10% derate.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout, and SymbiYosys (`sby`) with Yices for the project's one proof. `.ci/run` installs the Debian packages that the scripts use.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, the mutant draw and coverage of both levels through `signoff run --only lock,design,bench,mutants,coverage`, takes the bank through placement and the top through synthesis, runs `signoff run --early` on both levels, holds the placed bank to the floorplan and placement rules, runs the four-state reset check and the proof on the command-data register (`make formal-command-hold`); each project rule is also run on a spoilt input, where it must fail. `.ci/run` calls it. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level bench through `signoff` |
| `make bank-synth`, `bank-floorplan`, `bank-place` | the bank's flow stages, in build/cqm_bank |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's flow stages, in build/flow_top and build/cqm_top, at `TOP_NUM_CORES` threads (14, as top run 8) |
| `make top-eco` | the top's last repairs on the finished database (flow variant `eco` in build/flow_top): hold by threshold-voltage swaps, written without a route when nothing else is left (top run 8), else slew and hold repair by buffering and a reroute, which has not finished on any database yet; its final report and GDS are copied over build/cqm_top/final.* (doc/integration.rst) |
| `make bank-cts` to `bank-final`, `bank-views` | the bank's back end, its abstract (M6 open in the 1.152 um along the pin edge, after a check of the routed bank), GDS and one Liberty view a corner |
| `make bank-pin-strip-bad`, `top-leaf-split-test` | the abstract's strip check on a strip that the bank's own M6 enters (must fail), and the clock tree's leaf split run again on the built tree at 30 um |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each and the project's own checks (3 hours 59 minutes in the release run, runs/release.rst; outside CI) |
| `make bank-early`, `top-early` | `signoff run --early` on the placed database or netlist |
| `make bank-check-floorplan`, `top-check-floorplan`, `bank-check-placed` | the project's floorplan and placement rules, and their failing cases |
| `make bank-picture`, `top-picture`, `bank-route-picture`, `top-route-picture` | the layout pictures under runs/pictures |
| `make checks`, `checks-final`, `checks-bad` | the project's own checks (doc/verification.rst) |
| `make formal-command-hold`, `formal-command-hold-bad` | the proof that the command-data register's load condition changes no table write, and its spoilt register block, on which it must fail |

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

Done: the specification, interface and design review (doc/), the RTL of both levels with the coalescing-buffer depth set to 46 from the cell counts, the bench with the workload figures and both mutant bars met, coverage in CI, the routed and signed-off bank with its abstract, GDS and Liberty views, and the top routed to GDS against them with the plan's clock trunk and signed off (top run 8).

Signed off, and open items:

- `cqm_bank` passes `signoff run signoff/cqm_bank.toml` (bank route run 8, runs/cqm_bank_route.rst, figures in runs/signoff.csv).
- `cqm_top` (top run 8, runs/cqm_top_route.rst): `signoff run signoff/cqm_top.toml --record -j 12` printed `SIGNOFF PASS cqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record` (28 minutes), with signoff/pending empty. Against top run 7: the router ends with no violation (run 7: 5 shorts on M6 against the banks' abstracts), since the bank's abstract leaves M6 open in the 1.152 um along its pin edge, where nets into bank pins turn; the clock slew at TT is 33.1 ps against 60 (run 7: 67 ps at the far end of a 153 um leaf; the tree step now splits a leaf beyond 50 um, and run 8's needed none). Setup +58.4 ps, hold +4.5 ps, static drop 1.67% VDD and 1.33% VSS, 307.5 mW.
- Hold at FF read -3.8 ps after the route of run 8. The ECO stage's buffering repair could not be routed (the incremental router stopped with `DRT-1231`), and the stage now swaps cells to a slower threshold voltage first: 14 flip-flops went from LVT to RVT, with no cell moved and no wire changed. One endpoint stays under the stage's 5 ps margin, at +4.51 ps. The buffering and rerouting steps of the stage have not finished on any database.
- `make signoff` from a clean clone of c78334f ran to its end in 3 hours 59 minutes (runs/release.rst): `SIGNOFF PASS cqm_bank: 27 passed` and `SIGNOFF PASS cqm_top: 29 passed`, with every figure of bank route run 8 and top run 8 (the router's violation counts by pass, the ECO's 14 swaps, setup +58.4 ps and hold +4.5 ps, 307.5 mW), and all 13 of its steps passed, the project's own checks included. The bench changed after it (b500e61); with that bench, bench, gatesim, coverage and the mutant draw pass at both levels on its databases.
- The project's own checks on top run 8 and bank route run 8: Vt mix passes (25.7% SLVT overall); flat timing with the flow's parasitics passes in func and shift at SS and FF (setup +9.3 ps at SS, inside a bank; hold +4.5 ps at FF), and its unannotated-driver rule fails on spoilt parasitics as it must; the IR sum of both levels passes (VDD 2.01%, VSS 1.84%); the top floorplan and scan rules pass on run 8's placement and fail on the spoilt copy (run 5b); the shift simulation passes on all 37 chains of run 8's routed netlists; the abstract's strip check fails on a 1.3 um strip as it must, and the leaf split test passes on run 8's tree.
- The top's own cell count (35,078 routed in top run 8, 3,731 of them hold buffers) is over the plan's estimate of 16,000; the specification's limit applies to the synthesized netlist, which passes.
- The flow extracts one set of parasitics a level, which both corners of the flat timing read; the sign-off extracts its own.
