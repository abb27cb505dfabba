module cqm_coalesce #(
  parameter int CB_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  group_valid,
  input  logic [43:0] group_flow,
  input  logic [7:0]  group_count,
  output logic        advance,
  input  logic        slot_hold_next,
  output logic        issue_valid,
  output logic [10:0] issue_flow,
  output logic [3:0]  issue_count
);

  // wide enough for the largest legal depth
  localparam int FREE_BITS = 6;

  // entries
  logic [CB_DEPTH-1:0]  entry_valid;
  logic [CB_DEPTH-1:0]  entry_open;
  logic [10:0]          entry_flow [CB_DEPTH];
  logic [3:0]           entry_count [CB_DEPTH];
  logic [CB_DEPTH-1:0]  head;
  logic [CB_DEPTH-1:0]  tail;
  logic [FREE_BITS-1:0] free_count;

  // match register, with the target entry's state carried beside it
  logic [3:0]           match_lead;
  logic [10:0]          match_flow [4];
  logic [3:0]           match_sum [4];
  logic [CB_DEPTH-1:0]  match_target [4];
  logic [3:0]           match_alive;
  logic [3:0]           match_at_head;
  logic [3:0]           match_base [4];

  // S7
  logic [10:0]          slot_flow [4];
  logic [1:0]           slot_count [4];
  logic [3:0]           same_flow [4];
  logic [3:0]           slot_lead;
  logic [3:0]           slot_sum [4];
  logic [CB_DEPTH-1:0]  slot_hit [4];
  logic [3:0]           slot_alive;
  logic [3:0]           slot_at_head;
  logic [3:0]           slot_base [4];
  logic [3:0]           slot_ahead [4];
  logic [CB_DEPTH-1:0]  target_next [4];
  logic [3:0]           alive_next;
  logic [3:0]           at_head_next;
  logic [3:0]           base_next [4];

  // S8
  logic [CB_DEPTH-1:0]  issue_now;
  logic [CB_DEPTH-1:0]  head_next;
  logic [3:0]           hit;
  logic [4:0]           total [4];
  logic [3:0]           reach;
  logic [3:0]           full;
  logic [3:0]           allocate;
  logic [3:0]           merged_count [4];
  logic [3:0]           new_count [4];
  logic [1:0]           rank [4];
  logic [2:0]           allocations;
  logic                 stall;
  logic [CB_DEPTH-1:0]  tail_rotated [5];
  logic [3:0]           tail_at_head;
  logic [3:0]           target_at_head;
  logic [CB_DEPTH-1:0]  place [4];
  logic [CB_DEPTH-1:0]  placed;
  logic [CB_DEPTH-1:0]  merging [4];
  logic [CB_DEPTH-1:0]  outcome_target [4];
  logic [3:0]           outcome_alive;
  logic [3:0]           outcome_at_head;
  logic [3:0]           outcome_count [4];
  logic [FREE_BITS-1:0] free_next;

  // S9 issue
  assign issue_now = head & {CB_DEPTH{issue_valid}};

  always_comb begin
    issue_flow = '0;
    issue_count = '0;
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      issue_flow = issue_flow | ({11{head[entry]}} & entry_flow[entry]);
      issue_count = issue_count | ({4{head[entry]}} & entry_count[entry]);
    end
  end

  // S7 own group
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_flow[slot] = group_flow[11*slot +: 11];
      slot_count[slot] = group_count[2*slot +: 2];
    end

    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 4; other++)
        same_flow[slot][other] = slot_flow[slot] == slot_flow[other];
    end

    for (int slot = 0; slot < 4; slot++) begin
      slot_lead[slot] = group_valid[slot];
      slot_sum[slot] = {2'b00, slot_count[slot]};
      for (int lower = 0; lower < slot; lower++)
        slot_lead[slot] = slot_lead[slot] & ~same_flow[slot][lower];
      for (int upper = slot + 1; upper < 4; upper++)
        slot_sum[slot] = slot_sum[slot] + 4'({2{group_valid[upper] & same_flow[upper][slot]}} & slot_count[upper]);
    end
  end

  // S7 match against open entries and the group in S8
  assign head_next = issue_valid ? {head[CB_DEPTH-2:0], head[CB_DEPTH-1]} : head;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < CB_DEPTH; entry++)
        slot_hit[slot][entry] = entry_valid[entry] & entry_open[entry] & ~issue_now[entry] & (entry_flow[entry] == slot_flow[slot]);
      slot_alive[slot] = |slot_hit[slot];
      slot_at_head[slot] = |(slot_hit[slot] & head_next);
      slot_base[slot] = '0;
      for (int entry = 0; entry < CB_DEPTH; entry++)
        slot_base[slot] = slot_base[slot] | ({4{slot_hit[slot][entry]}} & entry_count[entry]);
      for (int ahead = 0; ahead < 4; ahead++)
        slot_ahead[slot][ahead] = match_lead[ahead] & (slot_flow[slot] == match_flow[ahead]);
    end
  end

  // S8 merge, decided from the match register alone
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = match_alive[slot] & ~(match_at_head[slot] & issue_valid);
      total[slot] = {1'b0, match_base[slot]} + {1'b0, match_sum[slot]};
      reach[slot] = total[slot] >= 5'd15;
      full[slot] = total[slot][4];
      allocate[slot] = match_lead[slot] & (~hit[slot] | full[slot]);
      merged_count[slot] = reach[slot] ? 4'd15 : total[slot][3:0];
      new_count[slot] = hit[slot] ? total[slot][3:0] + 4'd1 : match_sum[slot];
      merging[slot] = match_target[slot] & {CB_DEPTH{hit[slot]}};
    end
  end

  // S8 allocate, in slot order from the tail
  always_comb begin
    allocations = '0;
    for (int slot = 0; slot < 4; slot++) begin
      rank[slot] = allocations[1:0];
      allocations = allocations + 3'(allocate[slot]);
    end
    stall = {3'b000, allocations} > free_count;

    for (int step = 0; step < 5; step++) begin
      for (int entry = 0; entry < CB_DEPTH; entry++)
        tail_rotated[step][entry] = tail[(entry + CB_DEPTH - step) % CB_DEPTH];
    end

    placed = '0;
    for (int slot = 0; slot < 4; slot++) begin
      place[slot] = {CB_DEPTH{allocate[slot]}} & tail_rotated[{1'b0, rank[slot]}];
      placed = placed | place[slot];
    end
  end

  assign advance = ~stall;

  // entry each S8 flow leaves open, for a later group of the same flow
  always_comb begin
    for (int step = 0; step < 4; step++)
      tail_at_head[step] = |(tail_rotated[step] & head_next);
    for (int slot = 0; slot < 4; slot++) begin
      target_at_head[slot] = |(match_target[slot] & head_next);
      outcome_target[slot] = place[slot] | (merging[slot] & {CB_DEPTH{~reach[slot]}});
      outcome_alive[slot] = allocate[slot] | (hit[slot] & ~reach[slot]);
      outcome_count[slot] = allocate[slot] ? new_count[slot] : merged_count[slot];
      outcome_at_head[slot] = allocate[slot] ? tail_at_head[rank[slot]] : target_at_head[slot];
    end
  end

  // a flow also held by the group in S8 takes that group's outcome, so the
  // next S8 sees one target per flow
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      target_next[slot] = slot_hit[slot];
      alive_next[slot] = slot_alive[slot];
      at_head_next[slot] = slot_at_head[slot];
      base_next[slot] = slot_base[slot];
      if (|slot_ahead[slot]) begin
        target_next[slot] = '0;
        alive_next[slot] = 1'b0;
        at_head_next[slot] = 1'b0;
        base_next[slot] = '0;
        for (int ahead = 0; ahead < 4; ahead++) begin
          target_next[slot] = target_next[slot] | ({CB_DEPTH{slot_ahead[slot][ahead]}} & outcome_target[ahead]);
          alive_next[slot] = alive_next[slot] | (slot_ahead[slot][ahead] & outcome_alive[ahead]);
          at_head_next[slot] = at_head_next[slot] | (slot_ahead[slot][ahead] & outcome_at_head[ahead]);
          base_next[slot] = base_next[slot] | ({4{slot_ahead[slot][ahead]}} & outcome_count[ahead]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_lead <= '0;
      match_alive <= '0;
      match_at_head <= '0;
    end else if (advance) begin
      match_lead <= slot_lead;
      match_alive <= alive_next & slot_lead;
      match_at_head <= at_head_next;
    end else begin
      match_alive <= hit;
      match_at_head <= target_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slot = 0; slot < 4; slot++) begin
        match_flow[slot] <= slot_flow[slot];
        match_sum[slot] <= slot_sum[slot];
        match_target[slot] <= target_next[slot];
        match_base[slot] <= base_next[slot];
      end
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      if (!reset_n)
        entry_valid[entry] <= 1'b0;
      else if (advance && placed[entry])
        entry_valid[entry] <= 1'b1;
      else if (issue_now[entry])
        entry_valid[entry] <= 1'b0;
    end
  end

  // a free entry may take the allocation data while the group waits, which
  // is harmless and keeps the wait decision off these enables
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CB_DEPTH; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (place[slot][entry] && !entry_valid[entry]) begin
          entry_open[entry] <= 1'b1;
          entry_flow[entry] <= match_flow[slot];
          entry_count[entry] <= new_count[slot];
        end
        if (advance && merging[slot][entry]) begin
          entry_open[entry] <= ~reach[slot];
          entry_count[entry] <= merged_count[slot];
        end
      end
    end
  end

  // pointers and free count
  always_comb begin
    free_next = free_count + FREE_BITS'(issue_valid);
    if (advance)
      free_next = free_next - FREE_BITS'(allocations);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= CB_DEPTH'(1);
      tail <= CB_DEPTH'(1);
      free_count <= FREE_BITS'(CB_DEPTH);
      issue_valid <= 1'b0;
    end else begin
      head <= head_next;
      if (advance)
        tail <= tail_rotated[allocations];
      free_count <= free_next;
      issue_valid <= (free_next != FREE_BITS'(CB_DEPTH)) & ~slot_hold_next;
    end
  end

endmodule
