cqm_bank placement runs
=======================

The bank partition was taken from RTL to detailed placement with ORFS at 941 ps, first on a stand-in with the bank's ports and eight SRAMs, then on the committed RTL at ``CB_DEPTH`` 32. Setup slack is read at SS with ideal clocks, 5% OCV on cells and nets, 10% on the SRAMs and 30 ps of uncertainty. Hold is read at FF with 8 ps. Every run used 8 threads. The picture of the last run is ``runs/pictures/cqm_bank_place.png`` (``make bank-picture``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design and change
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells (with taps)
     - Cell area (um2)
     - Utilization
     - Wall time
   * - 1
     - stand-in, 1,593 flip-flops
     - -0.8 / -0.8
     - -16.0
     - 18,980
     - 2,204
     - 45.3%
     - 4 min
   * - 2
     - RTL, first floorplan
     - -6.8 / -64.1
     - +0.8
     - 19,362
     - 2,396
     - 46.6%
     - 8 min
   * - 3
     - ``scan_en`` given two cycles in the flow, core inset from the die's sides
     - +23.1 / 0
     - +0.8
     - 19,201
     - 2,379
     - 46.5%
     - 8 min
   * - 4
     - chains stitched after global placement
     - +17.4 / 0
     - -2.7
     - 19,202
     - 2,380
     - 46.5%
     - 4 min
   * - 5
     - RTL with the S9 issue registered, message pins east of ``clk``
     - +18.3 / 0
     - -2.5
     - 19,216
     - 2,375
     - 46.4%
     - 8 min

Cell area and counts include 3,060 taps and endcaps, and utilization counts cells, taps and macros (4,309 um2) over the core (14,392 um2). No run was routed. Global placement ended at an overflow of 0.099 with a weighted routing congestion of 1.022 in runs 4 and 5. A trial global route of run 5 on M2 to M6, with the clock routed as a signal, left no overflow and used 17.2% of the derated tracks (M3 27.8%, M2 23.5%) for 176,482 um of wire.

Run 5 has 16,153 logic cells (16,937 after synthesis), 1,786 scan flip-flops and 40 clock gates. The Vt mix is LVT 23.5%, RVT 52.4% and SLVT 24.1%. Synthesis, floorplan and placement take about 1, 1 and 3.5 minutes of tool time.

Causes and fixes
----------------

The first stand-in floorplan stopped in the power grid::

    [WARNING PDN-0178] Remaining channel (0.0000, 40.7610) - (6.7500, 42.1290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The SRAM grid's 1 um halo cut the M5 straps short of the rows under the flow row. The halo is now 0, since the rows already keep 1 um and 0.54 um from the macros. The bottom rail then lay on the die edge (``PDN-0195``, vias removed at y = 0.001), so the core starts one row up.

In run 2 the worst path was the scan enable, which the flow leaves free for hold repair of shift paths: ``scan_en`` arrives at 600 ps and its tree to 1,786 SE pins ends at -6.8 ps. ``scan_en`` is static around capture, so the flow now gives it two cycles (sign-off holds it at 0 in the functional mode). The same run also had supply pins on M1 and M2 where the rails met the die's sides. The core is now 0.216 um inside the die on both sides and the only supply pins are on M6.

After stitching, the worst path was the message output ``msg_data[20]`` (+17.4 ps). Its register sat near the lookup logic in the east channel while the message pins were at the west end of the edge. With the message pins east of ``clk``, the worst path is the S7 match::

    Startpoint: u_input.head[3][5]$_SDFFCE_PN0P_
    Endpoint: u_coalesce.match_target[1][2]$_DFFE_PP_
    ...  12 logic levels and 3 buffers, 864.0 ps arrival
                              18.3   slack (MET)

The S10 path from a flow-table read to the port-table address follows at +33.5 ps: 239.8 ps of SRAM clock-to-output, 12 levels of select and correction and a buffer, and 50 ps of SRAM setup.

Clock tree trial
----------------

The clock tree step was run once on run 5 to try the constraints hook, with no setting of its own. After the tree the hook reads the constraints again, so the port delays take their reference pins, and repairs timing:

.. list-table::
   :header-rows: 1

   * - Item
     - After the tree and repair
   * - Setup WNS at SS (placement parasitics)
     - -1.0 ps, at ``u_port_ram.u_ram2/wd_in[0]``
   * - Hold WNS at FF
     - +10.0 ps, after 1,457 hold buffers from 700 failing endpoints
   * - Clock latency to registers and to clock gates at SS
     - 313 ps and 149 ps
   * - Setup skew
     - 194 ps
   * - Logic cells and their area
     - 17,941 and 2,504 um2

The tree builder put the eight SRAMs and the 40 clock gates on one macro tree of 48 sinks and the registers on another. That split sets most of the skew, and the hold buffers answer it. Tuning the tree is the next stage's work.

Port paths inside the bank, run 5
---------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the pin (ps)
     - Used inside the bank (ps)
     - Slack (ps)
   * - input port to first register, worst ``cfg_wdata`` and ``cfg_flip``
     - 341
     - 244
     - +96.6
   * - last register to output port, worst ``scan_out[3]``
     - 341
     - 273
     - +67.6
   * - last register to output port, worst ``cfg_rdata[21]``
     - 341
     - 265
     - +75.6

The used time counts the setup time and the 30 ps of uncertainty.

Not done or not checked
-----------------------

- Routing, IR drop and DRC are not run, and the clock tree and hold repair only as the trial above. At placement three input paths miss hold at FF by up to 0.2 ps and ``scan_in[3]`` reaches its first SI 2.5 ps early, which hold repair after the tree will mend.
- The placer packs the logic at its 0.55 target density north of the flow row and down the east channel, and leaves the west channel empty. Read data of the two west flow SRAMs and addresses of the two west port SRAMs must cross 35 to 50 um to it. Routing has not shown whether that is a problem.
- Placement cannot resize the SDFH flops, because ``SDF*`` stays in ``DONT_USE_CELLS`` there. SDFHx1 takes 107 ps from clock to QN at SS on the worst path. With ``SDF*`` freed from placement on, slew repair chose RVT SDFHx2 for some flops and one trial placed at -24.0 ps, so the flops are freed only from the clock tree on. The tree trial's repair resized 9 cells (1 up, 8 Vt swaps).
- The M5 strap at x = 16.85 um meets the end of the supply pins of ``u_port_ram.u_ram0`` only in part, and pdngen skips those 110 vias (``PDN-0110``). The macro is connected through its other straps.
- The early sign-off run passes (``SIGNOFF PARTIAL``, 5 checks). Slack, clocks and the port reference pins are judged only by a whole run.
