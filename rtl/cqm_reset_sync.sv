module cqm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // the kit's flops give QN only: stage 1 is set by the reset and stage 2
  // cleared, so QN of stage 1 feeds stage 2 with no gate in between
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = ~stage2_qn;

endmodule
