// Proof harness: the bank's lookup never takes issue_flow or issue_count from a cycle in
// which issue_valid is low. Two copies of the lookup see the same inputs, except that the
// second copy has its own issue flow and count, which are held equal to the first copy's
// only while issue_valid is high. The outputs must then agree as in port_read_select.sv:
// every output in every cycle, except msg_data while msg_valid is low and a table's
// address and write data in cycles in which the table takes none of them. The table read
// data are shared, which is sound because the two are asserted to enable, address and
// write the tables alike. Both lookups power up in the same state, as the two banks
// compared do. This is the second half of the proof on the coalescing buffer's entry 5
// (coalesce_entry.sv).
module lookup_gate
  import cqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_request,
  input  logic [10:0]  issue_flow,
  input  logic [3:0]   issue_count,
  input  logic [10:0]  other_issue_flow,
  input  logic [3:0]   other_issue_count,
  input  logic         cfg_valid,
  input  logic [2:0]   cfg_op,
  input  logic [10:0]  cfg_addr,
  input  logic [26:0]  cfg_wdata,
  input  logic [13:0]  cfg_flip,
  input  logic [255:0] flow_read_data,
  input  logic [135:0] port_read_data
);

  // issue register of the coalescing buffer
  logic issue_valid;
  logic slot_hold_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_request & ~slot_hold_next;
  end

  // issue data shared only while valid
  always_comb
    if (issue_valid)
      assume (other_issue_flow == issue_flow && other_issue_count == issue_count);

  logic        design_hold;
  logic        design_done;
  logic [31:0] design_rdata;
  logic        design_msg_valid;
  logic [31:0] design_msg_data;
  logic [3:0]  design_flow_enable;
  logic        design_flow_write;
  logic [7:0]  design_flow_address;
  logic [63:0] design_flow_write_data;
  logic [3:0]  design_port_enable;
  logic        design_port_write;
  logic [7:0]  design_port_address;
  logic [33:0] design_port_write_data;

  cqm_lookup u_design (
    .clk             (clk),
    .reset_n         (rst_n),
    .issue_valid     (issue_valid),
    .issue_flow      (issue_flow),
    .issue_count     (issue_count),
    .slot_hold_next  (design_hold),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_flip        (cfg_flip),
    .cfg_done        (design_done),
    .cfg_rdata       (design_rdata),
    .msg_valid       (design_msg_valid),
    .msg_data        (design_msg_data),
    .flow_enable     (design_flow_enable),
    .flow_write      (design_flow_write),
    .flow_address    (design_flow_address),
    .flow_write_data (design_flow_write_data),
    .flow_read_data  (flow_read_data),
    .port_enable     (design_port_enable),
    .port_write      (design_port_write),
    .port_address    (design_port_address),
    .port_write_data (design_port_write_data),
    .port_read_data  (port_read_data)
  );

  assign slot_hold_next = design_hold;

  logic        other_hold;
  logic        other_done;
  logic [31:0] other_rdata;
  logic        other_msg_valid;
  logic [31:0] other_msg_data;
  logic [3:0]  other_flow_enable;
  logic        other_flow_write;
  logic [7:0]  other_flow_address;
  logic [63:0] other_flow_write_data;
  logic [3:0]  other_port_enable;
  logic        other_port_write;
  logic [7:0]  other_port_address;
  logic [33:0] other_port_write_data;

  cqm_lookup u_other (
    .clk             (clk),
    .reset_n         (rst_n),
    .issue_valid     (issue_valid),
    .issue_flow      (other_issue_flow),
    .issue_count     (other_issue_count),
    .slot_hold_next  (other_hold),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_flip        (cfg_flip),
    .cfg_done        (other_done),
    .cfg_rdata       (other_rdata),
    .msg_valid       (other_msg_valid),
    .msg_data        (other_msg_data),
    .flow_enable     (other_flow_enable),
    .flow_write      (other_flow_write),
    .flow_address    (other_flow_address),
    .flow_write_data (other_flow_write_data),
    .flow_read_data  (flow_read_data),
    .port_enable     (other_port_enable),
    .port_write      (other_port_write),
    .port_address    (other_port_address),
    .port_write_data (other_port_write_data),
    .port_read_data  (port_read_data)
  );

  // judged from the first reset edge
  logic started;

  initial started = 1'b0;
  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // both lookups power up in the same state
  always_comb
    if (!started) begin
      assume (u_other.command_valid == u_design.command_valid);
      assume (u_other.command_op == u_design.command_op);
      assume (u_other.command_addr == u_design.command_addr);
      assume (u_other.command_wdata == u_design.command_wdata);
      assume (u_other.command_flip == u_design.command_flip);
      assume (u_other.flow_slot == u_design.flow_slot);
      assume (u_other.write_back == u_design.write_back);
      assume (u_other.port_slot == u_design.port_slot);
      assume (u_other.port_access == u_design.port_access);
      assume (u_other.counter_access == u_design.counter_access);
      assume (u_other.lookup9 == u_design.lookup9);
      assume (u_other.flow_read9 == u_design.flow_read9);
      assume (u_other.read_half9 == u_design.read_half9);
      assume (u_other.lookup10 == u_design.lookup10);
      assume (u_other.port_read10 == u_design.port_read10);
      assume (u_other.read_macro10 == u_design.read_macro10);
      assume (u_other.offset10 == u_design.offset10);
      assume (u_other.worth10 == u_design.worth10);
      assume (u_other.flow_fixed10 == u_design.flow_fixed10);
      assume (u_other.flow_bad10 == u_design.flow_bad10);
      assume (u_other.lookup11 == u_design.lookup11);
      assume (u_other.port_read11 == u_design.port_read11);
      assume (u_other.port_word11 == u_design.port_word11);
      assume (u_other.offset11 == u_design.offset11);
      assume (u_other.worth11 == u_design.worth11);
      assume (u_other.flow_fixed11 == u_design.flow_fixed11);
      assume (u_other.flow_bad11 == u_design.flow_bad11);
      assume (u_other.msg_valid == u_design.msg_valid);
      assume (u_other.count_event == u_design.count_event);
      assume (u_other.counters == u_design.counters);
      assume (u_other.cfg_done == u_design.cfg_done);
      assume (u_other.cfg_rdata == u_design.cfg_rdata);
      assume (u_other.credits9 == u_design.credits9);
      assume (u_other.credits10 == u_design.credits10);
      assume (u_other.credits11 == u_design.credits11);
      assume (u_other.msg_data == u_design.msg_data);
    end

  always_comb
    if (started) begin
      assert (other_hold == design_hold);
      assert (other_done == design_done);
      assert (other_rdata == design_rdata);
      assert (other_msg_valid == design_msg_valid);
      assert (!design_msg_valid || other_msg_data == design_msg_data);
      flow_enable_equal: assert (other_flow_enable == design_flow_enable);
      assert (other_flow_write == design_flow_write);
      assert (design_flow_enable == '0 || other_flow_address == design_flow_address);
      assert (!design_flow_write || other_flow_write_data == design_flow_write_data);
      assert (other_port_enable == design_port_enable);
      assert (other_port_write == design_port_write);
      assert (design_port_enable == '0 || other_port_address == design_port_address);
      assert (!design_port_write || other_port_write_data == design_port_write_data);
    end

  // Induction aid, proved with the rest: the copies hold the same state, except the issue
  // count in a stage that carries no lookup, and msg_data while msg_valid is low.
  always_comb
    if (started) begin
      assert (u_other.command_valid == u_design.command_valid);
      assert (u_other.command_op == u_design.command_op);
      assert (u_other.command_addr == u_design.command_addr);
      assert (u_other.command_wdata == u_design.command_wdata);
      assert (u_other.command_flip == u_design.command_flip);
      assert (u_other.flow_slot == u_design.flow_slot);
      assert (u_other.write_back == u_design.write_back);
      assert (u_other.port_slot == u_design.port_slot);
      assert (u_other.port_access == u_design.port_access);
      assert (u_other.counter_access == u_design.counter_access);
      assert (u_other.lookup9 == u_design.lookup9);
      assert (u_other.flow_read9 == u_design.flow_read9);
      assert (u_other.read_half9 == u_design.read_half9);
      assert (u_other.lookup10 == u_design.lookup10);
      assert (u_other.port_read10 == u_design.port_read10);
      assert (u_other.read_macro10 == u_design.read_macro10);
      assert (u_other.offset10 == u_design.offset10);
      assert (u_other.worth10 == u_design.worth10);
      assert (u_other.flow_fixed10 == u_design.flow_fixed10);
      assert (u_other.flow_bad10 == u_design.flow_bad10);
      assert (u_other.lookup11 == u_design.lookup11);
      assert (u_other.port_read11 == u_design.port_read11);
      assert (u_other.port_word11 == u_design.port_word11);
      assert (u_other.offset11 == u_design.offset11);
      assert (u_other.worth11 == u_design.worth11);
      assert (u_other.flow_fixed11 == u_design.flow_fixed11);
      assert (u_other.flow_bad11 == u_design.flow_bad11);
      assert (u_other.msg_valid == u_design.msg_valid);
      assert (u_other.count_event == u_design.count_event);
      assert (u_other.counters == u_design.counters);
      assert (u_other.cfg_done == u_design.cfg_done);
      assert (u_other.cfg_rdata == u_design.cfg_rdata);
      assert (!u_design.lookup9 || u_other.credits9 == u_design.credits9);
      assert (!u_design.lookup10 || u_other.credits10 == u_design.credits10);
      assert (!u_design.lookup11 || u_other.credits11 == u_design.credits11);
      assert (!u_design.msg_valid || u_other.msg_data == u_design.msg_data);
    end

  // the proof is not empty: a message is reachable, and so is a msg_data that the free
  // issue data change while msg_valid is low
  always_comb begin
    cover (started && design_msg_valid);
    cover (started && !design_msg_valid && other_msg_data != design_msg_data);
  end

endmodule
