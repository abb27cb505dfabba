module cqm_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // to and from the core side
  output logic        request,
  output logic        access_wr,
  output logic [15:0] access_addr,
  output logic [26:0] access_wdata,
  input  logic        done,
  input  logic [31:0] read_data
);

  logic req_seen;
  logic done_synced;
  logic ack;
  logic accept;

  cqm_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (reg_clk),
    .async_in (done),
    .sync_out (done_synced)
  );

  // idle has request and ack low, busy has request high, acknowledge has ack high
  assign accept = rst_n && req_seen && !request && !ack && !done_synced;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      request  <= 1'b0;
      ack      <= 1'b0;
    end else begin
      req_seen <= reg_req;
      if (accept) begin
        request <= 1'b1;
      end else if (request && done_synced) begin
        request <= 1'b0;
        ack     <= 1'b1;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // the fields stay put while the core side works on them
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      access_wr    <= reg_wr;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata[26:0];
    end
  end

  // the core holds its read data while done is high
  always_ff @(posedge reg_clk) begin
    if (request && done_synced) begin
      reg_rdata <= read_data;
    end
  end

  assign reg_ack = ack & rst_n;

endmodule
