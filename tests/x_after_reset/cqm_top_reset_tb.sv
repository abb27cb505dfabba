`timescale 1ns/1ps

module cqm_top_reset_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   crd_ready;
  logic [7:0]   msg_valid;
  logic [255:0] msg_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [36:0]  scan_out;

  // inputs idle, so that only the resets decide the control outputs
  cqm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .crd_valid (8'd0),
    .crd_data  (128'd0),
    .crd_ready (crd_ready),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .reg_req   (1'b0),
    .reg_wr    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (37'd0),
    .scan_out  (scan_out)
  );

  always #0.4705 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // sampling, counted by phase
  string names [6];
  int samples [6];
  int phase = 0;
  int unknown = 0;

  function automatic void check();
    samples[phase] = samples[phase] + 1;
    // Icarus gets $isunknown of some concatenations wrong, and a reduction XOR
    // is X wherever any bit is X or Z.
    if ((^{crd_ready, msg_valid, reg_ack, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("X at %0.3f ns, %0s: crd_ready=%b msg_valid=%b reg_ack=%b scan_out=%b",
                 $realtime, names[phase], crd_ready, msg_valid, reg_ack, scan_out);
    end
  endfunction

  always @(negedge clk) check();
  always @(negedge reg_clk) check();

  initial begin
    names[0] = "both resets asserted";
    names[1] = "after both resets";
    names[2] = "rst_n asserted";
    names[3] = "after rst_n";
    names[4] = "reg_rst_n asserted";
    names[5] = "after reg_rst_n";

    #0.001 check();
    repeat (4) @(posedge reg_clk);

    // release off the clock edges
    @(posedge reg_clk) #0.3 reg_rst_n = 1'b1;
    @(posedge clk) #0.2 rst_n = 1'b1;
    phase = 1;
    repeat (60) @(posedge clk);

    // core reset alone, checked from the instant the pin falls
    @(posedge clk) #0.2 rst_n = 1'b0;
    phase = 2;
    #0.001 check();
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;
    phase = 3;
    repeat (40) @(posedge clk);

    // register-port reset alone
    @(posedge reg_clk) #0.3 reg_rst_n = 1'b0;
    phase = 4;
    #0.001 check();
    repeat (4) @(posedge reg_clk);
    #0.3 reg_rst_n = 1'b1;
    phase = 5;
    repeat (8) @(posedge reg_clk);

    for (int index = 0; index < 6; index++)
      $display("%0s: %0d samples", names[index], samples[index]);
    if (unknown == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d samples with X or Z", unknown);
    $finish;
  end

endmodule
