cqm_top placement runs
======================

The top was taken from RTL to detailed placement with ORFS at 941 ps, against a stand-in of the bank: an abstract of 100.008 by 145.26 um with its 192 signal pins on the north edge (M5) and its supply straps on M6, and a Liberty model per corner. In run 9 the model charges every bank port with the bank's own share of the cycle, 311 ps of setup or clock-to-output at SS (Kokand-CQM specification, Partition port budgets). Runs 1 to 8 used 60 ps of setup and 170 ps of clock-to-output. Setup slack is read at SS and hold at SS and FF, with ideal clocks, 5% OCV on cells and nets and 30 ps and 8 ps of uncertainty. Every run used 4 threads. The picture of the last run is ``runs/pictures/cqm_top_place.png`` (``make top-picture``).

Runs 1 to 4 used a copy of the top's RTL taken before it was committed, which differs from the committed RTL only in comments.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Design and change
     - Stage reached
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Wall time
   * - 1
     - bank stand-in 100 by 144 um, the top's logic fenced to a spine region
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 12 min
   * - 2
     - hard blockages over both bank rows in place of the fence
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 8 min
   * - 3
     - detailed placement allowed to move cells 170 um
     - placement check failed
     - 
     - 
     - 
     - 
     - 13 min
   * - 4
     - rows removed outside the spine and the egress channel
     - placed
     - -1,079.4 / -2,396,601
     - +9.6 / +0.9
     - 29,787
     - 4,876
     - 9 min
   * - 5
     - committed RTL, bank stand-in 145.26 um tall, banks on the core's edges, ``scan_en`` held low in the flow
     - placed
     - +25.8 / 0
     - +9.4 / +0.9
     - 29,530
     - 4,835
     - 14 min
   * - 6
     - a strip of rows above the upper banks for the north pins' buffers
     - power grid failed
     - 
     - 
     - 
     - 
     - 7 min
   * - 7
     - north pins above the upper channels, with rows there; ``scan_en`` free in the flow with two cycles
     - placed
     - -122.1 / -847.0
     - -3,800.7 / -3,891.3
     - 29,714
     - 4,855
     - 15 min
   * - 8
     - ``scan_en`` to the ``reg_clk`` chain left to the shift mode, bank black box in synthesis, one round of timing repair after detailed placement
     - placed and repaired
     - +19.9 / 0
     - +9.2 / +0.8
     - 29,687
     - 4,851
     - 20 min
   * - 9
     - bank model at the 311 ps budget, each scan chain's pins side by side
     - placed and repaired
     - +34.8 / 0
     - +9.4 / +0.9
     - 29,691
     - 4,855
     - 17 min

Cells exclude taps and endcaps (6,939 in runs 7 to 9). Run 9 has 7,601 flip-flops (7,593 of them scan flip-flops), 256 clock gates and about 2,550 buffers. Its Vt mix is LVT 36.8%, RVT 40.5% and SLVT 22.7%. Cells and banks (116,217 um2) fill 83.3% of the L's own area of 145,297 um2, and the cells 22.5% of the rows that are left to them. Wall time counts synthesis, floorplan, placement and reports. Global placement takes about 4.5 minutes, and resizing, detailed placement and the repair round about 1.4 minutes each.

The slack in the table counts the bank's model: paths that start or end at a bank pin are timed against it. In run 9 the worst path at SS is the core reset's first stage through the ``open`` gate to ``crd_ready[6]`` (+34.8 ps). The worst path into a bank's pins has +55.7 ps, and the worst out of them +125.2 ps. With the first model (run 8) they had +312 ps and +247 ps.

``signoff run signoff/cqm_top.toml --early build/cqm_top/placed.odb -D bank=build/flow_top/standin`` passes (PARTIAL) on run 9: lock, placement (taps, with 29,691 of 29,691 cells judged), exceptions, constrained and sdc. Without ``-D``, on the netlist alone, it passes the same checks but placement, with a note that the bank has no Liberty yet.

Causes and fixes
----------------

OpenROAD accepts the L itself. ``initialize_floorplan`` takes the six vertices as ``DIE_AREA`` and ``CORE_AREA``::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-0997] Completed polygon-aware row generation using 6 vertices

It puts a placement blockage and an obstruction on every layer over the notch, and ``pdngen`` keeps every strap inside the core's polygon. ``place_pin`` takes any location, on the notch's edges too, without snapping to the bounding box. The floorplan step only checks that the blockage and the obstructions on M1 to M9 are there.

In run 1 the repair buffers of global placement belonged to no group, and the fenced region kept them out of the spine::

    [INFO DPL-0034] Detailed placement failed on the following 1184 instances:

With hard blockages in run 2, the register port's flip-flops and buffers followed the north pins over the upper banks, more than the legalizer's 100 rows from any free site (207 instances). Allowed to move 170 um in run 3, every cell was placed, but the taps and endcaps that the tap step had put into the blocked channels failed the placement check::

    [WARNING DPL-0004] Placed in rows check failed (6408).

From run 4 on, the rows below the spine are removed except in the egress channel, so no cell, tap or buffer can land in a channel between the lower banks.

In run 4 ``scan_en`` was timed as a port of 425 ps into 7,593 SE pins (-1,079 ps). Held at 0 in the flow it lost its tree: in run 5 the SE pins saw a slew of 179,751 ps, since repair leaves a constant net alone. From run 7 the flow leaves ``scan_en`` free with two cycles, as at the bank, and sign-off holds it at 0. In run 7 the same free port reached the ``reg_clk`` chain, a crossing between clocks with no common period (-3,891 ps of hold). The flow now leaves that branch to the shift mode.

In run 5 a port buffer had to drive a north pin's wire across an upper bank, since no row lay near the pin. With BUFx2 as the outside driver, 14 nets broke the 320 ps slew limit, ``scan_in[32]`` at 524 ps with 41 fF. A strip of eight rows above the upper banks failed in the power grid in run 6, because its M5 straps were cut by the banks::

    [WARNING PDN-0178] Remaining channel (1.0260, 324.9060) - (543.9960, 326.9790) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

In run 7 the north pins stand above the four channels between the upper banks, and the channels keep their rows for the port buffers. Three slew violations were left, the worst at 380 ps.

In run 7 the reset synchronizer's output, which gates every ``crd_ready`` on the west edge and every ``msg_valid`` on the notch's edges, ended 122 ps late at ``crd_ready[7]``. The gate sits between the two edges, about 300 um apart, and the path moves with each placement: +19.9 ps in run 8 and +34.8 ps in run 9. The repair round after detailed placement found nothing to mend in either::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

Run 8 also synthesizes the top with the bank as a black box from its RTL, so that the netlist needs no bank view. Yosys kept the bank's parameter on each instance, which OpenSTA does not read (``STA-0171 ... syntax error`` at ``cqm_bank #(``), so the parameter is removed before synthesis.

Not checked
-----------

No run was routed or had a clock tree. The numbers rest on the stand-in bank, not on the bank's own views, which were not built yet. Five nets of run 9 break the slew limit of 320 ps by up to 22 ps, to be repaired with the tree. The top's own five scan chains are not stitched: the common stitcher puts every scan flip-flop into its chains regardless of clock, and the top needs the ``reg_clk`` flip-flops on chain 4 alone. Static IR drop, the vias of the M5 to M8 stacks against the deck and the crossings check were not run.
