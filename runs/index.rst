Kokand-CQM runs
===============

One row for each flow run that decided something. Slack is in ps, setup at SS (0.63 V, 100 C) and hold at FF, with 5% OCV on cells and nets, 10% on the SRAMs and 30 ps and 8 ps of uncertainty. Runs before the clock tree are timed with ideal clocks and placement parasitics. Area is the standard-cell area in um2 without taps. Overflow and DRC count stay empty for runs that were not routed. The record of each run gives the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - cqm_bank
     - place 2, first floorplan
     - db3fd00
     - detailed placement
     - -6.8
     - -64.1
     - +0.8
     - 
     - 
     - 2,396
     - cqm_bank_place.rst
   * - cqm_bank
     - place 3, ``scan_en`` two cycles in the flow
     - db3fd00
     - detailed placement
     - +23.1
     - 0
     - +0.8
     - 
     - 
     - 2,379
     - cqm_bank_place.rst
   * - cqm_bank
     - place 5, chains stitched, S9 issue registered
     - 7a3416b
     - detailed placement
     - +18.3
     - 0
     - -2.5
     - 
     - 
     - 2,375
     - cqm_bank_place.rst
   * - cqm_bank
     - place at ``CB_DEPTH`` 46
     - 0aae801
     - detailed placement
     - +1.2
     - 0
     - -3.5
     - 
     - 
     - 2,944
     - cqm_bank_depth.rst
   * - cqm_top
     - place 4, rows only in the spine and egress channel
     - 44c7552
     - detailed placement
     - -1,079.4
     - -2,396,601
     - +0.9
     - 
     - 
     - 4,876
     - cqm_top_place.rst
   * - cqm_top
     - place 7, north pins over the channels
     - 44c7552
     - detailed placement
     - -122.1
     - -847.0
     - -3,891.3
     - 
     - 
     - 4,855
     - cqm_top_place.rst
   * - cqm_top
     - place 9, bank model at its 311 ps budget
     - 1b080cc
     - detailed placement and repair
     - +34.8
     - 0
     - +0.9
     - 
     - 
     - 4,855
     - cqm_top_place.rst
   * - cqm_bank
     - route 5, M6 straps opened over the SRAM pin edges
     - 7f6336b
     - GDS
     - -15.5
     - -107.4
     - +8.1
     - 0
     - 0
     - 3,086
     - cqm_bank_route.rst
   * - cqm_bank
     - route 6, setup margin 20 ps
     - 7f6336b
     - GDS
     - -4.3
     - -8.7
     - +8.4
     - 0
     - 0
     - 3,086
     - cqm_bank_route.rst
   * - cqm_bank
     - route 7, setup margin 40 ps, slew margin 10%; sign-off PASS
     - 7f6336b
     - GDS, sign-off
     - +7.1
     - 0
     - +7.2
     - 0
     - 0
     - 3,086
     - cqm_bank_route.rst
   * - cqm_bank
     - route 8, run 7 rebuilt from an empty folder; sign-off PASS
     - 78ae18a
     - GDS, sign-off
     - +9.3
     - 0
     - +8.6
     - 0
     - 0
     - 3,090
     - cqm_bank_route.rst
   * - cqm_top
     - 1, bank's own views, chains stitched, clock tree (after repair)
     - 5a516d4
     - global route (stopped)
     - +20.9
     - 0
     - +9.8
     - 352
     - 
     - 5,642
     - cqm_top_route.rst
   * - cqm_top
     - 2, root buffer and balanced bank taps
     - a211612, working tree
     - global route (stopped, GRT-0232)
     - +25.5
     - 0
     - +9.8
     - 176
     - 
     - 5,477
     - cqm_top_route.rst
   * - cqm_top
     - 3, chains walked by channel, via cut pitch
     - a211612, working tree
     - global route (stopped)
     - +26.5
     - 0
     - +9.6
     - 198
     - 
     - 5,476
     - cqm_top_route.rst
   * - cqm_top
     - 4, cells in the spine only; sign-off FAIL
     - f3a41aa
     - GDS, sign-off without drc
     - +29.6
     - 0
     - -10.4
     - 0
     - 6
     - 5,475
     - cqm_top_route.rst
   * - cqm_top
     - 5a, wide rule on north pin nets (stopped in detailed route)
     - 3cdadf0
     - detailed route, 8 of 64 passes
     - +22.5
     - 0
     - +9.8
     - 0
     - 1,436
     - 
     - cqm_top_route.rst
   * - cqm_top
     - 5b, doubled spacing only; sign-off FAIL
     - 35819b9, working tree
     - GDS, sign-off
     - +65.0
     - 0
     - +1.9
     - 0
     - 6
     - 5,438
     - cqm_top_route.rst
   * - cqm_top
     - 6, M8 over the banks, slew margin 20%
     - 9b771b0
     - GDS, sign-off
     - +55.4
     - 0
     - +1.5
     - 0
     - 14
     - 5,447
     - cqm_top_route.rst
   * - cqm_top
     - 7, rows 2.16 um from the pin edges, M2 and M3 closed in the upper channels (trial 7a); sign-off FAIL
     - 60743d4
     - GDS, sign-off
     - +48.4
     - 0
     - +1.2
     - 0
     - 5
     - 5,501
     - cqm_top_route.rst
   * - cqm_top
     - 7b, as 7a with rows 3.24 um from the pin edges (stopped)
     - 60743d4, ``MACRO_ROWS_HALO_Y=3.24``
     - detailed route, 32 of 64 passes
     - +20.9
     - 0
     - +10.0
     - 0
     - 12
     - 
     - cqm_top_route.rst
   * - cqm_top
     - 8, M6 open along the banks' pin edges in the abstract, leaf split at 50 um, hold by Vt swap in the ECO stage; sign-off PASS
     - 95d913e, 57d6e30
     - GDS, ECO, sign-off
     - +58.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,441
     - cqm_top_route.rst
   * - cqm_bank
     - ``make signoff`` from a clean clone; sign-off PASS, databases equal to route run 8
     - 9bf2ce9
     - GDS, sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 
     - cqm_top_route.rst
   * - cqm_top
     - ``make signoff`` from a clean clone (stopped; equal to run 5b)
     - 9bf2ce9
     - detailed route, 2 of 64 passes
     - +22.5
     - 0
     - 
     - 0
     - 3,030
     - 
     - cqm_top_route.rst
   * - cqm_bank
     - release run: ``make signoff`` from a clean clone, to its end; sign-off PASS, figures equal to route run 8
     - c78334f
     - GDS, sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release.rst
   * - cqm_top
     - release run: ``make signoff`` from a clean clone, to its end; router passes as run 8, same 14 ECO swaps, SIGNOFF PASS (29), own checks
     - c78334f
     - GDS, ECO, sign-off
     - +58.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,441
     - release.rst
   * - cqm_bank
     - release bars: ``signoff run --record``, then ``--release`` on the databases of c78334f with the outline goal; SIGNOFF PASS (29)
     - 30e13a2
     - sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release_bars.rst
   * - cqm_top
     - release bars: ``signoff run --record``, then ``--release`` on the databases of c78334f; SIGNOFF PASS (30)
     - 30e13a2
     - sign-off
     - +58.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,441
     - release_bars.rst
   * - cqm_top
     - ECO trial: buffering branch on run 8's routed database, swaps off, incremental route (three attempts, none finished, ``DRT-1231``)
     - 476ea34 (stage not committed)
     - ECO, detailed route stopped
     - +58.4
     - 0
     - -3.8
     - 0
     - 30 to 57 at 80% of pass 1
     - 
     - cqm_top_eco.rst
   * - cqm_top
     - ECO trial: buffering branch on run 8's routed database, swaps off, whole top routed again from its guides
     - fc70069
     - ECO, GDS; routing, lvs, slack, electrical PASS
     - +61.9
     - 0
     - +3.2
     - 0
     - 0
     - 5,442
     - cqm_top_eco.rst
   * - cqm_bank
     - release 1.0: ``make signoff`` from a clean clone on an empty cache, ``--record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28), figures equal to route run 8
     - 97350c0
     - GDS, sign-off, release bars, hand-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release.rst
   * - cqm_top
     - release 1.0: router passes as run 8, same 14 ECO swaps, ``--record`` SIGNOFF PASS (28), ``--release`` SIGNOFF PASS (29), own checks and hand-off, 16 of 16 steps
     - 97350c0
     - GDS, ECO, sign-off, release bars, hand-off
     - +58.4
     - 0
     - +4.5
     - 0
     - 0
     - 5,441
     - release.rst
   * - cqm_bank
     - build of e8f97d2: ``make signoff`` from a clean clone, ``--record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28), figures equal to release 1.0
     - e8f97d2
     - GDS, sign-off, release bars
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - cqm_top_route.rst
   * - cqm_top
     - run 9, the same ``make signoff``: notch pins on M7, M9 and bumps for MY; stopped in the ECO stage (EST-0104), 3 slew misses up to 390.6 ps on egress nets on M3
     - e8f97d2
     - detailed route, final report
     - +15.9
     - 0
     - +0.9
     - 0
     - 0
     - 
     - cqm_top_route.rst
   * - cqm_top
     - run 9 placement, global route with M3 kept to a fifth in the egress channel (trial folder, 6 threads)
     - ff70e2f
     - global route
     - +20.0
     - 0
     - 
     - 0
     - 
     - 
     - cqm_top_route.rst
   * - cqm_bank
     - release 1.1 build of be0e589 (``make signoff``), ``--record`` and ``--release``: SIGNOFF PASS
     - be0e589
     - sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release.rst
   * - cqm_top
     - run 10, the same ``make signoff``: one ECO buffer for a slew miss on M5 (334.2 ps), whole top routed again; sign-off failed drc (V8.AUX.1, 14 cuts at bank 7) and nothing else
     - be0e589
     - sign-off
     - +17.4
     - 0
     - +5.0
     - 0
     - 14
     - 5,537
     - cqm_top_route.rst
   * - cqm_bank
     - release 1.1 (``make signoff`` of 5bbc26d), ``--record`` and ``--release``: SIGNOFF PASS
     - 5bbc26d
     - sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release.rst
   * - cqm_top
     - run 11, release 1.1 (the same ``make signoff``): run 10 repeated with the 13 V8 cuts removed; ``--record`` and ``--release``: SIGNOFF PASS
     - 5bbc26d
     - sign-off
     - +17.4
     - 0
     - +5.0
     - 0
     - 0
     - 5,537
     - cqm_top_route.rst
   * - cqm_bank
     - rebuilt for bb7ce6c, layout equal to release 1.1's; ``--record`` and ``--release`` with ``scan_en`` timed in the shift mode: SIGNOFF PASS
     - bb7ce6c
     - sign-off
     - +9.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,090
     - release.rst
   * - cqm_top
     - run 12, register-block repair: the stock global-route stage stopped on one M4 overflow after its slew repair
     - bb7ce6c
     - global route
     - 
     - 
     - 
     - 1
     - 
     - 
     - cqm_top_route.rst
   * - cqm_top
     - run 12 with the project's repairs after global routing and a whole route after them
     - cd8e7f0
     - global route
     - +5.3
     - 0
     - +6.1
     - 0
     - 
     - 
     - cqm_top_route.rst
   * - cqm_top
     - run 12, detailed route and final report (flow's extraction)
     - cd8e7f0
     - final
     - +29.3
     - 0
     - -3.7
     - 0
     - 0
     - 5,468
     - cqm_top_route.rst
   * - cqm_top
     - run 12 after the ECO stage (11 Vt swaps, no route); ``--record`` and ``--release``: SIGNOFF PASS
     - cd8e7f0
     - sign-off
     - +29.3
     - 0
     - +4.9
     - 0
     - 0
     - 5,468
     - cqm_top_route.rst

The top's placement runs of ``cqm_top_place.rst`` are timed against a model of the bank made from its port budgets; top run 1 of ``cqm_top_route.rst`` against the routed bank's own views. Bank runs before commit 0aae801 used ``CB_DEPTH`` 32.
