module cqm_ecc_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  increment,
  input  logic        clear,
  input  logic [1:0]  clear_select,
  output logic [63:0] counters
);

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic [15:0] value;

    always_ff @(posedge clk) begin
      if (!reset_n)
        value <= '0;
      else if (clear && clear_select == 2'(index))
        value <= '0;
      else if (increment[index] && value != 16'hffff)
        value <= value + 16'd1;
    end

    assign counters[16*index +: 16] = value;
  end

endmodule
