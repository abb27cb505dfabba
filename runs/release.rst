Kokand-CQM release run: ``make signoff`` from a clean checkout
================================================================

Commit c78334f, cloned afresh with an empty ``build/``, on a 15-core machine, by ``make signoff`` (``scripts/signoff_steps.sh``): the bank at 8 threads, the top's flow stages at 14 (``TOP_NUM_CORES``), ``signoff run`` at ``-j 8``. Other jobs (bench and mutant runs of the next commits) ran beside it, so its times are longer than on an idle machine. It is the first time that the script ran to its end. It printed::

    PASS bank_build (2937 s)
    PASS bank_views (84 s)
    PASS bank_signoff (716 s)
    PASS top_build (6372 s)
    PASS top_signoff (2463 s)
    PASS vt_mix (3 s)
    PASS scan_shift (1201 s)
    PASS x_after_reset (2 s)
    PASS ir_sum (0 s)
    PASS flat_timing (533 s)
    PASS floorplan (5 s)
    PASS pin_strip (7 s)
    PASS leaf_split (1 s)
    signoff: 13 passed, 0 failed

The whole run took 3 hours 59 minutes (``real 238m44s``; 23:39 to 03:38 UTC).

Bank
----

- ``bank_build``: synthesis to the routed, filled database and GDS (``make bank-final``), 49 minutes.
- ``bank_views``: the abstract (M6 cut back by 1.152 um along the pin edge after ``flow/bank/pin_strip.py`` found no M6 shape of the routed bank within spacing of it) and one Liberty view a corner, each written in a session of its own.
- ``bank_signoff``: ``SIGNOFF PASS cqm_bank: 27 passed``. Setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, 21,746 cells after synthesis, 3,089.9 um2 of cells, die 14,590 um2. These are bank route run 8's figures to the last digit that the records give (setup +9.3, hold +7.5 ps).

Top
---

- ``top_build``: placement to the ECO stage (``make top-place top-cts top-grt top-route top-final top-eco``). The detailed router's violation counts by pass were 17366, 2929, 2285, 179, 16 and 0, the same as top run 8's; it took 75 minutes (65 in run 8, at the same thread count on a machine without other jobs). Before the ECO: setup +58.39 ps at SS, hold -3.78 ps at FF. The ECO made the same 14 swaps of launching flip-flops from LVT to RVT as in run 8 and ended at setup +58.39 ps and hold +4.51 ps at FF, with no route change.
- ``top_signoff``: ``SIGNOFF PASS cqm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``. Setup +58.386 ps, hold +4.513 ps, 307.49 mW, 5,440.9 um2 of the top's own cells, 28,384 cells after synthesis, 33,238 timed endpoints. drc passed on the command's 363 sampled windows of 1,815 (``note: the deck ran on 363 of the die's 1815 windows``). Every figure equals top run 8's sign-off.
- The mutant check in that run passed with the bench of c78334f and named survivors 20, 22 and 93 (the same three as before). The bench of commit b500e61 catches 20 and 22, and ``make formal-command-hold`` proves that 93 changes no table write (doc/verification.rst, Mutants).

Project's own checks
--------------------

All on this run's databases (bank ``6_final.odb``, top ``final.odb`` after the ECO), with the flow's parasitics:

- ``make vt-mix``: SLVT 25.8% of the bank's 22,585 cells, 24.8% of the top's own 35,078, 25.7% of the whole 215,758. ``PASS vt_mix``.
- ``make scan-shift scan-shift-top``: ``PASS scan_shift: every flip-flop of cqm_bank shifts on one of 4 chains`` and ``... of cqm_top shifts on one of 37 chains`` (Icarus, 20 minutes, most of it the top).
- ``make x-after-reset``: every control output of both levels known under reset and after release.
- ``make ir-sum``: VDD 0.344 + 1.668 = 2.013%, VSS 0.508 + 1.332 = 1.840%, against 3%.
- ``make flat-timing``: func at SS setup +9.3 ps and hold +27.1 ps; func at FF hold +4.5 ps; shift at SS setup +355.1 ps; shift at FF hold +4.5 ps; PASS in all four sessions.
- ``make top-check-floorplan bank-check-floorplan``: PASS on the placed databases; channels 7.992 um below the spine and 9.960 to 10.008 um above it; the L's utilization 84.3%.
- ``make bank-pin-strip-bad``: the strip check fails on a 1.3 um strip, as it must.
- ``make top-leaf-split-test``: 10 splits, 807 leaves, farthest flip-flop 29.1 um from its leaf buffer at a reach of 30 um.

Every figure equals the one recorded for top run 8 and bank route run 8.

After the run
-------------

The bench changed after c78334f (commit b500e61, the hot run's triples and next-group rounds). With that bench, on this run's databases:

- ``signoff run signoff/cqm_top.toml --only gatesim,bench -j 8``: gatesim 24 of 24 and bench 16 of 16 passed on the top's final netlist.
- ``signoff run signoff/cqm_bank.toml --only lock,design,bench,gatesim,mutants,coverage -j 4``: every check passed; the mutant draw catches 28 of 30 and 19 of 20.
- ``signoff run signoff/cqm_top.toml --only lock,design,bench,mutants,coverage -j 3`` (RTL only): every check passed; the draw catches 30 of 30 and 19 of 20.

Not done: a second ``make signoff`` on a later commit; the records of this run were taken from its logs, not written by ``--record``.
