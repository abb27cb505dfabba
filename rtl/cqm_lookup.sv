module cqm_lookup
  import cqm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         issue_valid,
  input  logic [10:0]  issue_flow,
  input  logic [3:0]   issue_count,
  output logic         slot_hold_next,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_op,
  input  logic [10:0]  cfg_addr,
  input  logic [26:0]  cfg_wdata,
  input  logic [13:0]  cfg_flip,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,

  output logic         msg_valid,
  output logic [31:0]  msg_data,

  output logic [3:0]   flow_enable,
  output logic         flow_write,
  output logic [7:0]   flow_address,
  output logic [63:0]  flow_write_data,
  input  logic [255:0] flow_read_data,

  output logic [3:0]   port_enable,
  output logic         port_write,
  output logic [7:0]   port_address,
  output logic [33:0]  port_write_data,
  input  logic [135:0] port_read_data
);

  // cfg input register
  logic        command_valid;
  logic [2:0]  command_op;
  logic [10:0] command_addr;
  logic [26:0] command_wdata;
  logic [13:0] command_flip;

  always_ff @(posedge clk) begin
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      command_op <= cfg_op;
      command_addr <= cfg_addr;
      command_wdata <= cfg_wdata;
      command_flip <= cfg_flip;
    end
  end

  // command steps
  logic flow_slot;
  logic write_back;
  logic port_slot;
  logic port_access;
  logic counter_access;
  logic flow_slot_next;
  logic port_slot_next;
  logic write_back_next;

  assign flow_slot_next = command_valid & (command_op == OP_FLOW_READ || command_op == OP_FLOW_WRITE);
  assign port_slot_next = command_valid & (command_op == OP_PORT_READ || command_op == OP_PORT_WRITE);
  assign write_back_next = flow_slot & (command_op == OP_FLOW_WRITE);

  // the coalescing buffer registers its issue from this, so the issue is low
  // in every cycle in which a step register holds the S9 slot
  assign slot_hold_next = flow_slot_next | port_slot_next | write_back_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flow_slot <= 1'b0;
      write_back <= 1'b0;
      port_slot <= 1'b0;
      port_access <= 1'b0;
      counter_access <= 1'b0;
    end else begin
      flow_slot <= flow_slot_next;
      write_back <= write_back_next;
      port_slot <= port_slot_next;
      port_access <= port_slot;
      counter_access <= command_valid & (command_op == OP_COUNTER_READ || command_op == OP_COUNTER_CLEAR);
    end
  end

  // codewords for table writes
  logic [31:0] flow_code_new;
  logic [33:0] port_code_new;

  assign flow_code_new = flow_encode(command_wdata[25:0]) ^ flow_flips(command_flip);
  assign port_code_new = port_encode(command_wdata) ^ port_flips(command_flip);

  // S9 flow-table access
  logic        flow_command;
  logic        lookup9;
  logic        flow_read9;
  logic        half;
  logic [7:0]  read_half9;
  logic [3:0]  credits9;
  logic [31:0] neighbour_code;

  assign flow_command = flow_slot | write_back;
  assign flow_write = write_back;
  assign flow_address = flow_command ? command_addr[8:1] : issue_flow[8:1];

  always_comb begin
    for (int macro = 0; macro < 4; macro++)
      flow_enable[macro] = (issue_valid & (issue_flow[10:9] == 2'(macro))) | (flow_command & (command_addr[10:9] == 2'(macro)));
  end

  // the neighbour codeword goes back exactly as read, errors included
  assign flow_write_data = command_addr[0] ? {flow_code_new, neighbour_code} : {neighbour_code, flow_code_new};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup9 <= 1'b0;
      flow_read9 <= 1'b0;
      read_half9 <= '0;
    end else begin
      lookup9 <= issue_valid;
      flow_read9 <= flow_slot & (command_op == OP_FLOW_READ);
      for (int macro = 0; macro < 4; macro++) begin
        read_half9[2*macro] <= flow_enable[macro] & ~flow_write & ~half;
        read_half9[2*macro+1] <= flow_enable[macro] & ~flow_write & half;
      end
    end
  end

  assign half = flow_command ? command_addr[0] : issue_flow[0];

  always_ff @(posedge clk) begin
    credits9 <= issue_count;
  end

  // S10 flow entry and port-table access
  logic [31:0] flow_code;
  flow_check_t flow_entry;
  logic        lookup10;
  logic        port_read10;
  logic [3:0]  read_macro10;
  logic [7:0]  offset10;
  logic [3:0]  worth10;
  logic [3:0]  credits10;
  logic        flow_fixed10;
  logic        flow_bad10;

  always_comb begin
    flow_code = '0;
    neighbour_code = '0;
    for (int macro = 0; macro < 4; macro++) begin
      flow_code = flow_code | ({32{read_half9[2*macro]}} & flow_read_data[64*macro +: 32]);
      flow_code = flow_code | ({32{read_half9[2*macro+1]}} & flow_read_data[64*macro+32 +: 32]);
      neighbour_code = neighbour_code | ({32{read_half9[2*macro]}} & flow_read_data[64*macro+32 +: 32]);
      neighbour_code = neighbour_code | ({32{read_half9[2*macro+1]}} & flow_read_data[64*macro +: 32]);
    end
  end

  assign flow_entry = flow_decode(flow_code);

  assign port_write = port_access & (command_op == OP_PORT_WRITE);
  assign port_address = port_access ? command_addr[7:0] : flow_entry.data[7:0];
  assign port_write_data = port_code_new;

  always_comb begin
    for (int macro = 0; macro < 4; macro++)
      port_enable[macro] = (lookup9 & (flow_entry.data[9:8] == 2'(macro))) | (port_access & (command_addr[9:8] == 2'(macro)));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup10 <= 1'b0;
      port_read10 <= 1'b0;
      read_macro10 <= '0;
    end else begin
      lookup10 <= lookup9;
      port_read10 <= port_access & (command_op == OP_PORT_READ);
      read_macro10 <= port_enable & {4{~port_write}};
    end
  end

  always_ff @(posedge clk) begin
    offset10 <= flow_entry.data[17:10];
    worth10 <= flow_entry.data[21:18];
    credits10 <= credits9;
    flow_fixed10 <= flow_entry.corrected;
    flow_bad10 <= flow_entry.uncorrectable;
  end

  // S11 port word and flow fields
  logic        lookup11;
  logic        port_read11;
  logic [33:0] port_word;
  logic [33:0] port_word11;
  logic [7:0]  offset11;
  logic [3:0]  worth11;
  logic [3:0]  credits11;
  logic        flow_fixed11;
  logic        flow_bad11;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup11 <= 1'b0;
      port_read11 <= 1'b0;
    end else begin
      lookup11 <= lookup10;
      port_read11 <= port_read10;
    end
  end

  always_comb begin
    port_word = '0;
    for (int macro = 0; macro < 4; macro++)
      port_word = port_word | ({34{read_macro10[macro]}} & port_read_data[34*macro +: 34]);
  end

  always_ff @(posedge clk) begin
    port_word11 <= port_word;
    offset11 <= offset10;
    worth11 <= worth10;
    credits11 <= credits10;
    flow_fixed11 <= flow_fixed10;
    flow_bad11 <= flow_bad10;
  end

  // S12 port entry and message
  port_check_t port_entry;
  logic [3:0]  count_event;

  assign port_entry = port_decode(port_word11);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_valid <= 1'b0;
      count_event <= '0;
    end else begin
      msg_valid <= lookup11 & ~flow_bad11 & ~port_entry.uncorrectable;
      count_event[0] <= lookup11 & flow_fixed11;
      count_event[1] <= lookup11 & flow_bad11;
      count_event[2] <= lookup11 & ~flow_bad11 & port_entry.corrected;
      count_event[3] <= lookup11 & ~flow_bad11 & port_entry.uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    msg_data <= compose_message(port_entry.data[23:0], offset11, worth11, credits11);
  end

  // ECC counters
  logic        counter_clear;
  logic [63:0] counters;
  logic [15:0] counter_value;

  assign counter_clear = counter_access & (command_op == OP_COUNTER_CLEAR);

  cqm_ecc_counters u_ecc_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .increment    (count_event),
    .clear        (counter_clear),
    .clear_select (command_addr[1:0]),
    .counters     (counters)
  );

  assign counter_value = counters[16*command_addr[1:0] +: 16];

  // command result
  logic        done_next;
  logic [31:0] rdata_next;

  always_comb begin
    done_next = flow_read9 | write_back | port_write | port_read11 | counter_access;
    rdata_next = '0;
    if (flow_read9)
      rdata_next = {flow_entry.corrected, flow_entry.uncorrectable, 4'd0, flow_entry.data};
    if (port_read11)
      rdata_next = {port_entry.corrected, port_entry.uncorrectable, 3'd0, port_entry.data};
    if (counter_access && command_op == OP_COUNTER_READ)
      rdata_next = {16'd0, counter_value};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      cfg_done <= 1'b0;
    else
      cfg_done <= done_next;
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= rdata_next;
  end

endmodule
