Kokand-CQM design review
========================

The plan was reviewed before design work, and a second time later, each time from the requirements and the plan alone. Each fault below comes with a concrete failing case. The fixes are in the specification, and each row names the bench run or flow run that covers it. Severity is one of: breaks function, blocks a target, costs margin.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hot bank with groups X, X, X, Y of count 3. A sum of 9 that did not fit an entry holding 9 closed it and allocated the whole sum, 1.2 allocations a cycle against one issue. The buffer filled and the rate fell to 3.33 credits per cycle.
     - blocks a target
     - The sum fills the open entry to 15 and only the remainder is allocated, at most 0.8 allocations a cycle (specification, Coalescing buffer).
     - bench ``test=workload``, hot phase; ``test=hot``
   * - R2
     - With a registered ready and S1 ahead of the FIFO write, two credits arrive after ready falls. A lane streaming into a bank that pushes back overflowed its FIFO; two-deep FIFOs with a corrected rule gave only 5.3 and 2.67 credits per cycle.
     - breaks function
     - Four-deep lane FIFOs and a ready rule that counts both credits in flight (specification, Ingress and lane flow control; see also S3 below).
     - bench ``test=backpressure``; ``test=workload``, spread and hot phases
   * - R3
     - A flow-table write read the word in one S9 slot and wrote it in the next, where a lookup to the same macro could be issued in between. Re-encoding the corrected neighbour also hid an uncorrectable neighbour.
     - breaks function
     - The write holds two consecutive S9 slots, and the neighbour's codeword is written back as read (specification, Register block).
     - bench ``test=reg_rmw``
   * - R4
     - The spread figure of 8.0 has no lookup slack. Port-table writes during it lower it to about 7.85, flow-table writes to one bank to about 7.7.
     - blocks a target
     - 8.0 is measured with an even spread and no register traffic. The slot cost of each access is specified (Kokand-CQM interface, Where requests meet).
     - bench ``test=workload``, spread phase; ``test=reg_slots``
   * - R5
     - A core reset that cleared every token count left each concentrator without tokens, so no credit ever left S3.
     - breaks function
     - Token counts reset to the input-buffer depth, 40.
     - bench ``test=workload`` (first credit after reset); ``test=reset_core``
   * - R6
     - Banks left reset three stages after the top. After a short reset pulse under hot traffic, banks returned tokens to concentrators that had already restarted, giving 40 tokens for 32 places. Messages from before the reset also left after it.
     - breaks function
     - The core reset reaches the top's logic and every bank through the same number of register stages (specification, Resets).
     - bench ``test=reset_core``
   * - R7
     - A register reset in mid-access dropped the request while the core was busy, and the next request was acknowledged by the old access's done. The request pin also fed the core's synchronizer directly, and a core reset just after done cleared the read data while reg_ack was high.
     - breaks function
     - The request is registered under ``reg_rst_n`` before its synchronizer, a fall of the synchronized request drops the access's acknowledge, and the read data are held in registers that no reset clears.
     - bench ``test=reset_reg``; ``test=reset_core``
   * - R8
     - crd_ready, msg_valid and reg_ack were registers with synchronous reset, so a transfer could complete at the first edge after a reset was asserted.
     - breaks function
     - Each of them is gated at the pin by its domain's reset-synchronizer output, which falls with the pin.
     - bench ``test=reset_phase``
   * - R9
     - An input buffer of 32 credits equalled the 8-cycle token round trip exactly. Spending the spare cycle on either path cut a hot bank to 3.56 or 3.2 credits per cycle.
     - blocks a target
     - The token return passes as many spine registers as the credits, and the buffer is 40 credits (specification, Concentrators and tokens, and Sizes).
     - bench ``test=workload``, hot phase
   * - R10
     - The clock trunk was planned down the channel in the middle of the top row, but the middle of the north edge is the centre of bank 5. The spine's arms would have been 217 and 328 um long.
     - costs margin
     - ``clk`` drops on M7 across bank 5 to a root buffer at the middle of the spine, and the trunk is symmetric (specification, Clocks).
     - not run yet: the first clock-tree run of the top
   * - S1
     - A table write has finished and done is high. A short core reset clears done while the registered request is still high, and the requester, having seen reg_ack, lowers reg_req and drives the next address and data. The core, idle after reset, takes the still-high request as a new one and writes with the changed inputs, corrupting an entry. With the fields held, the core still ran the finished write again after its acknowledge, without the injected flip that the first run stored.
     - breaks function
     - The register side lowers its request level at the edge that raises reg_ack, holds reg_ack until reg_req falls, and keeps address, direction and data in registers that only a new request loads. A core reset keeps done while the synchronized request level is high, and no access starts in reset (specification, Register block).
     - bench ``test=reset_core``
   * - S2
     - With a two-stage synchronizer and further synchronous reset stages, a short core reset let crd_ready reopen from the synchronizer output while the later stages were still in reset, so credits accepted at two edges were discarded, and old messages could show.
     - breaks function
     - crd_ready and msg_valid are gated by the synchronizer output and every reset stage of the top (specification, Resets).
     - bench ``test=reset_core``; ``test=reset_phase``
   * - S3
     - The ready rule counted only the credit in S1. With S1 empty, a FIFO at three and ready loaded high, credits accepted at two successive edges reached the FIFO and the second needed a fifth place.
     - breaks function
     - Ready loads 1 only if each FIFO's occupancy after the loading edge, including the write from S1, plus two is at most four (specification, Ingress and lane flow control).
     - bench ``test=backpressure``

Cases that were worked through and found sound: the 14-stage latency, equal for every bank; a spine hop within one cycle; the S10 and S8 budgets; the bank's area at 52% and its macro rows; the top's outline against the notch; the pin counts on each edge; the spine's routing capacity; the IR split; the Vt mix; the 37 scan chains; the formats, ECC widths and the count limit of 240; a count of 0 dropped without a token; a port-table write in step with the port SRAM's slot; both resets released in either order.
