Kokand-CQM specification
========================

Kokand-CQM maps scheduler credits to ingress-device queues for one scheduler core of a VOQ egress scheduler. Credits arrive on eight lanes from the leaf partition, at most one per lane per cycle. Each credit names a 14-bit flow and a count of 1 to 3. The unit sorts credits by bank (``flow_id[2:0]``), coalesces credits of one flow while they wait, looks each pending flow up in a flow table and then in a system-port table, and sends one 32-bit credit message per bank per cycle to the fabric transmit block.

The design is built for ASAP7 at 1.0625 GHz (941 ps). It has two levels. The top, ``cqm_top``, holds the ingress, the concentrators, the spine pipelines, the egress registers and the register block. The partition ``cqm_bank`` holds one bank with its eight SRAMs. It is hardened once and placed eight times as ``u_bank0`` to ``u_bank7``. Bank b serves the flows whose ``flow_id[2:0]`` equals b, and knows a flow by its local index ``flow_id[13:3]``.

Ports, register map and data formats are given in Kokand-CQM interface.

The RTL is frozen at commit 30e13a2, whose RTL last changed in commit 3cdadf0. Any later change to rtl/ needs a reason from a report, a review or a failing test, given in its commit message and in the run record that follows it. The bank's outline of 100.44 by 145.26 um (14,590 um2) is fixed with it and stands in the bank's limits as a goal of 14,580 to 14,600 um2.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 941 ps at SS, 0.63 V, 100 C, with 5% OCV, 30 ps setup and 8 ps hold uncertainty; hold also at FF
   * - Register clock ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
   * - Scan shift
     - 10 ns on both clocks, ``scan_en`` at 1 while the chains shift and timed as an input at that period
   * - Latency, credit accepted to message sampled
     - at most 15 cycles, equal for every bank; the design has 14
   * - Throughput, credits spread evenly over banks (one credit for each bank in every cycle, with no register traffic)
     - 8.0 credits per cycle
   * - Throughput, one hot bank whose flows are pending
     - 4.0 credits per cycle
   * - Port delays
     - credit lanes 425 ps in and out, message lanes 375 ps out, register port 2.0 ns in and out
   * - Vt mix
     - SLVT at most 28% of cells; LVT free
   * - Static IR drop
     - 3% per rail: 1% inside a bank, 2% at the top
   * - Bank utilization
     - 52% at the routed stage, outline fixed at RTL freeze

Pipeline
--------

A credit is accepted at the rising edge of ``clk`` at which ``crd_valid`` and ``crd_ready`` of its lane are both high. Stage Sk is the work done in the cycle before the k-th edge and the register loaded at that edge, counting the accepting edge as edge 1. The message is loaded into the egress register at edge 14 and sampled by the transmit block at edge 15, so the latency is 14 cycles when nothing contends. Each SRAM counts as one stage, its own address latch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Work in the cycle
     - Register loaded at the edge
   * - S1
     - top
     - none
     - lane input register
   * - S2
     - top
     - bank decode; count-0 credits dropped
     - lane FIFO of (lane, bank)
   * - S3
     - top
     - up to four of the bank's eight lane FIFO heads picked, against tokens
     - concentrator output slots
   * - S4, S5
     - top
     - none
     - credit spine registers
   * - S6
     - bank
     - none
     - input register
   * - S7
     - bank
     - oldest four credits of input buffer and S6; match against open entries, the group in S8 and the own group
     - match register (group and match results); input buffer written
   * - S8
     - bank
     - merge or allocate
     - coalescing-buffer entries
   * - S9
     - bank
     - head entry issued; flow-table address and chip enable
     - flow-table SRAM
   * - S10
     - bank
     - half selected, flow entry corrected; port-table address and chip enable
     - port-table SRAM
   * - S11
     - bank
     - none
     - port word and flow fields
   * - S12
     - bank
     - port entry corrected; queue and count composed
     - message output register
   * - S13
     - top
     - none
     - message spine register
   * - S14
     - top
     - none
     - egress register beside the lane's pins

Every bank has the same stages, and the top's spine has the same number of registers for every bank, so every bank has a latency of exactly 14 cycles. The spare cycle under the limit of 15 is not spent. Register accesses, a full coalescing buffer and a busy concentrator only add to the latency of the credits that they delay.

Ingress and lane flow control
-----------------------------

The lane input register (S1) takes ``crd_valid`` and ``crd_data`` of every lane at every edge at which the lane is ready, with no logic in front of it. In the next cycle the credit's bank is decoded and, unless its count is 0, the credit is written into the lane FIFO of (lane, bank). There are 64 lane FIFOs, each four credits deep, each credit 13 bits (local flow index and count).

``crd_ready`` is registered, so the leaf can transfer at the edge after the one that cleared it. Two credits can therefore still arrive after the ready register is computed: the one accepted at the edge that loads it and the one accepted at the next edge. The ready of lane k is loaded with 1 if, and only if, for each of its eight FIFOs, the occupancy after the loading edge (including the write from S1 at that edge, and not counting pops at that edge) plus two is at most four. In steady streaming a FIFO holds one credit after each edge, so ready stays high. Pops at the loading edge are ignored, which only costs a cycle of ready when a FIFO is nearly full.

The rule makes overflow impossible: after the loading edge a FIFO holds at most two, and at most two more credits of the lane can reach it before the rule is applied again.

Concentrators and tokens
------------------------

Bank b has one concentrator. In each cycle it looks at the heads of the eight lane FIFOs of bank b and picks up to four of them, at most one per lane, in round-robin order starting at the lane after the last lane picked (lane 0 after a reset). It picks no more credits than it holds tokens. The picked credits are loaded into S3 as slots 0 to 3, packed from slot 0 in pick order, and each spends one token.

A token stands for one place in the bank's input buffer. The token count resets to 40. The bank reports on ``crd_token`` the number of credits that entered S7 at the last edge, from the buffer or straight from S6, the report passes two return spine registers, and the concentrator adds it to its count. The count is updated as ``count - picked + returned`` at every edge.

The round trip of a token, from the edge at which it is spent (S3) to the first edge at which it can be spent again, is eight cycles: S4, S5, S6 and S7 on the way out (the bank's token register is loaded with S7), then two return spine registers, the count register, and the next pick. Four credits a cycle therefore need 32 places. The input buffer has 40, which leaves one spare cycle on each path in case placed timing calls for an extra spine register. Without the margin a hot bank would get 3.56 credits per cycle with an extra register on the credit path, and 3.2 with one on both paths.

Input buffer
------------

The bank's input register (S6) takes the four slots from the spine. The input buffer behind it holds up to 40 credits in arrival order, as four interleaved queues of ten, so that four credits can be written and four read in each cycle. In each cycle in which S7 can advance, the oldest four credits of the buffer and of S6 together move into S7 (packed from slot 0), and the credits of S6 that did not fit are written into the buffer. No credit is lost: the tokens bound the credits in S6 and the buffer together to 40.

Coalescing buffer
-----------------

The coalescing buffer holds ``CB_DEPTH`` entries (a parameter of ``cqm_bank``, 16 to 48, and 46 in ``cqm_top``) in allocation order, as a circular queue with a head and a tail. An entry has a valid bit, an open bit, an 11-bit local flow index and a 4-bit count of pending credits (1 to 15). An open entry can still take credits; a flow has at most one open entry, and any number of closed ones.

S7 (match). The group of up to four credits taken from the input buffer and S6 compares each flow with every valid open entry, with the flows of the group in S8 (the group held in the match register, whose merge is computed in the same cycle), and with the lower-numbered credits of its own group. The group and the results are loaded into the match register at the edge at which the group in S8 leaves it.

S8 (merge or allocate). The credits of one flow in the group are summed into the lowest-numbered of them (at most 12). For each such sum the flow's open entry is found as follows:

1. If the flow matched a credit of the group that was in S8 one cycle earlier, that group's outcome decides: the open entry it left for the flow, or none if it closed the flow's entry without a new one.
2. Otherwise the entry matched in S7, if it is still valid and open.
3. An entry that S9 issues in the current cycle is treated as absent.

The sum fills the open entry up to 15 credits. A remainder is allocated as a new open entry at the tail, and an entry that reaches 15 is closed. A flow with no open entry allocates its whole sum. A group thus needs at most one merge and one allocation per flow.

The group waits in S8 while the number of free entries, counted before the current cycle's issue, is less than the group's allocations. A group with no allocation never waits. While it waits, the next group and the input buffer hold, no tokens are returned, and the outcome is recomputed every cycle, since an entry can be issued meanwhile. Allocations go to the tail in slot order.

S9 (issue). In every cycle in which the buffer holds an entry and no register access holds the slot, the head entry is issued: its flow index drives the flow-table address, its count goes down the lookup pipeline, and the entry is freed at the edge. An entry allocated at an edge can be issued in the next cycle.

Hazards and outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Test
   * - Merge into the entry issued in the same cycle
     - Treated as absent; the whole sum is allocated
     - bench run ``test=hot``
   * - Entry matched in S7 is issued before S8
     - It is no longer valid; the whole sum is allocated
     - bench run ``test=hot``
   * - Flow allocated, merged or closed by the group ahead
     - The group ahead's outcome is used
     - bench run ``test=hot``
   * - Several credits of one flow in a group
     - Summed into one merge and at most one allocation
     - bench run ``test=workload`` (hot phase, pattern X, X, X, Y)
   * - An entry reaches 15 credits
     - Filled to 15, closed; remainder allocated
     - bench run ``test=hot``
   * - Buffer full
     - The group waits; merges of a group without allocation pass
     - bench runs ``test=hot`` and ``test=reset_core``

With count-3 credits in groups of X, X, X, Y over pending flows, X needs an allocation about every 15/9 groups and Y every 5, about 0.8 allocations a cycle against one issue, so the buffer does not fill and the bank takes four credits per cycle. The depth sets how many distinct flows a bank holds before it pushes back, not the throughput.

Lookup
------

The flow table of a bank holds 2,048 entries in four 256x64 SRAMs, two 32-bit codewords a word. Local index i is in macro ``i[10:9]``, word ``i[8:1]``, half ``i[0]`` (half 0 in bits 31 to 0). The port table holds 1,024 entries in four 256x34 SRAMs, one codeword a word; port p is in macro ``p[9:8]``, word ``p[7:0]``. Each bank keeps a full replica of the port table.

S9 drives the flow-table address and the chip enable of one macro. In S10 the word is taken from that macro's output, the half is selected and corrected, and ``sys_port`` drives the port-table address. In S11 the port word is registered with the flow fields, and in S12 the port entry is corrected, the queue and count are composed, and the message is loaded into the bank's output register. An uncorrectable flow entry or port entry gives no message, and its credits are lost and counted.

The queue is ``(voq_base + queue_offset) mod 8192``. The count is the entry's pending credits times ``worth + 1``, at most 15 times 16, which is 240.

Error correction
----------------

Both tables use an extended Hamming code. In a codeword c, bit 0 is the overall parity bit, which makes the XOR of all bits 0. Bit j, for j a power of two, is the check bit for the positions whose index has that bit set. The data bits fill the other positions from the lowest upwards, data bit 0 at position 3.

.. list-table::
   :header-rows: 1

   * - Code
     - Data bits
     - Check positions
     - Overall parity
   * - flow entry (32,26)
     - 26
     - 1, 2, 4, 8, 16
     - bit 0
   * - port entry (34,27)
     - 27
     - 1, 2, 4, 8, 16, 32
     - bit 0

On a read the syndrome s is the XOR of the indices of all set bits in positions 1 and up, and p is the XOR of all bits. With s = 0 and p = 0 the word is clean. With p = 1 and s inside the codeword (s = 0 meaning bit 0) a single error is corrected by inverting bit s. Any other case is uncorrectable: s not 0 and p = 0 (two errors), or p = 1 with s outside the codeword.

Register block
--------------

The register port's request is registered in ``reg_clk`` under ``reg_rst_n``. The register side runs three states:

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Action
   * - idle
     - ``reg_req`` seen high and the synchronized done low
     - capture address, direction and data; raise the request level
   * - busy
     - synchronized done high
     - lower the request level; capture the core's read data into ``reg_rdata``; raise ``reg_ack``
   * - acknowledge
     - ``reg_req`` seen low
     - lower ``reg_ack``

The request level passes a two-stage synchronizer into ``clk``. The core side starts an access when the synchronized level is high and its done level is low, taking the captured address, direction and data; they are stable because the register side holds them while the level is high. The core side sends the command over the cfg bus, through two spine registers, to the addressed bank, or to every bank for a port-table write, waits for ``cfg_done`` from each addressed bank (two return spine registers) and loads the read data into a read-data register that no reset clears. It then raises done, which passes a two-stage synchronizer into ``reg_clk``. Done falls when the synchronized request level is low.

If the synchronized request level falls while an access is under way, the register side was reset: the access runs to its end and done stays low, so no acknowledge follows. A request level that is high when the core side is idle and out of reset and done is low is a new request. A core reset clears done only once the synchronized request level is low, so an access that finished before ``rst_n`` is acknowledged, also while ``rst_n`` is low, and is not run again. An access that the reset abandoned, or a request not yet started, is executed from its captured fields after release and acknowledged after that run. No access starts while the core side is in reset, so the command fields and the read data stay put while the register side may sample them. The control register and the injection register lie in the core side.

Register accesses reach a bank at the S9 slot with priority over lookups. A flow-table write reads the 64-bit word in one slot and writes it back in the next with the addressed half replaced by the new codeword and the other half exactly as read. A port-table access holds the S9 slot so that the port SRAM is free in S10, and reads or writes it then. Slot costs are in Kokand-CQM interface.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously at the pins. Each passes a reset synchronizer of two of the kit's asynchronous-reset flip-flops (``cqm_reset_sync``), kept off the scan chains. Every other flip-flop resets synchronously.

The core reset then passes one further register stage at the top, copied for the top's own logic and for each bank's ``rst_n`` port, and one more stage: the top's second stage for its own logic, and the bank's input register for the bank's logic. The top and every bank therefore enter and leave reset on the same edge.

``crd_ready`` and ``msg_valid`` are each the AND of their register and of the core synchronizer output and both core reset stages of the top. They fall as soon as ``rst_n`` falls, and open only when the last stage has released, so no credit is taken and no message is shown at the first edge of a reset, while any stage is in reset, or from a pipeline that has not been cleared. ``reg_ack`` is likewise the AND of its register and the register-side synchronizer output.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - ``crd_ready`` and ``msg_valid`` low. Lane FIFOs, input buffers, coalescing buffers, lookup pipelines and ECC counters are cleared, token counts set to 40, the injection register cleared. An access that finished before the reset is acknowledged. A request not yet started is held without acknowledge, and an access under way is abandoned.
     - A request still held is executed from its captured fields and acknowledged after that run, without injected flips. A finished access is not run again, so a read returns the data of its one access and a table write keeps the flips it was made with. Tables keep their contents.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` low, no request taken, the request level low.
     - An access that the core side had started runs to its end without acknowledge. A request raised in the first cycle after release is taken as a new one and acknowledged once done has fallen.

With both resets asserted, the access under way is completed or abandoned without acknowledge, and a port-table write is made in every replica or in none. No reset clears a table or the read-data register.

Clocks
------

``clk`` enters at the middle of the north edge, above bank 5, drops on M7 to a root buffer at the middle of the spine, and runs along the spine symmetrically, with one tap for each bank's clock pin balanced against the bank's insertion delay from its timing model. SRAM clock pins hang on the register tree. ``reg_clk`` has a small tree in the register block. Clock gates are the kit's ICG behind ``cqm_clock_gate``, with the test enable on ``scan_en``. They gate the lane FIFO storage and the input buffer storage.

Scan
----

Flip-flops are swapped to scan flip-flops (SDFH) after floorplanning and stitched by placement. No chain crosses a clock domain or includes a synchronizer or reset-synchronizer flip-flop. A bank has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has four core chains and one ``reg_clk`` chain on ``scan_in[4:0]`` and ``scan_out[4:0]``, and bank b's chains on ``scan_in[4b+8:4b+5]`` and ``scan_out[4b+8:4b+5]``, 37 in all. In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns.

Floorplan
---------

The bank is about 100 um wide and 144 um tall. Its outline is fixed at RTL freeze so that standard cells, taps and macros fill 52% of it at the routed stage. All signal pins are on one 100 um edge, north in R0, with ``clk`` at its middle, so the bank serves in R0 below the spine and in MX above it. The macros stand in two rows of four along the far edge, their pin edges facing logic channels. The flow-table to port-table path sits between the macro pins, and the input buffer and coalescing buffer lie between it and the pin edge. Banks route on M1 to M6 and have their supply pins on M6.

The top's bounding box is about 545 by 325 um, with the southeast notch (about 218 by 146 um) left to the fabric transmit block. Banks 0 to 2 stand in R0 below the spine, banks 3 to 7 in MX above it, with channels of at most 12 um between them. The spine, about 34 um tall, holds the ingress at its west end, the credit and token spine registers along it, and the register block. Credit lanes enter on the west edge, the register port and ``clk`` on the north edge. Messages of banks 3 to 7 leave through the notch's north edge, those of banks 0 to 2 through its west edge, down the egress channel. The top routes signals on M1 to M7, crosses banks only on M7, and keeps M8 and M9 for power, fed from M9 bump sites.

Partition port budgets
----------------------

Every signal port of ``cqm_bank`` meets a register on both sides, one in the bank and one in the top's spine. The cycle of 941 ps, less 30 ps of uncertainty, is split at the bank's pin. The top's side gets 600 ps, counted from the mean clock arrival at the bank's registers: about 110 ps of clock-to-output of a spine register at SS, about 150 ps for a repeated hop of up to 180 um, 30 ps of clock offset between the spine and the bank, and the rest as margin for a detour around a bank. The bank keeps 311 ps, enough for an input buffer and a register's setup, or a register's clock-to-output and an output buffer. The minimum delays are 0, since every path adds at least one clock-to-output outside the bank. In shift mode the same share of the 10 ns period applies, 6,000 ps outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``crd_valid``, ``crd_flow``, ``crd_count``, ``cfg_*`` inputs, ``rst_n``, ``scan_en``, ``scan_in``
     - 600, 0
     - 
   * - ``crd_token``, ``msg_valid``, ``msg_data``, ``cfg_done``, ``cfg_rdata``, ``scan_out``
     - 
     - 600, 0

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Lane FIFO depth
     - two credits in flight after ready is computed, plus one held and one being read
     - 4
   * - Input buffer
     - 4 credits a cycle over an 8-cycle token round trip, plus a spare cycle on each path
     - 40
   * - Token count at reset
     - equal to the input buffer
     - 40
   * - Message count
     - 15 credits times a worth of 16
     - at most 240
   * - Top scan chains
     - 4 core, 1 ``reg_clk``, 4 in each of 8 banks
     - 37
   * - Top's own flip-flops
     - 3,328 in the lane FIFOs (8 lanes by 8 banks by 4 credits by 13 bits), 2,848 in the spine (8 banks by 2 stages by 178 bits) and 1,371 in the other units below
     - 7,547
   * - Top's own cells after synthesis
     - flip-flops and clock gates 7,803, inverters 5,263, gates 13,783, buffers 1,535
     - about 28,400
   * - Top's own cells, routed
     - synthesized cells without their buffers, with the hold, clock tree, repair and port buffers of the back end
     - about 35,100

The top's own size follows from its registers and from the logic around the 64 lane FIFOs. The lane FIFOs hold 3,328 flip-flops and the spine 2,848. The flip-flop that synthesis maps to, the kit's DFFHQNx1, has only an inverted output, and every ``cqm_pipe`` is kept as a level of its own, so each spine bit costs a flip-flop and an inverter. Flip-flops, clock gates and the 4,901 inverters on flip-flop outputs thus come to 12,704 cells. The largest logic is the read multiplexers of the lane FIFOs and the pick logic of the concentrators, which together select among 64 FIFO heads in every cycle. An estimate of 16,000 cells, the figure planned earlier, leaves about 3,300 cells for the logic, while the netlist has 15,680.

The breakdown is of the synthesized netlist of the release run of commit c78334f, which equals that of top run 8 (28,384 cells). Areas are the Liberty areas at the slow corner, as synthesis reports them. Flip-flops, clock gates and ``cqm_pipe`` levels are counted by instance name. Synthesis gives the other cells no hierarchical name, so each is counted with the unit whose registers its output reaches. A cell whose output reaches several units goes with the unit of its inputs. Of the cells left, the pick logic (3,948 cells), which drives both the slot registers and the FIFO pointers, goes with the concentrators, and 129 cells of bank decode and write logic that drive several ingress units go with the FIFO pointers. The cells between the lane FIFOs and the slot registers whose inputs come only from FIFO registers are the FIFO read multiplexers. An inverter or buffer on a flip-flop's output is counted with the flip-flop.

.. list-table:: Top's own cells after synthesis, by unit (release run of c78334f)
   :header-rows: 1

   * - Unit
     - Flip-flops from the parameters
     - Cells
     - Flip-flops
     - Area (um2)
     - Flip-flop area (um2)
   * - Lane input registers and lane ready (S1)
     - 8 lanes by 18 bits, ready 8
     - 544
     - 152
     - 75.6
     - 44.3
   * - Lane FIFO entries
     - 8 lanes by 8 banks by 4 credits by 13 bits
     - 4,446
     - 3,328
     - 1,019.3
     - 970.4
   * - Lane FIFO clock gates (256) and write enables
     - 
     - 488
     - 0
     - 85.8
     - 0
   * - Lane FIFO pointers, counts, bank decode and ready terms
     - 64 FIFOs by 7 bits (two pointers of 2, a count of 3)
     - 3,190
     - 448
     - 393.1
     - 130.6
   * - Lane FIFO read multiplexers
     - none (64 FIFOs by 13 bits, 4 to 1)
     - 4,311
     - 0
     - 414.7
     - 0
   * - Concentrators: pick, round robin and token count
     - 8 by 18 bits (tokens 6, start mask 8, slot valids 4)
     - 5,576
     - 144
     - 625.0
     - 42.0
   * - Concentrators: slot registers and slot selection (S3)
     - 8 by 4 slots by 13 bits
     - 2,797
     - 416
     - 394.1
     - 121.3
   * - Credit spine (S4, S5)
     - 8 by 2 by 56
     - 1,856
     - 896
     - 306.1
     - 261.3
   * - Token return spine
     - 8 by 2 by 3
     - 144
     - 48
     - 20.3
     - 14.0
   * - Message spine and egress (S13, S14)
     - 8 by 2 by 33
     - 1,097
     - 528
     - 189.0
     - 154.0
   * - Command spine
     - 8 by 2 by 56
     - 1,824
     - 896
     - 317.0
     - 261.3
   * - Response spine
     - 8 by 2 by 30
     - 992
     - 480
     - 171.5
     - 140.0
   * - Register port and register block
     - ``reg_clk`` side 76 (request fields 44, read data 29, state 3), ``clk`` side 117 (command fields 55, read data 29, injection 14, sequencing 19), synchronizers 4
     - 1,057
     - 197
     - 134.5
     - 57.4
   * - Reset synchronizers and stages
     - 2 synchronizers of 2, first stage 9, second stage 1
     - 55
     - 14
     - 7.3
     - 4.4
   * - Other: tie cells and the drivers of the top's own scan outputs
     - 
     - 7
     - 0
     - 0.5
     - 0
   * - Total
     - 
     - 28,384
     - 7,547
     - 4,153.8
     - 2,201.1

The routed database of the same run, after the ECO stage, has 35,078 of the top's own cells in 5,440.9 um2. The 2,602 taps and end caps and the 64,780 fill and decap cells are not counted. Cells are sorted by the instance names that the flow tools give them.

.. list-table:: Top's own cells routed, by origin (release run of c78334f)
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Notes
   * - Synthesized cells
     - 26,847
     - 4,590.1
     - without the 1,535 buffers and 2 tie cells of synthesis, which are removed at the floorplan, and with 7,539 scan flip-flops (SDFHx1), 549.6 um2 more than DFFHQNx1
   * - Hold buffers
     - 3,814
     - 278.0
     - 2,797 of them feed only scan inputs, 2,303 of those at lane FIFO flip-flops
   * - Repair buffers
     - 2,124
     - 202.4
     - slew, capacitance and long-wire repair at placement and global routing
   * - Port buffers
     - 509
     - 37.3
     - 
   * - Clock tree buffers
     - 1,192
     - 278.1
     - 768 of them on the gated clocks of the lane FIFOs
   * - Clock tree dummy loads and delay buffers
     - 547
     - 46.0
     - 256 of the loads on the gated clocks of the lane FIFOs
   * - Clock root and bank taps
     - 36
     - 8.6
     - 
   * - Tie cells
     - 9
     - 0.4
     - 
   * - Total
     - 35,078
     - 5,440.9
     - 

The flow's summary gives 3,731 hold buffers and 1,228 clock buffers because it counts names that begin with ``hold`` and ``clkbuf``. It leaves out the 83 hold buffers inside the spine's ``cqm_pipe`` levels and the 547 dummy loads and delay buffers.

Some units are larger than their function needs. None of the reductions below has been made or tried, each keeps the function, and their savings overlap, so they are upper bounds.

.. list-table:: Area that a later recovery can take back
   :header-rows: 1

   * - Unit
     - Cause
     - Reduction
     - At stake
   * - Lane FIFO entries
     - 3,328 scan flip-flops (SDFHx1, 0.365 um2) hold the credits
     - a latch array (DHLx1, 0.219 um2) whose write data is held over the open phase, with a test bypass, since latches are off the chains
     - about 485 um2 routed
   * - Clock trees of the lane FIFO gates
     - 256 gated clocks of 13 flip-flops each have 768 buffers and 256 dummy loads
     - no buffering below the gates, with each gate placed among its flip-flops
     - up to 1,024 cells, 191 um2 routed
   * - Hold buffers on scan paths
     - 2,797 hold buffers feed scan inputs, 2,303 of them at lane FIFO flip-flops, which are clocked through the gated trees
     - chains ordered by clock gate and clock leaf, with a lockup latch where a chain leaves a gated group
     - up to 2,797 cells, 204 um2 routed
   * - Spine inverters
     - every spine bit has an inverter beside its DFFHQNx1, because each ``cqm_pipe`` is kept as a level of its own
     - both stages of a spine path in one kept level, so that their inversions cancel, while the copies of each bank stay apart
     - up to 2,848 cells, about 150 um2 after synthesis
   * - Command spine
     - 880 of its 896 flip-flops carry the same 55 bits (operation, address, data, flips) to every bank
     - one copy from the register block's command registers and a multicycle constraint on the banks' command data pins. The register block holds the fields from the start of an access to its end, and a bank takes them with ``cfg_valid`` three cycles after they are loaded.
     - up to 1,760 cells, about 310 um2 after synthesis
   * - Lane FIFO read multiplexers and concentrator pick
     - 4,311 cells select 832 bits 4 to 1, about five cells a bit, before the concentrators select them again 8 to 4, and the pick ranks a doubled request vector of 16 positions
     - a one-hot read pointer merged into the slot selection, and a pick over eight positions rotated to the start lane
     - not estimated without a trial synthesis

The scan multiplexer inside every scan flip-flop (549.6 um2 in all) is the price of the chains and is not counted as excess.
