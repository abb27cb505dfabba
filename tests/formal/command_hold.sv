// Proof harness: the command data that a bank's lookup writes into its tables are the
// same whether the lookup's command-data register loads in the cycle of cfg_valid (the
// design) or in every cycle without it (the inverted load condition). The register
// block, the top's two command stages and one bank's lookup are the RTL; the two
// registers beside them copy the lookup's command_wdata register, once as written and
// once with the load condition inverted. command_wdata reaches only the table write data
// (flow_code_new and port_code_new), which a table takes only when flow_write or
// port_write is high, so equal copies in those cycles mean equal table contents.
// The bank's cfg_done returns through the top's two response stages, as in cqm_top; the
// other seven banks' cfg_done and all read data are free inputs. One reset serves all:
// the top's core reset and a bank's reset are each two registers behind the
// synchronizer. Every other input is free, the register port's fields too, which may
// change while a request is high. The spoilt input (make formal-command-hold-bad) is a
// register block whose command fields load in every cycle in which the synchronized
// request is high, not only at the start of an access: the proof must then fail.
module command_hold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         access_wr,
  input  logic [15:0]  access_addr,
  input  logic [26:0]  access_wdata,
  input  logic [7:0]   cfg_done_in,
  input  logic [255:0] cfg_rdata_in,
  input  logic         issue_valid,
  input  logic [10:0]  issue_flow,
  input  logic [3:0]   issue_count,
  input  logic [255:0] flow_read_data,
  input  logic [135:0] port_read_data
);

  logic        done;
  logic [31:0] read_data;
  logic [7:0]  cfg_valid;
  logic [2:0]  cfg_op;
  logic [10:0] cfg_addr;
  logic [26:0] cfg_wdata;
  logic [13:0] cfg_flip;
  logic [7:0]  reg_cfg_done;

  cqm_reg_block u_reg_block (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .access_wr    (access_wr),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .done         (done),
    .read_data    (read_data),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_flip     (cfg_flip),
    .cfg_done     (reg_cfg_done),
    .cfg_rdata    (cfg_rdata_in)
  );

  // the top's command stages for one bank, as in cqm_top
  logic [55:0] command_1;
  logic [55:0] command_2;

  cqm_pipe #(.WIDTH (56), .RESET_WIDTH (1)) u_command_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_flip, cfg_wdata, cfg_addr, cfg_op, cfg_valid[6]}),
    .q     (command_1)
  );

  cqm_pipe #(.WIDTH (56), .RESET_WIDTH (1)) u_command_2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_1),
    .q     (command_2)
  );

  logic        bank_cfg_valid;
  logic [2:0]  bank_cfg_op;
  logic [10:0] bank_cfg_addr;
  logic [26:0] bank_cfg_wdata;
  logic [13:0] bank_cfg_flip;

  assign bank_cfg_valid = command_2[0];
  assign bank_cfg_op    = command_2[3:1];
  assign bank_cfg_addr  = command_2[14:4];
  assign bank_cfg_wdata = command_2[41:15];
  assign bank_cfg_flip  = command_2[55:42];

  logic         slot_hold_next;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         msg_valid;
  logic [31:0]  msg_data;
  logic [3:0]   flow_enable;
  logic         flow_write;
  logic [7:0]   flow_address;
  logic [63:0]  flow_write_data;
  logic [3:0]   port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [33:0]  port_write_data;

  cqm_lookup u_lookup (
    .clk             (clk),
    .reset_n         (rst_n),
    .issue_valid     (issue_valid),
    .issue_flow      (issue_flow),
    .issue_count     (issue_count),
    .slot_hold_next  (slot_hold_next),
    .cfg_valid       (bank_cfg_valid),
    .cfg_op          (bank_cfg_op),
    .cfg_addr        (bank_cfg_addr),
    .cfg_wdata       (bank_cfg_wdata),
    .cfg_flip        (bank_cfg_flip),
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

  // the bank's done back through the top's response stages
  logic response_1;
  logic response_2;

  cqm_pipe #(.WIDTH (1), .RESET_WIDTH (1)) u_response_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_done),
    .q     (response_1)
  );

  cqm_pipe #(.WIDTH (1), .RESET_WIDTH (1)) u_response_2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (response_1),
    .q     (response_2)
  );

  assign reg_cfg_done = {cfg_done_in[7], response_2, cfg_done_in[5:0]};

  // copies of the lookup's command_wdata register
  logic [26:0] wdata_design;
  logic [26:0] wdata_inverted;

  always_ff @(posedge clk) begin
    if (bank_cfg_valid)
      wdata_design <= bank_cfg_wdata;
    if (!bank_cfg_valid)
      wdata_inverted <= bank_cfg_wdata;
  end

  // judged from the first edge after a reset
  logic started;
  initial started = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  always_comb
    if (started && (flow_write || port_write))
      assert (wdata_inverted == wdata_design);

  // Induction aid, proved with the rest: a command for the bank is one token that moves
  // from the register block through the command stages, the lookup's steps and the
  // response stages, so exactly one token is in flight while the register block waits for
  // the bank and none otherwise. Without it, induction starts from states with a stray
  // done in flight, which no reset leads to.
  logic [4:0] tokens;

  assign tokens = 5'(cfg_valid[6]) + 5'(command_1[0]) + 5'(command_2[0])
                + 5'(u_lookup.command_valid) + 5'(u_lookup.flow_slot) + 5'(u_lookup.write_back)
                + 5'(u_lookup.flow_read9) + 5'(u_lookup.port_slot) + 5'(u_lookup.port_access)
                + 5'(u_lookup.port_read10) + 5'(u_lookup.port_read11) + 5'(u_lookup.counter_access)
                + 5'(cfg_done) + 5'(response_1) + 5'(response_2);

  always_comb
    if (started)
      assert (tokens == ((u_reg_block.busy && u_reg_block.pending[6]) ? 5'd1 : 5'd0));

  // the proof is not empty: a flow write and a port write are reachable
  always_comb begin
    cover (started && flow_write);
    cover (started && port_write);
  end

endmodule
