Coalescing-buffer depth
=======================

The depth of the coalescing buffer, ``CB_DEPTH``, moves the bank's size most and does not change its throughput. The plan sets it within 16 to 48 to come nearest 22,000 cells per bank at the first synthesis. Each depth below was synthesized by the bank's own flow (``make bank-synth`` settings: ASAP7 LVT, RVT and SLVT, CORNER WC, 941 ps, an empty adder map), with only ``VERILOG_TOP_PARAMS`` changed, on the RTL of commit 0aae801's parent.

.. list-table::
   :header-rows: 1

   * - CB_DEPTH
     - Cells after synthesis
     - Cell area (um2)
   * - 32
     - 16,937
     - 6,415
   * - 40
     - 19,447
     - 6,729
   * - 44
     - 20,681
     - 6,888
   * - 46
     - 21,754
     - 7,016
   * - 47
     - 21,729
     - 7,023
   * - 48
     - 22,386
     - 7,096

The cell area includes the eight SRAMs (4,309 um2). Depth 46 comes nearest 22,000 and is the default of ``cqm_bank`` from commit 0aae801. Depth 47 gives fewer cells than 46 because ABC maps the wider compare trees differently, and 48 lies 386 cells over.

Placement at depth 46
---------------------

The bank was then placed again with the same flow (``make bank-place``, 8 threads). Setup is read at SS with ideal clocks, 5% OCV, 10% on the SRAMs and 30 ps of uncertainty, hold at FF with 8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 32 (run 5 of the placement record)
     - Depth 46
   * - Setup WNS / TNS at SS (ps)
     - +18.3 / 0
     - +1.2 / 0
   * - Hold WNS at FF (ps)
     - -2.5
     - -3.5
   * - Logic cells after placement
     - 16,153
     - 21,297
   * - Flip-flops
     - 1,786
     - 2,108
   * - Cell area (um2)
     - 2,375
     - 2,944
   * - Cells and macros over the core
     - 46.4%
     - 50.4%

The 17 ps lost are the S7 match against 46 open entries in place of 32. The floorplan check, the placement check (macros and supplies), and the early sign-off run (lock, placement, exceptions, constrained, sdc: ``SIGNOFF PARTIAL``, 5 passed, 9,596 timed endpoints) pass on this database. The hold misses of a few ps are left to hold repair after the clock tree. The picture ``runs/pictures/cqm_bank_place.png`` is of this run.
