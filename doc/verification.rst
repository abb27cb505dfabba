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
     - one hot bank at a time with many distinct flows, so the coalescing buffer fills and groups wait; flows that reach 15; merges from the group ahead and into the entry being issued, at every buffer place; small and large held levels of the input buffer; in every bank, 600 triples of credits of one flow two rounds apart, beside single credits that keep about 36 entries allocated, so that the later credits merge into the entry that the first left open, read from its open bit or from the outcome of the group ahead, at entry places and slots that the lanes in turn spread; each triple must come out as one message of its sum; in every bank, 184 rounds in which a flow allocates within a group of four distinct flows behind three others, on one of four lanes, and merges again in the next group, each run of 46 rounds putting the entry on every place.
   * - ``test=backpressure``
     - a lane streaming into a bank that pushes back while other lanes stream too; no credit lost or doubled.
   * - ``test=reg_rmw``
     - flow-table writes to flows in the macro that lookups read; flows that differ only in the macro bits; a neighbour with two injected flips stays uncorrectable after a write to the other half of its word.
   * - ``test=reg_slots``
     - register traffic beside lookups in every bank, with consecutive accesses of different data; reads against the model.
   * - ``test=ecc``
     - single and double flips in both tables through the injection register; messages, read flags and all four counters of every bank, each cleared alone.
   * - ``test=reset_core``
     - short and long core resets in mid-traffic, then hot traffic into a full buffer; a core reset just after an acknowledged write while the requester changes address and data; a request pending through a core reset; an access in the first cycle after the reset ends.
   * - ``test=reset_reg``
     - a register reset in mid-access (no acknowledge), then an access in the first ``reg_clk`` cycle after the reset ends, acknowledged exactly once.
   * - ``test=reset_phase``
     - each reset alone at random phases of both clocks in mid-traffic, with ``crd_ready``, ``msg_valid`` and ``reg_ack`` watched at the next edge.
   * - ``test=random``, seeds 1 and 2
     - random credits with counts 0 to 3, random lane valids and occasional register traffic.
   * - ``test=input_drain``
     - every bank in turn takes bursts of 80 to 87 credits and one of 150 over 64 flows, so that every credit allocates an entry of its own, the coalescing buffer fills and the input buffer backs up. Once the lanes are empty the input buffer drains four credits a take with nothing arriving, so its takes find every held count of the burst length's residue mod 4, down to 1, 2, 3 or 4 credits. Every credit must come out as a message of its own count, and the whole burst within its length plus 28 cycles. The run catches a mutant on the held count of two in bank 4's input buffer, which every other run missed in the top's mutant draw.

The twelve runs took 36.9 s together in the sign-off command's bench check of the mutant run below, with a flow run on the machine's other cores (21 s before the hot run's triples and next-group rounds, on a machine without other load). The bench also tests each bank where it stands, so it serves as the bank's bench (``designs/cqm_bank.json``, instance ``dut.u_bank0``).

Mutants
-------

The sign-off command's mutant draw (``signoff run --only mutants``) passes at both levels. At the top it catches 30 of 30 over all modules and 19 of 20 in control logic, with this bench (``signoff run signoff/cqm_top.toml --only lock,design,bench,mutants,coverage -j 3``, which passed in full; the draw before the triples and next-group rounds left survivors 2, 20, 22 and 93, the one before that 20, 22 and 93). At the bank it catches 28 of 30 and 19 of 20 with the same bench (``signoff run signoff/cqm_bank.toml --only lock,design,bench,gatesim,mutants,coverage -j 4``, which passed in full). The top's survivors of earlier draws, and what answers them:

- Entry 9's open bit in bank 0 cleared at allocation, and entry 28's closed at every merge in bank 4 (draw numbers 20 and 22), survived the earlier bench. The triples of ``test=hot`` catch both on the draw's mutated netlist, and the hot run passes with no mutant on. A trial on a copy of the RTL, not committed, put one fault at a time into bank 0 alone: the open bit cleared at an allocation, or at a merge, from each of the four slots into each of the 46 entries, and an allocation of each rank at each entry taken as the head by the group behind (552 faults). ``test=hot`` failed on 528 of them and passed on 24: 13 allocations and 11 merges, 19 of those 24 from slot 3. Those 24 are a weakness of the bench that remains; every one of the 184 head faults was caught.
- The allocation of rank 1 at entry 0 taken as the entry at the head by the group behind (draw number 2), which random traffic caught in one draw and missed in the next, is caught by the rounds of ``test=hot`` that merge in the next group behind a group of four.
- The inverted load condition of a bank's command-data register (draw number 93) survives, and no test at the ports can catch it: ``make formal-command-hold`` proves that the data it writes into a table are the design's in every table write, because the register block starts no access until the bank's done has come back, after its last write. It changes only the macros' write-data pins in cycles without a write, a case that the sign-off command sets aside only where its own analysis finishes, which it does not on this design.
- In an earlier draw of the bank, a mutant on the load condition of a bank's command-data register survived: at the bank's own ports it changes nothing unless the command data change in the cycle after a command, which the bench, driving the bank through the top, does not do.
- The bank's draw leaves three survivors, for which no better test has been written yet: the input buffer's held level of 32 to 35 credits read as 0 to 3 (draw number 2, bit 5 of ``stored == held`` stuck at 0), which, by a reading of the RTL, shows only while S6 brings credits with that many held; the port-table read selection kept open for macro 1 during a port write (number 20), which, by a reading of the RTL, changes only the bank's ``msg_data`` in a cycle in which ``msg_valid`` is low, where the interface gives ``msg_data`` no meaning (Kokand-CQM interface, Message lanes), so that no test may require a value there; and slot 0's allocation count written into entry 5 in every cycle in which that entry is free (number 96, read off the draw's netlist), which, by a reading of the RTL, changes only ``msg_data`` while ``msg_valid`` is low, like number 20: an allocation into entry 5 from any slot writes the count in the same cycle after it, and a free entry's count reaches only the issue count that the lookup carries, unused, beside an empty slot when the buffer is empty with the head at entry 5. That is not proven.
- The coalescing buffer's tail meeting its head was caught by random traffic in one earlier sign-off draw and missed with other seeds, so a later draw can lose it.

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
   * - ``top-leaf-split-test`` (``tests/leaf_split.tcl``)
     - the clock tree's leaf split run again on the built tree at 30 um: it must split at least one leaf and leave no flip-flop farther than 30 um from its leaf buffer; at the flow's own 50 um on run 8's tree it finds nothing to split and fails
