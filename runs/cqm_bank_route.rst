cqm_bank clock tree and routing runs
====================================

The bank at ``CB_DEPTH`` 46 was taken from detailed placement through the clock tree, global and detailed routing, fill and extraction to GDS with ORFS, and its abstract and timing views were written for the top. Setup is read at SS and hold at FF, with 5% OCV on cells and nets, 10% on the SRAMs and 30 ps and 8 ps of uncertainty. Slack after the tree is read with placement parasitics, at global route with its estimates, and at the end with extracted parasitics read for each corner (``6_final_summary.rpt``, ``make bank-final``). Every run used 8 threads. The picture of the last run is ``runs/pictures/cqm_bank_route.png`` (``make bank-route-picture``).

Runs
----

Runs 1 to 4 were stopped or rejected before the GDS. Their slack is the one at global route. Utilization counts cells, taps and macros over the core of 14,392 um2, and cell area leaves out taps (89 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Wall time
   * - 1
     - SRAMs on the register tree, BUFx12 SLVT tree, M5 clock wires
     - detailed route, iteration 7
     - +2.9 / 0
     - +10.0
     - 0
     - 1,216
     - 3,088
     - 52.0%
     - 3 + 3.5 + 27 min (stopped)
   * - 2
     - M5 straps moved off the SRAM pin edges
     - detailed route, iteration 12
     - +2.2 / 0
     - +10.1
     - 0
     - 91
     - 3,092
     - 52.0%
     - 12.5 + 40 min (stopped)
   * - 3
     - M5 blockage along the pin edges
     - detailed route, iteration 1
     - +0.7 / 0
     - +10.0
     - 0
     - 8,028
     - 3,086
     - 52.0%
     - 12.5 + 15 min (stopped)
   * - 4
     - SRAM pins on the track grid, edge macros past the core
     - global route
     - +0.1 / 0
     - +10.0
     - 0
     - 
     - 3,071
     - 51.9%
     - 11 min (rejected)
   * - 5
     - M6 straps opened over the SRAM pin edges
     - GDS
     - -15.5 / -107.4
     - +8.1
     - 0
     - 0
     - 3,086
     - 52.0%
     - 12.5 + 24 + 4 min
   * - 6
     - setup margin of 20 ps in repair
     - GDS
     - -4.3 / -8.7
     - +8.4
     - 0
     - 0
     - 3,086
     - 52.0%
     - 41 min from the tree
   * - 7
     - setup margin of 40 ps, slew margin of 10%
     - GDS
     - +7.1 / 0
     - +7.2
     - 0
     - 0
     - 3,086
     - 52.0%
     - 36 min from synthesis

Clock tree
----------

The trial tree of the placement record put the eight SRAMs and the 40 clock gates on one macro tree and the flip-flops on another, and clocked the SRAMs 164 ps before the registers. The SRAM clock pins are now taken off the clock net before the tree is built (``flow/common/clock_tree_setup.tcl``). Once it is built, each gets a buffer of its own, of the master of the nearest leaf buffer of the register tree and fed from that buffer's input net (``flow/common/clock_tree_finish.tcl``)::

    Clock tree: clkbuf_macro_u_port_ram.u_ram0 beside u_port_ram.u_ram0/clk, fed like clkbuf_leaf_92_clk_regs (25.3 um away)

The clock gates stay on the builder's macro tree, which balances them against their own 13 flip-flops. The tree is sized with M5's wire resistance in place of the platform's 51 ohm/um. Four buffer lists were tried on the same placement before repair, with latency at SS:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Registers, min / mean / max (ps)
     - SRAMs, min / max (ps)
     - Setup WNS before repair (ps)
   * - stock choice (BUFx24 LVT)
     - 247 / 259 / 286
     - 259 / 286
     - -21.3
   * - BUFx12 SLVT
     - 202 / 213 / 223
     - 213 / 232
     - -18.6
   * - BUFx24 SLVT
     - 214 / 227 / 253
     - 223 / 252
     - -17.9
   * - BUFx12 LVT
     - 228 / 245 / 259
     - 240 / 267
     - -21.1

BUFx12 SLVT gives the lowest insertion delay and the narrowest spread, and is the tree's buffer (``CTS_BUF_LIST``). After the tree the constraints are read again, so the port delays take their reference pin, and timing is repaired at both corners with margins of 40 ps for setup and 10 ps for hold, to leave room for flat timing at the top. Latency in the last run, with extracted parasitics (late at SS, early at FF):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - 2,108 flip-flops
     - 201.6 / 212.7 / 233.1
     - 107.8 / 113.5 / 129.1
   * - 8 SRAMs
     - 213.8 / 227.3 / 244.9
     - 113.6 / 123.3 / 136.2
   * - 40 clock gates
     - 138.5 / 140.0 / 142.4
     - 71.6 / 72.6 / 73.9

Sign-off reads an insertion delay of 192.1 ps at SS, a skew of 30.1 ps and a clock slew of 24.3 ps at TT. The tree has 317 buffers, and hold repair added +7.2BUF buffers, against 1,457 in the trial.

Global route
------------

Global routing on M2 to M6 with the platform's adjustment of 0.25 left no overflow in any run. In run 7 it used 25.3% of the derated tracks (M2 33%, M3 39%, M4 23%, M5 16%, M6 12%) for 256,226 um of wire. Setup read 33 to 67 ps short before the repair at global route, which closed it at every run.

Detailed route
--------------

Run 1 did not converge. Its violations stopped near 1,200, nearly all at x = 16.9 um, the pin edge of ``u_flow_ram.u_ram0`` and ``u_port_ram.u_ram0``, where an M5 strap pair of the core grid ran over the pins::

    [INFO DRT-0199]   Number of violations = 1268.
    Rect Only            0      0    496      0      0      0      0
    Short                2      0    183    124    217      0      0
    violation type: Metal Spacing
        srcs: net:VDD net:flow_read_data\[39\]
        bbox = (16.8880, 53.6220) - (16.9330, 53.6640) on Layer M4

The M5 offset is now 3.6 um in place of 0.3, which keeps every strap at least 1.2 um from the four pin edges. Run 2 then fell to 91 violations by iteration 11 and stayed there. Every one lay at a pin edge under an M6 strap pair, two or three pins a strap::

    violation type: Short
        srcs: inst:u_flow_ram.u_ram0 net:flow_read_data\[24\]
        bbox = (16.9330, 49.2000) - (16.9360, 49.2240) on Layer M4

The pin edges lie off the 48 nm M5 track grid. The nearest M5 track outside an edge is 4 to 20 nm from it, and the M4 enclosure of a via there reaches up to 23 nm back into the macro's obstruction. Where the M6 strap leaves the pins no way up, the router used those tracks. Two cures were tried and dropped. An M5 blockage along each pin edge (run 3) took away the vias on the pins themselves, and iteration 1 ended at 8,028 violations, 2,252 of them ``Rect Only`` on M4. Moving the SRAMs onto the track grid (run 4) is impossible for the macros flush with the core edges, since the 54 nm site and 48 nm track grids never meet there. Moved past the core by 16 and 30 nm, they failed the placement check (``lies outside the core``), and ``place_macro`` refuses them (``MPL-0034``).

In run 5 the core grid is built around temporary M6 blockages over each pin edge, 1 um to either side, so every M6 strap has a gap of 2.1 um over the pin edges (``flow/bank/pdn.tcl``, ``flow/bank/pdn_open.tcl``). The straps on either side still meet the M5 straps. Detailed routing then ended with no violation after 10 iterations in 24 minutes, and no antenna violation.

Timing at the end
-----------------

Routed and extracted, setup came out worse than at global route, by 16 ps in run 5 and 25 ps in run 6. The worst path of run 5 starts at a late flip-flop and ends at an early one::

    Startpoint: u_coalesce.issue_valid$_SDFF_PN0_
    Endpoint: u_coalesce.entry_flow[1][94]$_DFFE_PP_
    ...  208.1 ps of launch latency, 173.8 ps of capture latency, 15 cells
                             -15.5   slack (VIOLATED)

The 16 failing endpoints all lie in the S7 match and the S8 merge of the coalescing buffer. A setup margin of 20 ps left three endpoints at -4.3 ps (run 6), and sign-off also found 11 pins 4 ps over the 320 ps slew limit at SS. Run 7 repairs with 40 ps of setup margin and 10% of slew margin. Run 7 ended with setup at +7.1 ps (SS) and hold at +7.2 ps (FF) in the final report with extracted parasitics read for each corner (``6_final_summary.rpt``), and sign-off read +7.1 ps and +7.6 ps.

Views
-----

``make bank-views`` writes the abstract ``cqm_bank.lef`` (``write_abstract_lef -bloat_occupied_layers``), ``cqm_bank.gds`` (the final GDS) and ``cqm_bank_slow.lib``, ``cqm_bank_typ.lib`` and ``cqm_bank_fast.lib`` into ``build/cqm_bank/results/asap7/cqm_bank/base``. Each view is written by ``write_timing_model`` in a session with only that corner's Liberty, from the functional constraints without ``set_driving_cell``, the extracted parasitics and propagated clocks.

.. list-table::
   :header-rows: 1

   * - View
     - Clock tree path, min / max (ps, rise)
     - ``clk`` to ``msg_valid`` rise at 1.44 fF (ps)
   * - slow
     - 142.2 / 192.1
     - 329.7
   * - typical
     - 112.7 / 155.6
     - 248.2
   * - fast
     - 95.9 / 136.3
     - 200.9

Sign-off
--------

``signoff run signoff/cqm_bank.toml --record`` on run 7 (the database, GDS and views of commit 7f6336b) printed::

    SIGNOFF PASS cqm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup slack 7.1 ps, hold slack 7.6 ps, 9,596 timed endpoints, 36.4 mW (31.1 mW of it the SRAMs' stated power), static drop 0.36% (2.5 mV), 213,425 um of wire and no router violation. It wrote the figures to ``runs/signoff.csv``. The run before it, without ``--record``, failed only ``record``, since the file had no row. The deck ran on 36 of the die's 165 windows, and 11,958 markers in 14 rules that stock blocks also break are not judged by the command; that is the command's note, and the rest of the die was not run here.

Rebuild (run 8)
---------------

The build folder was lost between sessions, so run 7's flow was run again from an empty folder (``make bank-final bank-views`` at 8 threads, 43 minutes). It is the database that the top and the sign-off read from here on. The script that hangs the SRAM clocks had learned ``CTS_DETACH_MASTERS`` for the top in the meantime; the bank does not set it, so the same pins were detached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup, final report (SS)
     - +7.1 ps
     - +9.3 ps
   * - Hold, final report (FF)
     - +7.2 ps
     - +8.6 ps
   * - Cells (hold buffers)
     - 22,540 (743 to 775)
     - 22,585 (796)
   * - Cell area
     - 3,086.4 um2
     - 3,089.9 um2
   * - Detailed route
     - 0 violations
     - 0 violations, 21 minutes
   * - Cells, taps and macros over the core
     - 52.01%
     - 52.03%

Register clock latency at SS is 194.6 to 223.2 ps and the SRAM clock pins 207.8 to 235.1 ps. The slow timing view gives a clock tree path of 142.4 to 186.6 ps at ``clk``.

``signoff run signoff/cqm_bank.toml --record`` on run 8 printed::

    SIGNOFF PASS cqm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup slack 9.3 ps, hold slack 7.5 ps, 36.4 mW and 213,330 um of wire, and replaced run 7's figures in ``runs/signoff.csv``. It took 13 minutes at 6 threads.

Outline for 52%
---------------

The placement check counts cells, taps and macros over the core. Taps grow with the rows, so they are taken as their share of the core (0.62%), and the width stays, since it is the pin edge that the top lines up against the spine. ``make bank-outline`` gives, for run 7:

::

    routed: cells 3086.4 um2, taps 89.2 um2, macros 4309.2 um2, core 14392.2 um2, 52.01%
    at 52%: core 100.008 x 144.180 um (534 rows), die 100.440 x 145.530 um, die area 14617.0 um2, expected 51.91%

The script rounds up to the first row count at or under 52%. One row less is the present floorplan, 533 rows, which the routed bank fills to 52.01%, the nearer of the two to 52%.

The floorplan is kept: die 100.44 x 145.26 um, 14,589.9 um2, core 100.008 x 143.91 um (533 rows), fixed with the RTL from here on.

Not done or not checked
-----------------------

- The tree's spread at the registers is about 33 ps at SS, most of it between leaves. No useful skew was tried on the coalescing-buffer paths.
- The M6 gaps cut each strap into five pieces over the SRAM rows. Drop at sign-off stays at 0.36% of the supply, but the straps over the pin edges no longer carry current across the bank.
- The M5 strap at x = 57.8 um meets the supply pins of ``u_port_ram.u_ram2`` only at its back edge, and pdngen skips 55 vias there (``PDN-0110``). The macro is connected through its other strap.
- Run 8 repeats run 7's flow after ``flow/common/clock_tree_setup.tcl`` learned ``CTS_DETACH_MASTERS``, and its figures differ by a few ps and a few dozen cells. No run was made to find which of the two changes (that edit, or run-to-run variation of the threaded steps) moved them.
