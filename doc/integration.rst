Kokand-CQM integration
======================

``cqm_top`` is the credit-to-queue mapping unit of one scheduler core, an L-shaped block of 545 by 325 um on ASAP7 that holds eight copies of the hardened partition ``cqm_bank``. Its southeast notch, 218 um wide and 146 um tall, belongs to the fabric transmit block. Coordinates are in um from the lower-left corner of the bounding box, with the block in R0.

Figures come from the clean ``make signoff`` runs of release 1.1 (commit 5bbc26d, top run 11) and of release 1.0 (commit 97350c0, top run 8 and bank route run 8), Kokand-CQM releases. The bank is the same database in both. The top of release 1.1 differs from release 1.0's by the pins of the notch's north edge, the M9 straps and the bump sites (commit e8f97d2), the egress channel's M3 adjustment (ff70e2f) and the grid trim at bank 7 (5944b08). The pins, bump sites and grid are release 1.1's, and so is the top of the build of commit cd8e7f0 (top run 12; Kokand-CQM releases, Build of bb7ce6c), which changes the register block, the shift mode's constraints and the top's global-route stage, and is signed off at both levels but not released. The static drop and the clock insertion delays are that build's; the clock tree stage gives both. Where a figure says "release run", it is release 1.0's; release 1.1's run repeated the bank's figures and the channels to the digit and passed the scan shift check on the same 37 chains, and the top's M7 wire length (Layers) was not measured again on release 1.1. Figures that rest on an abstract or on typical-only SRAM models are estimates and are marked so.

Outline
-------

The die is the L itself. Its vertices are (0, 0), (327, 0), (327, 146), (545, 146), (545, 325) and (0, 325). The notch carries a placement blockage and an obstruction on every layer from M1 to Pad, and no cell, wire or supply strap of the block enters it.

The banks stand in two rows with their pin edges facing the spine between them. The lower row is placed in R0 with its pins on the north edge of each bank, the upper row in MX with its pins on the south edge. The upper row is centred on the die, which puts bank 5 under the middle of the north edge. Every bank is placed FIRM.

.. list-table:: Banks (100.44 by 145.26 um each, lower-left corner of the placed outline, release run)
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

Channels between banks are 7.992 um wide in the lower row and 9.960 to 10.008 um wide in the upper row (``make top-check-floorplan``, release run). The top's own logic is placed in two areas. The channels hold no cells, since a net between two of them would have no horizontal layer over the bank between them.

.. list-table:: Areas of the top's logic
   :header-rows: 1

   * - Area
     - Extent
     - Contents
   * - Spine
     - y from 145.26 to 179.55, x from 1.026 to 543.996
     - ingress at the west end, concentrators, credit and token spine registers, message spine registers, register block, buffers of the north pins, egress registers of banks 3 to 7, clock root
   * - Egress channel
     - x from 318.744 to 327, y from 0 to 145.26, rows from x = 320.760
     - egress registers of banks 0 to 2, beside their pins

Around each bank the rows keep 2 um from its sides (``MACRO_PLACE_HALO``, ``MACRO_ROWS_HALO_X``) and end 2.16 um short of its pin edge (``MACRO_ROWS_HALO_Y``). In that strip M6 is closed in the 1.08 um next to the edge, so that spine buses keep off the tracks where nets into bank pins turn (``flow/top/global_route.tcl``). The channels between the upper banks have no rows, and M2 and M3 are closed in them from the banks' pin edge up to the north edge, so that the north pins' nets go down on M5 or M7 rather than on M3, whose resistance took ``scan_in[5]`` over the slew limit in top run 6. The egress channel has rows, so M3 keeps a fifth of its capacity there at global routing, which sends the message lanes of banks 0 to 2 down on M5 and M7 (top run 9 had three of them over the slew limit on M3).

Layers
~~~~~~

The top routes signals on M2 to M7 and carries the supply on M1, M2, M5, M8 and M9. A bank's abstract covers M1 to M6 over the whole bank, with its signal pins on M5 along the pin edge (0.384 um deep) and its supply pins on M6, so top signals cross a bank only on M7, except in one strip. The abstract leaves M6 open in the 1.152 um (18 M6 tracks) next to the pin edge, where the bank has no M6 shape within the minimum spacing, and there a top net that reaches the edge on another M5 track than its pin's turns on M6 onto the pin. ``make bank-views`` cuts the abstract's M6 obstruction back only after ``flow/bank/pin_strip.py`` has found the strip empty in the routed bank, and fails otherwise (``make bank-pin-strip-bad`` shows it failing on a strip of 1.3 um, which takes in the bank's topmost M6 wire).

.. list-table:: Layers, release run
   :header-rows: 1

   * - Layer
     - In the spine and channels
     - Over a bank
   * - M1, M2
     - supply rails, and signals from M2
     - bank only
   * - M3 to M5
     - signals, M5 supply straps
     - bank only
   * - M6
     - signals, except the 1.08 um along each bank's pin edge
     - bank, and top nets in the 1.152 um strip along the pin edge
   * - M7
     - signals, pins of the north edge and of the notch's north edge
     - top signals (8,140.9 um of M7 wire in the whole top)
   * - M8, M9
     - supply grid
     - supply grid
   * - Pad
     - none
     - none

Keep-out around the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip routes nothing over the L on M1 to M9, since the block's M8 and M9 grid spans all of it, and uses the Pad layer above it only for the bumps that meet the M9 straps at the sites given under Power hookup. On the edges that carry pins (the west edge, the north edge and both edges of the notch) the chip keeps its rows and any neighbour's shapes 2.16 um from the block, as the top does at a bank's pin edge, because a net that arrives on another track than its pin's needs room to turn outside the edge. Elsewhere a neighbour may abut the L. The M9 straps run from y = -0.009 to 324.819 um, so they reach 0.009 um past the south edge, and a neighbour abutting the south edge must keep its M9 clear of that strip.

The notch's blockage and obstructions are the floorplan's own and mark space that the block does not use. An abstract of the block written for the chip must leave the notch open on every layer, so that the transmit block can be placed and routed there.

Pins
----

Each edge carries one group of ports, with pins on one layer. Pins are 0.5 um long, reach into the block from the edge, and are given by the centre of their shape.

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
     - y = 146, x from 328.7 to 543.4
     - M7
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
     - 328.656 to 370.576
   * - 34 to 66
     - 4
     - ``msg_valid[4]``, ``msg_data[128]`` to ``msg_data[159]``
     - 371.856 to 413.776
   * - 67 to 99
     - 5
     - ``msg_valid[5]``, ``msg_data[160]`` to ``msg_data[191]``
     - 415.056 to 456.976
   * - 100 to 132
     - 6
     - ``msg_valid[6]``, ``msg_data[192]`` to ``msg_data[223]``
     - 458.256 to 500.176
   * - 133 to 165
     - 7
     - ``msg_valid[7]``, ``msg_data[224]`` to ``msg_data[255]``
     - 501.456 to 543.376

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
     - 102.800 to 110.864
   * - 44 to 86
     - banks 4 and 5
     - ``reg_wdata[22]`` to ``reg_wdata[31]``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``rst_n``
     - 213.264 to 221.328
   * - 87
     - none
     - ``clk``
     - 272.528
   * - 88 to 124
     - banks 5 and 6
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i from 0 to 17
     - 324.240 to 331.152
   * - 125 to 162
     - banks 6 and 7
     - ``scan_in[i]`` and ``scan_out[i]`` for i from 18 to 36
     - 434.640 to 441.744

Power hookup
------------

The block is fed from bumps on its M9 straps. VDD and VSS each have an M9 strap every 10.8 um, VDD 5.4 um east of VSS. The bump sites of each rail stand in columns 32.4 um apart, on every third strap of the rail, and each VSS column lies 16.2 um east of a VDD column. Along a column the sites are 43.2 um apart, with the VSS rows halfway between the VDD rows. Because each rail's straps and columns lie half a pitch from the other rail's, the pattern mirrored about any vertical line is a shift of itself, so a second core in MY lands on the same bump array (Second scheduler core). A site is a 16 um pad centred on its strap. The sign-off's static drop check feeds each rail at the sites with an ideal supply, at points 2 um apart along the strap's centre line over the pad, and the figures below hold only for bumps on these sites.

.. list-table:: Bump sites (``signoff/cqm_top.bumps.toml``, from the floorplan of commit e8f97d2)
   :header-rows: 1

   * - Rail
     - Columns (x)
     - Rows (y of the pad centre)
     - Sites
     - Source points
   * - VDD
     - 10.408 + 32.4k for k from 0 to 16, with columns 10 to 16 over the north arm only
     - 21.6 + 43.2j for j from 0 to 7
     - 115
     - 838
   * - VSS
     - 26.608 + 32.4k for k from 0 to 15, with columns 10 to 15 over the north arm only
     - 43.2 + 43.2j for j from 0 to 6
     - 94
     - 752

A full site joins its strap at 8 points. The VDD row at y = 324.0 lies half off the block and joins at 4 points, and the lowest VDD row over the north arm (y = 151.2) at 6, because the north arm's straps start at y = 147.0. ``make top-bumps`` writes the file from the floorplan database with a row pitch of 43.2 um (``TOP_BUMP_PITCH_UM``) and a column pitch of 32.4 um (``TOP_BUMP_COLUMN_PITCH_UM``), and must be run again whenever the outline or the M9 grid changes. A pad that lies over fewer than 4 points of its strap is no site. The generator stops with an error if a column misses every strap of its rail, and ``make top-bumps-bad`` shows it stopping at release 1.0's column pitch of 43.2 um, at which each VSS column falls on a VDD strap.

.. list-table:: M8 and M9 grid (``flow/top/pdn.tcl``, floorplan of commit e8f97d2)
   :header-rows: 1

   * - Layer
     - Rail
     - Width
     - Pitch
     - Strap centres
     - Extent
   * - M9, vertical
     - VSS
     - 1.6
     - 10.8
     - x = 5.008 + 10.8k, 51 straps
     - full height west of x = 327, from y = 147.0 east of it
   * - M9, vertical
     - VDD
     - 1.6
     - 10.8
     - x = 10.408 + 10.8k, 50 straps
     - as VSS
   * - M8, horizontal, top grid
     - VSS
     - 1.6
     - 10.8
     - y = 2.0 + 10.8k
     - spine, channels and egress channel
   * - M8, horizontal, top grid
     - VDD
     - 1.6
     - 10.8
     - y = 5.2 + 10.8k
     - as VSS
   * - M8, horizontal, bank grid
     - VSS, then VDD 5.4 um above
     - 1.6
     - 10.8
     - VSS 3.675 um above the lower edge of an R0 bank, 1.185 um above that of an MX bank
     - over each bank, between its M6 supply pairs

With a strap of each rail every 10.8 um on M9, no point of a bank's M6 supply straps is more than 5.4 um from a via stack of its rail. The M9 straps reach the banks' M6 straps through stacked vias of three columns of cuts, and the top's M5 straps reach M8 through stacks of four rows. Both limits keep the via landing pads on M6 and M7 within the 640 nm width of the rules, and every supply via array has a cut pitch of 0.114 um, which the deck's V6 and V8 spacing needs. Where an M9 strap reaches over a bank's side by less than a cut, as at bank 7's west side (0.024 um), pdngen still puts a column of V8 cuts in the sliver, which would stick out of the strap; ``flow/top/pdn_trim.tcl`` removes them after pdngen, and the bank's M8 straps there reach M9 through the other straps that cross the bank. Over each bank, M8 straps of the bank's own grid join every M9 strap in the gaps between the bank's M6 supply pairs, so that the stacks pass between them. Without them each M9 strap over a bank reached the rest of the grid only through the bank's M6, and the bump columns over the channels fed nothing (top run 5b). The gaps lie differently in R0 and MX, so each orientation has a grid of its own. The egress channel has a strap pair of its own at its middle, and its lowest row is left out, because that row's rail would lie on the die edge, where the grid gets no via.

The static drop budget of 3% a rail is split as 1% inside a bank and 2% at the top (Kokand-CQM specification, Targets). Each level is checked by its sign-off from its own sources, and ``make ir-sum`` adds the two per rail. On release 1.0's sites the top dropped 1.668% on VDD and 1.332% on VSS, and both levels 2.013% and 1.840%. The figures below are of the build of cd8e7f0 (top run 12, cqm_top route record), from the sign-off's ``ir`` check in the ``--record`` run of each level, on the final databases after the ECO stage; the bank's equal release 1.1's, whose top dropped 1.547% on VDD and 1.116% on VSS (1.891% and 1.624% with the bank). A second core in MY is fed at the same sites in its own frame (Second scheduler core), so these figures hold for it too.

.. list-table:: Static drop, build of cd8e7f0 (final databases; estimates, see below)
   :header-rows: 1

   * - Level
     - Sources
     - VDD
     - VSS
     - Share of 3%
   * - ``cqm_bank`` sign-off
     - its 91 supply pin shapes a rail on M6
     - 0.344% (2.41 mV at ``u_port_ram.u_ram2``)
     - 0.508% (3.56 mV at a clock buffer)
     - 1%
   * - ``cqm_top`` sign-off
     - the M9 bump sites above
     - 1.629% (11.4 mV at a leaf clock buffer in the spine, x = 190.1)
     - 1.443% (10.1 mV at ``clkbuf_0_clk_root_regs``, the register tree's level-0 buffer in the spine, x = 267.1)
     - 2%
   * - Both levels, ``scripts/ir_sum.py``
     - 
     - 1.973%
     - 1.951%
     - 3%

Both drops are estimates. The bank's analysis draws each SRAM at the power that the bank's limits give it for the drop (1.1 mW for a flow-table macro and 0.7 mW for a port-table macro, at one read per cycle) in place of a current from an SRAM model, and the top's analysis draws each bank's power at one node of the bank's supply pins (record "cqm_top against the bank's own views", Run 5). The sum adds the worst node of each level wherever it lies, so it bounds the drop at any flip-flop of a bank.

Clocks, resets and scan
-----------------------

.. list-table:: Clock pins
   :header-rows: 1

   * - Port
     - Pin
     - Place
     - Period
   * - ``clk``
     - M7, north edge
     - x = 272.528, above the middle of bank 5
     - 941 ps, and 10 ns in shift
   * - ``reg_clk``
     - M7, north edge
     - x = 102.992, above the channel between banks 3 and 4
     - 5.0 ns, asynchronous to ``clk``, and 10 ns in shift

The ``clk`` pin's wire crosses bank 5 on M7 to a root buffer (BUFx24, SLVT) at the middle of the spine, at (272.5, 162.4). Its global route is replaced by one M7 column (``flow/top/clock_pin_guide.tcl``), because the global router otherwise takes it along the north edge and down a channel on M5. The tree builder grows the register tree from the root buffer, with BUFx12 SLVT buffers. Each bank's clock pin has a chain of its own from the root buffer: four BUFx12 stages at equal steps along the spine and across to the pin, the last just outside the bank's pin edge (``flow/top/clock_root.tcl``, ``flow/top/clock_trunk.tcl``). A leaf buffer whose farthest flip-flop lies more than 50 um away (``CTS_LEAF_REACH_UM``) is split in two at the middle of its sinks (``flow/top/leaf_split.tcl``). Release 1.0's tree needed no split, nor did top run 8's (46.1 um); release 1.1's was split 7 times.

A bank's flip-flops and SRAMs are clocked later than its pin by the clock tree path of its timing view, 142.4 to 186.6 ps at SS and 96.2 to 130.9 ps at FF (rise, release run's views). The chains are balanced so that a bank's pin leads the mean arrival at the top's clk registers by the middle of the SS range, 164.5 ps. A bank that arrives early gets buffers in series before its pin, and the register tree would be delayed at its root if the banks arrived late on average. At the clock tree stage of the release run, with placement parasitics, the target was 321.2 ps, the pins arrived at 316.3 to 360.3 ps, and banks 2 and 5 took one delay buffer each. In release 1.1 (top run 11, as in the candidate top run 10) the target was 342.7 ps, the pins arrived at 334.1 to 349.1 ps, banks 1, 4 and 6 took one delay buffer and banks 2 and 5 two, and 7 leaves were split, the farthest having reached 100.0 um before its split (flow log ``4_1_cts.log``). In the build of cd8e7f0 (top run 12) the target was 339.5 ps, the pins arrived at 334.0 to 348.9 ps, the same banks took the same delay buffers, and one leaf was split, at 57.8 um. ``reg_clk`` has its own small tree from its pin.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the port's clock at the block's port registers (Port budgets), so the chip's clock tree must clock the leaf partition and the transmit block at the mean arrival at those registers in the table below, and the register requester at that of ``reg_clk``, rather than at the pins.

``make insertion-delay`` (``scripts/insertion_delay.tcl``) measures the figures on the final top database with its extracted parasitics and the bank's slow and fast Liberty views. OpenROAD 26Q2 reads them at 2 threads, one session a corner, with both clocks propagated, ``scan_en`` at 0 and the 5% derate of the functional constraints (early 0.95, late 1.05), and reports ``report_clock_latency`` and the early and late rise arrival of every clock pin (``arrival_min_rise``, ``arrival_max_rise``). Port registers are the first registers behind an input port and the last before an output port, found through the buffers and gates in between. The output groups include the three reset stages that gate ``crd_ready`` and ``msg_valid``. The tables are of the build of cd8e7f0 (top run 12, cqm_top route record; Kokand-CQM releases, Build of bb7ce6c), measured by ``make insertion-delay`` on the final database after the ECO stage, whose 11 threshold-voltage swaps lie on data paths. Without the derate the late mean over its 411 clk port registers at SS is 432.9 ps (release 1.1: 439.5 ps; run 9: 439.6 ps). On release 1.0's database, measured in a scratch session the same way, it was 397.6 ps, against the 398.1 ps that the sign-off's clocks check took as the mean arrival of its port registers; the sign-off's clocks check passed on release 1.1 and on the build of cd8e7f0 with the mean arrival of the port registers that each run computed (417.1 ps at SS for cd8e7f0). Against release 1.1, this build's tree reaches the top's clk registers 15 ps earlier on average (late mean of every clk register at SS 444.1 ps, against 459.3 ps; release 1.0 424.4 ps) and the credit lane input registers 6 ps later (late mean 480.4 ps, against 474.3 ps). The chip must clock the leaf partition and the transmit block to the figures of the build that it takes.

.. list-table:: Clock arrival at the top's registers, min to max (mean), build of cd8e7f0 (top run 12)
   :header-rows: 1

   * - Sinks
     - Clock pins
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - Credit lane input registers (``crd_valid``, ``crd_data``)
     - 136
     - 407.6 to 432.1 (422.6)
     - 462.6 to 492.5 (480.4)
     - 260.9 to 282.1 (273.3)
     - 294.9 to 320.9 (310.0)
   * - ``crd_ready`` registers and reset stages
     - 11
     - 397.5 to 420.8 (410.2)
     - 451.2 to 477.6 (465.4)
     - 253.5 to 269.5 (261.6)
     - 286.9 to 305.0 (295.8)
   * - Egress registers (``msg_valid``, ``msg_data``) and reset stages
     - 267
     - 377.4 to 406.9 (388.0)
     - 428.4 to 461.3 (440.9)
     - 238.5 to 258.1 (246.8)
     - 269.8 to 291.8 (279.5)
   * - Register port inputs (``reg_clk``)
     - 45
     - 192.4 to 198.0 (195.1)
     - 217.0 to 223.8 (220.3)
     - 114.2 to 118.6 (116.5)
     - 128.7 to 133.9 (131.4)
   * - Register port outputs (``reg_clk``)
     - 31
     - 193.7 to 197.1 (195.9)
     - 218.6 to 223.4 (221.7)
     - 115.2 to 118.9 (117.5)
     - 129.8 to 134.6 (132.7)
   * - Every clk register of the top
     - 7,467
     - 363.6 to 432.1 (390.2)
     - 414.1 to 492.5 (444.1)
     - 228.2 to 282.1 (247.2)
     - 258.4 to 320.9 (280.1)
   * - Every reg_clk register of the top
     - 80
     - 192.4 to 198.1 (195.4)
     - 217.0 to 223.9 (220.8)
     - 114.2 to 118.9 (116.8)
     - 128.7 to 134.6 (131.9)

The bank's flip-flops are reached through the view's clock tree path, so their arrival is the pin's arrival plus that path, an estimate that rests on the bank's timing view.

.. list-table:: Clock arrival at the bank pins (build of cd8e7f0, top run 12) and at the bank's flip-flops (estimate)
   :header-rows: 1

   * - Pin
     - SS early, late (ps)
     - FF early, late (ps)
     - Flip-flops, SS late (ps)
     - Flip-flops, FF early (ps)
   * - ``u_bank0/clk``
     - 284.3, 320.6
     - 187.7, 211.6
     - 463.1 to 507.2
     - 283.8 to 318.6
   * - ``u_bank1/clk``
     - 252.0, 284.6
     - 158.3, 178.6
     - 427.0 to 471.2
     - 254.5 to 289.3
   * - ``u_bank2/clk``
     - 246.0, 276.8
     - 150.8, 169.3
     - 419.2 to 463.4
     - 247.0 to 281.8
   * - ``u_bank3/clk``
     - 264.2, 298.3
     - 170.3, 192.2
     - 440.7 to 484.9
     - 266.4 to 301.2
   * - ``u_bank4/clk``
     - 255.5, 288.3
     - 160.1, 180.3
     - 430.7 to 474.8
     - 256.2 to 291.0
   * - ``u_bank5/clk``
     - 244.5, 275.0
     - 149.2, 167.3
     - 417.4 to 461.6
     - 245.4 to 280.2
   * - ``u_bank6/clk``
     - 244.3, 275.3
     - 151.6, 170.4
     - 417.7 to 461.9
     - 247.7 to 282.5
   * - ``u_bank7/clk``
     - 241.7, 272.7
     - 151.9, 171.1
     - 415.1 to 459.3
     - 248.1 to 282.9

Banks 0 and 3 arrive latest, as in release 1.0, whose chains to them (236.7 and 236.1 um) took no delay buffer.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asserted asynchronously at the pins. Each enters a reset synchronizer of two of the kit's asynchronous-reset flip-flops, kept off the scan chains, and every other flip-flop resets synchronously, so the clock of the domain must run while its reset is held (Kokand-CQM specification, Resets).

.. list-table:: Reset behaviour at the pins
   :header-rows: 1

   * - Reset
     - Domain
     - Path after the synchronizer
     - Outputs while asserted
     - Constraint at the pin
   * - ``rst_n``
     - ``clk``
     - one stage at the top, copied for the top's logic and for each bank's ``rst_n`` port, then the top's second stage or the bank's input register, so the top and every bank leave reset on the same edge
     - ``crd_ready`` and ``msg_valid`` low from the moment the pin falls, until the last stage has released
     - ``set_max_delay`` 941 ps without clock latency, no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - none
     - ``reg_ack`` low from the moment the pin falls
     - ``set_max_delay`` 5,000 ps without clock latency, no hold check

Read from the RTL of the reset control and not simulated, the release of ``rst_n`` reaches the top's logic and every bank at the fourth rising edge of ``clk`` after the pin rises (two edges in the synchronizer and two stages). The tables keep their contents through either reset.

Scan chains
~~~~~~~~~~~

The block has 37 chains, each with its input and output pins side by side on the north edge. In shift mode both clocks run at 10 ns and ``scan_en`` is 1 while the chains shift. Its tree to every scan and clock-gate enable is timed at that period, from 4,000 ps of input delay at the block's pin and 6,000 ps at the bank's. No chain crosses a clock domain or holds a synchronizer flip-flop.

.. list-table:: Chains, release run (flow logs of both levels)
   :header-rows: 1

   * - Ports
     - Domain
     - Chains
     - Flip-flops per chain
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``, the top's own flip-flops
     - 4
     - 1,866, 1,866, 1,866, 1,865
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``, the register port
     - 1
     - 76
   * - ``scan_in[4b+8:4b+5]``, ``scan_out[4b+8:4b+5]``
     - ``clk``, bank b's chains 0 to 3
     - 4 a bank, 32 in all
     - 527

Flip-flops are swapped to scan flip-flops (SDFH) after floorplanning and stitched after global placement (``flow/common/scan_stitch.tcl``). The stitch groups the flip-flops by the clock port behind their clock pin, traced through buffers, inverters and clock gates, and leaves out the register port's synchronizers (``SCAN_SKIP_INSTANCES``). The reset synchronizers are not SDFH and stay out as well. Within a domain the flip-flops are sorted by x and cut into equal vertical stripes, one a chain, chain 0 the westmost. Each stripe is walked in bands 2.16 um tall from north to south, west to east and east to west in turn, so that every link joins neighbours. A bank stitches its own four chains the same way, and the top wires them straight to their ports. Each link drives the next scan input from QN, so a chain of odd length returns its pattern inverted.

``make scan-shift-top`` checks the chains on the routed netlists of both levels. Icarus Verilog shifts a random pattern through every chain with ``scan_en`` at 1, both clocks on one 10 ns clock and every other input at 0, and each chain must return the pattern on its ``scan_out`` after as many cycles as it has flip-flops, while the chain lengths must add up to the scan flip-flops of the design. It passes on all 37 chains in the release run.

Port budgets
------------

The block's port budgets are counted from the mean arrival of the port's clock at its port registers. Every input is driven by a BUFx2 (RVT) and every output loaded with 5 fF. In shift mode every port keeps its functional budget except the scan ports.

.. list-table:: Block ports (``signoff/cqm_top.limits.toml``, ``signoff/cqm_top.toml``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``crd_valid``, ``crd_data``
     - ``clk``
     - 425, 0
     - 
   * - ``crd_ready``
     - ``clk``
     - 
     - 425, 0
   * - ``msg_valid``, ``msg_data``
     - ``clk``
     - 
     - 375, 0
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2,000, 0
     - 
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 
     - 2,000, 0
   * - ``scan_en``
     - ``clk``
     - 425, 0 (4,000, 0 in shift)
     - 
   * - ``scan_in``, ``scan_out`` (chain 4 on ``reg_clk``)
     - ``clk``
     - 100, 0 (4,000, 0 in shift)
     - 100, 0 (4,000, 0 in shift)

Every signal port of ``cqm_bank`` meets a register on both sides, and the cycle less 30 ps of uncertainty is split at the bank's pin, 600 ps outside and 311 ps inside (Kokand-CQM specification, Partition port budgets). The budgets count from the mean clock arrival at the bank's port registers. Every input is driven by a BUFx4 (RVT) and every output loaded with 10 fF.

.. list-table:: Partition ports (``signoff/cqm_bank.toml``, ``[[timing.port]]``)
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - every signal port of ``cqm_bank``
     - func
     - 600, 0
     - 600, 0
   * - every signal port of ``cqm_bank``
     - shift
     - 6,000, 0
     - 6,000, 0

The bank's timing model
~~~~~~~~~~~~~~~~~~~~~~~

The top is built and signed off against the bank's abstract and one Liberty view a corner (slow, typical, fast), which ``make bank-views`` writes from the routed bank with ``write_timing_model``, in a session with only that corner's Liberty, from the functional constraints with the extracted parasitics, a propagated clock, no driving cell and zero source latency. A view holds:

- a setup and a hold arc at ``clk`` for every input,
- a clock-to-output arc for every output except ``cfg_rdata[27]`` to ``cfg_rdata[29]``, which are tied low and have none,
- the clock tree path from ``clk`` to the bank's flip-flops and SRAMs, as a minimum and a maximum.

The view leaves out the bank's internal paths, which only the bank's own sign-off times (setup +9.3 ps at SS and hold +7.5 ps at FF, release run), and the shift mode at the top reads the same functional views. Two limits of the kit hold at both levels. The SRAMs (``fakeram_256x64``, ``fakeram7_256x34``) have a typical view only, which every corner reads with a derate of 10% each way (0.90 early, 1.10 late) in place of corner data. The kit has one set of extraction rules, which every corner reads, so wire delays do not move with the corner (wire capacitance 39.05 pF at SS and at FF in the bank, 70.2 pF in the top, sign-off's corners check of release 1.1; 63.35 pF in release 1.0's top).

The following figures are therefore estimates:

- every path that starts or ends at an SRAM, in the bank's sign-off and in the flat timing of both levels,
- every figure of the top that crosses a bank pin or a bank's clock tree path, such as the bank flip-flop arrivals above and the top's sign-off slack on paths into and out of the banks,
- the static drop of both levels and their sum (Power hookup),
- the spread between the corners, which covers the cells alone.

Second scheduler core
---------------------

The second scheduler core is the same database placed again, in MY, so the block serves in R0 and MY. When the two cores stand side by side at the same height, the first in R0 to the west and the second in MY to the east, the two notches face each other across the space of the transmit block. MX and R180 would turn the notch to the north, away from the transmit block, and put the clock, reset, register and scan pins on the south edge. The block's abstract states ``SYMMETRY Y`` so that the chip's placer accepts MY. In the chip's coordinates the mirrored core's lower banks stand in MY and its upper banks in R180, while the block's database is unchanged.

Placement rule
~~~~~~~~~~~~~~

The chip's tracks are the kit's, from the chip's origin. Every pin on a vertical layer is on M7, on the block's M7 tracks (x = 0.016 + 0.064n), and every pin on a horizontal layer is on M4 (y = 0.012 + 0.048n). The bump array over both cores has, for each rail, columns 32.4 um apart with each VSS column 16.2 um east of a VDD column, and rows 43.2 um apart with the VSS rows halfway between the VDD rows (Power hookup). With the first core's lower-left corner at (x0, y0) and the second's at (x1, y0):

.. list-table:: Placement of both cores
   :header-rows: 1

   * - Item
     - Condition
   * - First core, R0
     - x0 a multiple of 0.064 um, y0 a multiple of 0.048 um
   * - Second core, MY
     - x1 = x0 + 545.016 + 129.6j for a whole j of 0 or more, same y0
   * - VDD bump columns and rows
     - x = x0 + 10.408 + 32.4k, y = y0 + 21.6 + 43.2m
   * - VSS bump columns and rows
     - x = x0 + 26.608 + 32.4k, y = y0 + 43.2m
   * - Transmit block's space
     - x from x0 + 327 to x1 + 218, y from y0 to y0 + 146

The second core needs x1 + 545 to be 0.016 um past a multiple of the M7 pitch so that its mirrored M7 pins stay on tracks, and x1 to put the block's own VDD columns (x = 10.408 + 32.4k in the block's frame) under the chip's. The first condition is one modulo 0.064 um and the second one modulo 32.4 um, and together they fix x1 - x0 modulo 129.6 um. The strap offset of the grid puts the smallest solution at 545.016 um, so the two cores stand 0.016 um apart, which the block's east edge allows because it carries no pin (Keep-out around the block). The mirrored core's bump sites, read back into the block's frame, are then the same 115 VDD and 94 VSS sites that the first core has and that the static drop of both levels was judged on, so the drop figures under Power hookup hold for both cores.

``make chip-trial`` (``flow/chip/chip_trial.tcl``) builds this floorplan from the hand-off alone, with the kit's tracks, both abstracts, the transmit block's space as a blockage and one bump array, derives x0, y0 and x1 from the pins, the tracks and the bump sites, and checks each condition. Its results, with the picture of the floorplan, are in the chip trial record (runs/chip_trial.rst).

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the notch's north-edge pins were on M5 and the north edge's on M7. In MY the two layers' tracks asked for lower-left x values that differ by 0.008 um modulo 0.016 um, so one set always lay off the chip's tracks. The M9 straps put VDD 3.2 um east of VSS and the bump columns put VSS 18.4 um east of VDD, so the mirrored core's supply met no shift of the first core's bump array. Both were changed in commit e8f97d2. The notch's north-edge pins moved to M7 in the same order and at the same nominal positions (about 0.01 um apart from release 1.0's), and the M9 straps and the bump columns moved as given under Power hookup. Release 1.1 (commit 5bbc26d) is the first release with both, and its chip trial ran on the release hand-off (chip trial record, Release 1.1).

Still open for the second core: no chip route was run to the pins of either core, and the timing of the chip's clock tree to the two cores is the chip's (Insertion delay gives the arrivals that each core expects).

ECO after routing
-----------------

``make top-eco`` (``flow/top/eco.tcl``) makes the top's last repairs on the finished database. It reads the filled database of the route with both corners and the extracted parasitics of the final report, and then:

- repairs slew and capacitance violations first (``repair_design`` with a margin of ``ECO_SLEW_MARGIN``, 5%), so that only outright violations cost a change, and only where a pin lies outside that margin. The repair runs ahead of the swaps because after a ``replace_cell`` on the extracted parasitics ``repair_design`` stops with ``EST-0104`` (cqm_top route record, Run 9);
- with ``ECO_VT_SWAP`` set, repairs hold by threshold-voltage swaps (``flow/top/eco_vt_swap.tcl``): each cell on the worst hold path of an endpoint under ``ECO_HOLD_MARGIN``, the launching flip-flop included and the capturing one not, is tried one step slower (SLVT to LVT, LVT to RVT) where the slower cell has the same outline and pin shapes, and the swap is kept where the endpoint's hold grows and setup on the cell's output stays at or above the flow's setup margin of 20 ps. No cell moves and no wire changes;
- writes the database as it stands, with no route, when the slew repair added or resized no cell and no hold slack is negative; otherwise goes on with the steps below;
- where swaps were tried and an endpoint still lies under ``ECO_HOLD_MARGIN``, ends without a database, and ``make top-eco`` runs the stage again with ``ECO_VT_SWAP`` empty, which repairs by buffering alone: after a ``replace_cell``, ``repair_timing`` stops with ``EST-0104`` as ``repair_design`` does (cqm_top ECO stage record);
- repairs hold where an endpoint lies under ``ECO_HOLD_MARGIN`` (5 ps), with setup allowed to fall to the flow's setup margin of 20 ps and no further, and gives an endpoint that the repair leaves a hold buffer of its own;
- places the new and resized cells with every other cell held, routes the nets whose terminals changed or moved again globally, and then destroys every signal wire and routes the whole top afresh in detail from its guides, with the non-default rules of the clock roots and the north pin nets; the ``clk`` pin's net gets its single M7 column again (``flow/top/clock_pin_guide.tcl``);
- fills the rows again. Its result is the fill database of the flow variant ``eco``, from which the stock final report extracts the parasitics again and the GDS is merged.

An empty ``ECO_SLEW_MARGIN`` or ``ECO_HOLD_MARGIN`` leaves that repair out. Only the nets that the repair makes or splits are timed on their global routes, and the others keep their extracted parasitics. The flow's extraction and the sign-off's gave the same worst hold slack in top run 4 (-10.4 ps), so the margins cover the new nets alone.

The whole top is routed again because the incremental router could not finish a repair on the routed top. Given the old wires, it took up nets that it read back with corner and end-of-line spacing violations, which the route itself had not reported, and stopped (``DRT-1231``) on untouched flip-flops whose old wire met an M2 pin across the edge of a routing window, away from the pin's access point. Retried with the nets of each failing pin routed afresh, it stopped on a new pin in each attempt (cqm_top ECO stage record). Earlier versions of the stage kept the wires of the nets with a non-default rule and took the rule off, and routed only the changed nets and those with violations. On top run 6 that routed the 11 nets of the route's 14 shorts again and ended with the same 14 shorts, and on top run 8 it stopped with ``DRT-1231``, after which the swaps were added ahead of it.

Routed afresh, the nets meet the conditions of the flow's own route. On the routed database of top run 8 with the swaps turned off (``ECO_VT_SWAP`` empty), the hold repair added 14 buffers, and the router's passes counted 17,396, 2,858, 2,318, 189, 36 and 0 violations (the flow's own route: 17,366, 2,929, 2,285, 179, 16 and 0). That took 2 hours 34 minutes at 12 threads beside other runs, where the flow's route takes 75 minutes at 14. The final report gave setup +61.9 ps at SS and hold +3.2 ps at FF, against +58.4 and +4.5 ps after the swaps. The sign-off's routing, lvs, slack and electrical checks passed on the result, with the same setup and hold. Because the branch costs a full detailed route, hold is repaired by swaps ahead of any hold buffer, and a build takes the branch only where a pin lies outside the slew or capacitance margin or the swaps leave hold unrepaired.

Pin-order file
--------------

The pins are placed by ``flow/top/pins.tcl`` at floorplanning. The order is read back from a database by ``scripts/pin_order.tcl``, which ``make top-pin-order`` runs on ``build/cqm_top/placed.odb``. It writes ``build/cqm_top/pin_order.csv``, one line per pin, and stops with an error if a pin lies on no edge of the L. ``make handoff`` writes the leaf partition's file (west edge) and the transmit block's (both notch edges) from the final database. The tables above follow that file as read from the release run's final database, except the notch's north edge, which follows the floorplan of commit e8f97d2.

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
