Kokand-CQM hand-off: ``make handoff`` on the signed-off databases
=================================================================

The hand-off folder ``build/handoff`` holds every view that chip integration takes of both levels: the GDS of ``cqm_top`` and ``cqm_bank``, the bank's abstract and its Liberty views at SS, TT and FF, a timing and a physical netlist of each level, the flow's SPEF of each level, the SDC of each level and mode, the flat timing reports, the pin-order files of the west edge and of the notch, and ``manifest.csv``. It was written by the last step of the release 1.0 run (runs/release.rst), ``make handoff handoff-bad`` in a clean clone of commit 97350c0, on 24 December 2026 (14:41 to 14:51 UTC), from the databases that the run's ``signoff run --record`` of each level judged (``build/signoff/cqm_bank`` and ``build/signoff/cqm_top``, both SIGNOFF PASS)::

    handoff: inputs as judged by build/signoff/cqm_bank and build/signoff/cqm_top, both PASS
    handoff: 27 files listed in build/handoff/manifest.csv, commit 97350c0ef7df9d3e75064938f054c04e5e5dc136

The tree was clean. An earlier hand-off, written on the same day from the release build of c78334f at a commit whose tree still held the hand-off scripts uncommitted, gave the same sizes for every file and the same checksums for every file except the two GDS and the two SPEF files, whose headers carry the date of writing.

Staleness rule
--------------

Before anything is written, and again before the manifest is written, ``scripts/handoff.py`` compares the sources with each level's ``report.json``. The report must exist, be of its level, read ``PASS`` and list no check as not run (runs with ``--only`` or ``--early`` read ``PARTIAL``). Every source that a view is taken from must be among the report's inputs with the same SHA-256: the ODB and GDS of each level, the SDC of each mode, and the bank's abstract, Liberty views and GDS as the top's run read them (``[[macro]]`` of ``signoff/cqm_top.toml``). The bank GDS that the top read must equal the one that the bank's run judged. Because sign-off extracts its own parasitics, a SPEF is accepted only if a flow result folder of its level holds the judged database as ``6_final.odb`` beside a ``6_final.spef`` of the same content, written after it. The rule is on content, so a file that is only touched stays valid.

``make handoff-bad`` runs the same test on spoilt inputs, and each case failed with exit code 1 as it must (``build/handoff_work/bad``)::

    stale: build/handoff_work/bad/final.gds: SHA-256 differs from the one that build/signoff/cqm_top judged
    missing: build/handoff_work/bad/no_run/report.json (no sign-off run of cqm_top)
    stale: build/handoff_work/bad/partial_run/report.json: verdict PARTIAL, checks not run: 1, so no SIGNOFF PASS
    FAIL handoff: build/handoff_work/bad/unmerged.gds lacks the bank's cells: cell cqm_bank is empty; ...
    handoff: merged into build/handoff_work/bad/merged.gds, which holds every cell

The first case is a copy of ``build/cqm_top/final.gds`` with one byte added, the last a copy whose ``cqm_bank`` cell was cleared. ``build/cqm_top/final.gds`` holds the bank's cell with exactly the shapes and instances of the bank's own GDS, so it was handed off unchanged.

Flat timing
-----------

The four sessions of ``scripts/flat_timing.tcl`` read the handed-off timing netlists and SPEF files, with the same settings as ``make flat-timing`` (``build/handoff_work/flat_timing``; the whole hand-off step, spoilt cases included, took 616 s in the release run). From ``timing/flat_timing_summary.txt``::

    worst setup slack func/slow: 9.3 ps
    worst hold slack func/slow: 27.1 ps
    PASS flat_timing func/slow
    worst setup slack func/fast: 233.8 ps
    worst hold slack func/fast: 4.5 ps
    PASS flat_timing func/fast
    worst setup slack shift/slow: 355.1 ps
    worst hold slack shift/slow: 27.1 ps
    PASS flat_timing shift/slow
    worst setup slack shift/fast: 610.8 ps
    worst hold slack shift/fast: 4.5 ps
    PASS flat_timing shift/fast

Every session had no unannotated driver of a loaded net. The worst setup path at SS is ``u_coalesce.match_target[1][1]`` inside each of the eight banks (+9.34 ps). The release run's record gives the same figures for ``make flat-timing``.

Manifest
--------

``manifest.csv`` has one line per file, with its size, SHA-256, level, view, source, sign-off run and commit. Trimmed to the first 16 digits of the checksum, with ``build/signoff/`` left out of the run folders, and without the eight flat timing reports::

    bank_views/cqm_bank.lef                  38876  74cccf08ee52f1c8  cqm_top PASS; cqm_bank PASS
    bank_views/cqm_bank_fast.lib            147222  42904328ab0e93d7  cqm_top PASS; cqm_bank PASS
    bank_views/cqm_bank_slow.lib            147492  f354e03d4e379318  cqm_top PASS; cqm_bank PASS
    bank_views/cqm_bank_typ.lib             147306  888b74ee7de60e3b  cqm_top PASS; cqm_bank PASS
    gds/cqm_bank.gds                      40981918  a95854da88ac026d  cqm_bank PASS
    gds/cqm_top.gds                       96393322  dad257f1f96afa28  cqm_top PASS
    netlist/cqm_bank.physical.v            6190016  736289fe4b70e8c6  cqm_bank PASS
    netlist/cqm_bank.timing.v              2652212  35eede8fe8f1eee1  cqm_bank PASS
    netlist/cqm_top.physical.v            10817122  7deadbcc1653f4b2  cqm_top PASS
    netlist/cqm_top.timing.v               5295755  74d8ca682f2e05ec  cqm_top PASS
    pin_order/leaf_west.csv                   5561  c4a269163ec6ef48  cqm_top PASS
    pin_order/transmit_notch.csv             12464  838f6439b3668847  cqm_top PASS
    sdc/cqm_bank.func.sdc                     2590  58f8779613d13213  cqm_bank PASS
    sdc/cqm_bank.shift.sdc                    1738  b74a6ab8c8d65580  cqm_bank PASS
    sdc/cqm_top.func.sdc                      4943  38fec14e8e3aacbc  cqm_top PASS
    sdc/cqm_top.shift.sdc                     4266  5ab3766391811c19  cqm_top PASS
    spef/cqm_bank.all_corners.spef        49795215  2da0d69dba68aea0  cqm_bank PASS
    spef/cqm_top.all_corners.spef         58366360  43a42386377a3758  cqm_top PASS
    timing/flat_timing_summary.txt             800  3098c12d34fb8f53  cqm_top PASS; cqm_bank PASS

The eight flat timing reports are ``timing/flat_{func,shift}_{SS,FF}.{setup,hold}.rpt``. The GDS, Liberty, abstract and SDC files carry the checksums that the sign-off reports recorded. The flow extracts once a level with the kit's one set of extraction rules, so each level has one SPEF for every corner. The bank's budgeted SDC is its func SDC, whose input and output delays of 600 ps from the mean clock arrival are the budgets that the top assumes at the bank's pins (Kokand-CQM specification, Partition port budgets). The pin-order files were read from ``build/cqm_top/final.odb``, with 144 pins on the west edge, and 165 on the notch's north edge and 99 on its west edge.

Open points
-----------

- The SPEF has no checksum in either report, so it is tied to the judged database through the flow's result folders only. The bank's abstract and Liberty views are judged by the top's run, and are tied to the bank's database by their date alone.
- In release 1.0's hand-off every SDC sources the sign-off's ``sdc.tcl`` for ``at_mean_arrival``, which the hand-off does not include. Release 1.1's SDC files are self-contained (below).
- The SRAM cells (``fakeram_256x64``, ``fakeram7_256x34``) are empty in both GDS files, since the kit has no layout for them.
- In the top's GDS every standard cell and via cell that the top and the bank both use holds each of its shapes twice, once from the top's stream and once from the merged bank. The shapes are identical, and the sign-off's drc and lvs passed on this file.

Release 1.1
-----------

The last steps of release 1.1's ``make signoff`` (commit 5bbc26d, Kokand-CQM releases, Release 1.1) ran ``make handoff handoff-bad`` on 25 December 2026 (15:40 to 15:59 UTC, ``PASS handoff (1125 s)``), from the databases that the two ``--record`` runs judged, both SIGNOFF PASS. It wrote 32 files and ``manifest.csv`` into ``build/handoff`` (265 MB), among them the release 1.0 set and the top's new views::

    top_views/cqm_top.lef,133746,7e818315...,cqm_top,"abstract of the L with the notch free and SYMMETRY Y, ...
    top_views/cqm_top_fast.lib,497774,24b906a4...,cqm_top,"timing model at FF, from the routed top with the flo...
    top_views/cqm_top_slow.lib,499113,abf4fe2d...,cqm_top,"timing model at SS, from the routed top with the flo...
    top_views/cqm_top_typ.lib,498193,fc186ce4...,cqm_top,"timing model at TT, from the routed top with the flow...
    power/cqm_top.bumps.toml,44135,e0af1713...,cqm_top,bump sites and drop sources that the top's sign-off ir r...
    sdc/cqm_top.func.sdc,5079,d0b7ad6d...,cqm_top,"constraints of the func mode as sign-off read them, self-con...

The manifest's commit column reads ``5bbc26de65d90a990b365b15d4ff2b1be971af38-dirty``: the top's ``--record`` run had rewritten runs/signoff.csv in the clone with release 1.1's figures before the hand-off step, and that file is the only change in the clone's tree. It is committed as release 1.1's record. The read check printed::

    read check: cqm_top with cqm_top.func.sdc read
    read check: cqm_top with cqm_top.shift.sdc read
    read check: cqm_bank with cqm_bank.func.sdc read
    read check: cqm_bank with cqm_bank.shift.sdc read
    read check: top_views read

and its spoilt case, the project's own func SDC, which sources the sign-off's ``sdc.tcl``, failed as it must (``Error: read check: ... sources /opt/signoff/sdc.tcl, which lies outside the hand-off``), as did the spoilt abstract and model (an M3 obstruction in the notch, a missing ``SYMMETRY Y``, a model without an arc for ``crd_data[5]``). The flat timing summary in the hand-off reads func setup +9.3 ps at SS and hold +5.0 ps at FF, shift setup +229.4 ps at SS and hold +5.0 ps at FF, as the ``flat_timing`` step of the same run. The chip trial on this hand-off is in the chip trial record.

Release 1.1 views
-----------------

From commit 499fadc ``make handoff`` also writes the top's abstract (``top_views/cqm_top.lef``), its Liberty model at SS, TT and FF, the bump sites that the top's drop analysis read (``power/cqm_top.bumps.toml``), and SDC files in which each ``at_mean_arrival`` is resolved to its reference pin on the routed database, so that they source nothing outside the hand-off. ``make handoff-read-check`` reads each level's netlist, views, SPEF and SDC in an OpenROAD session with only the kit and the hand-off and fails on any warning. These rules ran on a trial hand-off from top run 9's routed database (chip trial record), where the abstract and the three models were written and passed their checks and the top's func SDC was written; the read check did not run there, and ``make handoff`` and ``handoff-bad`` have not run on a build that passed its sign-off.

Build of cd8e7f0
----------------

``make handoff handoff-bad`` ran on 26 December 2026 in the working build folder, on the build of cd8e7f0 (Kokand-CQM releases, Build of bb7ce6c), from the databases of that build's two ``--record`` runs, in 2,451 s, spoilt cases included::

    handoff: inputs as judged by build/signoff/cqm_bank and build/signoff/cqm_top, both PASS
    handoff: 32 files listed in build/handoff/manifest.csv, commit 2c03b421b4d3cfd4f058e803bc8dab9057f762f9-dirty

As in release 1.1, the commit is marked dirty because the top's ``--record`` run had rewritten runs/signoff.csv, and the tree also held the uncommitted edits of the records and documents that describe this build; the hand-off reads none of them. Each spoilt input failed as it must. The flat timing summary in the hand-off repeats the figures of ``make flat-timing`` of the same build (func setup +9.3 ps at SS, hold +5.1 ps at FF; shift setup +308.2 ps at SS, hold +5.1 ps at FF).
