Kokand-CQM releases
===================

Release 1.1 is commit 5bbc26d, and release 1.0 is commit 97350c0. Each was built and judged by ``make signoff`` (``scripts/signoff_steps.sh``) in a fresh clone with an empty ``build/``. Release 1.1 is recorded in its own section after the two builds of release 1.1 candidates that did not pass, and the build of later commits, bb7ce6c and cd8e7f0, follows it; that build is signed off at both levels, step by step in a working build folder, and is not a release.

Release 1.0
-----------

Release 1.0 is commit 97350c0, whose design, constraints, flow and checks are those of fc70069 (the commits between them changed only records and documents). It was cloned afresh on 24 December 2026 into a folder with an empty ``build/``, on a 15-core machine whose cache was empty, and built and judged by ``make signoff`` (``scripts/signoff_steps.sh``): the bank at 8 threads, the top's flow stages at 14 (``TOP_NUM_CORES``), ``signoff run --record`` at ``-j 8`` and the two ``--release`` runs at ``-j 4`` each. CI in another fresh clone ran beside the first 17 minutes of the bank's build, and sign-off drc runs with other seeds (Seeds of the drc sample, below) beside the release bars. The script printed::

    PASS bank_build (2654 s)
    PASS bank_views (78 s)
    PASS bank_signoff (707 s)
    PASS top_build (5518 s)
    PASS top_signoff (1832 s)
    PASS vt_mix (2 s)
    PASS bank_release (1060 s)
    PASS scan_shift (1136 s)
    PASS x_after_reset (2 s)
    PASS ir_sum (0 s)
    PASS flat_timing (437 s)
    PASS floorplan (8 s)
    PASS pin_strip (5 s)
    PASS leaf_split (1 s)
    PASS top_release (3782 s)
    PASS handoff (616 s)
    signoff: 16 passed, 0 failed

The whole run took 4 hours 13 minutes (10:38 to 14:51 UTC).

Bank
~~~~

- ``bank_build``: synthesis to the routed, filled database and GDS (``make bank-final``), 44 minutes.
- ``bank_views``: the abstract, with M6 cut back along the pin edge after the strip check of the routed bank, and one Liberty view a corner, each written in an OpenROAD session of its own.
- ``bank_signoff``: ``signoff run signoff/cqm_bank.toml --record -j 8`` printed ``SIGNOFF PASS cqm_bank: 27 passed``. Its ``record`` check wrote 24 figures to runs/signoff.csv, which came out equal to the file in the commit, so the file did not change. Setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, 21,746 cells after synthesis, 3,089.9 um2 of cells, die 14,590 um2 (goal ``die_area_um2`` passed), utilization 52.03%. The mutant draw caught 29 of 30 and 19 of 20 (survivors 20 and 96).
- ``bank_release``: ``signoff run signoff/cqm_bank.toml --release -j 4 --out build/signoff/cqm_bank_release`` printed::

      PASS  record       26 of 26 items passed, 0 s
      SIGNOFF PASS cqm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
~~~

- ``top_build``: placement to the ECO stage (``make top-place top-cts top-grt top-route top-final top-eco``), 92 minutes. The detailed router counted 17366, 2929, 2285, 179, 16 and 0 violations by pass, as in top run 8. Before the ECO stage, setup was +58.39 ps at SS and hold -3.78 ps at FF. The stage made the same 14 swaps of launching flip-flops from LVT to RVT as in run 8 and needed no buffering, so its whole-top reroute did not run. Hold at FF is +4.51 ps.
- ``top_signoff``: ``signoff run signoff/cqm_top.toml --record -j 8`` printed ``SIGNOFF PASS cqm_top: 28 passed``. It wrote 26 figures to runs/signoff.csv, again equal to the committed file. Setup +58.386 ps at SS, hold +4.513 ps at FF, clock slew 33.1 ps at TT, 307.49 mW, 5,440.9 um2 of the top's own cells, 28,384 cells after synthesis, 33,238 timed endpoints, drop 1.668% (VDD). The mutant draw caught 30 of 30 and 19 of 20 (survivor 93).
- ``top_release``: ``signoff run signoff/cqm_top.toml --release -j 4 --out build/signoff/cqm_top_release`` printed::

      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       28 of 28 items passed, 0 s
      SIGNOFF PASS cqm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  It took 63 minutes, of which drc was most (the top's two other seeds ran beside it). ``levels`` read the bank's ``--release`` run. The mutant draw caught 30 of 30 and 19 of 20 again.

In both levels' runs the ``lock`` check had no locked copy to compare beside the clone, as in every clean-clone run; CI judges it. drc ran on the command's sample of windows, 36 of the bank's 165 and 363 of the top's 1,815.

Project's own checks
~~~~~~~~~~~~~~~~~~~~

All on this run's databases (bank ``6_final.odb``, top ``final.odb`` after the ECO stage):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``vt_mix``
     - SLVT 25.8% of the bank's 22,585 cells, 24.8% of the top's own 35,078, 25.7% of the whole 215,758
   * - ``scan_shift``
     - every flip-flop shifts on one of the bank's 4 chains and the top's 37 (Icarus, 19 minutes)
   * - ``x_after_reset``
     - every control output of both levels known under reset and after release
   * - ``ir_sum``
     - VDD 0.344 + 1.668 = 2.013%, VSS 0.508 + 1.332 = 1.840%, against 3%
   * - ``flat_timing``
     - func setup +9.3 ps at SS, hold +4.5 ps at FF; shift setup +355.1 ps at SS, hold +4.5 ps at FF
   * - ``floorplan``
     - channels 7.992 um below the spine and 9.960 to 10.008 um above it; bank utilization 52.03% placed and routed; the routed bank with one SRAM removed fails at 47.15%, as it must
   * - ``pin_strip``
     - the strip check fails on a 1.3 um strip, as it must
   * - ``leaf_split``
     - 10 splits, 807 leaves, farthest flip-flop 29.1 um from its leaf buffer at a reach of 30 um

Hand-off
~~~~~~~~

``make handoff handoff-bad`` wrote the 27 files of the hand-off from the databases that the two ``--record`` runs judged, and each spoilt input failed as it must (runs/handoff.rst, with the manifest). The flat timing summary in the hand-off repeats the figures of ``flat_timing`` above.

Figures against the run before
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run before is the clean ``make signoff`` of c78334f (below). Every timing, power, area, drop, router and ECO figure is equal to the digit that the reports give. What differs:

- The check counts. The bank's ordinary run now also judges the goal ``die_area_um2`` (the outline joined the limits after c78334f), and under ``--record`` the ``record`` check writes the figures rather than comparing them, so the bank printed 27 passed as before and the top 28 (29 before, when ``record`` compared). The ``--release`` runs, which the run before did not have, add ``record`` back.
- The mutant draws. The bench of 491a5c2 catches the bank's survivor 2 and, at the top, survivors 20 and 22 of the run before, which leaves the bank at 29 of 30 and the top at 30 of 30.
- The bench time. The twelve bench runs took 32.5 s (bank's ``--record`` run) and 24.4 s (its ``--release`` run), and 23.4 and 24.3 s at the top (``rtl_simulation_s`` in each report), with no note on the 40 s limit. Runs of the same bench beside other jobs at a load of about 20 had read 41 to 44 s.
- The times. The run before had bench and mutant runs of later commits beside it (bank build 49 minutes, top build 106); this one had less beside it (44 and 92).

Seeds of the drc sample
~~~~~~~~~~~~~~~~~~~~~~~

The drc check runs the deck on a drawn sample of windows, and ``--seed`` draws others. Beside the release bars, ``signoff run signoff/NAME.toml --only drc --seed N -j J`` ran on this run's databases, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows a run
     - Result
     - Time a run
   * - cqm_bank
     - 1 to 8, one after another at ``-j 2``
     - 36 of 165
     - ``PASS drc 3 of 3 items passed`` in each, no violation
     - 472 to 709 s
   * - cqm_top
     - 1 and 2, side by side at ``-j 3``
     - 363 of 1,815
     - ``PASS drc 3 of 3 items passed`` in each, no violation
     - 4,243 and 4,315 s

Each printed ``SIGNOFF PARTIAL``, as a run with ``--only`` does. The draws overlap, and the command does not report which windows a draw took, so the number of distinct windows checked in all was not counted. With the release runs' own draws, the bank's nine draws hold 324 window runs over its 165 windows, and the top's three draws 1,089 over its 1,815. Windows that no draw took have not been run through the deck.

Earlier run: ``make signoff`` of c78334f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 23 and 24 December 2026 (23:39 to 03:38 UTC, 3 hours 59 minutes), with bench and mutant runs of the next commits beside it, ``make signoff`` of c78334f printed 13 PASS lines and ``signoff: 13 passed, 0 failed``: ``bank_build`` 2937 s, ``bank_views`` 84 s, ``bank_signoff`` 716 s (``SIGNOFF PASS cqm_bank: 27 passed``), ``top_build`` 6372 s, ``top_signoff`` 2463 s (``SIGNOFF PASS cqm_top: 29 passed``), and the eight own checks as above. That version of the script had no ``--record``, release bars or hand-off step, and the records of that run were taken from its logs. Its figures are the ones that this run repeats.

Release 1.1, first build (e8f97d2)
----------------------------------

Release 1.1 (the block placed a second time, in MY) is not released. ``make signoff`` of commit e8f97d2 from a fresh clone with an empty ``build/`` (started 00:18 UTC on 25 December 2026) printed::

    PASS bank_build (2897 s)
    PASS bank_views (101 s)
    PASS bank_signoff (2868 s)
    PASS bank_release (3063 s)
    FAIL top_build (8954 s, build/release/top_build.log)
    signoff: 4 passed, 1 failed

The bank's runs printed ``SIGNOFF PASS cqm_bank: 27 passed`` under ``--record``, which left runs/signoff.csv unchanged, and ``SIGNOFF PASS cqm_bank: 28 passed`` under ``--release``, with every figure equal to release 1.0's. The top routed with no violation and stopped in its ECO stage on three pins over the slew limit; the cause, the sign-off of its routed database and the fix that followed are in the cqm_top route record (Run 9), and the chip trial on views written from that database in the chip trial record. The hand-off, the own checks and the top's sign-off steps did not run.

Release 1.1, second build (be0e589)
-----------------------------------

Release 1.1 is still not released. ``make signoff`` of commit be0e589, which carries the egress channel's M3 adjustment (ff70e2f) and the hand-off views, chip trial and insertion delay targets, ran from a fresh clone with an empty ``build/`` on 25 December 2026 from 04:48 UTC, at ``NUM_CORES=8``, top at 14 threads. The script printed these step lines (each failed step also printed the tail of its log)::

    PASS bank_build (2852 s)
    PASS bank_views (73 s)
    PASS bank_signoff (2149 s)
    PASS bank_release (2326 s)
    PASS top_build (10973 s)
    PASS vt_mix (3 s)
    PASS scan_shift (1354 s)
    PASS x_after_reset (4 s)
    FAIL top_signoff (1832 s, build/release/top_signoff.log)
    PASS ir_sum (0 s)
    PASS flat_timing (744 s)
    PASS floorplan (15 s)
    PASS pin_strip (9 s)
    FAIL leaf_split (1 s, build/release/leaf_split.log)
    PASS insertion_delay (144 s)
    FAIL top_release (2232 s, build/release/top_release.log)
    FAIL handoff (1 s, build/release/handoff.log)
    FAIL chip_trial (0 s, build/release/chip_trial.log)
    signoff: 13 passed, 5 failed

- The bank passed again, with every figure equal to release 1.0's: ``SIGNOFF PASS cqm_bank: 27 passed`` under ``--record`` and ``SIGNOFF PASS cqm_bank: 28 passed`` under ``--release`` (setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, 21,746 cells).
- The top (top run 10 in the cqm_top route record) routed with no violation. Its ECO stage made no swap, buffered the one pin still over the slew limit (``g_bank[2].u_message_s14/_39_/A``, 334.2 ps against 320, on a message lane now run down the egress channel on M5), and routed the whole top again with no violation. Final report: setup +18.7 ps at SS, hold +5.0 ps at FF.
- ``top_signoff`` failed on drc alone: 14 markers of rule V8.AUX.1 ('V8 must be inside M8 and M9') at x = 443.21 um in the windows of its sample, where an M9 strap of VDD reaches 0.024 um over bank 7 and pdngen put a one-column V8 array in the sliver. The other 27 checks passed: setup +17.358 ps at SS, hold +4.973 ps at FF, 307.48 mW, 5,536.5 um2 of the top's own cells, drop 1.547% on VDD and 1.116% on VSS, every pin within the slew limit. Under ``--record`` the run wrote the top's figures into the clone's runs/signoff.csv; the committed file keeps release 1.0's, since this run did not pass.
- ``leaf_split`` failed: the project's test split run 10's tree a second time and asked for instance names that the flow's own split had already used (cqm_top route record, Run 10).
- The project's other checks passed on run 10's databases: ``vt_mix`` (SLVT 25.8% of the bank, 24.2% of the top's own 35,998 cells, 25.6% of the whole 216,678), ``scan_shift`` (4 chains a bank, 37 at the top), ``x_after_reset``, ``ir_sum`` (VDD 0.344 + 1.547 = 1.891%, VSS 0.508 + 1.116 = 1.624%), ``flat_timing`` (func setup +9.3 ps at SS, hold +5.0 ps at FF; shift setup +229.4 ps at SS, hold +5.0 ps at FF), ``floorplan``, ``pin_strip`` and ``insertion_delay``.
- ``top_release`` (``signoff run signoff/cqm_top.toml --release -j 12``) failed on the same 14 markers: ``SIGNOFF FAIL cqm_top (not signed off): 28 passed; failed: drc``, ``record`` and ``levels`` among the 28.
- ``handoff`` stopped at once, as its staleness rule requires (``stale: build/signoff/cqm_top/report.json: verdict FAIL, checks not run: 0, so no SIGNOFF PASS``), and ``chip_trial`` then found no top abstract in ``build/handoff``.

The whole run took 4 hours 54 minutes (04:48 to 09:42 UTC).

Both faults are fixed in commit 5944b08 (``flow/top/pdn_trim.tcl``, ``flow/top/leaf_split.tcl``; cqm_top route record, Run 10). As a trial, the 13 via instances were deleted from a copy of run 10's GDS (KLayout, in a scratch folder) and ``signoff run signoff/cqm_top.toml --only drc -D top=FOLDER -j 6`` ran on it with run 10's database: the deck found no marker in a judged rule on the same 363 windows (``drc_violations`` 0, against 14), and the check failed only on ``gds/wires``, which found the 182 cuts of those 13 vias in the database and not in the edited GDS, as the trial's own mismatch. That run judged an edited GDS, not a build. A clean ``make signoff`` of that commit has not run.

Release 1.1
-----------

Release 1.1 is commit 5bbc26d. Its design, constraints, flow and checks differ from be0e589's by the removal of the grid's V8 cuts that stuck out of an M9 strap at bank 7 and by the leaf split test's naming (5944b08), and by the ECO stage's order of repairs (496e221); 5bbc26d itself changed only records and documents. It was cloned afresh on 25 December 2026 into a folder with an empty ``build/`` and built by ``make signoff NUM_CORES=8``, the top's flow stages at 14 threads, from 10:28 UTC. Two runs of a later commit's proof (``make formal-coalesce-entry``, one thread each) ran beside the bank's and the top's builds. The script printed::

    PASS bank_build (2721 s)
    PASS bank_views (80 s)
    PASS bank_signoff (2821 s)
    PASS bank_release (2329 s)
    PASS top_build (12818 s)
    PASS vt_mix (3 s)
    PASS scan_shift (1098 s)
    PASS x_after_reset (2 s)
    PASS top_signoff (1598 s)
    PASS ir_sum (0 s)
    PASS flat_timing (584 s)
    PASS floorplan (11 s)
    PASS pin_strip (8 s)
    PASS leaf_split (1 s)
    PASS insertion_delay (115 s)
    PASS top_release (1514 s)
    PASS handoff (1125 s)
    PASS chip_trial (3 s)
    signoff: 18 passed, 0 failed

The whole run took 5 hours 31 minutes (10:28 to 15:59 UTC).

Bank
~~~~

Both bank runs passed with every figure equal to release 1.0's, so runs/signoff.csv kept the bank's rows: ``SIGNOFF PASS cqm_bank: 27 passed`` under ``--record`` and ``SIGNOFF PASS cqm_bank: 28 passed`` under ``--release`` (``record`` 26 of 26 items passed). Setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, 21,746 cells after synthesis, die 14,590 um2. The mutant draw left survivors 20 and 96 in both runs.

Top
~~~

The top's flow (top run 11 in the cqm_top route record) repeated run 10 to the digit up to the detailed route: placement +3.2 ps and +1.0 ps, global route with no overflow and 538 hold buffers, and 15657, 2430, 1866, 73, 5, 1, 1 and 0 router violations by pass. The floorplan's grid trim printed ``pdn: 13 V8 vias removed that lay partly off M9``. The ECO stage found no hold to swap (+5.9 ps at FF), buffered the one pin over the slew limit (``g_bank[2].u_message_s14/_39_/A``, 334.2 ps against 320), and routed the whole top again in 80 minutes: 15872, 2429, 1847, 40, 1, 1 and 0 violations. Its final report read setup +18.7 ps at SS and hold +5.0 ps at FF.

``signoff run signoff/cqm_top.toml --record -j 12`` printed ``SIGNOFF PASS cqm_top: 28 passed``, drc among them::

    PASS  drc          3 of 3 items passed, 1592 s
            note: the deck ran on 363 of the die's 1815 windows; --seed draws others
    SIGNOFF PASS cqm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``signoff run signoff/cqm_top.toml --release -j 12 --out build/signoff/cqm_top_release`` printed::

    PASS  drc          3 of 3 items passed, 1509 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS cqm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``levels`` read the bank's ``--release`` run. The top's mutant draw caught 30 of 30 and 19 of 20 (survivor 93) in both runs. Clock slew at TT is 31.9 ps against 60.

Figures that moved against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank figure is equal. The top's, from the ``--record`` runs (runs/signoff.csv) and the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Why
   * - Setup at SS
     - +58.386 ps
     - +17.358 ps
     - The worst path of release 1.1 runs from the core reset's first stage (``u_reset_ctrl.core_rst_n``) through the output gate to ``msg_valid[2]``, whose budget follows the clock tree. The loss came with the placement of the new pins and grid: top run 9 placed at +3.2 ps against run 8's +13.4 ps and finished at +15.9 ps against +58.4 ps (cqm_top route record, Run 9). Release 1.0's report is not on this machine, so its worst path was not compared.
   * - Hold at FF
     - +4.513 ps
     - +4.973 ps
     - Release 1.0's ECO stage swapped 14 launching flip-flops to RVT to reach its margin; release 1.1's route ended at +5.9 ps and needed no swap. The reroute after the slew buffer left +4.97 ps.
   * - Top's own cells, area
     - 35,078 cells, 5,440.9 um2
     - 35,998 cells, 5,536.5 um2
     - 4,540 hold buffers against 3,814 and 1,200 clock-tree buffers against 1,192. The new placement needed more hold repair at global route (538 buffers against 382 in top run 8)
   * - Wire length
     - 373,308 um
     - 415,277 um
     - The notch's north pins moved from M5 to M7 and the egress channel keeps a fifth of its M3 capacity, so that long runs go down on M5 and M7
   * - Static drop, top
     - VDD 1.668%, VSS 1.332%
     - VDD 1.547%, VSS 1.116%
     - The bump array of release 1.1 has 115 VDD and 94 VSS sites, against 89 and 69
   * - Static drop, both levels
     - VDD 2.013%, VSS 1.840%
     - VDD 1.891%, VSS 1.624%
     - as above; the bank is unchanged
   * - Power
     - 307.489 mW
     - 307.481 mW
     - 0.008 mW less
   * - SLVT share, top
     - 24.8% of 35,078
     - 24.2% of 35,998
     - 8,694 SLVT cells, about as many as in release 1.0, among 920 more cells
   * - Flat timing
     - func hold +4.5 ps; shift setup +355.1 ps
     - func hold +5.0 ps; shift setup +229.4 ps
     - Func setup is +9.3 ps in both, inside a bank. The shift mode's worst path is now the register port's address into the register block's read data (``reg_clk`` to ``clk``, under its ``set_max_delay``). Release 1.0's shift paths were not kept, so the two were not compared.
   * - Clock arrival, every clk register of the top, SS late mean
     - 424.4 ps
     - 459.3 ps
     - The tree built on the new placement arrives about 35 ps later (top run 9: 457.6 ps); the cause was not analysed. The chip clocks its partitions to the figures of the build that it takes (Kokand-CQM integration, Insertion delay, which gives those of the build of cd8e7f0)

Project's own checks
~~~~~~~~~~~~~~~~~~~~

All on this run's databases:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``vt_mix``
     - SLVT 25.8% of the bank's 22,585 cells, 24.2% of the top's own 35,998, 25.6% of the whole 216,678
   * - ``scan_shift``
     - every flip-flop shifts on one of the bank's 4 chains and the top's 37
   * - ``x_after_reset``
     - every control output of both levels known under reset and after release
   * - ``ir_sum``
     - VDD 0.344 + 1.547 = 1.891%, VSS 0.508 + 1.116 = 1.624%, against 3%
   * - ``flat_timing``
     - func setup +9.3 ps at SS, hold +5.0 ps at FF; shift setup +229.4 ps at SS, hold +5.0 ps at FF
   * - ``floorplan``
     - channels 7.992 um below the spine and 9.960 to 10.008 um above it; bank utilization 52.03%; the routed bank with one SRAM removed fails, as it must
   * - ``pin_strip``
     - the strip check fails on a 1.3 um strip, as it must
   * - ``leaf_split``
     - 27 splits, 789 leaves, farthest flip-flop 29.8 um from its leaf buffer at a reach of 30 um
   * - ``insertion_delay``
     - the tables that the integration manual gave for release 1.1 (now those of the build of cd8e7f0); late mean at SS without the derate over the 411 clk port registers 439.5 ps

Hand-off and chip trial
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-bad`` wrote the hand-off with the top's abstract, Liberty models at SS, TT and FF, bump sites and self-contained SDC files, read each back in an OpenROAD session with only the kit and the hand-off, and failed on each spoilt input as it must (runs/handoff.rst, Release 1.1). ``make chip-trial chip-trial-bad`` placed both cores, R0 and MY, from that hand-off: all 570 signal pins of each on the chip's tracks, 209 chip bumps over each on M9 straps of their own nets at exactly the sites that the top's drop analysis used, and no overlap; each spoilt case failed (runs/chip_trial.rst, Release 1.1). The clone's runs/signoff.csv, which the top's ``--record`` run rewrote with the five figures that moved (setup, hold, power, cell area, wire length), is committed as release 1.1's record.

In both levels' runs the ``lock`` check had no locked copy to compare beside the clone, as in every clean-clone run; CI judges it. drc ran on the command's sample of windows, 36 of the bank's 165 and 363 of the top's 1,815; no other seed was drawn for release 1.1.

Build of bb7ce6c
----------------

Commit bb7ce6c changes the laid-out design in two ways: the register block keeps done through a core reset, so that a finished access is not run again, and the shift mode of both levels leaves ``scan_en`` free, so that its tree is timed. It is not a release. Both levels are built and signed off again for it, one step at a time in the working build folder, on 26 December 2026, on a 15-core machine whose cache was empty at the start and which ran every step about twice as slowly as the machine of release 1.1. The top's global-route stage of cd8e7f0 came out of that build. ``make signoff`` from a fresh clone has not run for either commit, so the build is not a release.

Bank
~~~~

``make bank-final`` at 8 threads ran from 00:13 UTC, from the files of eab40b8; the bank's RTL, ``flow/bank`` and the constraints that its flow reads are the same in bb7ce6c, where ``constraints/cqm_bank.func.sdc`` changed only in a comment. It took 97 minutes, 3,368 s of them in detailed routing. The flow's own hash of each stage's database equals release 1.1's (``5_2_route`` 986913c37ed5bcbc0046, ``6_1_fill`` d037617f4b4fb23106a4), so the bank's layout is release 1.1's. ``make bank-views`` took 176 s.

The sign-off ran on bb7ce6c's files at ``-j 3``, beside the top's flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/cqm_bank.toml --record -j 3``
     - ``SIGNOFF PASS cqm_bank: 28 passed``
     - 2,855 s
   * - ``signoff run signoff/cqm_bank.toml --release -j 3``
     - ``SIGNOFF PASS cqm_bank: 29 passed`` (``record`` 26 of 26)
     - 2,891 s

Every figure equals release 1.1's (setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, 213,330 um of wire), except two that the shift mode moves. The timed endpoints rose from 9,596 to 11,744, the scan and clock-gate enables that ``scan_en`` now reaches, and the exceptions fell from 2 to 1, the shift mode's case analysis being gone. In the shift mode the worst setup path is ``scan_en`` to the clock gate ``u_input.g_queue[2].g_row[9].u_gate.u_icg/SE``, +3.354 ns at SS and +3.570 ns at FF; the shift mode's worst hold is still a scan hop (+7.456 ps at FF). The worst hold of a path from ``scan_en``, read in an OpenROAD session on the same database and parasitics with the shift constraints (not a sign-off figure), is +10.1 ps at FF, into ``u_lookup.msg_data[5]``'s SE pin. The mutant draw left survivors 20 and 96, as before.

Top
~~~

The top's flow stages ran at 14 threads from 01:54 UTC, after a synthesis of bb7ce6c's RTL and constraints. Placement and the tree passed, and the global-route stage stopped on one M4 overflow that its repairs left. The cause and the fix (cd8e7f0) are in the cqm_top route record (Run 12). With the fix, global routing ended with no overflow, setup +5.3 ps and hold +6.1 ps. The shift mode's ``scan_en`` paths, read on the placed top after the tree with placement parasitics and the shift constraints in an OpenROAD session (not a sign-off figure), had setup slack above 4.6 ns and hold slack of +245.9 ps at SS and +131.4 ps at FF, the worst into ``g_bank[4].u_message_s13``'s SE pins; the ``reg_clk`` chain's enables had +301.5 ps of hold at FF. A first detailed route, from 03:38 UTC, was stopped with its session in the fourth pass.

``make top-route top-final top-eco`` then ran again from the same global-route database, from 06:08 UTC at 14 threads, with nothing beside it, and took 164 minutes (cqm_top route record, Run 12). The detailed route repeated the stopped run's first three passes exactly and ended with no violation after six (16100 2814 2146 103 9 0, 2 h 26 min). The final report read setup +29.3 ps at SS and hold -3.7 ps at FF. The ECO stage found no slew or capacitance miss, swapped 11 cells one step slower in threshold voltage, which took hold to 0.00 ps on the flow's parasitics, added no cell and wrote the database without a route.

The sign-off and the project's own checks then ran on ``build/cqm_top/final.odb`` and the bank's ``6_final.odb``, the top's ``--record`` run at ``-j 12`` with the own checks beside it, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run signoff/cqm_top.toml --record -j 12``
     - ``SIGNOFF PASS cqm_top: 29 passed``; drc on 363 of 1,815 windows
     - 3,241 s
   * - ``signoff run signoff/cqm_top.toml --release -j 12``
     - ``SIGNOFF PASS cqm_top: 30 passed`` (``record`` 28 of 28)
     - 2,955 s
   * - ``vt_mix``
     - SLVT 25.8% of the bank's 22,585 cells, 23.6% of the top's own 35,634, 25.5% of the whole 216,314
     - 5 s
   * - ``scan_shift``
     - every flip-flop shifts on one of the bank's 4 chains and the top's 37
     - 1,966 s
   * - ``x_after_reset``
     - every control output of both levels known under reset and after release
     - 6 s
   * - ``ir_sum``
     - VDD 0.344 + 1.629 = 1.973%, VSS 0.508 + 1.443 = 1.951%, against 3%
     - 0 s
   * - ``flat_timing``
     - func setup +9.3 ps at SS, hold +5.1 ps at FF; shift setup +308.2 ps at SS, hold +5.1 ps at FF; no unannotated driver
     - 1,257 s
   * - ``floorplan``
     - channels 7.992 um below the spine and 9.960 to 10.008 um above it; the bank's checks as in release 1.1
     - 19 s
   * - ``pin_strip``
     - the strip check fails on a strip that the bank's own M6 enters, as it must
     - 9 s
   * - ``leaf_split``
     - the tree's leaf split run again at 30 um passes, and at the flow's 50 um fails as it must
     - 2 s
   * - ``insertion_delay``
     - 7 groups and 8 bank pins at SS and FF (Kokand-CQM integration, Insertion delay)
     - 185 s
   * - ``handoff``
     - ``make handoff handoff-bad``: 32 files listed in the manifest from the two ``--record`` runs' databases, both PASS, and every spoilt input failed as it must. The manifest names commit ``2c03b42-dirty``: the tree held the uncommitted record and document edits of this section, none of which the hand-off reads
     - 2,451 s
   * - ``chip_trial``
     - ``make chip-trial chip-trial-bad``: both cores placed as in release 1.1, every pin on the chip's tracks, 209 bumps over each on the drop analysis's sites, no overlap; every spoilt case failed as it must (runs/chip_trial.rst)
     - 5 s

Both top runs count one check more than release 1.1's (28 and 29 passed): ``lock``, which a run in a fresh clone cannot judge, having no locked copy beside it, passed here. Against release 1.1 (top run 11), the top's recorded figures moved as follows (runs/signoff.csv): setup +29.324 ps at SS (+17.358), hold +4.863 ps at FF (+4.973), 307.35 mW (307.48), 5,468.1 um2 of own cells (5,536.5), 376,626 um of wire (415,277), 28,656 cells after synthesis (28,384), 41,041 timed endpoints (33,238) and 25 exceptions (26). The last two moved because the shift mode no longer holds ``scan_en`` by case analysis. The routed top has 35,634 own cells, 7,547 of them flip-flops, 1,229 clock buffers and 4,032 hold buffers (flow's final count). In the shift mode the worst setup of a path from ``scan_en`` is +4.713 ns at SS, into ``g_bank[0].u_credit_s5``'s scan flip-flops; no ``scan_en`` path is among the worst hold paths of the shift mode's reports, whose worst, +4.863 ps at FF, is the functional port path from ``crd_data[114]``. The clock slew at TT is 29.2 ps against 60, and the port skew of ``clk`` at SS 45.1 ps against 47.05. The top's drop rose from 1.547% to 1.629% on VDD and from 1.116% to 1.443% on VSS. The clock arrivals that the chip must meet moved by up to 15 ps (Kokand-CQM integration, Insertion delay).

Every step above ran on a build made one stage at a time in one folder; the first top detailed route was cut off and run again from its global-route database. ``make signoff`` from a fresh clone, which would make the same build from the committed files, has not run for cd8e7f0.
