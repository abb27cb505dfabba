// Proof harness: the bank's coalescing buffer with the surviving mutant on
// 'place[slot][entry] && !entry_valid[entry]', which writes slot 0's allocation data into
// entry 5 in every cycle in which that entry is free, keeps advance and issue_valid, and
// keeps issue_flow and issue_count whenever issue_valid is high. Both buffers are 46
// entries deep, as in the bank, see the same inputs and power up in the same state, as
// two banks compared on one stimulus do. make formal-coalesce-entry builds the mutant
// from the RTL, and make formal-coalesce-entry-bad builds a buffer whose entry 5 takes
// slot 0's data in every cycle, free or valid, on which the outputs must differ.
//
// The split with lookup_gate.sv is sound because no path through the interface is
// combinational in both directions: advance and the issue outputs depend only on the
// buffer's registers, and slot_hold_next only on the lookup's command registers. If two
// banks agree on these up to a cycle, and on the issue data while issue_valid is high,
// their input buffers (the same RTL with the same inputs) give the same groups and
// tokens, and their table macros, which act only on an enabled access, see the same
// accesses and return the same data, so both proofs apply again in the next cycle.
// lookup_gate.sv shows that the lookups' outputs then agree except in msg_data while
// msg_valid is low.
module coalesce_entry #(
  parameter int DEPTH = 46
) (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  group_valid,
  input logic [43:0] group_flow,
  input logic [7:0]  group_count,
  input logic        slot_hold_next
);

  logic        design_advance;
  logic        design_issue_valid;
  logic [10:0] design_issue_flow;
  logic [3:0]  design_issue_count;

  cqm_coalesce #(
    .CB_DEPTH (DEPTH)
  ) u_design (
    .clk            (clk),
    .reset_n        (rst_n),
    .group_valid    (group_valid),
    .group_flow     (group_flow),
    .group_count    (group_count),
    .advance        (design_advance),
    .slot_hold_next (slot_hold_next),
    .issue_valid    (design_issue_valid),
    .issue_flow     (design_issue_flow),
    .issue_count    (design_issue_count)
  );

  logic        mutant_advance;
  logic        mutant_issue_valid;
  logic [10:0] mutant_issue_flow;
  logic [3:0]  mutant_issue_count;

  cqm_coalesce_mutant #(
    .CB_DEPTH (DEPTH)
  ) u_mutant (
    .clk            (clk),
    .reset_n        (rst_n),
    .group_valid    (group_valid),
    .group_flow     (group_flow),
    .group_count    (group_count),
    .advance        (mutant_advance),
    .slot_hold_next (slot_hold_next),
    .issue_valid    (mutant_issue_valid),
    .issue_flow     (mutant_issue_flow),
    .issue_count    (mutant_issue_count)
  );

  // judged from the first reset edge
  logic started;

  initial started = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // both buffers power up in the same state
  always_comb
    if (!started) begin
      assume (u_mutant.entry_valid == u_design.entry_valid);
      assume (u_mutant.head == u_design.head);
      assume (u_mutant.tail == u_design.tail);
      assume (u_mutant.free_count == u_design.free_count);
      assume (u_mutant.issue_valid == u_design.issue_valid);
      assume (u_mutant.match_lead == u_design.match_lead);
      assume (u_mutant.match_alive == u_design.match_alive);
      assume (u_mutant.match_at_head == u_design.match_at_head);
      for (int slot = 0; slot < 4; slot++) begin
        assume (u_mutant.match_flow[slot] == u_design.match_flow[slot]);
        assume (u_mutant.match_sum[slot] == u_design.match_sum[slot]);
        assume (u_mutant.match_target[slot] == u_design.match_target[slot]);
        assume (u_mutant.match_base[slot] == u_design.match_base[slot]);
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        assume (u_mutant.entry_open[entry] == u_design.entry_open[entry]);
        assume (u_mutant.entry_flow[entry] == u_design.entry_flow[entry]);
        assume (u_mutant.entry_count[entry] == u_design.entry_count[entry]);
      end
    end

  // outputs
  always_comb
    if (started) begin
      advance_equal: assert (mutant_advance == design_advance);
      issue_valid_equal: assert (mutant_issue_valid == design_issue_valid);
      issue_flow_equal: assert (!design_issue_valid || mutant_issue_flow == design_issue_flow);
      issue_count_equal: assert (!design_issue_valid || mutant_issue_count == design_issue_count);
    end

`ifndef OUTPUTS_ONLY
  // Induction aids, proved with the rest. The design's valid entries are the run of
  // DEPTH - free_count entries that starts at the head and ends before the tail.
  logic [5:0] head_index;
  logic [5:0] tail_index;
  logic [6:0] used;
  logic [6:0] run_end;

  always_comb begin
    head_index = '0;
    tail_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_index = head_index | ({6{u_design.head[entry]}} & 6'(entry));
      tail_index = tail_index | ({6{u_design.tail[entry]}} & 6'(entry));
    end
    used = 7'(DEPTH) - 7'(u_design.free_count);
    run_end = 7'(head_index) + used;
    if (run_end >= 7'(DEPTH))
      run_end = run_end - 7'(DEPTH);
  end

  always_comb
    if (started) begin
      assert (head_index < 6'(DEPTH) && u_design.head == DEPTH'(1) << head_index);
      assert (tail_index < 6'(DEPTH) && u_design.tail == DEPTH'(1) << tail_index);
      assert (u_design.free_count <= 6'(DEPTH));
      assert (7'(tail_index) == run_end);
      assert (!u_design.issue_valid || u_design.free_count != 6'(DEPTH));
      assert ((u_design.match_alive & ~u_design.match_lead) == '0);
      for (int entry = 0; entry < DEPTH; entry++)
        if (6'(entry) >= head_index)
          assert (u_design.entry_valid[entry] == (7'(6'(entry) - head_index) < used));
        else
          assert (u_design.entry_valid[entry] == (7'(6'(entry) + 6'(DEPTH) - head_index) < used));
    end

  // Apart from entry 5's data while that entry is free, the copies hold the same state.
  always_comb
    if (started) begin
      assert (u_mutant.entry_valid == u_design.entry_valid);
      assert (u_mutant.head == u_design.head);
      assert (u_mutant.tail == u_design.tail);
      assert (u_mutant.free_count == u_design.free_count);
      assert (u_mutant.issue_valid == u_design.issue_valid);
      assert (u_mutant.match_lead == u_design.match_lead);
      assert (u_mutant.match_alive == u_design.match_alive);
      assert (u_mutant.match_at_head == u_design.match_at_head);
      for (int slot = 0; slot < 4; slot++) begin
        assert (u_mutant.match_flow[slot] == u_design.match_flow[slot]);
        assert (u_mutant.match_sum[slot] == u_design.match_sum[slot]);
        assert (u_mutant.match_target[slot] == u_design.match_target[slot]);
        assert (u_mutant.match_base[slot] == u_design.match_base[slot]);
      end
      for (int entry = 0; entry < DEPTH; entry++)
        if (entry != 5 || u_design.entry_valid[entry]) begin
          assert (u_mutant.entry_open[entry] == u_design.entry_open[entry]);
          assert (u_mutant.entry_flow[entry] == u_design.entry_flow[entry]);
          assert (u_mutant.entry_count[entry] == u_design.entry_count[entry]);
        end
    end
`endif

  // the proof is not empty: entry 5 is issued from a valid state, and after that the
  // mutant is about to write other data into it while it is free and no allocation is
  // placed there. The copies are not compared in the second, because ruling out a
  // difference in the steps before it would cost the solver minutes each.
  logic entry_five_issued;

  initial entry_five_issued = 1'b0;
  always_ff @(posedge clk)
    if (started && design_issue_valid && u_design.head[5])
      entry_five_issued <= 1'b1;

  always_comb begin
    cover (started && design_issue_valid && u_design.head[5]);
    cover (entry_five_issued && !u_mutant.entry_valid[5] && !u_mutant.place[0][5] && u_mutant.match_flow[0] != u_mutant.entry_flow[5]);
  end

endmodule
