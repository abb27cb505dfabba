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

Run 2 builds the clock of the plan. ``flow/top/clock_root.tcl`` takes the banks' clock pins off the net (``CTS_DETACH_MASTERS = cqm_bank``) and puts a BUFx24 root buffer at the middle of the spine, under the clk pin, which drives every other clk sink. The tree builder then grows the register tree from the root buffer's net. ``flow/top/clock_trunk.tcl`` gives each bank pin a chain of four BUFx12 stages from the root buffer and balances it against the bank's clock tree path (142.4 to 186.6 ps in ``cqm_bank_slow.lib`` of bank run 8). The placement, from the same netlist against the views of bank run 8, read +10.6 ps setup at SS and +0.1 ps hold at FF.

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

Not done
--------

Detailed route, fill, extraction and GDS of the top; the top's sign-off run; flat timing with extracted parasitics; the IR sum of both levels; the shift simulation of the top's 37 chains; the clock trunk of the plan.
