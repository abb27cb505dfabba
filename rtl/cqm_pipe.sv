// kept as its own level so that synthesis does not merge the per-bank
// copies of one signal, which stand far apart on the spine
(* keep_hierarchy *)
module cqm_pipe #(
  parameter int WIDTH       = 1,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // the low RESET_WIDTH bits are valids or counts and clear under reset,
  // the data bits above them take no reset
  if (RESET_WIDTH > 0) begin : g_control
    logic [RESET_WIDTH-1:0] control_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= d[RESET_WIDTH-1:0];
      end
    end

    assign q[RESET_WIDTH-1:0] = control_q;
  end

  if (WIDTH > RESET_WIDTH) begin : g_data
    logic [WIDTH-1:RESET_WIDTH] data_q;

    always_ff @(posedge clk) begin
      data_q <= d[WIDTH-1:RESET_WIDTH];
    end

    assign q[WIDTH-1:RESET_WIDTH] = data_q;
  end

endmodule
