module cqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage1;
  logic stage2;

  // the kit's flops give QN only, so each stage stores the inverted value
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage1)
  );

  assign stage1_n = ~stage1;

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2)
  );

  assign rst_out_n = ~stage2;

endmodule
