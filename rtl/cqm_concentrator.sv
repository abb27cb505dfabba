module cqm_concentrator (
  input  logic          clk,
  input  logic          rst_n,

  // heads of the bank's eight lane fifos, entry {flow[10:0], count[1:0]}
  input  logic [7:0]    head_valid,
  input  logic [103:0]  head_data,
  output logic [7:0]    pop,

  input  logic [2:0]    token_return,

  output logic [3:0]    slot_valid,
  output logic [43:0]   slot_flow,
  output logic [7:0]    slot_count
);

  localparam logic [5:0] TOKENS = 6'd40;

  logic [5:0]  tokens;
  logic [7:0]  start_mask;

  logic [3:0]  allow;
  logic [15:0] request;
  logic [3:0]  prefix [5][16];
  logic [3:0]  ahead [16];
  logic [3:0]  slot_of [16];
  logic [3:0]  select [8];
  logic [3:0]  picked;
  logic [15:0] last_position;
  logic [7:0]  last_lane;
  logic [7:0]  next_mask;
  logic [5:0]  refilled;
  logic [5:0]  next_tokens;

  logic [43:0] next_flow;
  logic [7:0]  next_count;

  // counts saturate at four and are kept as thermometer codes, bit k-1 set for at least k
  function automatic logic [3:0] combine(input logic [3:0] low, input logic [3:0] high);
    combine[0] = low[0] | high[0];
    combine[1] = low[1] | high[1] | (low[0] & high[0]);
    combine[2] = low[2] | high[2] | (low[0] & high[1]) | (low[1] & high[0]);
    combine[3] = low[3] | high[3] | (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
  endfunction

  // slots that the tokens cover
  assign allow[0] = (tokens != 6'd0);
  assign allow[1] = (tokens >= 6'd2);
  assign allow[2] = (tokens >= 6'd3);
  assign allow[3] = (tokens >= 6'd4);

  // lanes from the start lane upwards come first, then the lanes below it,
  // so a prefix count over this vector gives every request its rank
  assign request = {head_valid & ~start_mask, head_valid & start_mask};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      prefix[0][i] = {3'b000, request[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << level)) begin
          prefix[level+1][i] = combine(prefix[level][i-(1<<level)], prefix[level][i]);
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  // rank of each request, one-hot over slots 0 to 3
  always_comb begin
    ahead[0] = 4'b0000;
    for (int i = 1; i < 16; i++) begin
      ahead[i] = prefix[4][i-1];
    end
    for (int i = 0; i < 16; i++) begin
      slot_of[i][0] = request[i] & ~ahead[i][0] & allow[0];
      slot_of[i][1] = request[i] & ahead[i][0] & ~ahead[i][1] & allow[1];
      slot_of[i][2] = request[i] & ahead[i][1] & ~ahead[i][2] & allow[2];
      slot_of[i][3] = request[i] & ahead[i][2] & ~ahead[i][3] & allow[3];
    end
  end

  assign picked = prefix[4][15] & allow;

  // slot contents, packed from slot 0
  always_comb begin
    next_flow  = '0;
    next_count = '0;
    for (int j = 0; j < 8; j++) begin
      select[j] = slot_of[j] | slot_of[j+8];
      pop[j]    = |select[j];
      for (int s = 0; s < 4; s++) begin
        if (select[j][s]) begin
          next_flow[11*s +: 11] = next_flow[11*s +: 11] | head_data[13*j+2 +: 11];
          next_count[2*s +: 2]  = next_count[2*s +: 2] | head_data[13*j +: 2];
        end
      end
    end
  end

  // round robin restarts after the last lane picked
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      last_position[i] = (slot_of[i][0] & ~picked[1]) | (slot_of[i][1] & ~picked[2]) | (slot_of[i][2] & ~picked[3]) | slot_of[i][3];
    end
    last_lane = last_position[7:0] | last_position[15:8];
    for (int j = 0; j < 8; j++) begin
      next_mask[j] = last_lane[7];
      for (int l = 0; l < j; l++) begin
        next_mask[j] = next_mask[j] | last_lane[l];
      end
    end
  end

  // token count, with the return added ahead of the pick
  assign refilled = tokens + 6'(token_return);

  always_comb begin
    case (picked)
      4'b0001: next_tokens = refilled - 6'd1;
      4'b0011: next_tokens = refilled - 6'd2;
      4'b0111: next_tokens = refilled - 6'd3;
      4'b1111: next_tokens = refilled - 6'd4;
      default: next_tokens = refilled;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens     <= TOKENS;
      start_mask <= 8'hff;
      slot_valid <= 4'b0000;
    end else begin
      tokens     <= next_tokens;
      slot_valid <= picked;
      if (picked[0]) begin
        start_mask <= next_mask;
      end
    end
  end

  // s3 slot data
  always_ff @(posedge clk) begin
    slot_flow  <= next_flow;
    slot_count <= next_count;
  end

endmodule
