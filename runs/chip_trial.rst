Two-core chip trial
===================

``make chip-trial`` (``flow/chip/chip_trial.tcl``, ``flow/chip/port_arcs.py``) places the top's abstract twice on a chip floorplan, the first scheduler core in R0 and the second in MY, from the hand-off and the kit's tech LEF and tracks alone. It derives both placements, lays one bump array over both and keeps the transmit block's space between the notches as a blockage, and fails unless every signal pin of both cores lies on a chip track of its layer, every bump over a core lies on an M9 strap of its own net at exactly the sites that the core's drop analysis used, and nothing overlaps. It then writes each port's model arc beside its budget. ``make chip-trial-bad`` must fail on the second core shifted by 0.001 um, on an abstract with the notch pins on M5 as in release 1.0, on the second core 129.6 um further west, where the cores overlap, and on a slow view with two ports swapped.

Release 1.1
-----------

The last step of release 1.1's ``make signoff`` (commit 5bbc26d, Kokand-CQM releases, Release 1.1) ran ``make chip-trial chip-trial-bad`` on the hand-off that ``make handoff`` had just written from the databases of the two ``--record`` runs, both SIGNOFF PASS, and printed ``PASS chip_trial (3 s)``. ``make chip-trial`` printed::

    chip-trial: x0 = 2.176 and y0 = 2.160, the smallest at 0.000 mod 0.064 and 0.000 mod 0.048 from the 2.160 um keep-out
    chip-trial: x_my - x0 = 545.016 um: 0.056 mod 0.064 for the tracks and 26.616 mod 32.400 for the bumps give 26.616 mod 129.600, the smallest at or above the width 545.000
    chip-trial: placement: core_r0 R0 at (2.176, 2.160), core_my MY at (547.192, 2.160), 0.016 um apart; transmit space x 329.176..765.192
    chip-trial: pins: core_r0: all 570 signal pins on the chip's tracks (M7 327, M4 243), on the 0.001 um grid
    chip-trial: pins: core_my: all 570 signal pins on the chip's tracks (M7 327, M4 243), on the 0.001 um grid
    chip-trial: bumps: core_r0: 209 chip bumps over it, each on an M9 strap of its own net; mapped into the block they are exactly the 209 sites that its drop analysis used
    chip-trial: bumps: core_my: 209 chip bumps over it, each on an M9 strap of its own net; mapped into the block they are exactly the 209 sites that its drop analysis used
    chip-trial: overlap: the two L shapes and the transmit space do not overlap and lie inside the die
    chip-trial: floorplan: every check passed

The bump file that the trial read is the hand-off's ``power/cqm_top.bumps.toml``, the sites that the top's sign-off ``ir`` check used (drop 1.547% on VDD and 1.116% on VSS), so the mirrored core's sites are those that its drop was judged on. Each spoilt case failed as it must::

    FAIL chip-trial: pins: core_my: 327 of 570 signal pins lie off the chip's tracks, such as clk (M7, x = 819.665, 0.001 um from a track), ...
    FAIL chip-trial: bumps: core_my: its bump sites, mapped into the block, differ from build/handoff/power/cqm_top.bumps.toml: 0 not in the file, 209 of 209 missing ...
    FAIL chip-trial: pins: core_my: 165 of 570 signal pins lie off the chip's tracks, such as msg_data[100] (M5, x = 757.124, 0.008 um from a track), ...
    FAIL chip-trial: overlap: core_my and core_r0 overlap in x 417.592..547.176, y 148.160..327.160
    FAIL chip-trial: arcs: reg_rdata[26] has no arc in the slow view

.. list-table:: Port arcs of release 1.1's slow view against the specification's budgets (``build/chip_trial/port_arcs.csv``)
   :header-rows: 1

   * - Group
     - Ports
     - Budget (ps)
     - Model arc at SS (ps)
     - Ports whose arc and budget fit the period, counted from the pin
   * - credit lanes in
     - 136
     - 425
     - setup -237.5 to -135.5
     - 136 of 136
   * - credit lanes out
     - 8
     - 425
     - clock to output 714.6 to 739.1
     - 0 of 8
   * - message lanes
     - 264
     - 375
     - clock to output 469.3 to 797.5
     - 198 of 264
   * - register port in
     - 50
     - 2,000
     - setup -57.7 to 169.7
     - 45 of 45
   * - register port out
     - 33
     - 2,000
     - clock to output 284.1 to 432.2
     - 30 of 30
   * - scan in
     - 37
     - 100
     - setup -248.8 to 115.8
     - 37 of 37
   * - scan out
     - 37
     - 100
     - clock to output 547.8 to 879.8
     - 32 of 37

As on the trial hand-off below, the arcs count from the ``clk`` pin and hold the block's insertion delay (late mean 439.5 ps without derate over the 411 clk port registers at SS, ``make insertion-delay`` of the same run), while the budgets count from the mean arrival at the port registers, so outputs look about that much worse than they are. The sign-off's slack check, which times the ports from the mean arrival, passed on this database. Picture: runs/pictures/cqm_chip_trial.png (``make chip-trial-picture`` in the release clone). No chip route to the pins of either core was run.

Build of cd8e7f0
----------------

On 26 December 2026 ``make chip-trial chip-trial-bad`` ran on the hand-off that ``make handoff`` wrote from the build of cd8e7f0 (Kokand-CQM releases, Build of bb7ce6c), whose two ``--record`` runs are SIGNOFF PASS. The top's outline, pins and bump sites are release 1.1's, and the trial printed the same placement, pin, bump and overlap lines as above (``core_my`` MY at (547.192, 2.160), all 570 signal pins of each core on the chip's tracks, 209 bumps over each on its drop analysis's sites). Each spoilt case failed with the same line as above. The port arcs of the new slow view moved against release 1.1's (``build/chip_trial/port_arcs.log``):

.. list-table:: Port arcs of the slow view of the build of cd8e7f0 (``build/chip_trial/port_arcs.log``)
   :header-rows: 1

   * - Group
     - Ports
     - Budget (ps)
     - Model arc at SS (ps)
     - Ports whose arc and budget fit the period, counted from the pin
   * - credit lanes in
     - 136
     - 425
     - setup -226.8 to -97.5
     - 136 of 136
   * - credit lanes out
     - 8
     - 425
     - clock to output 700.0 to 716.0
     - 0 of 8
   * - message lanes
     - 264
     - 375
     - clock to output 459.8 to 746.9
     - 210 of 264
   * - register port in
     - 50
     - 2,000
     - setup -56.7 to 68.3
     - 45 of 45
   * - register port out
     - 33
     - 2,000
     - clock to output 284.6 to 439.3
     - 30 of 30
   * - scan in
     - 37
     - 100
     - setup -215.1 to 153.5
     - 37 of 37
   * - scan out
     - 37
     - 100
     - clock to output 439.9 to 866.9
     - 33 of 37

As for release 1.1, the arcs count from the pin and hold the block's insertion delay (late mean 432.9 ps without derate over the 411 clk port registers at SS, ``make insertion-delay`` of the same build), while the budgets count from the mean arrival at the port registers; the sign-off's slack check, which times the ports from the mean arrival, passed on this database. The picture was not made again.

Run on a trial hand-off
-----------------------

No build of the new pins and grid has yet passed its sign-off, and ``make handoff`` writes only from databases that a PASS run judged. The trial therefore ran on views written by the hand-off's own rules (``flow/top/views.tcl``, ``scripts/handoff_sdc.py``) from top run 9's routed database before its ECO stage (``build/cqm_top/final.odb`` and ``final.spef`` of the clean build of e8f97d2), at commit 6f50b3d with the pin windows of ff70e2f, into a folder of its own, with ``signoff/cqm_top.bumps.toml`` as the bump file. That database misses the slew limit on three pins (cqm_top route record, Run 9), which does not touch the abstract, the pins or the grid.

The abstract's checks passed: 572 pins, obstructions on M1 to M9 clipped to the L, ``SYMMETRY Y``, no shape in the notch, and an opening over each of the 570 signal pins with no shape of another net within the spacing of it. With openings 1.0 um deep and a spacing wider than the pin on each side, the check had failed on 12 shapes of neighbouring pins' nets on M4 (for example ``crd_data[28]`` beside the opening of ``crd_data[26]``), so the openings now cover the pins' own shapes only. Each corner's model has arcs for 561 pins, and 11 ports have none, each for a reason that the check prints (constant ``reg_rdata[27..29]``, unread ``reg_wdata[27..31]``, ``rst_n`` and ``reg_rst_n`` with no input delay, ``scan_en`` held at 0). The self-contained func SDC takes ``g_bank[6].u_command_2/g_data.data_q[44]$_DFF_P_/CLK`` as the reference pin of ``clk`` and ``u_reg_port.access_wdata[20]$_DFFE_PP_/CLK`` as that of ``reg_clk``.

``make chip-trial`` printed::

    chip-trial: x0 = 2.176 and y0 = 2.160, the smallest at 0.000 mod 0.064 and 0.000 mod 0.048 from the 2.160 um keep-out
    chip-trial: x_my - x0 = 545.016 um: 0.056 mod 0.064 for the tracks and 26.616 mod 32.400 for the bumps give 26.616 mod 129.600, the smallest at or above the width 545.000
    chip-trial: placement: core_r0 R0 at (2.176, 2.160), core_my MY at (547.192, 2.160), 0.016 um apart; transmit space x 329.176..765.192
    chip-trial: pins: core_r0: all 570 signal pins on the chip's tracks (M7 327, M4 243), on the 0.001 um grid
    chip-trial: pins: core_my: all 570 signal pins on the chip's tracks (M7 327, M4 243), on the 0.001 um grid
    chip-trial: bumps: core_r0: 209 chip bumps over it, each on an M9 strap of its own net; mapped into the block they are exactly the 209 sites that its drop analysis used
    chip-trial: bumps: core_my: 209 chip bumps over it, each on an M9 strap of its own net; mapped into the block they are exactly the 209 sites that its drop analysis used
    chip-trial: overlap: the two L shapes and the transmit space do not overlap and lie inside the die
    chip-trial: floorplan: every check passed

The spoilt cases failed as they must, among them::

    FAIL chip-trial: pins: core_my: 327 of 570 signal pins lie off the chip's tracks, such as clk (M7, x = 819.665, 0.001 um from a track)
    FAIL chip-trial: bumps: core_my: its bump sites, mapped into the block, differ from build/trial_handoff/power/cqm_top.bumps.toml: 0 not in the file, 209 of 209 missing
    FAIL chip-trial: arcs: reg_rdata[26] has no arc in the slow view

and the notch pins moved to M5 left 165 pins 0.008 um off the tracks.

.. list-table:: Port arcs of the slow view against the specification's budgets (``build/trial_chip/port_arcs.csv``)
   :header-rows: 1

   * - Group
     - Ports
     - Budget (ps)
     - Model arc at SS (ps)
     - Ports whose arc and budget fit the period, counted from the pin
   * - credit lanes in
     - 136
     - 425
     - setup -237.3 to -136.1
     - 136 of 136
   * - credit lanes out
     - 8
     - 425
     - clock to output 734.6 to 756.6
     - 0 of 8
   * - message lanes
     - 264
     - 375
     - clock to output 469.8 to 793.3
     - 195 of 264
   * - register port in
     - 50
     - 2,000
     - setup -64.8 to 155.4
     - 45 of 45
   * - register port out
     - 33
     - 2,000
     - clock to output 289.1 to 444.1
     - 30 of 30
   * - scan in
     - 37
     - 100
     - setup -252.6 to 135.0
     - 37 of 37
   * - scan out
     - 37
     - 100
     - clock to output 510.6 to 878.0
     - 33 of 37

The model's arcs count from the ``clk`` pin and so hold the block's clock insertion delay, while the budgets count from the mean clock arrival at the port registers (Kokand-CQM integration, Port budgets), about 440 ps after the pin at SS on this database (``make insertion-delay``: late mean 439.6 ps without derate over the 411 clk port registers). Counted from the pin, outputs therefore look about that much worse than they are and inputs that much better. The sign-off's slack check, which times the same ports from the mean arrival, passed on this database. The view's clock tree path of ``clk`` reads a minimum of 334.9 to 361.0 ps and a maximum of 238.1 to 259.1 ps, the minimum above the maximum, which is how ``write_timing_model`` wrote it; the chip should take the arrivals from the integration manual rather than from that path.

Picture: runs/pictures/cqm_chip_trial.png (``make chip-trial-picture``).

Not run on the trial hand-off: ``make handoff handoff-bad`` and the read check, which ran on release 1.1 (above), and any chip-level route to the pins of either core.
