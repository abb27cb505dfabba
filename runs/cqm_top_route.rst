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

Run 5: the misses of run 4
--------------------------

Run 5 (commit 3cdadf0 and the change of the north pins' rule after it) takes each miss of run 4 back to its cause, from the run's reports and database, and changes the top's floorplan, grid and routing set-up once for all of them. The bank is unchanged (route run 8).

- The 6 M6 shorts were not reached through the bank's straps. Each of the six nets leaves the spine on M5 one track beside its pin, climbs to M7, runs 4.6 um into the bank, jogs one track on M6 through the abstract and comes back down (``g_bank[4].credit_s5[4]`` from x = 117.852 to 117.468 um at y = 184.208 um). The jog could not be made below the bank, because long spine buses filled every M6 track from y = 178.9 to 179.4 um along the pin edge (``net5611``, ``net5613``, ``net5615``, 220 um each). ``flow/top/global_route.tcl`` now closes M6 in a strip 1.08 um deep along each bank's pin edge, which keeps the buses off and leaves M4 for the jogs. A region adjustment of the global router was tried first and dropped, because it raised the M4 and M6 capacity of the whole die from 0.78 million to 35 million in the router's report.
- The slew misses were at the end of the north pins' wires. ``reg_addr[2]`` runs 143 um of minimum-width M7 down the channel between banks 3 and 4 (1,792 ohm, 38.5 fF, of which 16.5 fF is coupling to one neighbour), and the port's stated driver reaches its end at 377 ps. The ``clk`` pin's net did not cross bank 5 on M7 as planned. The global router took it 50 um west along the north edge on M6 and down the channel between banks 4 and 5 on M5 (4,487 ohm in all). In global routing trials on run 4's tree, closing M2 to M6 in the strip along the north edge did not change that route. Closing the channels as well made the router drop the north nets' rule for congestion (``GRT-0273``) and run through its extra iterations, since the other north pins come down the channels; that trial was stopped. The ``clk`` net's guides are now replaced after global routing by one M7 column over bank 5 (``flow/top/clock_pin_guide.tcl``), and every north pin's net has a rule of twice the spacing on M4 to M7.
- The grid: the VSS rail under the lowest egress row lies on the die edge, where the grid generator removes every via (``PDN-0195``, 145 vias from M1 to M2 and 7 from M2 to M5). That row is left out now, and the egress channel has a strap pair of its own. The stacked vias were cut to four rows (M5 to M8) and three columns (bank M6 to M9), which gives landing pads of 0.374 um on M6 and 0.516 um on M7 in a trial of the grid, against 640 nm. M9 now has a strap of each rail every 10.8 um. The drop at a bank in run 4 grew with the distance from the point where the static analysis feeds the bank's power (one node a bank, 50.2 um from its west edge) to the nearest M9 stack on that bank strap: 0.2, 2.6, 5.1, 7.5 and 10.0 um for banks 3 to 7, and 1.2, 3.8, 7.0, 12.7 and 24.2 mV.
- The read-data bits 27 to 29 of each bank, which no table uses, are no longer carried through the two response registers of each bank at the top (48 flip-flops fewer). The bench and the structure check passed on the change, and the mutant draw then left survivor 103 (a held count of two in bank 4's input buffer), which the new ``input_drain`` run catches (commit 35819b9).

The hold margin of the flow was raised from 10 to 20 ps for this run and put back: with 20, the repair after the tree found 7,446 endpoints and stopped at the buffer limit (``RSZ-0060``, 6,744 buffers, worst still -41.6 ps).

Placement read +33.6 ps setup at SS and +0.5 ps hold at FF (ideal clock), 29,305 cells. After the tree and repair: setup +23.7 ps, hold +9.8 ps, 3,609 hold buffers. Global routing ended with no overflow and setup +22.5 ps.

Run 5a, with a rule of twice the width and spacing on the north pins' nets, was stopped in detailed routing. Its violations fell from 21,759 after the first pass to 1,436 after the eighth, and 1,448 of the 1,479 markers after the fifth pass were ``Rect Only`` on M4 to M7, all on those nets: the wide wires' vias break the layers' rectangle-only rule. Run 5b keeps the doubled spacing only.

Run 5b (commit after 35819b9) routed from the same tree with the doubled spacing only. Global routing again ended without overflow and added 349 hold buffers. Detailed routing fell from 16,530 violations after the first pass to 3,030, 2,252, 137 and 27, stayed at 23 from the 6th to about the 50th pass, and ended its 64 passes in 119 minutes with 6 (``5_route_drc.rpt``), every one a short on M6 between a top net into a bank pin and the bank's abstract, 4.6 um inside a north bank::

    violation type: Short
        srcs: net:g_bank\[4\].credit_s5\[2\] inst:u_bank4
        bbox = (136.2450, 184.1920) - ... on Layer M6

At the 15th pass the 23 were shorts against the bank's first supply strap inside its pin edge (y = 183.68 um), as in run 4. Closing M6 along the pin edges did not remove them: the count at each stage is the same as in run 4 (22 at the 15th pass, 6 at the end). A fix on the top's side alone has not been found. The bank can leave M6 free in a strip along its pin edge and keep that strip out of its abstract's obstruction, so that a top net can turn there legally; that is a rebuild of the bank.

The final report, with the extracted parasitics read for each corner (``6_final_summary.rpt``)::

    slow setup worst slack 65.0 ps, total negative slack 0.0 ps
    fast hold worst slack 1.9 ps, total negative slack 0.0 ps
    registers clock latency at slow, 7547 pins: min 207.0, mean 412.7, max 449.1, spread 242.2 ps
    macros clock latency at slow, 8 pins: min 246.1, mean 263.8, max 291.3, spread 45.2 ps
    cells 35064 (flip-flops 7547, clock gates 256, clock buffers 1223, hold buffers 3883), 5438 um2

The ``clk`` pin's net now runs straight down over bank 5 on M7 (x = 272.72 um), and the mean register arrival at SS fell from 585 to 413 ps. The bank pins lead it by 149 ps, against the 164.5 ps of the bank's view. Hold at FF, -10.4 ps in run 4, is met in the flow's report without the ECO.

.. list-table:: Top run 4 against run 5b (final report, SS setup and FF hold)
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5b
   * - Setup
     - +29.6 ps
     - +65.0 ps
   * - Hold
     - -10.4 ps
     - +1.9 ps
   * - Register latency, mean at SS
     - 585 ps
     - 413 ps
   * - Hold buffers
     - 3,756
     - 3,883
   * - Router violations
     - 6 M6 shorts
     - 6 M6 shorts
   * - Cells
     - 35,298
     - 35,064

Sign-off of run 5b
------------------

``signoff run signoff/cqm_top.toml --record`` on every check but drc (16 minutes at 8 threads), with the pending list of run 4, printed::

    SIGNOFF FAIL cqm_top (not signed off): 19 passed; failed: structure, grid, lvs, slack, constrained, levels, record; open: routing, ir, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Of the failures, grid, lvs, slack and constrained failed only because their run-4 rows in signoff/pending no longer match a miss ("nothing fails under the pending row"): the VSS rail of the egress channel is reached, lvs finds no open and no short, hold is met in every mode and corner, and no endpoint is untimed. Record failed the same way after it wrote the top's 26 figures to ``runs/signoff.csv``. Structure found ``reg_rdata[27]`` to ``[29]`` constant, now that the read-data bits that no table uses are not carried; they are listed under ``[[allow]]`` with their reason. Levels found the bank's report older than ``rtl/cqm_top.sv`` and the bank's bench list, which the bank's design reads, so the bank was signed off again. Those rows were taken out of signoff/pending, and the entry was added, after the run; the checks were not run again in this pass.

The misses that stand:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 5b
     - Run 4
   * - ir, VDD
     - 3.26% (22.8 mV) at ``u_bank7``
     - 3.46% at ``u_bank7``
   * - ir, VSS
     - 2.21% (15.5 mV) at ``u_bank6``
     - not computed (VSS in two pieces)
   * - routing
     - 6 M6 shorts against the banks' abstracts
     - 6
   * - electrical, slew
     - 375 ps at ``g_bank[7].u_credit_s5/_072_/Y``
     - 446 ps on the clk pin's wire, 377 ps on ``reg_addr[2]``

The drop at each bank's feed point grows along the north arm, on VDD 3.6, 8.4, 8.3, 14.1 and 22.8 mV for banks 3 to 7. Doubling the M9 straps took bank 7 from 24.2 to 22.8 mV only, so the distance from the feed point to the nearest via stack was not the main cause, as run 4's figures had suggested. The cause has not been found.

The drc check, run on its own (``--only drc``, 44 minutes at 6 threads, 363 of the die's 1,815 windows), failed only on the three pending rows of run 4, whose rules no longer fail: the stacked vias' landing pads keep within the M6 and M7 width rules, and the bend at the short is gone. 86,451 markers in 19 rules that stock blocks also break are not judged by the command. The bank was signed off again on its unchanged database (``SIGNOFF PASS cqm_bank: 27 passed``), because ``rtl/cqm_top.sv`` and its bench list had changed.

The project's own checks on run 5b and bank route run 8:

- ``make vt-mix``: bank 25.8% SLVT, the top's own cells 24.9%, the whole design 25.7%, PASS.
- ``make flat-timing`` with the flow's parasitics, no driver of a loaded net without them: func at SS setup +9.3 ps and hold +22.8 ps, func at FF hold +0.9 ps, shift at SS hold +22.8 ps, shift at FF hold +0.9 ps, PASS in all four. ``make flat-timing-unannotated-bad`` drops every twentieth net of the top's parasitics, and the check fails as it must (1,840 drivers without parasitics).
- ``make ir-sum``: VDD 3.61% (bank 0.34%, top 3.26%) against 3%, FAIL; VSS 2.72%, within it.
- ``make top-check-floorplan`` and its spoilt case on run 5b's placed database: PASS (channels 7.992 to 10.008 um, utilization of the L 84.3%), and each rule failed on the spoilt copy.
- ``make scan-shift-top`` on run 5b's routed netlists: the four clk chains of 1,866, 1,866, 1,866 and 1,865 flip-flops, the reg_clk chain of 76 and the 32 bank chains of 527 shift (24,403 scan flip-flops), PASS.

No hold ECO was run: run 5b meets hold without one.

Not done
--------

The bank's pin strip kept free on M6 and out of its abstract's obstruction (a bank rebuild) for the six shorts, the cause of the drop along the north arm, the slew of one credit spine output toward bank 7, a second sign-off run of the top after the pending list and the ``[[allow]]`` entry were corrected, and a full ``make signoff`` from a clean checkout.

Run 6: M8 over the banks, slew margin 20%
-----------------------------------------

The cause of run 5b's drop, read from the sign-off's own output (``ir/VDD.current.csv`` of its ir check, the current in each resistor of the grid): over the north arm the M9 strap at x = 440.2 um, which lies over the channel between banks 6 and 7 and carries four VDD bumps, carried no current at all, and no M8 to M9 via on it did either. The top grid's M8 straps stop at every bank (``M8 434.658 to 441.026`` at y = 231.2 um, and the same pieces in each channel), because the banks' own grid owns the layers of its M6 to M9 stacks over the bank. Over a bank, each M9 strap was therefore joined to the rest of the grid only through the bank's M6 supply straps, and a bump column fed mostly the bank under it. The banks with three VDD bump columns over them (banks 0, 2 and 3) read 3.6 to 4.0 mV, those with two read 8 to 10 mV, and banks 6 and 7, which share the dead column over their channel, 14.1 and 22.8 mV. On VSS the column at x = 329.0 um, over the channel between banks 5 and 6, is the dead one, and banks 5 and 6 read worst.

The fix (``flow/top/pdn.tcl``): each bank's grid gets M8 straps of its own, 1.6 um wide, VDD and VSS each every 10.8 um, joined to every M9 strap. They lie in the gaps between the bank's M6 supply pairs (pairs every 5.4 um), 1.56 um from the pairs on either side, so that the M6 to M9 stacks pass between them. The gaps lie differently in R0 and MX, so each orientation has a grid of its own, and the script reads the offset from the bank's supply pins (R0 3.675 um, MX 1.185 um from the lower edge). A first try with straps at the top grid's M8 offset dropped two thirds of the M6 to M9 stacks (VDD stacks in bank 0: 0 of 243), and the grid check found the banks' M6 straps unconnected.

Before the top was built again, the grid was rebuilt on run 5b's routed database and judged by the sign-off's own check. M8 and M9 carry no signal, so only the supply changed::

    read_db build/cqm_top/final.odb     ;# run 5b
    pdngen -ripup
    source flow/top/pdn.tcl
    pdngen
    write_db final_regrid.odb

``signoff run`` on a copy of ``signoff/cqm_top.toml`` whose ``[files] odb`` names that database, ``--only grid,ir``, printed ``PASS grid 7 of 7``; ir failed only on its two pending rows, which no longer match a miss. Its ``ir/VDD.log`` and ``ir/VSS.log``::

    VDD  Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.82 %
    VSS  Worstcase IR drop: 1.00e-02 V   Percentage drop  : 1.43 %

The same copy with run 5b's grid read 3.26% and 2.21%, as the sign-off of run 5b did. The banks now read 2.8 to 6.8 mV on VDD; the worst node is a cell in the spine's lowest row at x = 52 um (12.7 mV), which read 13.1 mV before.

The slew of run 5b, 375 ps at ``g_bank[7].u_credit_s5/_072_/Y`` (an INVx1 at x = 366.6 um driving bank 7's ``crd_flow[43]`` about 120 um away), was under the flow's repair target of 288 ps at global route. The flow now repairs slew to 20% under the limit (``SLEW_MARGIN = 20``).

Top run 6 was built from the floorplan on (commit 9b771b0, with run 5b's synthesized netlist and bank route run 8's views). Its grid step printed::

    bank grid R0: u_bank0, u_bank1, u_bank2; M8 straps at 3.675 um from the lower edge, pairs every 5.400 um
    bank grid MX: u_bank3, u_bank4, u_bank5, u_bank6, u_bank7; M8 straps at 1.185 um from the lower edge, pairs every 5.400 um

Placement read setup +44.8 ps at SS and hold +0.6 ps at FF with 29,345 cells (run 5b: +38.1 ps, +0.5 ps, 29,296). Global routing had no overflow (15.3% of the resources used) and setup +22.3 ps; its slew repair at the new margin found 38 nets (run 5b: 17) and inserted 55 buffers. Detailed routing was first started at 6 threads beside two other routes, stopped in its third pass, and run again at 14 threads alone (81 minutes): 16,091, 2,931, 2,177, 108 and 25 violations after the first five passes, 22 to 25 until the 59th, and 14 at the end, all shorts on M6 (run 5b: 6)::

    violation type: Short
        srcs: net:bank_msg_data\[238\] inst:u_bank7
        bbox = (499.4450, 184.1920) - (499.7550, 184.2240) on Layer M6
    violation type: Short
        srcs: net:VDD net:bank_cfg_rdata\[137\]
        bbox = (197.8130, 183.2320) - (198.3150, 183.2640) on Layer M6

Eleven are against the abstracts of banks 4 to 7 at y = 184.19 um, as in run 5b, and three are against bank 4's first VDD strap inside its pin edge (y = 183.1 to 183.3 um). In run 5b's database such a net (``g_bank[7].command_2[39]``) runs from M6 at y = 178.32 um up two M7 legs into the bank to y = 184.21 um and is closed there by an M6 piece over the bank: the router's detour around a spacing conflict on M6 under the pin edge.

The final report (``6_final_summary.rpt``)::

    slow setup worst slack 55.4 ps, total negative slack 0.0 ps
    fast hold worst slack 1.5 ps, total negative slack 0.0 ps
    registers clock latency at slow, 7547 pins: min 216.0, mean 445.4, max 485.3, spread 269.4 ps
    macros clock latency at slow, 8 pins: min 275.5, mean 286.0, max 308.6, spread 33.1 ps
    cells 35168 (flip-flops 7547, clock gates 256, clock buffers 1230, hold buffers 3913), 5447 um2

and its slew check (``6_finish.rpt``)::

    Pin                                    Limit    Slew   Slack
    wire9305/A                            320.00  456.33 -136.33 (VIOLATED)

``wire9305`` is the input buffer of ``scan_in[5]``, placed in the spine at (323.5, 177.4) um, 147 um below its pin on the north edge; the port's own wire is what the flow's repair does not buffer. Run 5b's credit spine output is no longer a violator.

Clean-checkout run of ``make signoff`` (stopped in the top's detailed route)
---------------------------------------------------------------------------

``make signoff NUM_CORES=8`` was run from a fresh clone of commit 9bf2ce9 (run 5b's set-up) with an empty build folder. ``scripts/signoff_steps.sh`` printed::

    PASS bank_build (2602 s)
    PASS bank_views (87 s)
    PASS bank_signoff (752 s)

The bank's sign-off in that run ended ``SIGNOFF PASS cqm_bank: 28 passed`` with the figures of bank route run 8 (setup +9.339 ps, hold +7.456 ps, 36.388 mW, 213,330 um of wire). The flow's own hash of each stage's database (the ``sha1sum .odb`` column of the ORFS logs) equals the earlier build's: bank ``5_2_route`` 986913c37ed5bcbc0046 and ``6_1_fill`` d037617f4b4fb23106a4; top ``2_4_floorplan_pdn`` a302c85c38897b61e24a, ``3_5_place_dp`` 6453d8c25fc0add564f8, ``4_1_cts`` 2b580849f384a83361ce and ``5_1_grt`` b7bc78d7c91de6a96223, as in run 5b. Its detailed route counted 16,530 and 3,030 violations after its first two passes, as run 5b's did. The run was stopped there, after 2 hours 45 minutes, to give its cores to top run 6: the rest of it would have repeated run 5b. The top's sign-off, the own checks and the end of ``make signoff`` from a clean checkout were therefore not run.

ECO trial on run 5b
-------------------

``make top-eco TOP_WORK=build/flow_top_run5b NUM_CORES=3`` on run 5b's routed database (``flow/top/eco.tcl`` of commit 748071a) printed::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 8 changed cells moved by legalization, 739 nets to route (6 with violations left by the last route, 704 with a non-default rule), 705 wires destroyed
    clk pin's net guided on M7 from x 272.46 to 273.03 um down to y 177.84 um
    [INFO DRT-0199]   Number of violations = 1419.

Its router's first pass took 85 minutes beside two other routes, and the second was at half way (704 violations) after another 90 minutes, when the trial was stopped. Most of that work is the 704 nets with a non-default rule (the north pin nets and the clock roots), which the stage routes afresh. The stage is not yet a way to remove the six shorts within a session.

Sign-off of run 6
-----------------

``signoff run signoff/cqm_top.toml --record`` on every check but drc (``-j 6``, 20 minutes beside drc and the own checks), with signoff/pending updated before the run (the drop rows and the IR sum row taken out, the slew and short rows given run 6's figures), printed::

    PASS  ir           2 of 2 items passed, 538 s
    FAIL  lvs          6 of 7 items passed, 274 s
            fail shorts: 1 shorts: VDD to bank_cfg_rdata[136] to bank_cfg_rdata[137] to bank_cfg_rdata[142]
    FAIL  routing      4 of 6 items passed, 464 s
            fail shorts: 3 shorts: VDD to bank_cfg_rdata[137] on V6 at 198.288 183.248 um, VDD to bank_cfg_rdata[142] on M6 at 199.696 183.312 um, VDD to bank_cfg_rdata[136] on V6 at 198.224 183.120 um
            fail rules/Short/M6: 16 in .../routing/violations.txt ... [open: ...]
    OPEN  electrical   7 of 13 items passed, 170 s
            fail slew/func/SS: 1 pins over; worst wire9305/A 0.4563 ns (at most 0.32) [open: ...]
    SIGNOFF FAIL cqm_top (not signed off): 25 passed; failed: routing, lvs; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

The static drop passes: VDD 1.83% (12.8 mV, at a clock buffer in the spine at x = 179.3 um) and VSS 1.48%; the banks read 2.8 to 6.8 mV on VDD (run 5b: 3.6 to 22.8 mV). Slack, clocks, crossings, constrained, power and the rest pass as in run 5b, and the record wrote the top's 26 figures to ``runs/signoff.csv`` (setup +55.4 ps, hold +1.5 ps, 307.5 mW). The three shorts to VDD, which run 5b did not have, were added to signoff/pending after the run, as rows of lvs and routing.

The project's own checks on run 6 (bank route run 8):

- ``make vt-mix``: bank 25.8% SLVT, the top's own cells 24.8%, the whole design 25.7%, PASS.
- ``make ir-sum`` on both sign-off reports: VDD 0.344% + 1.832% = 2.176%, VSS 0.508% + 1.483% = 1.991%, PASS (run 5b: VDD 3.61%, FAIL).
- ``make scan-shift-top`` on run 6's routed netlists: chains of 1,866, 1,866, 1,866, 1,865 and 76 flip-flops and 32 bank chains of 527 (24,403 scan flip-flops, 2,064 shift cycles), PASS.
- ``make flat-timing`` with the flow's parasitics, no driver of a loaded net without them: func at SS setup +9.3 ps and hold +23.4 ps, func at FF hold +1.5 ps, shift at SS hold +23.4 ps, shift at FF hold +1.5 ps, PASS in all four.

The drc check, run on its own (``--only drc``, 27 minutes at 8 threads, 363 of the die's 1,815 windows), passed (``PASS drc 3 of 3 items``): the bank grids' new M8 straps and M8 to M9 vias break no rule that the command judges; 86,723 markers in 19 rules that stock blocks also break are not judged.

ECO on run 6
------------

``make top-eco ECO_SLEW_MARGIN= ECO_HOLD_MARGIN= NUM_CORES=6`` (slew and hold left out: hold is met, and the one slew lies on a port's wire that a buffer in the rows cannot shorten) printed::

    eco: 0 changed cells moved by legalization, 11 nets to route (11 with violations left by the last route), 11 wires destroyed; 726 nets lost their non-default rule
    [INFO DRT-0199]   Number of violations = 98.

and after 64 passes (42 minutes) the router ended with 14 shorts on M6, the same nets as before, the three shorts to bank 4's VDD strap among them. Routed again on their own, the nets take the same loops into the banks, so the cause lies in the room under the pin edge, not in the order of the route: the rows stop 1.08 um under the banks (``MACRO_ROWS_HALO_Y``), and the nets jog on M6 in that strip between the dense M5 pins. The ECO's database was not signed off; the sign-off figures above are those of run 6 before it.

Run 7: room under the pin edges, north nets off M3
--------------------------------------------------

Two causes were read from run 6's routed database (``5_route.odb``, each net's wire decoded segment by segment with OpenROAD's Python interface).

The shorts. ``bank_msg_data[238]`` comes up from its flip-flop on M5 at x = 499.740 um and has to reach bank 7's pin at x = 499.452 um. It climbs to M7 at y = 178.256 um, runs 6 um up into the bank, crosses on M6 at y = 184.208 um inside the bank's obstruction, comes back down on M7, and turns on M6 at y = 178.32 um and on M4 at y = 179.436 um into the pin. ``g_bank[4].command_2[16]`` makes the same loop at x = 180.2 to 180.5 um. The strip between the last row (y = 178.47 um) and the pin edge (y = 179.55 um) is 1.08 um deep, M6 is closed in it, and along bank 4 its M4 tracks carry long runs across the spine (``net539`` from x = 98.3 to 216.7 um at y = 179.196 um, ``scan_out[4]``, ``bank_msg_data[155]`` and ``[159]``, each tens of um), while the M6 tracks just below it carry spine buses. The bank's pins are on M5, 24 nm wide and 0.384 um deep, and its abstract covers M1 to M6 over the whole bank, so a pin can only be entered on M5 from below; a net that arrives on another M5 track has to turn in the strip. Run 7 ends the rows 2.16 um short of the pin edge (``MACRO_ROWS_HALO_Y``) and keeps M6 closed in the 1.08 um next to the edge.

The slew. ``scan_in[5]`` ran 146.3 um of its 149.8 um on M3. Of the 199 nets with the north pins' rule, nearly all ran 145 to 150 um down the channels between the upper banks on M3, in run 5b as in run 6: the channels have no rows, so the global router found M3 empty there, and the rule doubles the spacing only from M4 up. Run 7 closes M2 and M3 in the four channels from the banks' pin edge to the north edge (``flow/top/global_route.tcl``). At global route, the north nets' guides above the spine held 2 boxes on M3 (run 6: 76).

Both changes were tried side by side from the same netlist, at rows' halos of 2.16 um (7a, the committed setting) and 3.24 um (7b), each with ``NUM_CORES=7``.

.. list-table:: Top run 7, placement and global route (flow reports)
   :header-rows: 1

   * - Figure
     - Run 6
     - 7a, halo 2.16 um
     - 7b, halo 3.24 um
   * - Placement: setup at SS, hold at FF (ideal clock)
     - +40.9, +0.6 ps
     - +6.4, +0.2 ps
     - +16.5, +0.6 ps
   * - Cells after placement, cell area
     - 29,354, 4,817 um2
     - 29,611, 4,862 um2
     - 
   * - Global route: overflow, usage
     - 0, 15.3%
     - 0, 17.7%
     - 0, 17.6%
   * - Global route: setup at SS, hold at FF
     - +22.3, +9.5 ps
     - +29.0, +9.9 ps
     - +20.9, +10.0 ps
   * - Hold buffers added at global route
     - 
     - 318
     - 422

Trial 7a's first global route read the same setup, but 39 slew violations: the timing repair after the route had removed one buffer of the ``scan_en`` tree (``Removed Buffers 1`` in its table), and the buffer before it (``place5501``, BUFx5) then drove 77 scan-enable pins (46 after the clock tree) at 454 ps against 320, with no slew repair after it. ``flow/top/global_route.tcl`` now sets ``SKIP_BUFFER_REMOVAL`` for that stage, and both trials were routed globally again; ``report_check_types -max_slew`` on 7a then listed no pin over the limit at SS or FF (global-route parasitics).

Detailed routing, violations after each pass (``5_2_route.log``)::

    7a: 16306 2644 2025 107 16 15 15 14 14 14 14 14 14 ...
    7b: 16607 2915 2316 233 43 17 17 12 12 ... 12 (passes 8 to 32)

The deeper strip did not remove the loops. At 7a's 15th pass (``5_route_drc.rpt-15.rpt``) the 14 markers were 7 nets, each shorted on M6 to bank 4, 5 or 6 and to the bank's first VSS strap at y = 183.616 um (``g_bank[4].command_2[33]``, ``net5419``, ``bank_msg_data[213]``, ``bank_cfg_rdata[215]``, ``bank_cfg_rdata[190]``, ``g_bank[6].command_2[46]`` and ``[55]``); 7b's 12 at its 35th report were 6 nets of the same kind, in banks 3, 4 and 6. 7b was stopped in its 32nd pass to free the cores for 7a's sign-off. 7a went on to its 64th pass (2 hours 22 minutes at 7 threads) and fell from 14 to 11 at the 45th, 9, 7 and 5 at the end (``5_route_drc.rpt``)::

    violation type: Short
        srcs: net:g_bank\[4\].command_2\[33\] inst:u_bank4
        bbox = (185.9090, 184.1920) - (186.2830, 184.2240) on Layer M6

The five (``g_bank[4].command_2[33]``, ``net5419``, ``g_bank[6].command_2[46]``, ``[55]``, ``bank_cfg_rdata[215]``) cross on M6 at y = 184.13 to 184.22 um, between the bank's straps, so they touch the abstract only. The room under the pin edge is not the whole cause: a net that enters its pin on M5 from below still has to be on that pin's track before the edge, and its neighbours on the same edge leave it no turn. The fix that remains is on the bank's side (pins deep enough to be reached on M4 or M6, with the strip along the pin edge out of the abstract's obstruction), which is a rebuild of the bank.

The final report (``6_final_summary.rpt``, the flow's extraction): setup +48.4 ps at SS, hold +1.2 ps at FF, 35,553 cells (7,547 flip-flops, 1,230 clock buffers, 4,076 hold buffers), 5,501 um2; register clock latency at SS 245.4 to 485.1 ps (mean 450.3), bank pins 275.1 to 308.6 ps. ``scan_in[5]`` now runs 145.1 um on M5 and none on M3 (decoded from ``final.odb``); north nets that still carry 130 to 148 um of M3 (``scan_out[1]``, ``[13]``, ``[15]``, ``scan_in[4]`` among them) carry it outside the closed channels, and pass the slew limit.

Sign-off of run 7
-----------------

``signoff run signoff/cqm_top.toml --only`` every check but drc ``--record -j 8`` (17 minutes, beside drc), with signoff/pending cut to the router's shorts before the run (the slew row, the lvs row and the supply-short row taken out), printed::

    FAIL  clocks       14 of 16 items passed, 379 s
            fail slew/func/TT: 66.974 ps (at most 60), g_bank[7].u_message_s14/g_data.data_q[1]$_DFF_P_/CLK; 1 of 7547 pins over
            fail slew/shift/TT: 66.974 ps (at most 60), g_bank[7].u_message_s14/g_data.data_q[1]$_DFF_P_/CLK; 1 of 7547 pins over
    PASS  ir           2 of 2 items passed, 599 s
    OPEN  routing      5 of 6 items passed, 622 s
            fail rules/Short/M6: 6 in .../routing/violations.txt: bank_cfg_rdata[215] and inst:u_bank6 at 423.696 184.144 um, ... [open: ...]
    SIGNOFF FAIL cqm_top (not signed off): 26 passed; failed: clocks; open: routing; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Against run 6: electrical passes (worst slew 301 ps at ``place4435/A`` against 320; run 6: 456 ps on ``scan_in[5]``'s wire), and lvs passes (run 6: three nets shorted to VDD). Static drop VDD 1.78% (12.5 mV at a clock buffer in the spine, x = 179.2 um) and VSS 1.25%; setup +48.4 ps, hold +1.2 ps, 307.3 mW; the record wrote the 26 figures to ``runs/signoff.csv``. The new miss is one register clock pin at TT: its leaf buffer ``clkbuf_leaf_260_clk_root_regs`` (BUFx12 at x = 407.7 um) drives 7 sinks spread from x = 343.9 to 497.1 um, and the pin lies 89 um from it. It was added to signoff/pending after the run; the fix is to split that leaf, by the ECO stage or in the tree step, and neither was run.

The project's own checks on run 7, with bank route run 8: ``make vt-mix`` PASS (SLVT: bank 25.8%, top 24.5%, whole 25.6%); ``make ir-sum`` PASS (VDD 0.344 + 1.782 = 2.126%, VSS 0.508 + 1.246 = 1.754%); ``make flat-timing`` PASS in all four sessions (func at SS: setup +9.3 ps, hold +18.2 ps; func at FF: hold +1.2 ps; shift at SS: setup +222.9 ps; shift at FF: hold +1.2 ps); ``make top-check-floorplan`` PASS on the placement (channels 7.992 um below, 9.960 to 10.008 um above, 37 chains). The drc check, run on its own (``--only drc -j 6``, 41 minutes beside the other checks, 363 of the die's 1,815 windows), passed (``PASS drc 3 of 3 items``); 83,336 markers in 19 rules that stock blocks also break are not judged. ``make scan-shift-top`` on run 7's routed netlists: ``PASS scan_shift: every flip-flop of cqm_top shifts on one of 37 chains``.
