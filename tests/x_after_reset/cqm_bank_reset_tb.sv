`timescale 1ns/1ps

module cqm_bank_reset_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  crd_token;
  logic        msg_valid;
  logic [31:0] msg_data;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  // inputs idle, so that only the reset decides the control outputs
  cqm_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .crd_valid (4'd0),
    .crd_flow  (44'd0),
    .crd_count (8'd0),
    .crd_token (crd_token),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .cfg_valid (1'b0),
    .cfg_op    (3'd0),
    .cfg_addr  (11'd0),
    .cfg_wdata (27'd0),
    .cfg_flip  (14'd0),
    .cfg_done  (cfg_done),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  always #0.4705 clk = ~clk;

  // The reset is synchronous and passes the bank's input register first, so the
  // outputs are judged from the second edge of a reset on.
  localparam int SETTLE = 2;

  // sampling, counted by phase; none while a reset settles
  string names [4];
  int samples [4];
  int phase = -1;
  int unknown = 0;

  always @(negedge clk) begin
    if (phase >= 0) begin
      samples[phase] = samples[phase] + 1;
      // Icarus gets $isunknown of some concatenations wrong, and a reduction XOR
      // is X wherever any bit is X or Z.
      if ((^{crd_token, msg_valid, cfg_done, cfg_rdata, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("X at %0.3f ns, %0s: crd_token=%b msg_valid=%b cfg_done=%b cfg_rdata=%h scan_out=%b",
                   $realtime, names[phase], crd_token, msg_valid, cfg_done, cfg_rdata, scan_out);
      end
    end
  end

  initial begin
    names[0] = "rst_n asserted";
    names[1] = "after rst_n";
    names[2] = "rst_n asserted again";
    names[3] = "after rst_n again";

    repeat (SETTLE) @(posedge clk);
    phase = 0;
    repeat (10) @(posedge clk);
    #0.2 rst_n = 1'b1;
    phase = 1;
    repeat (60) @(posedge clk);

    #0.2 rst_n = 1'b0;
    phase = -1;
    repeat (SETTLE) @(posedge clk);
    phase = 2;
    repeat (10) @(posedge clk);
    #0.2 rst_n = 1'b1;
    phase = 3;
    repeat (30) @(posedge clk);

    for (int index = 0; index < 4; index++)
      $display("%0s: %0d samples", names[index], samples[index]);
    if (unknown == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d samples with X or Z", unknown);
    $finish;
  end

endmodule
