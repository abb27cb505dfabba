module cqm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [7:0]   crd_valid,
  input  logic [127:0] crd_data,
  output logic [7:0]   crd_ready,

  output logic [7:0]   msg_valid,
  output logic [255:0] msg_data,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [36:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]  scan_out
);

  logic         core_rst_n;
  logic [7:0]   bank_rst_n;
  logic         open;
  logic         reg_side_rst_n;

  logic [63:0]  head_valid;
  logic [831:0] head_data;
  logic [63:0]  pop;

  logic         request;
  logic         access_wr;
  logic [15:0]  access_addr;
  logic [26:0]  access_wdata;
  logic         done;
  logic [31:0]  read_data;

  logic [7:0]   cfg_valid;
  logic [2:0]   cfg_op;
  logic [10:0]  cfg_addr;
  logic [26:0]  cfg_wdata;
  logic [13:0]  cfg_flip;
  logic [7:0]   cfg_done;
  logic [255:0] cfg_rdata;

  logic [31:0]  bank_crd_valid;
  logic [351:0] bank_crd_flow;
  logic [63:0]  bank_crd_count;
  logic [23:0]  bank_token;
  logic [7:0]   bank_msg_valid;
  logic [255:0] bank_msg_data;
  logic [7:0]   bank_cfg_valid;
  logic [23:0]  bank_cfg_op;
  logic [87:0]  bank_cfg_addr;
  logic [215:0] bank_cfg_wdata;
  logic [111:0] bank_cfg_flip;
  logic [7:0]   bank_cfg_done;
  logic [255:0] bank_cfg_rdata;

  logic [7:0]   egress_valid;

  // resets
  cqm_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .bank_rst_n     (bank_rst_n),
    .open           (open),
    .reg_side_rst_n (reg_side_rst_n)
  );

  // s1, s2: lane registers and lane fifos
  cqm_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .open       (open),
    .scan_en    (scan_en),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .crd_ready  (crd_ready),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // concentrator and spine of each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0]  slot_valid;
    logic [43:0] slot_flow;
    logic [7:0]  slot_count;
    logic [55:0] credit_s4;
    logic [55:0] credit_s5;
    logic [2:0]  token_return_1;
    logic [2:0]  token_return_2;
    logic [32:0] message_s13;
    logic [32:0] message_s14;
    logic [55:0] command_1;
    logic [55:0] command_2;
    logic [29:0] response_1;
    logic [29:0] response_2;

    // s3
    cqm_concentrator u_concentrator (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .head_valid   (head_valid[8*b +: 8]),
      .head_data    (head_data[104*b +: 104]),
      .pop          (pop[8*b +: 8]),
      .token_return (token_return_2),
      .slot_valid   (slot_valid),
      .slot_flow    (slot_flow),
      .slot_count   (slot_count)
    );

    // s4, s5: credit spine
    cqm_pipe #(
      .WIDTH       (56),
      .RESET_WIDTH (4)
    ) u_credit_s4 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({slot_count, slot_flow, slot_valid}),
      .q     (credit_s4)
    );

    cqm_pipe #(
      .WIDTH       (56),
      .RESET_WIDTH (4)
    ) u_credit_s5 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (credit_s4),
      .q     (credit_s5)
    );

    assign bank_crd_valid[4*b +: 4]  = credit_s5[3:0];
    assign bank_crd_flow[44*b +: 44] = credit_s5[47:4];
    assign bank_crd_count[8*b +: 8]  = credit_s5[55:48];

    // token return
    cqm_pipe #(
      .WIDTH       (3),
      .RESET_WIDTH (3)
    ) u_token_return_1 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (bank_token[3*b +: 3]),
      .q     (token_return_1)
    );

    cqm_pipe #(
      .WIDTH       (3),
      .RESET_WIDTH (3)
    ) u_token_return_2 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (token_return_1),
      .q     (token_return_2)
    );

    // s13, s14: message spine and egress
    cqm_pipe #(
      .WIDTH       (33),
      .RESET_WIDTH (1)
    ) u_message_s13 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({bank_msg_data[32*b +: 32], bank_msg_valid[b]}),
      .q     (message_s13)
    );

    cqm_pipe #(
      .WIDTH       (33),
      .RESET_WIDTH (1)
    ) u_message_s14 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (message_s13),
      .q     (message_s14)
    );

    assign egress_valid[b]      = message_s14[0];
    assign msg_data[32*b +: 32] = message_s14[32:1];

    // register commands out
    cqm_pipe #(
      .WIDTH       (56),
      .RESET_WIDTH (1)
    ) u_command_1 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({cfg_flip, cfg_wdata, cfg_addr, cfg_op, cfg_valid[b]}),
      .q     (command_1)
    );

    cqm_pipe #(
      .WIDTH       (56),
      .RESET_WIDTH (1)
    ) u_command_2 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (command_1),
      .q     (command_2)
    );

    assign bank_cfg_valid[b]          = command_2[0];
    assign bank_cfg_op[3*b +: 3]      = command_2[3:1];
    assign bank_cfg_addr[11*b +: 11]  = command_2[14:4];
    assign bank_cfg_wdata[27*b +: 27] = command_2[41:15];
    assign bank_cfg_flip[14*b +: 14]  = command_2[55:42];

    // Register responses back. Read-data bits 27 to 29 carry no field of either table and
    // read as 0, so they are not carried; the bank's timing view gives them no arc.
    cqm_pipe #(
      .WIDTH       (30),
      .RESET_WIDTH (1)
    ) u_response_1 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({bank_cfg_rdata[32*b+30 +: 2], bank_cfg_rdata[32*b +: 27], bank_cfg_done[b]}),
      .q     (response_1)
    );

    cqm_pipe #(
      .WIDTH       (30),
      .RESET_WIDTH (1)
    ) u_response_2 (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (response_1),
      .q     (response_2)
    );

    assign cfg_done[b]           = response_2[0];
    assign cfg_rdata[32*b +: 32] = {response_2[29:28], 3'd0, response_2[27:1]};
  end

  assign msg_valid = egress_valid & {8{open}};

  // register port and register block
  cqm_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .rst_n        (reg_side_rst_n),
    .reg_req      (reg_req),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_wr    (access_wr),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .done         (done),
    .read_data    (read_data)
  );

  cqm_reg_block u_reg_block (
    .clk          (clk),
    .rst_n        (core_rst_n),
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
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
  );

  // banks
  cqm_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n[0]),
    .crd_valid (bank_crd_valid[3:0]),
    .crd_flow  (bank_crd_flow[43:0]),
    .crd_count (bank_crd_count[7:0]),
    .crd_token (bank_token[2:0]),
    .msg_valid (bank_msg_valid[0]),
    .msg_data  (bank_msg_data[31:0]),
    .cfg_valid (bank_cfg_valid[0]),
    .cfg_op    (bank_cfg_op[2:0]),
    .cfg_addr  (bank_cfg_addr[10:0]),
    .cfg_wdata (bank_cfg_wdata[26:0]),
    .cfg_flip  (bank_cfg_flip[13:0]),
    .cfg_done  (bank_cfg_done[0]),
    .cfg_rdata (bank_cfg_rdata[31:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8:5]),
    .scan_out  (scan_out[8:5])
  );

  cqm_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n[1]),
    .crd_valid (bank_crd_valid[7:4]),
    .crd_flow  (bank_crd_flow[87:44]),
    .crd_count (bank_crd_count[15:8]),
    .crd_token (bank_token[5:3]),
    .msg_valid (bank_msg_valid[1]),
    .msg_data  (bank_msg_data[63:32]),
    .cfg_valid (bank_cfg_valid[1]),
    .cfg_op    (bank_cfg_op[5:3]),
    .cfg_addr  (bank_cfg_addr[21:11]),
    .cfg_wdata (bank_cfg_wdata[53:27]),
    .cfg_flip  (bank_cfg_flip[27:14]),
    .cfg_done  (bank_cfg_done[1]),
    .cfg_rdata (bank_cfg_rdata[63:32]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[12:9]),
    .scan_out  (scan_out[12:9])
  );

  cqm_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n[2]),
    .crd_valid (bank_crd_valid[11:8]),
    .crd_flow  (bank_crd_flow[131:88]),
    .crd_count (bank_crd_count[23:16]),
    .crd_token (bank_token[8:6]),
    .msg_valid (bank_msg_valid[2]),
    .msg_data  (bank_msg_data[95:64]),
    .cfg_valid (bank_cfg_valid[2]),
    .cfg_op    (bank_cfg_op[8:6]),
    .cfg_addr  (bank_cfg_addr[32:22]),
    .cfg_wdata (bank_cfg_wdata[80:54]),
    .cfg_flip  (bank_cfg_flip[41:28]),
    .cfg_done  (bank_cfg_done[2]),
    .cfg_rdata (bank_cfg_rdata[95:64]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16:13]),
    .scan_out  (scan_out[16:13])
  );

  cqm_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n[3]),
    .crd_valid (bank_crd_valid[15:12]),
    .crd_flow  (bank_crd_flow[175:132]),
    .crd_count (bank_crd_count[31:24]),
    .crd_token (bank_token[11:9]),
    .msg_valid (bank_msg_valid[3]),
    .msg_data  (bank_msg_data[127:96]),
    .cfg_valid (bank_cfg_valid[3]),
    .cfg_op    (bank_cfg_op[11:9]),
    .cfg_addr  (bank_cfg_addr[43:33]),
    .cfg_wdata (bank_cfg_wdata[107:81]),
    .cfg_flip  (bank_cfg_flip[55:42]),
    .cfg_done  (bank_cfg_done[3]),
    .cfg_rdata (bank_cfg_rdata[127:96]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20:17]),
    .scan_out  (scan_out[20:17])
  );

  cqm_bank u_bank4 (
    .clk       (clk),
    .rst_n     (bank_rst_n[4]),
    .crd_valid (bank_crd_valid[19:16]),
    .crd_flow  (bank_crd_flow[219:176]),
    .crd_count (bank_crd_count[39:32]),
    .crd_token (bank_token[14:12]),
    .msg_valid (bank_msg_valid[4]),
    .msg_data  (bank_msg_data[159:128]),
    .cfg_valid (bank_cfg_valid[4]),
    .cfg_op    (bank_cfg_op[14:12]),
    .cfg_addr  (bank_cfg_addr[54:44]),
    .cfg_wdata (bank_cfg_wdata[134:108]),
    .cfg_flip  (bank_cfg_flip[69:56]),
    .cfg_done  (bank_cfg_done[4]),
    .cfg_rdata (bank_cfg_rdata[159:128]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[24:21]),
    .scan_out  (scan_out[24:21])
  );

  cqm_bank u_bank5 (
    .clk       (clk),
    .rst_n     (bank_rst_n[5]),
    .crd_valid (bank_crd_valid[23:20]),
    .crd_flow  (bank_crd_flow[263:220]),
    .crd_count (bank_crd_count[47:40]),
    .crd_token (bank_token[17:15]),
    .msg_valid (bank_msg_valid[5]),
    .msg_data  (bank_msg_data[191:160]),
    .cfg_valid (bank_cfg_valid[5]),
    .cfg_op    (bank_cfg_op[17:15]),
    .cfg_addr  (bank_cfg_addr[65:55]),
    .cfg_wdata (bank_cfg_wdata[161:135]),
    .cfg_flip  (bank_cfg_flip[83:70]),
    .cfg_done  (bank_cfg_done[5]),
    .cfg_rdata (bank_cfg_rdata[191:160]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[28:25]),
    .scan_out  (scan_out[28:25])
  );

  cqm_bank u_bank6 (
    .clk       (clk),
    .rst_n     (bank_rst_n[6]),
    .crd_valid (bank_crd_valid[27:24]),
    .crd_flow  (bank_crd_flow[307:264]),
    .crd_count (bank_crd_count[55:48]),
    .crd_token (bank_token[20:18]),
    .msg_valid (bank_msg_valid[6]),
    .msg_data  (bank_msg_data[223:192]),
    .cfg_valid (bank_cfg_valid[6]),
    .cfg_op    (bank_cfg_op[20:18]),
    .cfg_addr  (bank_cfg_addr[76:66]),
    .cfg_wdata (bank_cfg_wdata[188:162]),
    .cfg_flip  (bank_cfg_flip[97:84]),
    .cfg_done  (bank_cfg_done[6]),
    .cfg_rdata (bank_cfg_rdata[223:192]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[32:29]),
    .scan_out  (scan_out[32:29])
  );

  cqm_bank u_bank7 (
    .clk       (clk),
    .rst_n     (bank_rst_n[7]),
    .crd_valid (bank_crd_valid[31:28]),
    .crd_flow  (bank_crd_flow[351:308]),
    .crd_count (bank_crd_count[63:56]),
    .crd_token (bank_token[23:21]),
    .msg_valid (bank_msg_valid[7]),
    .msg_data  (bank_msg_data[255:224]),
    .cfg_valid (bank_cfg_valid[7]),
    .cfg_op    (bank_cfg_op[23:21]),
    .cfg_addr  (bank_cfg_addr[87:77]),
    .cfg_wdata (bank_cfg_wdata[215:189]),
    .cfg_flip  (bank_cfg_flip[111:98]),
    .cfg_done  (bank_cfg_done[7]),
    .cfg_rdata (bank_cfg_rdata[255:224]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[36:33]),
    .scan_out  (scan_out[36:33])
  );

  // the top's own chains are tied low until stitching
  assign scan_out[4:0] = 5'd0;

endmodule
