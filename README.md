# Kokand-CQM

Kokand-CQM is the credit-to-queue mapping unit of a VOQ egress scheduler core, built for ASAP7 at 1.0625 GHz (941 ps). It takes up to eight scheduler credits per cycle on eight lanes, sorts them into eight banks by flow, coalesces credits of pending flows, looks each flow up in a flow table and a system-port table (SRAMs with SEC-DED), and sends one 32-bit credit message per bank per cycle to the fabric transmit block. The top level `cqm_top` is an L-shaped block of 545 by 325 um with eight copies of the hardened partition `cqm_bank` (100.44 by 145.26 um, eight SRAMs each). The southeast notch belongs to the transmit block.

![cqm_top after detailed routing, top run 12](runs/pictures/cqm_top_route.png)

The eight banks stand above and below the spine, which holds the ingress, the concentrators, the spine registers and the register block.

## Release

Since release 1.1 the register block no longer runs a finished access again after a short core reset, and the shift mode of both levels times `scan_en` (Kokand-CQM specification, Register block and Resets; commit bb7ce6c). The top's global-route stage now makes its repairs itself and routes the whole top again after them (cd8e7f0). Both levels are signed off with these changes, built one stage at a time in a working build folder (runs/release.rst, Build of bb7ce6c). This build of cd8e7f0 is not a release: `make signoff` from a fresh clone has not run for it.

- Bank: rebuilt to the same layout as release 1.1. `SIGNOFF PASS cqm_bank: 28 passed` (`--record`) and `SIGNOFF PASS cqm_bank: 29 passed` (`--release`). `scan_en` meets +3.354 ns of setup slack at SS.
- Top (top run 12): routed with no violation. The ECO stage found no slew miss and repaired hold by 11 threshold-voltage swaps, with no cell added and no route. `SIGNOFF PASS cqm_top: 29 passed` (`--record`) and `SIGNOFF PASS cqm_top: 30 passed` (`--release`). `scan_en` meets +4.713 ns of setup slack at SS.
- The project's own checks passed on both final databases, flat timing across both levels among them. `make handoff` wrote the hand-off from the recorded runs' databases, and `make chip-trial` placed both cores from it, in R0 and MY, as for release 1.1.

The ECO stage (`flow/top/eco.tcl`) decides from the database which of its branches a build needs. This build took the swaps alone: its slew repair found no pin outside the margin, and the buffering branch, which routes the whole top again, was not needed. Both last made a change in release 1.1's build of 5bbc26d (one slew buffer, then the whole top routed again), and they stay in the stage for any build that leaves a slew miss or hold that swaps cannot mend. No script or patch of the tree serves the old layout alone: the grid trim at bank 7 (`flow/top/pdn_trim.tcl`) removed the same 13 vias on this floorplan.

The table below gives the figures of this build; release 1.1's are in runs/release.rst.

Release 1.1 is commit 5bbc26d. It places the block a second time, in MY, for the second scheduler core, from the hand-off alone. Both levels are signed off under the release bars. `make signoff` ran from a clean clone of that commit, with an empty build folder, and finished all 18 of its steps in 5 hours 31 minutes (runs/release.rst, Release 1.1):

- `--record`: `SIGNOFF PASS cqm_bank: 27 passed` and `SIGNOFF PASS cqm_top: 28 passed`.
- `--release`: `SIGNOFF PASS cqm_bank: 28 passed` and `SIGNOFF PASS cqm_top: 29 passed`.
- The project's own checks passed, `make handoff` wrote the hand-off with the top's abstract, Liberty models and self-contained SDC files (runs/handoff.rst), and `make chip-trial` placed both cores from it (runs/chip_trial.rst).

What release 1.1 changed against release 1.0:

- The notch's north-edge pins are on M7 like the north edge's, so every vertical pin lies on the kit's M7 tracks in R0 and in MY. The M9 straps put VDD half a pitch from VSS, and the bump columns of each rail stand every 32.4 um with VSS columns halfway between VDD columns (115 VDD and 94 VSS sites). The mirrored pattern is then a shift of itself.
- `make handoff` adds the top's abstract (L outline, notch free, `SYMMETRY Y`), its Liberty model at SS, TT and FF, the bump sites, and SDC files that source nothing outside the hand-off, each read back by an OpenROAD session with only the kit and the hand-off.
- `make chip-trial` places both cores on the kit's tracks with one bump array and checks pins, bump sites and overlap, and `make insertion-delay` measures the clock arrivals that the chip must meet. Both join `make signoff`.
- The egress channel keeps a fifth of its M3 capacity at global routing, the grid drops V8 cuts that would stick out of an M9 strap, and the ECO stage repairs slew before its threshold-voltage swaps.

Two earlier builds of release 1.1 candidates did not pass: e8f97d2 stopped in the ECO stage on three slew misses, and be0e589 failed the top's drc on 13 V8 cuts at bank 7 (runs/release.rst).

Release 1.0 is commit 97350c0, signed off for one core in R0 (`SIGNOFF PASS cqm_bank: 28 passed`, `SIGNOFF PASS cqm_top: 29 passed` under `--release`). It cannot be placed in MY.

signoff/pending is empty. What remains open is listed below.

The RTL was frozen at commit 30e13a2, with the bank's outline, which the bank's limits now carry as a goal. A later RTL change needs a reason from a report, a review or a failing test (Kokand-CQM specification). The one since is the register block's in bb7ce6c, for the core-reset case that `test=reset_core` now sweeps.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Latency, credit to message, every bank | at most 15, equal for all | 14 for every bank | bench `test=workload`; build of cd8e7f0, `--record` and `--release` at both levels |
| Throughput, spread over banks | 8.0 credits per cycle | 8.0 | as above |
| Throughput, one hot bank | 4.0 credits per cycle | 4.0 | as above |
| Core clock, bank routed | 941 ps | setup +9.339 ps at SS, hold +7.456 ps at FF, extracted parasitics; `scan_en` setup +3.354 ns at SS in the shift mode | build of cd8e7f0, bank `--release`; layout and figures equal to release 1.1, release 1.0 and bank route run 8 |
| Core clock, top routed | 941 ps | setup +29.324 ps at SS, hold +4.863 ps at FF, every mode at SS, TT and FF; `scan_en` setup +4.713 ns at SS in the shift mode; clock slew 29.2 ps at TT against 60 | build of cd8e7f0, top `--record`, top run 12 (release 1.1: +17.358 and +4.973 ps) |
| Bank outline | 14,580 to 14,600 um2, fixed at RTL freeze | 14,590 um2 (100.44 by 145.26 um) | sign-off goal `die_area_um2`, build of cd8e7f0 |
| Bank utilization | 52% at the routed stage | 52.03% of the 14,392 um2 core (cells, taps and macros) | `make bank-check-routed`, build of cd8e7f0 |
| Cells per bank | about 22,000 | 21,746 after synthesis | sign-off `synth_cells`, build of cd8e7f0 |
| Top's own cells | limit 32,000 after synthesis; planned size corrected to about 28,400 (Kokand-CQM specification, Sizes) | 28,656 after synthesis; 35,634 routed, of which 4,032 hold buffers and 1,229 clock-tree buffers | sign-off `synth_cells` and `make vt-mix`, build of cd8e7f0; the hold and clock-tree buffers from the flow's final count of top run 12 |
| SLVT share | at most 28% | bank 25.8%, top 23.6%, whole design 25.5% (routed) | `make vt-mix`, build of cd8e7f0 |
| Top channels | at most 12 um | 7.992 um (lower row), 9.960 to 10.008 um (upper row) | `make top-check-floorplan`, build of cd8e7f0 |
| Static IR drop | 3% per rail (1% bank, 2% top) | bank 0.344% VDD, 0.508% VSS (pins as sources); top 1.629% VDD, 1.443% VSS (M9 bump sites as sources); both levels added 1.973% VDD, 1.951% VSS | sign-off `ir` at both levels and `make ir-sum`, build of cd8e7f0 |
| Flat timing across both levels | no negative slack | func setup +9.3 ps at SS, hold +5.1 ps at FF; shift setup +308.2 ps at SS, hold +5.1 ps at FF, `scan_en` free | `make flat-timing`, build of cd8e7f0 |
| Mutants, bank | 26 of 30 and 14 of 20 | 29 and 19 (survivors 20 and 96 change only `msg_data` while `msg_valid` is low, which the interface leaves free; proved by `make formal-port-read-select` and `make formal-coalesce-entry`) | build of cd8e7f0, both bank runs |
| Mutants, top | 26 of 30 and 14 of 20 | 30 and 19 (survivor 93, the command-data load condition, proved to change no table write by `make formal-command-hold`) | build of cd8e7f0, top `--record` |
| DRC and LVS | clean | both levels pass sign-off's drc (36 of the bank's 165 windows, 363 of the top's 1,815, the command's sample) and lvs; the top's detailed route ends with no violation. Release 1.0 also passed with seeds 1 to 8 at the bank and 1 and 2 at the top; no other seed was drawn since | build of cd8e7f0, `--record` runs of both levels |

The SRAMs have a typical-only timing view, which every corner reads with a 10% derate, so every figure that crosses an SRAM is an estimate. The kit has one set of extraction rules, which every corner reads. The top is timed on the bank's Liberty views, and flat timing across both levels stands beside it.

## Open items

These are listed with their reasons in doc/verification.rst, doc/integration.rst and the run records.

- The build of cd8e7f0 was made one stage at a time in one working folder, and its first top detailed route was stopped and run again from the same global-route database; `make signoff` from a fresh clone has not run for it, so it is not a release.
- The core-reset sweep of `test=reset_core` starts at the core side's start edge and never reaches an injection-register write that is abandoned and acknowledged late (doc/verification.rst, Runs).
- The sign-off's drc checks the command's sample of windows (36 of the bank's 165, 363 of the top's 1,815). Eight more seeds at the bank and two at the top also passed on release 1.0's databases (none was drawn for release 1.1), but the draws overlap and the command does not say which windows each took, so windows that no draw took have not been run through the deck (runs/release.rst, Seeds of the drc sample).
- The bank's survivor 96 is proved by `make formal-coalesce-entry` in two parts, the coalescing buffer at its 46 entries and the lookup, for copies that power up in the same state. The step from the two parts to the bank's ports is argued in the harness, not checked on one model of the bank (doc/verification.rst, Mutants).
- The ECO stage's buffering branch routes the whole top again (80 minutes in release 1.1's build, for one slew buffer), because the incremental router stopped on untouched pins; why the router reads back spacing violations that the route did not report was not found.
- After any change of master on the extracted parasitics, the ECO stage's `repair_design` and `repair_timing` stop with EST-0104 (runs/cqm_top_route.rst, Run 9). The stage now repairs slew before its threshold-voltage swaps and, where the swaps leave hold under the margin, runs again with buffering alone. Release 1.1's build took the slew branch and needed no swap, and the build of cd8e7f0 took the swaps alone, so the branch that swaps and then buffers has run only in sessions cut off before the route (runs/cqm_top_eco.rst, Repairs after the swaps).
- Each SPEF in the hand-off is tied to its judged database only through the flow's result folders (runs/handoff.rst).
- The chip trial checks placement, tracks and bumps from the hand-off; no chip route to the pins of either core was run.
- The top's own cells exceed the earlier plan of 16,000, which the specification now corrects; the area recovery that its Sizes section names has not been tried.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module, and SymbiYosys (`sby`) with Yices for the project's two proofs. `.ci/run` installs the Debian packages that the scripts use.

## Use

The test command, which CI runs, is:

    make ci

It runs the bench, the mutant draw and coverage of both levels through `signoff run --only lock,design,bench,mutants,coverage`, takes the bank through placement and the top through synthesis, runs `signoff run --early` on both levels, holds the placed bank to the floorplan and placement rules, and runs the four-state reset check and the two proofs (`make formal-command-hold`, `make formal-port-read-select`); each project rule is also run on a spoilt input, where it must fail. `.ci/run` calls it. Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, `signoff run --record` and then `--release` on each (the bank's beside the top's build), the project's own checks beside the top's sign-off, then `make handoff` and `make chip-trial` (hours; outside CI) |
| `make handoff`, `handoff-bad` | every hand-off view of both levels into build/handoff with a manifest, from the databases that the recorded sign-off runs judged, the top's abstract, Liberty and self-contained SDC among them, each read back without warning; the spoilt inputs must fail (runs/handoff.rst) |
| `make chip-trial`, `chip-trial-bad`, `chip-trial-picture` | both cores, R0 and MY, on a chip floorplan from build/handoff: pins on tracks, bumps on the drop analysis's sites, no overlap, port arcs beside their budgets; the spoilt placements must fail (runs/chip_trial.rst). It needs a routed build's hand-off, so it stays out of CI |
| `make insertion-delay`, `insertion-delay-bad` | clock arrivals at the top's port registers, registers and bank pins on the final database (doc/integration.rst, Insertion delay) |
| `make top-bumps`, `top-bumps-bad` | the bump sites of signoff/cqm_top.bumps.toml from the top's floorplan, and the generator failing at release 1.0's column pitch |
| `make bench` | the top-level bench through `signoff` |
| `make bank-synth`, `bank-floorplan`, `bank-place` | the bank's flow stages, in build/cqm_bank |
| `make bank-cts` to `bank-final`, `bank-views` | the bank's back end, its abstract (M6 open in the 1.152 um along the pin edge, after a check of the routed bank), GDS and one Liberty view a corner |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top's flow stages, in build/flow_top and build/cqm_top, at `TOP_NUM_CORES` threads (14, as top run 8) |
| `make top-eco` | the top's last repairs on the finished database (flow variant `eco`): slew and capacitance by buffering where a pin is outside the margin, then hold by threshold-voltage swaps, written without a route when no cell was added and no hold is negative; else hold by buffering (in a second run without swaps where the swaps leave hold under the margin), after which the whole top is routed again from its guides (doc/integration.rst) |
| `make bank-early`, `top-early` | `signoff run --early` on the placed database or netlist |
| `make bank-check-floorplan`, `bank-check-routed`, `top-check-floorplan`, `bank-check-placed` | the project's floorplan and placement rules, utilization of the routed bank among them, and their failing cases (`-bad`) |
| `make bank-pin-strip-bad`, `top-leaf-split-test` | the abstract's strip check on a strip that the bank's own M6 enters (must fail), and the clock tree's leaf split run again on the built tree at 30 um |
| `make checks`, `checks-final`, `checks-bad` | the project's own checks (doc/verification.rst) |
| `make formal-command-hold`, `formal-port-read-select`, `formal-coalesce-entry` and their `-bad` targets | the proofs that the command-data register's load condition changes no table write and that the bank's survivors 20 and 96 change only `msg_data` while `msg_valid` is low, and their spoilt inputs, on which they must fail; the third takes about 25 minutes and is not in CI |
| `make bank-picture`, `top-picture`, `bank-route-picture`, `top-route-picture` | the layout pictures under runs/pictures |

`build/` holds every result and may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | behavioural models of the two SRAM macros |
| model/ | the reference model used by the bench |
| tb/ | the self-checking top-level bench |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configuration and Tcl hooks of each level, shared hooks, the project's checks and the hand-off |
| signoff/ | sign-off configuration and the locked limits of each level |
| designs/, design.json | design descriptions of the bank and the top |
| doc/ | specification, interface, integration manual, verification, design review |
| runs/ | run table, run records, sign-off figures and layout pictures |
| scripts/, tests/ | the project's own checks, the hand-off scripts, and their test inputs |
