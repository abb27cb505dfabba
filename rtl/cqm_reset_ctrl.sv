module cqm_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,

  output logic       core_rst_n,
  output logic [7:0] bank_rst_n,
  output logic       open,

  output logic       reg_side_rst_n
);

  logic synced_n;
  logic stage_a_n;
  logic stage_b_n;

  // core reset
  cqm_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (synced_n)
  );

  // stage a, one copy for the top and one beside each bank, whose own
  // input register is its stage b
  cqm_pipe #(
    .WIDTH (1)
  ) u_stage_a (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (synced_n),
    .q     (stage_a_n)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cqm_pipe #(
      .WIDTH (1)
    ) u_stage_a (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (synced_n),
      .q     (bank_rst_n[b])
    );
  end

  // stage b
  always_ff @(posedge clk) begin
    stage_b_n <= stage_a_n;
  end

  assign core_rst_n = stage_b_n;

  // the synchronizer output takes the pins low as soon as rst_n falls
  assign open = synced_n & stage_a_n & stage_b_n;

  // register-side reset
  cqm_reset_sync u_reg_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_side_rst_n)
  );

endmodule
