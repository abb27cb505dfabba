cqm_top against the bank's own views: scan, clock tree and global route
=======================================================================

Run 1 took the top from synthesis through placement, scan stitching, the clock tree and global routing against the views of the routed bank (run 7 of the bank's route record: ``cqm_bank.lef``, ``cqm_bank_slow.lib`` and ``cqm_bank_fast.lib``), with ``make top-grt NUM_CORES=8``. It stopped in global routing. It was started from the working tree that the commit after 7f6336b holds; nothing of it is routed, and no sign-off run of the top has been made. Every figure below is from this run's logs and reports under ``build/flow_top``.

Placement
---------

The scan flip-flops were stitched after global placement into four clk chains and one reg_clk chain (``SCAN_DOMAINS = clk 4 reg_clk 1``)::

    Scan chain 0: 1879 flip-flops on clk
    Scan chain 1: 1879 flip-flops on clk
    Scan chain 2: 1879 flip-flops on clk
    Scan chain 3: 1877 flip-flops on clk
    Scan chain 4: 79 flip-flops on reg_clk

Detailed placement read setup at -11.3 ps (TNS -15.1 ps) at SS with ideal clocks, and hold at +0.1 ps at FF, with 29,714 cells (7,601 flip-flops, 256 clock gates), 4,863 um2 of cell area, and 22.7% SLVT (``3_place_summary.rpt``). The stand-in model of the bank had given +34.8 ps at the same stage (run 9 of ``cqm_top_place.rst``).

Clock tree
----------

The banks stayed on the tree builder's macro tree (``CTS_DETACH_MASTERS = none``), which balances each bank's clock pin against the insertion delay that its view states. After the tree, the constraints read again and repair at both corners (``4_clock_tree.rpt``, placement parasitics)::

    slow setup worst slack 20.9 ps, total negative slack 0.0 ps
    fast hold worst slack 9.8 ps, total negative slack 0.0 ps
    registers clock latency at slow, 7601 pins: min 189.0, mean 737.4, max 775.9, spread 586.9 ps
    macros clock latency at slow, 8 pins: min 484.5, mean 505.4, max 524.8, spread 40.3 ps
    gates clock latency at slow, 256 pins: min 617.8, mean 677.1, max 704.0, spread 86.2 ps
    cells 37321 (flip-flops 7601, clock gates 256, clock buffers 1190, hold buffers 5710), 5642 um2

The register minimum of 189 ps is the reg_clk tree; the clk registers sit near the mean. An insertion delay of about 740 ps on a 941 ps clock, 1,190 clock buffers and 5,710 hold buffers are not a usable tree. The bank pins at about 505 ps plus the 192 ps that the slow view states inside the bank put the bank's flip-flops near 700 ps, so the builder raised the whole register tree toward that. The trunk of the plan (the clk pin at the middle of the north edge, a root buffer at the middle of the spine and a symmetric trunk) is not built yet; the builder's own tree was used. Where the hold buffers sit has not been read yet.

Global route
------------

Global routing on M2 to M7 ended after 30 extra iterations with 352 overflows, all on M4, and stopped (``GRT-0116``)::

    M4              777120        227594           29.29%             1 /  0 / 352
    Total          4387389        708777           16.15%             1 /  0 / 352

Every congested cell of ``congestion.rpt`` lies in one gcell row, y = 217.17 to 217.74 um, from x = 100 to 320 um: inside the upper bank row (MX, from y = 179.7 um), not in the spine. The router found M4 capacity through the banks' abstracts along that row and ran horizontal wires there. The cause in the abstract (which of its M4 obstructions leaves that row open) has not been read yet. The next run is to put a full routing blockage on M1 to M6 over each bank in the top floorplan, since the top has no business inside a bank below M7.

Run 2: the planned trunk
------------------------

Run 2 (from the working tree after commit a211612, whose clock scripts f3a41aa then committed) builds the clock of the plan. ``flow/top/clock_root.tcl`` takes the banks' clock pins off the net (``CTS_DETACH_MASTERS = cqm_bank``) and puts a BUFx24 root buffer at the middle of the spine, under the clk pin, which drives every other clk sink. The tree builder then grows the register tree from the root buffer's net. ``flow/top/clock_trunk.tcl`` gives each bank pin a chain of four BUFx12 stages from the root buffer and balances it against the bank's clock tree path (142.4 to 186.6 ps in ``cqm_bank_slow.lib`` of bank run 8). The placement, from the same netlist against the views of bank run 8, read +10.6 ps setup at SS and +0.1 ps hold at FF.

::

    Clock tree: bank insertion delay 142.4 to 186.6 ps at the slow corner, balanced at 164.5 ps
    Clock tree: u_bank0/clk arrives at 405.6 ps, target 372.0 ps, 0 delay buffers
    Clock tree: u_bank2/clk arrives at 371.3 ps, target 372.0 ps, 1 delay buffers
    Clock tree: u_bank5/clk arrives at 368.6 ps, target 372.0 ps, 1 delay buffers
    Clock tree: u_bank7/clk arrives at 399.6 ps, target 372.0 ps, 0 delay buffers

After repair (``4_clock_tree.rpt``, placement parasitics)::

    slow setup worst slack 25.5 ps, total negative slack 0.0 ps
    fast hold worst slack 9.8 ps, total negative slack 0.0 ps
    registers clock latency at slow, 7601 pins: min 90.2, mean 532.0, max 564.9, spread 474.7 ps
    macros clock latency at slow, 8 pins: min 368.8, mean 384.8, max 406.1, spread 37.3 ps
    gates clock latency at slow, 256 pins: min 423.1, mean 457.2, max 475.8, spread 52.7 ps
    cells 35394 (flip-flops 7601, clock gates 256, clock buffers 1223, hold buffers 3929), 5477 um2

The register tree's insertion is still about 530 ps. The builder treats the 256 clock gates of the lane FIFOs as macro sinks, builds them a tree of their own and adds 22 delay buffers to the register tree to balance the two (``CTS-0033``, ``CTS-0036``). The register tree is 7 to 8 levels deep, with 254 um of wire from the root to an average sink. The bank pins now land within 34 ps of the target, where run 1 left the banks' flip-flops about 200 ps before the top's. Hold repair fell from 5,710 to 3,929 buffers. Of these, 2,996 feed a scan input (SI) and 387 a data input, read from the database by following each hold buffer to its load. The chains were stitched before the tree, so neighbours on a chain can sit on different leaves, and the shift paths are timed in the flow (``scan_en`` is left free there).

Global routing then stopped with ``GRT-0232`` after the repair that follows the first route. Every one of the 176 congested gcells of ``congestion.rpt`` belongs to one net, ``_00663_``, in one gcell row at y = 217.17 um across bank 4. That net is a scan link, from ``u_reg_port.access_wdata[17]`` at the top of the channel between banks 3 and 4 to the next flip-flop of the reg_clk chain at the top of the channel between banks 4 and 5. The bank's abstract blocks M1 to M6 over the whole bank, and M7 runs only north to south, so no layer crosses the bank horizontally. The only path goes down one channel, along the spine and up the next, and that lies outside the net's bounding box, where the router does not look. Run 1's 352 overflows lay in the same row and span. The cause stated for them in run 1 (a gap in the abstract) was wrong: ``cqm_bank.lef`` has one obstruction over the whole bank on each of M1 to M6.

Run 3: chains walked channel by channel
---------------------------------------

Run 3 stitched flip-flops above the spine one channel at a time, each from north to south, so that a link between channels could turn through the spine within its bounding box. It also gave the stacked supply vias from M5 to M8 and from the banks' M6 to M9 a cut pitch of 0.114 um, since the default arrays break the deck's V6 spacing. The chain link was gone, and global routing stopped with 198 overflows (``GRT-0116``), again in one row across bank 4 (y = 308.37 um), now all on one functional net: ``input166``, the buffer of a north pin above the channel between banks 3 and 4, drives an AO21 that the placer had put in the channel between banks 4 and 5.

The cause is the cells in the upper channels, not the chains. The channel stitch was taken out again, and run 4 removes the rows above the spine, so that only the spine and the egress channel hold the top's cells. The north pins keep their places above the channels, and their wires run down the channels to buffers in the spine.

Run 4: the spine alone
----------------------

Run 4 (commit f3a41aa, finished with the fixes to the finishing step that the next commit holds) keeps the top's cells to the spine and the egress channel. The taps fall from 6,939 to 2,635 with the rows above the spine. Detailed placement read +9.9 ps setup at SS and +0.4 ps hold at FF (ideal clock), with 29,727 cells and 4,865 um2 of cell area.

After the tree and repair (``4_clock_tree.rpt``, placement parasitics)::

    slow setup worst slack 25.3 ps, total negative slack 0.0 ps
    fast hold worst slack 9.6 ps, total negative slack 0.0 ps
    registers clock latency at slow, 7601 pins: min 284.3, mean 507.4, max 543.7, spread 259.4 ps
    macros clock latency at slow, 8 pins: min 335.5, mean 346.4, max 362.0, spread 26.5 ps
    gates clock latency at slow, 256 pins: min 398.4, mean 430.4, max 462.1, spread 63.6 ps
    cells 34953 (flip-flops 7601, clock gates 256, clock buffers 1240, hold buffers 3430), 5449 um2

The register minimum of 284 ps is the reg_clk tree, which now reaches the register port's flip-flops in the spine. The bank pins took 0 to 3 delay buffers each and land between 335.4 and 361.4 ps against a target of 345.0 ps, so every bank's flip-flops are clocked within about 16 ps of the top's mean.

Global routing ended with no overflow, and its repair found no setup violation and added 335 hold buffers::

    M4              779357        215738           27.68%             0 /  0 /  0
    Total          4418439        656038           14.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 443150 um
    worst slack max 25.54

Detailed routing was started from there at 8 threads. Its violations after each pass::

    iteration 0: 16,732 (20 minutes)
    iteration 1: 3,042
    iteration 2: 2,315 (14 minutes)

After iteration 2, 978 of them were end-of-line keep-outs on M2. Iteration 3 left 142, and the router ended its 64 iterations after 86 minutes with 6 (``5_route_drc.rpt``), all shorts on M6 between a top net to a bank pin and the bank's abstract, 4.2 to 4.6 um inside banks 4, 5 and 6::

    violation type: Short
        srcs: net:g_bank\[4\].command_2\[1\] inst:u_bank4
        bbox = (175.0930, 184.5120) - (175.5310, 184.5440) on Layer M6

At iteration 15 the 22 left were shorts at the same place against the bank's VSS and VDD straps on M6, which run 3.6 to 4.2 um inside the pin edge (bank y = 141.04 to 141.71 um). The pins are on M5, 0.384 um deep, and the abstract covers M1 to M6 over the whole bank, so the router reaches some of them from M6 through the obstruction. Keeping the bank's M6 straps clear of the pin edge and leaving the pin strip out of the abstract's obstructions is the fix; it changes the bank, and was not made in this pass.

Finishing first stopped on two stock steps of the flow: the final report deletes every obstruction before writing the DEF and stops on the notch's, which the polygon floorplan owns (``ODB-1111``; ``flow/top/final_rc.tcl`` now keeps those), and the flow's own drop analysis stopped on a VSS rail that no strap reaches (``PSM-0069``, the grid failure below; the top leaves that analysis to the sign-off, which feeds it from the bumps). The merge then needed the bank's GDS (``ADDITIONAL_GDS``). The final report, with the extracted parasitics read for each corner (``6_final_summary.rpt``)::

    slow setup worst slack 29.6 ps, total negative slack 0.0 ps
    fast hold worst slack -10.4 ps, total negative slack -188.0 ps
    registers clock latency at slow, 7601 pins: min 226.8, mean 585.3, max 630.5, spread 403.6 ps
    macros clock latency at slow, 8 pins: min 402.3, mean 415.4, max 430.7, spread 28.3 ps
    gates clock latency at slow, 256 pins: min 491.8, mean 524.1, max 556.5, spread 64.6 ps
    cells 35298 (flip-flops 7601, clock gates 256, clock buffers 1240, hold buffers 3756), 5475 um2

With the routed wires the register tree is 585 ps at SS, and the bank pins stay 170 ps ahead of it, against the 164.5 ps of the bank's view. The worst hold path runs from a lane FIFO's occupancy flip-flop to the scan input of the next flip-flop on its chain, a stored bit of another lane FIFO behind its clock gate, which is clocked 63 ps later at FF.

Sign-off of run 4
-----------------

``signoff run signoff/cqm_top.toml --only`` every check but drc (15 minutes at 8 threads) printed::

    SIGNOFF FAIL cqm_top (not signed off): 19 passed; failed: structure, crossings, grid, routing, ir, lvs, slack, electrical, constrained, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
   * - grid, lvs (opens), ir (VSS)
     - VSS in two pieces: 10 pins cut off at the foot of the egress channel
     - the bottom rail of the egress channel, x = 320.8 to 326.0 um, meets no M5 strap (the straps stand at a 10.8 um pitch and the channel is 8.3 um wide); an end cap and seven fillers stand on it
   * - ir (VDD)
     - 3.46% (24.2 mV) at ``u_bank7``, limit 2%
     - the east end of the north arm, fed from the 89 VDD bump sites
   * - routing, lvs (shorts)
     - 6 shorts on M6, one traced as a short into ``u_bank4``
     - top wires to bank pins through the abstract's obstruction (above)
   * - slack
     - hold -10.4 ps at FF in both modes, 54 of 16,358 endpoints; -4.9 ps at TT
     - scan links into flip-flops behind the lane FIFOs' clock gates; setup passed
   * - electrical
     - slew 446 ps at SS on the clk wire from the pin to the first buffer (limit 320 ps), and 377 ps on a second wire
     - the pin's stated driver, BUFx2, drives about 145 um of wire across bank 5, where no cell can stand
   * - constrained
     - 24 endpoints untimed: bits 28 to 30 of each bank's read-data register at the top
     - bits 27 to 29 of the bank's ``cfg_rdata`` are tied low in the bank, and its view has no arc for them
   * - crossings
     - the same 24 bits, as crossings with no entry
     - as above; a ``static`` entry with its reason was added to ``signoff/cqm_top.toml`` after the run, and not run again
   * - structure
     - ``reg_wdata[31:27]`` unread
     - no table entry has more than 27 data bits; an ``[[allow]]`` with its reason was added after the run, and not run again
   * - record
     - no row for the top in ``runs/signoff.csv``
     - the top's figures are recorded once it passes

The bench, coverage, mutants (survivors 20, 22 and 93 of this draw, in ``cqm_coalesce`` and ``cqm_lookup``), gatesim, equivalence, the RTL comparison, clocks, SDC, exceptions, power (each bank counted at its own 36.39 mW), corners, parasitics, macros, placement, levels and goals passed. The drc check, run on its own (``--only drc``, 67 minutes at 3 threads, 363 of the die's 1,815 windows), failed three rules that stock blocks do not break::

    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (175.43, 184.51) in cqm_top, (175.09, 184.52) in cqm_top
    fail rule/M6.W.2: 212 of 'Max. vertical width of M6 : 640nm' at (88.93, 153.20) in cqm_top, ...
    fail rule/M7.W.2: 290 of 'Max. horizontal width of M7 : 640nm' at (116.23, 183.24) in cqm_top, ...

The M6 and M7 markers are the landing pads of the stacked supply vias, which take the whole crossing of a 0.12 um M5 strap with a 1.6 um M8 strap, or of a bank's M6 strap with a 1.6 um M9 strap. The via arrays need a row and column limit in ``flow/top/pdn.tcl``. The two bends are at the short into ``u_bank4``. 96,864 markers in 20 rules that stock blocks also break are not judged by the command.

The project's own checks on run 4 and bank route run 8:

- ``make vt-mix`` on the routed databases: bank 25.8% SLVT, the top's own cells 23.0%, the whole design 25.4%, PASS.
- ``make scan-shift-top`` on the routed netlists: the four clk chains of 1,879, 1,879, 1,879 and 1,877 flip-flops, the reg_clk chain of 79 and the 32 bank chains of 527 shift, PASS. Its first run had stopped at twice the mean chain length and called the four long chains broken; the script now takes the longest chain (``--longest 2000``).
- ``make flat-timing`` with the flow's parasitics of both levels (one set a level, read by both corners): func and shift at SS pass (setup +9.3 ps and hold +7.8 ps in func); both modes at FF miss hold by 10.4 ps on the path above. The check first counted 1,939 drivers without parasitics, all of them outputs with no load (the tree builder's dummy loads, 178 in each bank, and unread ports); it now counts drivers of loaded nets only. That changed rule was not run again on a spoilt input.
- ``make top-check-floorplan`` and its spoilt case on the placed database: PASS, and each rule failed on the spoilt copy. Utilization over the L's core is 84.3% (144,284 um2, banks included).
- ``make ir-sum`` cannot run while the top's VSS drop is not computed.

Not done
--------

The fixes above, in one next run: a strap pair in the egress channel, a hold ECO on the routed database as a scripted stage, the bank's M6 straps and abstract clear of the pin strip (a bank rebuild), the clk wire's slew, the tied-low read-data bits, stacked supply vias with pads within 640 nm, more supply at the east end of the north arm, and a full sign-off run with drc.
