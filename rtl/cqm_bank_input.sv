module cqm_bank_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [3:0]  crd_valid,
  input  logic [43:0] crd_flow,
  input  logic [7:0]  crd_count,
  input  logic        advance,
  output logic [3:0]  group_valid,
  output logic [43:0] group_flow,
  output logic [7:0]  group_count,
  output logic [2:0]  crd_token
);

  localparam int QUEUE_DEPTH = 10;

  logic [3:0]             s6_valid;
  logic [12:0]            s6_credit [4];

  logic [3:0]             read_queue;
  logic [3:0]             write_queue;
  logic [QUEUE_DEPTH-1:0] head [4];
  logic [QUEUE_DEPTH-1:0] tail [4];
  logic [5:0]             stored;
  logic [12:0]            store [4][QUEUE_DEPTH];

  logic [3:0]             write_enable;
  logic [12:0]            write_data [4];
  logic [12:0]            queue_head [4];
  logic [12:0]            oldest [4];
  logic [4:0]             level;
  logic [12:0]            group_credit [4];
  logic [2:0]             s6_total;
  logic [2:0]             taken;
  logic [3:0]             pop;

  // S6 input register
  always_ff @(posedge clk) begin
    if (!reset_n)
      s6_valid <= '0;
    else
      s6_valid <= crd_valid;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++)
      s6_credit[slot] <= {crd_flow[11*slot +: 11], crd_count[2*slot +: 2]};
  end

  // every S6 credit is written at the tail, and the ones that go on to S7 in the
  // same cycle are popped at once, so the write never waits for the S8 decision
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      write_enable[queue] = 1'b0;
      write_data[queue] = '0;
      for (int first = 0; first < 4; first++) begin
        write_enable[queue] = write_enable[queue] | (write_queue[first] & s6_valid[(queue - first) & 3]);
        write_data[queue] = write_data[queue] | ({13{write_queue[first]}} & s6_credit[(queue - first) & 3]);
      end
    end
  end

  // storage rows, one clock gate each
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_row
      logic        row_enable;
      logic        row_clk;
      logic [12:0] credit;

      assign row_enable = write_enable[queue] & tail[queue][row];

      cqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (row_enable),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        credit <= write_data[queue];
      end

      assign store[queue][row] = credit;
    end
  end

  // oldest four of buffer and S6
  always_comb begin
    for (int queue = 0; queue < 4; queue++) begin
      queue_head[queue] = '0;
      for (int row = 0; row < QUEUE_DEPTH; row++)
        queue_head[queue] = queue_head[queue] | ({13{head[queue][row]}} & store[queue][row]);
    end

    for (int slot = 0; slot < 4; slot++) begin
      oldest[slot] = '0;
      for (int first = 0; first < 4; first++)
        oldest[slot] = oldest[slot] | ({13{read_queue[first]}} & queue_head[(first + slot) & 3]);
    end

    for (int held = 0; held < 4; held++)
      level[held] = stored == 6'(held);
    level[4] = stored >= 6'd4;

    for (int slot = 0; slot < 4; slot++) begin
      group_credit[slot] = '0;
      group_valid[slot] = 1'b0;
      for (int held = slot + 1; held < 5; held++) begin
        group_credit[slot] = group_credit[slot] | ({13{level[held]}} & oldest[slot]);
        group_valid[slot] = group_valid[slot] | level[held];
      end
      for (int held = 0; held <= slot; held++) begin
        group_credit[slot] = group_credit[slot] | ({13{level[held]}} & s6_credit[slot - held]);
        group_valid[slot] = group_valid[slot] | (level[held] & s6_valid[slot - held]);
      end
      group_flow[11*slot +: 11] = group_credit[slot][12:2];
      group_count[2*slot +: 2] = group_credit[slot][1:0];
    end
  end

  // pointers
  always_comb begin
    s6_total = 3'(s6_valid[0]) + 3'(s6_valid[1]) + 3'(s6_valid[2]) + 3'(s6_valid[3]);
    taken = 3'(group_valid[0]) + 3'(group_valid[1]) + 3'(group_valid[2]) + 3'(group_valid[3]);
    for (int queue = 0; queue < 4; queue++) begin
      pop[queue] = 1'b0;
      for (int first = 0; first < 4; first++)
        pop[queue] = pop[queue] | (read_queue[first] & group_valid[(queue - first) & 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_queue <= 4'b0001;
      write_queue <= 4'b0001;
      stored <= '0;
      crd_token <= '0;
      for (int queue = 0; queue < 4; queue++) begin
        head[queue] <= QUEUE_DEPTH'(1);
        tail[queue] <= QUEUE_DEPTH'(1);
      end
    end else begin
      write_queue <= (write_queue << s6_total[1:0]) | (write_queue >> (3'd4 - {1'b0, s6_total[1:0]}));
      for (int queue = 0; queue < 4; queue++) begin
        if (write_enable[queue])
          tail[queue] <= {tail[queue][QUEUE_DEPTH-2:0], tail[queue][QUEUE_DEPTH-1]};
      end
      if (advance) begin
        read_queue <= (read_queue << taken[1:0]) | (read_queue >> (3'd4 - {1'b0, taken[1:0]}));
        stored <= stored + 6'(s6_total) - 6'(taken);
        crd_token <= taken;
        for (int queue = 0; queue < 4; queue++) begin
          if (pop[queue])
            head[queue] <= {head[queue][QUEUE_DEPTH-2:0], head[queue][QUEUE_DEPTH-1]};
        end
      end else begin
        stored <= stored + 6'(s6_total);
        crd_token <= '0;
      end
    end
  end

endmodule
