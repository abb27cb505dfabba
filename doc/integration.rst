Kokand-CQM integration
======================

``cqm_top`` is an L-shaped block of 545 by 325 um on ASAP7. Its southeast notch, 218 um wide and 146 um tall, belongs to the fabric transmit block. This manual gives the outline, the places of the eight ``cqm_bank`` partitions and the order of the pins on each edge, for the leaf partition on the west and for the transmit block on the two edges of the notch. Coordinates are in um from the lower-left corner of the bounding box.

Outline
-------

The die is the L itself. Its vertices are (0, 0), (327, 0), (327, 146), (545, 146), (545, 325) and (0, 325). The notch carries a placement blockage and an obstruction on every layer, and no supply strap enters it.

The banks stand in two rows with their pin edges facing the spine between them. The lower row is placed in R0 with its pins on the north edge of each bank, the upper row in MX with its pins on the south edge. The upper row is centred on the die, which puts bank 5 under the middle of the north edge.

.. list-table:: Banks (100.44 by 145.26 um each, lower-left corner of the placed outline)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_bank0``
     - R0
     - 1.440
     - 0
   * - ``u_bank1``
     - R0
     - 109.872
     - 0
   * - ``u_bank2``
     - R0
     - 218.304
     - 0
   * - ``u_bank3``
     - MX
     - 1.440
     - 179.550
   * - ``u_bank4``
     - MX
     - 111.840
     - 179.550
   * - ``u_bank5``
     - MX
     - 222.288
     - 179.550
   * - ``u_bank6``
     - MX
     - 332.736
     - 179.550
   * - ``u_bank7``
     - MX
     - 443.184
     - 179.550

Channels between banks are 7.992 um wide in the lower row and 9.960 to 10.008 um wide in the upper row. The top's own logic is placed in two areas. The channels hold no cells, since a net between two of them would have no horizontal layer over the bank between them.

.. list-table:: Areas of the top's logic
   :header-rows: 1

   * - Area
     - Extent
     - Contents
   * - Spine
     - y from 145.26 to 179.55, x from 1.0 to 544.0
     - ingress at the west end, concentrators, credit and token spine registers, message spine registers, register block, buffers of the north pins, egress registers of banks 3 to 7
   * - Egress channel
     - x from 318.744 to 327, y from 0 to 145.26
     - egress registers of banks 0 to 2, beside their pins

Signals are routed on M1 to M7 and cross a bank only on M7, except in one strip. The bank's abstract covers M1 to M6 over the whole bank but leaves M6 open in the 1.152 um (18 M6 tracks) next to its pin edge, where the bank has no M6 shape within the minimum spacing; there a top net that reaches the edge on another M5 track than its pin's turns on M6 onto the pin. ``make bank-views`` cuts the abstract's M6 obstruction back only after ``flow/bank/pin_strip.py`` has found the strip empty in the routed bank, and fails otherwise (``make bank-pin-strip-bad`` shows it failing on a strip of 1.3 um, which takes in the bank's topmost M6 wire). M8 and M9 carry the supply only, in straps of 1.6 um on a 10.8 um pitch for each rail. The M9 straps reach the banks' M6 supply straps through stacked vias of three by three cuts, so that no point of a bank strap is more than 5.4 um from a via stack of its rail. Over each bank, M8 straps of the bank's own grid (1.6 um, each rail every 10.8 um) join every M9 strap, in the gaps between the bank's M6 supply pairs, so that the stacks pass between them; without them each M9 strap over a bank reached the rest of the grid only through the bank's M6, and the bump columns over the channels fed nothing. The stacked vias from the M5 straps to M8 have four rows of cuts. Both limits keep the via landing pads on M6 and M7 within the 640 nm width of the rules. The egress channel has a strap pair of its own at its middle, and its lowest row is left out, because that row's rail would lie on the die edge, where the grid gets no via.

Nets to the north pins have a rule of twice the spacing on M4 to M7, which removes most of their coupling over the 145 um to the spine; twice the width was tried and dropped, because the router could not bring its vias within the layers' rectangle-only rule. The channels between the upper banks have no rows, and M2 and M3 are closed in them from the banks' pin edge up, so that those nets go down on M5 or M7 rather than on M3, whose resistance took ``scan_in[5]`` over the slew limit in top run 6. Along the pin edge of each bank the rows end 2.16 um short of the bank, and M6 is closed in the 1.08 um next to the edge, so that spine buses keep off the tracks where nets into bank pins turn (``flow/top/global_route.tcl``). The ``clk`` pin's net is guided on M7 straight down over bank 5 (``flow/top/clock_pin_guide.tcl``), because the global router otherwise takes it along the north edge and down a channel on M5.

Clock tree
----------

The ``clk`` pin stands at the middle of the north edge, over bank 5. Its wire crosses the bank on M7 to a root buffer (BUFx24, SLVT) at the middle of the spine, at (272.5, 162.4). The tree builder grows the register tree from that buffer, with BUFx12 SLVT buffers. Each bank's clock pin has a chain of its own from the root buffer: four BUFx12 stages at equal steps along the spine and across to the pin, the last just outside the bank's pin edge (``flow/top/clock_root.tcl``, ``flow/top/clock_trunk.tcl``). A leaf buffer whose farthest flip-flop lies more than 50 um away (``CTS_LEAF_REACH_UM``) is split in two at the middle of its sinks (``flow/top/leaf_split.tcl``): top run 7 had one leaf at 90.6 um, whose far clock pin read 67 ps against the 60 ps limit at TT, and top run 8's tree needed no split (46.1 um).

A bank's flip-flops are clocked later than its pin by the clock tree path of its timing view, 142.4 to 186.6 ps at SS. The chains are balanced so that a bank's pin leads the mean arrival at the top's clk registers by the middle of that range, 164.5 ps. A bank that arrives early gets buffers in series before its pin. The register tree would be delayed at its root if the banks arrived late on average. ``reg_clk`` has its own small tree from its pin.

.. list-table:: Clock arrival at SS after the tree, top run 4 (placement parasitics)
   :header-rows: 1

   * - Sinks
     - Pins
     - Arrival (ps)
   * - clk registers of the top, mean
     - 7,522
     - 507.4
   * - Bank clock pins
     - 8
     - 335.4 to 361.4
   * - Clock gates
     - 256
     - 398.4 to 462.1

The target for the bank pins was 345.0 ps, the mean register arrival before timing repair less 164.5 ps. The chains took 0 to 3 delay buffers each and met it within 16.4 ps.

ECO after routing
-----------------

``make top-eco`` (``flow/top/eco.tcl``) makes the top's last repairs on the finished database. It reads the filled database of the route with both corners and the extracted parasitics of the final report, and then:

- with ``ECO_VT_SWAP`` set, first repairs hold by threshold-voltage swaps (``flow/top/eco_vt_swap.tcl``): each cell on the worst hold path of an endpoint under ``ECO_HOLD_MARGIN``, the launching flip-flop included and the capturing one not, is tried one step slower (SLVT to LVT, LVT to RVT) where the slower cell has the same outline and pin shapes, and the swap is kept where the endpoint's hold grows and setup on the cell's output stays at or above the flow's setup margin of 20 ps. No cell moves and no wire changes;
- writes the database as it stands, with no route, when no hold slack is negative and every pin's slew and capacitance lie within the repair's margin; otherwise goes on with the steps below;
- repairs slew and capacitance violations (``repair_design`` with a margin of ``ECO_SLEW_MARGIN``, 5%), so that only outright violations cost a change;
- repairs hold where an endpoint lies under ``ECO_HOLD_MARGIN`` (5 ps), with setup allowed to fall to the flow's setup margin of 20 ps and no further, and gives an endpoint that the repair leaves a hold buffer of its own;
- places the new and resized cells with every other cell held, and routes again the nets whose terminals changed or moved and the nets that the route left with violations (the shorts at the bank pins), on new guides; the ``clk`` pin's net, if it is among them, gets its single M7 column again (``flow/top/clock_pin_guide.tcl``);
- fills the rows again. Its result is the fill database of the flow variant ``eco``, from which the stock final report extracts the parasitics again and the GDS is merged.

An empty ``ECO_SLEW_MARGIN`` or ``ECO_HOLD_MARGIN`` leaves that repair out. Only the nets that the repair makes or splits are timed on their global routes, and the others keep their extracted parasitics. The flow's extraction and the sign-off's gave the same worst hold slack in top run 4 (-10.4 ps), so the margins cover the new nets alone.

The nets that the last route left with violations lose their wires, since the router, ripping them up itself, finds their pins without an access point (``DRT-1231``) and stops. The nets with a non-default rule (the roots of the gated clock trees and the north pin nets) keep their wires and lose the rule: read back from the database, the rule's spacing applies to their pin access on M1 and M2 as well, which gave about 1,650 violations against the rails that the router could not clear (top run 4). Routing those 704 nets afresh, as a first version of the stage did, made most of its work: on top run 5b the router's first pass left 1,419 violations and took 85 minutes, and the trial was stopped in the second. Their wires were routed to the rule, and the sign-off holds every net to the LEF's spacing.

On top run 6 the stage routed the 11 nets of the route's 14 shorts again (42 minutes at 6 threads), and the router ended with the same 14 shorts. On top run 8 its buffering repair of hold added 14 cells, and the incremental router stopped on a neighbouring flip-flop's pin without an access point (``DRT-1231``); the swaps then took hold at FF from -3.8 to +4.5 ps with 14 flip-flops moved from LVT to RVT, and the stage wrote the database without a route (runs/cqm_top_route.rst). The buffering and rerouting steps have not yet finished on any database.

Pins
----

Each edge carries one group of ports, with pins on one layer.

.. list-table:: Edges
   :header-rows: 1

   * - Edge
     - Line
     - Layer
     - Pins
     - Ports
   * - West
     - x = 0, y from 148.7 to 176.1
     - M4
     - 144
     - credit lanes
   * - North
     - y = 325, above the upper channels and the middle of bank 5
     - M7
     - 162
     - clocks, resets, register port, scan
   * - Notch, north edge
     - y = 146, x from 328.7 to 543.3
     - M5
     - 165
     - message lanes of banks 3 to 7
   * - Notch, west edge
     - x = 327, y from 144.3 to 1.7
     - M4
     - 99
     - message lanes of banks 0 to 2

West edge
~~~~~~~~~

The credit lanes enter beside the ingress, lane 0 at the north end. Pins are 0.192 um apart. Within a lane the order from north to south is ``crd_valid[k]``, then ``crd_data`` from bit 16k up to bit 16k+15, then ``crd_ready[k]``.

.. list-table:: West edge, north to south
   :header-rows: 1

   * - Positions
     - Lane
     - Ports
     - y
   * - 1 to 18
     - 0
     - ``crd_valid[0]``, ``crd_data[0]`` to ``crd_data[15]``, ``crd_ready[0]``
     - 176.124 to 172.860
   * - 19 to 36
     - 1
     - ``crd_valid[1]``, ``crd_data[16]`` to ``crd_data[31]``, ``crd_ready[1]``
     - 172.668 to 169.404
   * - 37 to 54
     - 2
     - ``crd_valid[2]``, ``crd_data[32]`` to ``crd_data[47]``, ``crd_ready[2]``
     - 169.212 to 165.948
   * - 55 to 72
     - 3
     - ``crd_valid[3]``, ``crd_data[48]`` to ``crd_data[63]``, ``crd_ready[3]``
     - 165.756 to 162.492
   * - 73 to 90
     - 4
     - ``crd_valid[4]``, ``crd_data[64]`` to ``crd_data[79]``, ``crd_ready[4]``
     - 162.300 to 159.036
   * - 91 to 108
     - 5
     - ``crd_valid[5]``, ``crd_data[80]`` to ``crd_data[95]``, ``crd_ready[5]``
     - 158.844 to 155.580
   * - 109 to 126
     - 6
     - ``crd_valid[6]``, ``crd_data[96]`` to ``crd_data[111]``, ``crd_ready[6]``
     - 155.388 to 152.124
   * - 127 to 144
     - 7
     - ``crd_valid[7]``, ``crd_data[112]`` to ``crd_data[127]``, ``crd_ready[7]``
     - 151.932 to 148.668

Notch edges
~~~~~~~~~~~

Each message lane is a group of 33 pins: ``msg_valid[b]`` first, then ``msg_data`` from bit 32b up to bit 32b+31. On the north edge of the notch the groups run from west to east at about 1.3 um, on its west edge from north to south at 1.44 um, so that the lanes of banks 0 to 2 leave the egress channel at its foot.

.. list-table:: Notch, north edge, west to east
   :header-rows: 1

   * - Positions
     - Bank
     - Ports
     - x
   * - 1 to 33
     - 3
     - ``msg_valid[3]``, ``msg_data[96]`` to ``msg_data[127]``
     - 328.668 to 370.524
   * - 34 to 66
     - 4
     - ``msg_valid[4]``, ``msg_data[128]`` to ``msg_data[159]``
     - 371.868 to 413.724
   * - 67 to 99
     - 5
     - ``msg_valid[5]``, ``msg_data[160]`` to ``msg_data[191]``
     - 415.068 to 456.924
   * - 100 to 132
     - 6
     - ``msg_valid[6]``, ``msg_data[192]`` to ``msg_data[223]``
     - 458.268 to 500.124
   * - 133 to 165
     - 7
     - ``msg_valid[7]``, ``msg_data[224]`` to ``msg_data[255]``
     - 501.468 to 543.324

.. list-table:: Notch, west edge, north to south
   :header-rows: 1

   * - Positions
     - Bank
     - Ports
     - y
   * - 1 to 33
     - 0
     - ``msg_valid[0]``, ``msg_data[0]`` to ``msg_data[31]``
     - 144.252 to 97.740
   * - 34 to 66
     - 1
     - ``msg_valid[1]``, ``msg_data[32]`` to ``msg_data[63]``
     - 96.252 to 49.740
   * - 67 to 99
     - 2
     - ``msg_valid[2]``, ``msg_data[64]`` to ``msg_data[95]``
     - 48.252 to 1.740

North edge
~~~~~~~~~~

``clk`` enters at x = 272.528, above the middle of bank 5. Every other north pin stands above one of the four channels between the upper banks, where its port buffer is placed, because the outside driver cannot drive a wire across a bank within the slew limit. Pins in a channel are 0.192 um apart. The register port takes the two channels west of ``clk``, and the scan ports the two channels east of it, each chain with its input and output side by side.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Positions
     - Channel
     - Ports
     - x
   * - 1 to 43
     - banks 3 and 4
     - ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_wr``, ``reg_ack``, ``reg_addr[0]`` to ``reg_addr[15]``, ``reg_wdata[0]`` to ``reg_wdata[21]``
     - 103.440 to 111.504
   * - 44 to 86
     - banks 4 and 5
     - ``reg_wdata[22]`` to ``reg_wdata[31]``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``rst_n``
     - 213.456 to 221.520
   * - 87
     - none
     - ``clk``
     - 272.528
   * - 88 to 124
     - banks 5 and 6
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 17
     - 324.048 to 330.960
   * - 125 to 162
     - banks 6 and 7
     - ``scan_in[i]`` and ``scan_out[i]`` for i from 18 to 36
     - 433.936 to 441.040

Pin-order file
--------------

The pins are placed by ``flow/top/pins.tcl`` at floorplanning. The order is read back from the placed database by ``scripts/pin_order.tcl``, which ``make top-pin-order`` runs on ``build/cqm_top/placed.odb``. It writes ``build/cqm_top/pin_order.csv``, one line per pin, and stops with an error if a pin lies on no edge of the L. The tables above follow that file.

.. list-table:: Columns of the pin-order file
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``west``, ``north``, ``notch_north`` or ``notch_west``
   * - ``position``
     - place along the edge from 1, north to south on upright edges and west to east on the others
   * - ``port``
     - port name, with the bit for a bus
   * - ``layer``
     - metal layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin shape
