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

Not done
--------

Detailed route, fill, extraction and GDS of the top; the top's sign-off run; flat timing with extracted parasitics; the IR sum of both levels; the shift simulation of the top's 37 chains; the clock trunk of the plan.
