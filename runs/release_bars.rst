Kokand-CQM release bars: first ``signoff run --release`` of each level
======================================================================

Both levels were judged under the release bars on the databases of the release build of commit c78334f (bank route run 8 and top run 8, rebuilt from committed files, runs/release.rst), with the RTL of the freeze (30e13a2) and the locked limits that now hold the bank's outline. The command refuses ``--record`` together with ``--release``, since a release compares its figures with the record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each level was therefore first run with ``--record`` (``build/signoff/bank_rec1``, ``build/signoff/top_rec1``), which wrote runs/signoff.csv with the figures already there, and then with ``--release``. The bench was being extended in the working tree while these runs went on. The reports of the top's ``--record`` run and of both ``--release`` runs list ``tb/cqm_top_tb.sv`` with the checksum of the bench committed in 491a5c2 (``b2cc91f3...``), and the bank's ``--record`` run that of 30e13a2; but the bank's ``--release`` draw left survivor 2, which the bench of 491a5c2 catches, so its mutant check built an earlier state of the working tree. Their function checks therefore stand for no single bench, and the clean ``make signoff`` of a later commit repeats them on one.

Bank
----

``signoff run signoff/cqm_bank.toml --record -j 6`` printed ``SIGNOFF PASS cqm_bank: 28 passed``, one more than the release run of c78334f, because the bank now has a goal::

    PASS  goals        2 of 2 items passed, 0 s

``signoff run signoff/cqm_bank.toml --release -j 6`` (``build/signoff/bank_rel2``, 31 minutes beside other runs) then printed::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS cqm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars added one check over the ordinary run, ``record``, which holds the 26 main figures within 2% of runs/signoff.csv. Every other check passed as in the ordinary run: setup +9.339 ps at SS, hold +7.456 ps at FF, 36.388 mW, die 14,590 um2, drc on the command's 36 of 165 windows, lvs, and the mutant draw at 28 of 30 and 19 of 20 (survivors 2, 20 and 96; the bench of 491a5c2 catches 2 in ``signoff run --only lock,design,bench,mutants,coverage``, doc/verification.rst). The bench check noted ``the runs took 44 s in all; over 40 s makes gatesim and mutants slow`` under a load of about 20 on 15 cores.

Top
---

``signoff run signoff/cqm_top.toml --record -j 6`` printed ``SIGNOFF PASS cqm_top: 29 passed``, with the figures of the release run of c78334f (setup +58.386 ps, hold +4.513 ps, 307.49 mW, 5,440.9 um2, 28,384 cells after synthesis). ``signoff run signoff/cqm_top.toml --release -D bank_run=build/signoff/bank_rel2 -j 6`` (``build/signoff/top_rel2``, 1 hour 38 minutes beside other runs, 90 minutes of it drc) then printed::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS cqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here too the release bars added only ``record`` (28 figures within 2%). ``levels`` read the bank's ``--release`` run, which the top's configuration now names (``bank_run``). The mutant draw caught 30 of 30 (2 more proved equivalent) and 19 of 20; its one survivor is 93, the command-data load condition that ``make formal-command-hold`` proves changes no table write. drc ran on the command's 363 of 1,815 windows, as in every run. The bench check noted ``the runs took 41 s in all``.

Neither level had a miss to fix or to list in signoff/pending, which stays empty.

Hold at the top
---------------

The top's hold slack at FF is +4.513 ps, after the ECO stage's 14 threshold-voltage swaps, and must stay non-negative in every later run. The five worst hold endpoints in func at FF are all scan inputs:

.. list-table::
   :header-rows: 1

   * - Endpoint (``SI`` of an ``SDFHx1``)
     - Launched by
     - Launch clock at CLK (ps)
     - Capture clock at CLK (ps)
     - Slack (ps)
   * - ``g_bank[5].u_credit_s5/g_data.data_q[42]``
     - ``g_bank[5].u_credit_s5/g_data.data_q[40]``
     - 235.5
     - 283.4
     - +4.5
   * - ``u_ingress.g_lane[5].g_bank[7].u_fifo.g_entry[2].stored[0]``
     - ``g_bank[6].u_concentrator.slot_count[4]``
     - 225.4
     - 271.0
     - +5.2
   * - ``g_bank[4].u_concentrator.slot_flow[40]``
     - ``u_ingress.g_lane[0].g_bank[1].u_fifo.g_entry[1].stored[2]``
     - 236.3
     - 286.8
     - +5.3
   * - ``u_ingress.g_lane[2].g_bank[6].u_fifo.g_entry[2].stored[7]``
     - ``g_bank[2].u_command_1/g_data.data_q[28]``
     - 227.8
     - 276.9
     - +5.3
   * - ``u_ingress.g_lane[5].g_bank[1].u_fifo.read_ptr[1]``
     - ``u_ingress.g_lane[3].g_bank[1].u_fifo.g_entry[2].stored[12]``
     - 238.4
     - 272.0
     - +5.3

Each is one hop of a scan chain: the launching flip-flop's QN drives the next flip-flop's SI through one hold buffer, with no logic between. The capture clock arrives 34 to 50 ps after the launch clock, because the two flip-flops hang on leaves of different branches of the register tree (in the first row, leaf 126 under branch 1_1 and leaf 127 under branch 1_0), and the lane FIFO flip-flops sit behind their own clock gates and buffers, which put them late. The chains are stitched by location after placement, before the tree is built, so neighbours on a chain need not share a leaf. The func mode times these paths too, since ``scan_en`` is left free in the flow so that shift paths get hold repair. The first row's path is the one that the ECO swaps took from -3.81 to +4.51 ps; every cell on it is RVT now. Ordering the chains by clock gate and leaf, or stitching them after the tree, would remove most of this skew and many of the 2,797 hold buffers that feed scan inputs alone (Kokand-CQM specification, Sizes); neither was tried.
