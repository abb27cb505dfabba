module cqm_bank #(
  parameter int CB_DEPTH = 46
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  crd_valid,
  input  logic [43:0] crd_flow,
  input  logic [7:0]  crd_count,
  output logic [2:0]  crd_token,
  output logic        msg_valid,
  output logic [31:0] msg_data,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_op,
  input  logic [10:0] cfg_addr,
  input  logic [26:0] cfg_wdata,
  input  logic [13:0] cfg_flip,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // the chains are stitched after placement
  assign scan_out = '0;

  // bank reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input buffer and coalescing buffer
  logic [3:0]  group_valid;
  logic [43:0] group_flow;
  logic [7:0]  group_count;
  logic        advance;
  logic        slot_hold_next;
  logic        issue_valid;
  logic [10:0] issue_flow;
  logic [3:0]  issue_count;

  cqm_bank_input u_input (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .crd_valid   (crd_valid),
    .crd_flow    (crd_flow),
    .crd_count   (crd_count),
    .advance     (advance),
    .group_valid (group_valid),
    .group_flow  (group_flow),
    .group_count (group_count),
    .crd_token   (crd_token)
  );

  cqm_coalesce #(
    .CB_DEPTH (CB_DEPTH)
  ) u_coalesce (
    .clk            (clk),
    .reset_n        (reset_n),
    .group_valid    (group_valid),
    .group_flow     (group_flow),
    .group_count    (group_count),
    .advance        (advance),
    .slot_hold_next (slot_hold_next),
    .issue_valid    (issue_valid),
    .issue_flow     (issue_flow),
    .issue_count    (issue_count)
  );

  // lookup pipeline and tables
  logic [3:0]   flow_enable;
  logic         flow_write;
  logic [7:0]   flow_address;
  logic [63:0]  flow_write_data;
  logic [255:0] flow_read_data;
  logic [3:0]   port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [33:0]  port_write_data;
  logic [135:0] port_read_data;

  cqm_lookup u_lookup (
    .clk             (clk),
    .reset_n         (reset_n),
    .issue_valid     (issue_valid),
    .issue_flow      (issue_flow),
    .issue_count     (issue_count),
    .slot_hold_next  (slot_hold_next),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_flip        (cfg_flip),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata),
    .msg_valid       (msg_valid),
    .msg_data        (msg_data),
    .flow_enable     (flow_enable),
    .flow_write      (flow_write),
    .flow_address    (flow_address),
    .flow_write_data (flow_write_data),
    .flow_read_data  (flow_read_data),
    .port_enable     (port_enable),
    .port_write      (port_write),
    .port_address    (port_address),
    .port_write_data (port_write_data),
    .port_read_data  (port_read_data)
  );

  cqm_flow_ram u_flow_ram (
    .clk        (clk),
    .enable     (flow_enable),
    .write      (flow_write),
    .address    (flow_address),
    .write_data (flow_write_data),
    .read_data  (flow_read_data)
  );

  cqm_port_ram u_port_ram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .read_data  (port_read_data)
  );

endmodule
