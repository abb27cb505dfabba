cqm_top ECO stage: the buffering and rerouting branch
=====================================================

The ECO stage (``make top-eco``) was run on the routed database of top run 8 (``6_1_fill.odb``, ``6_1_fill.sdc`` and ``6_final.spef`` of ``build/flow_top``, copied to ``build/eco_trial``) with ``ECO_VT_SWAP`` empty, so that hold was repaired by buffering and the changed nets were routed again. The incremental route of the changed nets did not finish in three attempts; the stage now routes the whole top again from its guides, which finished with no violation. Every figure below is from the stage's logs under ``build/eco_trial/logs/asap7/cqm_top/eco`` and the sign-off run ``build/signoff/eco_trial``.

Reproduction
------------

``make top-eco TOP_WORK=build/eco_trial TOP_OUT=build/eco_trial_out TOP_NUM_CORES=6 ECO_VT_SWAP=`` (``6_1_eco.log``) read hold at FF at -3.78 ps (TNS -12.82 ps) and made no swap. The hold repair inserted 14 ``BUFx2_ASAP7_75t_R`` cells, legalization moved 11 of them, and 28 nets were left to route (the 14 new nets and the 14 nets they split, which the repair had already left without wires). The 726 nets with a non-default rule lost the rule. Pin access was the same as in the route of run 8 (122,356 cell pins, none without an access point). The router stopped in its first pass after 10 minutes, past 80% of the windows, with 30 violations counted::

    Completing 80% with 30 violations.
    [ERROR DRT-1231] Pin u_ingress.g_lane\[0\].g_bank\[4\].u_fifo.g_entry\[1\].stored\[5\]$_DFF_P_/SE does not have access point

Diagnosis
---------

The named flip-flop (``SDFHx1_ASAP7_75t_L``, MX, at x = 122.472 um, y = 172.530 um) was not touched by the repair. It lies 6.7 um below bank 4's M6 strip, between two clock-tree cells (``clkbuf_1_1__f_...entry[3].entry_clk`` to the west, ``clkload272`` to the east), the nearest inserted buffer is 9 um away (``hold9623``), and no guide of the 28 nets comes within 6 um of it. Its ``SE`` pin is an M2 bar across the cell, from x = 122.683 to 123.701 um. The old route of its net (``net5551``, 52 pins of the scan-enable tree) reaches the bar at its east end: a VIA23 at x = 123.669 um and an M2 wire from x = 123.690 um eastwards over the neighbours. The pin's access point is at its west end, on M1. The router's windows in its first pass are 7 gcells of 0.57 um, and x = 123.690 um is one of their edges, 11 nm inside the pin.

The second attempt stopped on another untouched flip-flop (``u_ingress.g_lane[5].g_bank[2].u_fifo.g_entry[3].stored[3]``, at x = 239.112 um, y = 166.590 um, 15 um from the nearest inserted buffer), this time on its ``D`` pin. The old wire of that net (``net4292``) is also joined at a window edge, x = 239.400 um. Both cases read as a net of the old route that the router takes up in the window beside the pin's own, where the pin is present but its access point is not. Why the router took up ``net5551`` and ``net4292`` at all was not found. The router's own check (``drt::check_drc``) on the routed database of run 8 reads back 8 corner-spacing and end-of-line violations in a 26 by 19 um box around the first flip-flop, none of them on ``net5551``, and none in a 17 by 12 um box around the second. The last route had reported none. A run of the check over the whole die was not made.

Retry pin by pin
----------------

A version of ``flow/top/eco.tcl`` that was not committed caught ``DRT-1231``, took the pin's name from the router's log, and listed the nets of that pin's instance in ``6_1_eco_access_nets.txt``. The next attempt destroyed their wires with those of the repair's nets, so that they were routed afresh from their guides, and the ``top-eco`` recipe ran the stage up to three times while the list grew. The second attempt was started by the recipe's own command, with the list seeded with the five nets of the first flip-flop, since the reproduction had run the stage before the list existed.

.. list-table:: Attempts of the buffering branch on top run 8
   :header-rows: 1

   * - Attempt (log)
     - Threads
     - Nets routed afresh beyond the repair's
     - Router's first pass
     - Wall time
   * - 1 (``6_1_eco.log``)
     - 6
     - 0
     - stopped past 80% (30 violations), ``DRT-1231`` on ``...g_lane[0].g_bank[4]...stored[5]/SE``
     - 16 min 40 s
   * - 2 (``6_1_eco_2.log``)
     - 8
     - 5
     - the first pin routed; stopped past 80% (57 violations), ``DRT-1231`` on ``...g_lane[5].g_bank[2]...stored[3]/D``
     - 19 min 16 s
   * - 3 (``6_1_eco_3.log``)
     - 7
     - 10
     - stopped by hand at 10% (5 violations) for want of time, no result
     - 8 min 27 s

Each attempt cost 17 to 19 minutes and removed one failing pin, so retrying pin by pin is not a bounded repair.

Whole top routed again
----------------------

The stage, as committed in fc70069, routes the changed nets again globally, then destroys every signal wire (35,333) and routes all 35,361 nets afresh from their guides, with their non-default rules, as the flow's own route does. On the same database, with ``ECO_VT_SWAP`` empty (``make top-eco TOP_WORK=build/eco_trial TOP_OUT=build/eco_trial_out TOP_NUM_CORES=12 ECO_VT_SWAP=``)::

    eco: 14 cells added, 0 resized
    eco: 11 changed cells moved by legalization, 28 nets globally routed again, 35333 wires destroyed
    eco: 35361 nets to route in detail
    [INFO DRT-0199]   Number of violations = 17396.
    [INFO DRT-0199]   Number of violations = 2858.
    [INFO DRT-0199]   Number of violations = 2318.
    [INFO DRT-0199]   Number of violations = 189.
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed routed (9248 s)

The flow's own route of run 8 counted 17,366, 2,929, 2,285, 179, 16 and 0. The route took 2 hours 34 minutes at 12 threads, with a ``make signoff`` and a sign-off run beside it (the flow's route: 75 minutes at 14 threads). The stock final report and GDS merge of the variant then finished, and ``make top-eco`` copied them to ``build/eco_trial_out``.

.. list-table:: The ECO stage on top run 8's routed database
   :header-rows: 1

   * - Branch
     - Cells changed
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Router
   * - before the stage
     - 
     - +58.4
     - -3.8
     - 
   * - swaps (release build)
     - 14 flip-flops LVT to RVT
     - +58.4
     - +4.5
     - not run
   * - buffering, whole top routed again
     - 14 hold buffers added
     - +61.9
     - +3.2
     - 0 violations

The figures of the last two rows are the flow's final report; those of the swaps equal the sign-off's (+58.386 and +4.513 ps).

``signoff run signoff/cqm_top.toml -D top=build/eco_trial_out -D bank_run=build/signoff/bank_rel2 --only routing,lvs,slack,electrical -j 4`` judged the result::

    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  routing      6 of 6 items passed, 410 s
    figures: wire_length_um=3.7331e+05 period_ns=0.941 setup_slack_ns=0.061946 hold_slack_ns=0.003212

The sign-off's slack equals the flow's final report: setup +61.9 ps at SS and hold +3.2 ps at FF, in every mode and corner. Only these four checks were run on the trial database; the function checks, drc and the rest were not.

Repairs after the swaps (EST-0104)
----------------------------------

In the build of e8f97d2 (top run 9, cqm_top route record) the stage swapped 9 cells and then stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. Scratch sessions on run 9's filled database, loaded as the stage loads it (the estimate from the global routes, then the SPEF at each corner), at 2 threads, gave:

.. list-table:: Scratch sessions on run 9's filled database
   :header-rows: 1

   * - Sequence
     - Result
   * - ``repair_design`` alone
     - ran: 3 slew violations, 3 buffers
   * - one ``replace_cell``, then ``repair_design``
     - ``EST-0104``, also with the estimate and the SPEF read again after the swap
   * - one ``replace_cell``, then ``repair_timing -hold``
     - ``EST-0104``
   * - one ``swapMaster`` by odb, then ``repair_timing -hold``
     - ``EST-0104``
   * - ``repair_design``, then the stage's swaps (``ECO_HOLD_MARGIN`` 5, 8 and 10)
     - ran: 3 buffers, then 9, 30 and 203 swaps, fast hold +5.01, +8.0 and +10.00 ps, setup at SS +15.86 to +15.88 ps, no pin over the slew or capacitance limit
   * - ``repair_design``, then the stage's swaps at ``ECO_HOLD_MARGIN`` 15
     - 3 buffers, 2,391 swaps, 20 endpoints left under 15 ps (none under 0): the session wrote ``6_1_eco_buffering`` and ended without a database, as the stage now does
   * - ``repair_design``, then ``repair_timing -hold``, no swap (``ECO_VT_SWAP`` empty)
     - ran: 3 buffers, 6 hold buffers for 6 endpoints under 5 ps, fast hold +5.01 ps

Any change of master on the extracted parasitics, by the timer's ``replace_cell`` or by the database's ``swapMaster``, leaves the repairs unable to run in that session. The stage (``flow/top/eco.tcl``) now repairs slew and capacitance first, where a pin lies outside the 5% margin, and swaps after that. Where swaps were tried and an endpoint is still under the hold margin, the session ends without a database and writes ``6_1_eco_buffering``, and ``make top-eco`` runs the stage a second time with ``ECO_VT_SWAP`` empty, which repairs slew and hold by buffering alone, as in the trial above on top run 8. The sessions ran copies of the stage's script cut off before its placement and route, so the new order was not routed, and the recipe's second run was not started by ``make top-eco``; the route of the buffering branch is the one recorded above.

Open
----

The branch costs a full detailed route of the top, over an hour, where the swaps take minutes, so the swaps stay first, and the release build, in which they clear hold, does not take it. The cause of the spacing violations that the router reads back from the routed database, which the route itself did not report, was not found.
