module cqm_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           open,
  input  logic           scan_en,

  input  logic [7:0]     crd_valid,
  input  logic [127:0]   crd_data,
  output logic [7:0]     crd_ready,

  // lane fifo (lane k, bank b) at index 8b+k
  input  logic [63:0]    pop,
  output logic [63:0]    head_valid,
  output logic [831:0]   head_data
);

  logic [7:0]   lane_valid;
  logic [127:0] lane_data;
  logic [7:0]   lane_taken;
  logic [7:0]   ready;

  logic [63:0]  push;
  logic [63:0]  room;

  // s1: lane input registers, loaded from the pins with no gate in front
  always_ff @(posedge clk) begin
    lane_valid <= crd_valid;
    lane_data  <= crd_data;
    lane_taken <= crd_ready;
  end

  // s2: bank decode and lane fifos
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic [1:0]  count;
    logic [2:0]  bank;
    logic [12:0] entry;
    logic        accepted;

    assign count    = lane_data[16*k+1 -: 2];
    assign bank     = lane_data[16*k+4 -: 3];
    assign entry    = {lane_data[16*k+15 -: 11], count};
    assign accepted = lane_valid[k] && lane_taken[k] && (count != 2'd0);

    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [2:0] occupancy;

      assign push[8*b+k] = accepted && (bank == 3'(b));

      cqm_lane_fifo #(
        .WIDTH (13)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push[8*b+k]),
        .push_data  (entry),
        .pop        (pop[8*b+k]),
        .head_valid (head_valid[8*b+k]),
        .head_data  (head_data[13*(8*b+k) +: 13]),
        .occupancy  (occupancy)
      );

      // the two credits still in flight after ready is loaded must fit,
      // so after this edge's write the fifo may hold at most two
      assign room[8*b+k] = (occupancy <= 3'd1) || ((occupancy == 3'd2) && !push[8*b+k]);
    end
  end

  // lane ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        ready[k] <= &{room[k], room[8+k], room[16+k], room[24+k], room[32+k], room[40+k], room[48+k], room[56+k]};
      end
    end
  end

  assign crd_ready = ready & {8{open}};

endmodule
