Kokand-CQM verification
=======================

The self-checking bench ``cqm_top_tb`` drives ``cqm_top`` at its ports only, with the core clock at the period that the sign-off command passes (941 ps) and ``reg_clk`` at 5.0 ns at a phase that no multiple of the core period meets. Its scoreboard uses the reference model (package ``cqm_model``), written from the specification: both extended Hamming codes, message composition, shadow tables and a per-flow ledger of credit units. Each run writes the tables it uses through the register port first, with contents that make (device, core, queue) unique for every flow, so that a message names its flow.

Every message must carry a count that is a multiple of ``worth + 1``, from one to 15 credits, for a known flow. At the end of a run the bench drains the design and requires the message counts of each flow to add up to the credits accepted for it. Register reads are compared with the model, flags included.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - latency of each bank without contention; eight credits per cycle spread evenly with no register traffic; four per cycle into each bank in turn as the hot bank, with count-3 credits in groups such as X, X, X, Y over pending flows; the round-robin pick order from every pointer position; lane shares within one credit. Prints the FIGURE lines that the locked goals read.
   * - ``test=hot``
     - one hot bank at a time with many distinct flows, so the coalescing buffer fills and groups wait; flows that reach 15; merges from the group ahead and into the entry being issued, at every buffer place; small and large held levels of the input buffer; in every bank, 600 triples of credits of one flow two rounds apart, beside single credits that keep about 36 entries allocated, so that the later credits merge into the entry that the first left open, read from its open bit or from the outcome of the group ahead, at entry places and slots that the lanes in turn spread; each triple must come out as one message of its sum; in every bank, 184 rounds behind a backlog of about 26 entries, each with two flows that allocate in consecutive groups of four: the second merges again in the next group, from the outcome of the group ahead, and the first merges twice more two and four cycles later, from its entry's own open bit, the first time from the slot it allocated from. Each run of 46 rounds puts both entries on every place, and the four runs take the slots in turn, so every slot allocates and merges at every entry. Each of the two flows must come out as one message of its sum.
   * - ``test=backpressure``
     - a lane streaming into a bank that pushes back while other lanes stream too; no credit lost or doubled.
   * - ``test=reg_rmw``
     - flow-table writes to flows in the macro that lookups read; flows that differ only in the macro bits; a neighbour with two injected flips stays uncorrectable after a write to the other half of its word.
   * - ``test=reg_slots``
     - register traffic beside lookups in every bank, with consecutive accesses of different data; reads against the model.
   * - ``test=ecc``
     - single and double flips in both tables through the injection register; messages, read flags and all four counters of every bank, each cleared alone.
   * - ``test=reset_core``
     - short and long core resets in mid-traffic, then hot traffic into a full buffer; a core reset just after an acknowledged write while the requester changes address and data; a request pending through a core reset; an access in the first cycle after the reset ends. A two-cycle core reset swept in 0.8 ns steps across a flow-table write with one flip armed (28 points) and across a write of the injection register (16 points), from the core side's start edge to the usual acknowledge: where ``reg_ack`` comes at the usual latency the entry must read back with its flip and the injection register as 0, and every request gets exactly one acknowledge.
   * - ``test=reset_reg``
     - a register reset in mid-access (no acknowledge), then an access in the first ``reg_clk`` cycle after the reset ends, acknowledged exactly once.
   * - ``test=reset_phase``
     - each reset alone at random phases of both clocks in mid-traffic, with ``crd_ready``, ``msg_valid`` and ``reg_ack`` watched at the next edge.
   * - ``test=random``, seeds 1 and 2
     - random credits with counts 0 to 3, random lane valids and occasional register traffic.
   * - ``test=input_drain``
     - every bank in turn takes bursts of 80 to 87 credits and one of 150 over 64 flows, so that every credit allocates an entry of its own, the coalescing buffer fills and the input buffer backs up. Once the lanes are empty the input buffer drains four credits a take with nothing arriving, so its takes find every held count of the burst length's residue mod 4, down to 1, 2, 3 or 4 credits. Every credit must come out as a message of its own count, and the whole burst within its length plus 28 cycles. The run catches a mutant on the held count of two in bank 4's input buffer, which every other run missed in the top's mutant draw. Then, in every bank, a burst of 74 credits fills the coalescing buffer and leaves about 30 credits held, and one credit a cycle follows, which keeps the held level since one entry is issued a cycle. Eight flow-table reads of the bank each take one issue slot and raise the held level by one, until the tokens run out at 36, so S7 takes groups with a credit arriving in S6 beside 30 to 35 held credits. Each credit must come out as a message of its own count, in order for its flow.

The core-reset sweep of ``test=reset_core`` tells a finished access from one run again by its acknowledge, which comes at least one ``reg_clk`` cycle late after a run again at the bench's clocks. It starts at the core side's start edge, because a reset before that edge holds the request, which then runs after the release without the flip and can still be acknowledged at the usual latency. In the injection write every point from the start edge is finished, so the case of an abandoned injection write that is acknowledged late is not reached. The bench counts acknowledges, but on the design before the repair the second run never gave one, so the fault showed only in the data read back (10 of 28 flow-write points and 11 of 16 injection-write points). Only the 0.8 ns grid at one clock phase a point and the bench's clock ratio were run.

The twelve runs took 41.3 s together in the bench check of the bank's sign-off run below and 37.6 s in the top's (``signoff run signoff/cqm_top.toml --only lock,design,bench -j 2``), both while other work kept a load of about 20 on the machine's 15 cores; the bank's check passed with a note that the runs took over 40 s. Run in turn under that load, two passes each, the bench before the held levels and the present next-group rounds took 41.0 s a pass and the present bench 41.0 s: the held levels add 0.9 s to ``test=input_drain``, and the next-group rounds, which no longer wait for each round's messages, save 0.7 s in ``test=hot``. In the release 1.0 run, with less work beside it, the twelve runs took 32.5 s in the bank's ``--record`` run and 24.4 s in its ``--release`` run, and 23.4 s and 24.3 s at the top (``rtl_simulation_s`` in each report), and no check noted the 40 s limit (runs/release.rst). The bench also tests each bank where it stands, so it serves as the bank's bench (``designs/cqm_bank.json``, instance ``dut.u_bank0``).

Mutants
-------

The sign-off command's mutant draw (``signoff run --only mutants``) passes at both levels. At the bank it catches 29 of 30 over all modules and 19 of 20 in control logic, one more mutant having been proved equivalent, with the present bench (``signoff run signoff/cqm_bank.toml --only lock,design,bench,mutants,coverage -j 3``, which passed in full); the survivors are numbers 20 and 96, described below. The draw before the held levels also left number 2. At the top it caught 30 of 30 over all modules and 19 of 20 in control logic with the bench before the held levels of ``test=input_drain`` and the present next-group rounds of ``test=hot`` (``signoff run signoff/cqm_top.toml --only lock,design,bench,mutants,coverage -j 3``, which passed in full; the draw before the triples and next-group rounds left survivors 2, 20, 22 and 93, the one before that 20, 22 and 93). The top's draw has not been run again with the present bench. Survivors of earlier draws, and what answers them:

- Entry 9's open bit in bank 0 cleared at allocation, and entry 28's closed at every merge in bank 4 (the top's draw numbers 20 and 22), survived an earlier bench. The triples of ``test=hot`` catch both on the draw's mutated netlist, and the fault trial below covers every such fault in bank 0.
- The allocation of rank 1 at entry 0 taken as the entry at the head by the group behind (the top's draw number 2), which random traffic caught in one draw and missed in the next, is caught by the rounds of ``test=hot`` that merge in the next group behind a group of four.
- The inverted load condition of a bank's command-data register (the top's draw number 93) survives, and no test at the ports can catch it: ``make formal-command-hold`` proves that the data it writes into a table are the design's in every table write, because the register block starts no access until the bank's done has come back, after its last write. It changes only the macros' write-data pins in cycles without a write, a case that the sign-off command sets aside only where its own analysis finishes, which it does not on this design.
- In an earlier draw of the bank, a mutant on the load condition of a bank's command-data register survived: at the bank's own ports it changes nothing unless the command data change in the cycle after a command, which the bench, driving the bank through the top, does not do.
- The bank's draw number 2 sets bit 5 of ``stored`` to 0 in the input buffer's comparison ``stored == held`` for a held level of 1 alone (read off the draw's netlist), so a held level of 33 is also taken as 1, and S7 then fills slots 1 to 3 of its group with the buffer's oldest credits ORed with the credits in S6. It shows only in a take of S7 while S6 brings a credit and 33 credits are held. Without a register access no such take finds more than 32 held: a group waits for free entries at most four cycles, since one entry is issued a cycle, so the eight cycles before a take always hold two takes, whose eight tokens are then still on their way back or in S3 to S6. Counted on a copy of the RTL, the takes of the earlier bench with a credit in S6 found at most 32 held in bank 0. A register access that holds an issue slot stretches one wait to five cycles, and the held levels of ``test=input_drain`` use eight flow-table reads to reach 33, 34 and 35 held beside a credit in S6. On the draw's mutated netlist that run fails with the mutant on (``flow 2878 delivered 50 credits but only 46 were accepted``, in bank 0's held levels) and passes with none. In the bank's draw with the present bench, ``test=input_drain`` catches it.
- The bank's draw number 20 keeps the port-table read selection open for macro 1 during a port write (``port_enable & {4{~port_write}}``, bit 1). It survives, and is left listed: ``make formal-port-read-select`` proves, by k-induction from a reset over every input sequence (SymbiYosys, Yices, depth 6), that a lookup with this mutant differs from the design's only in ``msg_data`` while ``msg_valid`` is low. The documents leave that value free. Kokand-CQM interface, Message lanes, states that ``msg_data`` carries no meaning while ``msg_valid`` is low, and the bank's ``msg_data`` is the message in the top-level format (Kokand-CQM interface, Partition ports). Kokand-CQM specification says nothing of ``msg_data`` outside a message. No test may therefore require a value there, and the bench checks none.
- The bank's draw number 96 writes slot 0's allocation into entry 5 in every cycle in which that entry is free (``place[slot][entry] && !entry_valid[entry]``, slot and entry read off the draw's netlist). It survives and is left listed for the same reason as number 20. ``make formal-coalesce-entry`` proves it in two parts, for a bank that powers up in the same state as the design's: two 46-entry buffers, the design's and the mutant's, keep ``advance`` and ``issue_valid`` equal and every valid issue's flow and count equal, and two lookups that differ only in the issue flow and count of cycles in which ``issue_valid`` is low differ only in ``msg_data`` while ``msg_valid`` is low. The step from the two parts to the bank's ports is argued in the buffer's harness, not checked on one model of the whole bank. Earlier tries were undecided: a k-induction on two copies of the buffer stopped after 30 minutes, and a miter of the buffers with their lookups after 20 minutes at depth 1. Yosys had kept the buffer's entry arrays as memories, which the solver reads as arrays; with them mapped to flip-flops the buffer's induction closes at depth 1.
- The coalescing buffer's tail meeting its head was caught by random traffic in one earlier sign-off draw and missed with other seeds, so a later draw can lose it.

Fault trial in the coalescing buffer
------------------------------------

A trial outside the sign-off command puts one fault at a time into bank 0's coalescing buffer, on a copy of the RTL that is not committed, and runs ``test=hot`` with the Verilator bench as the sign-off command builds it. The faults are the open bit cleared at an allocation from each of the four slots into each of the 46 entries (184), the open bit cleared at a merge from each slot into each entry (184), and an allocation of each rank at each entry taken by the group behind as the entry at the head (184), 552 in all. A fault is caught when the run ends without BENCH PASS. With no fault the run passes.

.. list-table::
   :header-rows: 1

   * - Faults
     - Caught before
     - Caught after
   * - open bit cleared at allocation
     - 171 of 184
     - 184 of 184
   * - open bit cleared at merge
     - 173 of 184
     - 184 of 184
   * - allocation taken as the head
     - 184 of 184
     - 184 of 184
   * - all
     - 528 of 552
     - 552 of 552

Before is the bench in which the next-group rounds merged only from the outcome of the group ahead, after is the present bench. The 24 faults that passed before were 13 allocations (slot 3 at entries 4, 12, 13, 14, 16, 19, 25, 28, 29, 36 and 40, slot 2 at entries 23 and 31) and 11 merges (slot 3 at entries 10, 13, 17, 23, 25, 30, 34 and 44, slot 2 at entries 8 and 21, slot 0 at entry 11). A fault on the open bit shows only when a later credit of the flow finds the entry from that bit, that is, two groups or more after the allocation or merge, while the entry is still allocated. The old next-group rounds put a flow at every slot and entry, but its second credit came in the very next group, which takes the entry from the outcome of the group ahead and rewrites the open bit at its merge, so a fault at the allocation was repaired before any later credit read it, and no credit came after that merge. Only the triples read the open bit, and there the slot is left to chance: a credit takes slot 3 only as the last of a group of four, and the flow's later credits must then come two groups or more behind. Across 600 triples some pairs of slot 3 (and a few of slot 2) and entry were never met; nothing in the design sets those entries apart. The present rounds add a second flow that allocates at a set slot and merges twice more from its entry's own open bit, the first time from the same slot, at every entry.

Own checks
----------

The project's own checks are in ``flow/checks.mk``. Each has a spoilt input under ``tests/cases`` on which it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``x-after-reset``
     - four-state Icarus run of the RTL of both levels: no control output is X or Z under either reset or after its release
   * - ``scan-shift``
     - a pattern flushed through every chain of a stitched netlist with ``scan_en`` at 1
   * - ``vt-mix``
     - SLVT share at each level and over the whole design, at most 28%
   * - ``flat-timing``
     - both levels' final netlists with the flow's extracted parasitics, each bank's read by path, in both modes at the slow and fast corners; the flow extracts one set of parasitics a level, which both corners read
   * - ``ir-sum``
     - the static drop of the bank and the top added per rail, at most 3%
   * - ``bank-check-floorplan``, ``top-check-floorplan``
     - outline, utilization (the top's over the L's own core area, printed only, since the specification sets no figure for the top), pin edges, macro places and orientation, channels between banks at most 12 um, routing and supply layers, and the scan chains of each clock domain; the spoilt floorplans are ``tests/cases/bank_floorplan_bad.tcl`` and ``tests/cases/top_floorplan_bad.tcl``
   * - ``scan-shift-top``
     - the top's 37 chains, through the banks' own, flushed on the stitched netlists of both levels
   * - ``bank-views`` (``flow/bank/pin_strip.py``), ``bank-pin-strip-bad``
     - before the abstract's M6 obstruction is cut back by 1.152 um along the pin edge, no M6 shape of the routed bank (wire, via, strap, cell or pin) may lie within the minimum spacing of that strip; the spoilt input is a 1.3 um strip, which the bank's topmost M6 wire enters, and the abstract must stay as written
   * - ``formal-command-hold``, ``formal-command-hold-bad`` (``tests/formal/command_hold.sv``)
     - a proof by k-induction (SymbiYosys, Yices, depth 16) over every input sequence from a reset, on the register block, the top's two command stages and one bank's lookup: in every cycle in which the lookup writes a table, a copy of its command-data register that loads without ``cfg_valid`` holds the same data as the register as written. An invariant proved with it counts one command token through the stages while the register block waits for the bank, and none otherwise. A cover shows a flow write and a port write reached. The spoilt input is a register block whose command fields load whenever the synchronized request is high; the proof must fail on it
   * - ``formal-port-read-select``, ``formal-port-read-select-bad`` (``tests/formal/port_read_select.sv``)
     - a proof by k-induction (SymbiYosys, Yices, depth 6) over every input sequence from a reset, on two copies of a bank's lookup with the same inputs and shared table read data, the second with the port-table read selection kept open for macro 1 during a port write (the bank's draw number 20, made from the RTL by the target): every output is the same in every cycle, except ``msg_data`` while ``msg_valid`` is low and a table's address and write data while the table takes none. An invariant proved with it keeps the two ECC counter sets equal. A cover shows a port write to macro 1 and a changed ``msg_data`` reached. The spoilt input selects macro 1 in every cycle, which changes valid messages; the proof must fail on it. Both targets run in CI (about 5 and 2.5 minutes)
   * - ``formal-coalesce-entry``, ``formal-coalesce-entry-bad`` (``tests/formal/coalesce_entry.sv``, ``tests/formal/lookup_gate.sv``)
     - two proofs by k-induction (SymbiYosys, Yices) over every input sequence from a reset, both copies powering up in the same state. The first, at depth 1, takes two coalescing buffers at the bank's depth of 46 entries with the same inputs, the second with the bank's draw number 96 made from the RTL by the target: ``advance`` and ``issue_valid`` are equal in every cycle, and ``issue_flow`` and ``issue_count`` wherever ``issue_valid`` is high. Invariants proved with it hold the valid entries as one run from the head to the tail and the two copies' state equal except entry 5's data while that entry is free. The second, at depth 2, takes two lookups whose issue flow and count are equal only while ``issue_valid`` is high: every output is the same, except ``msg_data`` while ``msg_valid`` is low and a table's address and write data while the table takes none. Covers show entry 5 issued and then about to take other data while free, and a message and a changed ``msg_data`` reached. The spoilt inputs are a buffer whose entry 5 takes slot 0's data in every cycle, valid or free, and a lookup that enables the flow table from ``issue_flow`` alone; each must fail (by BMC, the buffer's outputs compared from step 8, the first in which entry 5 can be issued). The buffer's proof takes about 25 minutes, so neither target is in CI
   * - ``top-leaf-split-test`` (``tests/leaf_split.tcl``)
     - the clock tree's leaf split run again on the built tree at 30 um: it must split at least one leaf and leave no flip-flop farther than 30 um from its leaf buffer; at the flow's own 50 um on run 8's tree it finds nothing to split and fails
