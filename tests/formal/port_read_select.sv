// Proof harness: the bank's lookup with its port-table read selection kept open for
// macro 1 during a port-table write (the bank's surviving mutant on 'port_enable &
// {4{~port_write}}') differs from the design only in msg_data while msg_valid is low.
// Both lookups see the same inputs. The table read data are shared, which is sound
// because the two are asserted to enable, address and write the tables alike. The
// issue valid is a register that the slot hold clears, as in the coalescing buffer; the
// issue request, flow and count, the commands and the read data are free inputs. make
// formal-port-read-select builds the mutant from the RTL; make
// formal-port-read-select-bad builds one whose macro 1 selection is open in every cycle,
// which changes valid messages, and the proof must fail on it.
module port_read_select
  import cqm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_request,
  input  logic [10:0]  issue_flow,
  input  logic [3:0]   issue_count,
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

  logic        mutant_hold;
  logic        mutant_done;
  logic [31:0] mutant_rdata;
  logic        mutant_msg_valid;
  logic [31:0] mutant_msg_data;
  logic [3:0]  mutant_flow_enable;
  logic        mutant_flow_write;
  logic [7:0]  mutant_flow_address;
  logic [63:0] mutant_flow_write_data;
  logic [3:0]  mutant_port_enable;
  logic        mutant_port_write;
  logic [7:0]  mutant_port_address;
  logic [33:0] mutant_port_write_data;

  cqm_lookup_mutant u_mutant (
    .clk             (clk),
    .reset_n         (rst_n),
    .issue_valid     (issue_valid),
    .issue_flow      (issue_flow),
    .issue_count     (issue_count),
    .slot_hold_next  (mutant_hold),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_flip        (cfg_flip),
    .cfg_done        (mutant_done),
    .cfg_rdata       (mutant_rdata),
    .msg_valid       (mutant_msg_valid),
    .msg_data        (mutant_msg_data),
    .flow_enable     (mutant_flow_enable),
    .flow_write      (mutant_flow_write),
    .flow_address    (mutant_flow_address),
    .flow_write_data (mutant_flow_write_data),
    .flow_read_data  (flow_read_data),
    .port_enable     (mutant_port_enable),
    .port_write      (mutant_port_write),
    .port_address    (mutant_port_address),
    .port_write_data (mutant_port_write_data),
    .port_read_data  (port_read_data)
  );

  // judged from the second edge in reset, since cfg_rdata, which no reset clears,
  // loads from registers that the first edge clears
  logic [1:0] reset_edges;
  logic       started;

  initial reset_edges = 2'd0;
  always_ff @(posedge clk)
    if (!rst_n && !started)
      reset_edges <= reset_edges + 2'd1;

  assign started = (reset_edges == 2'd2);

  always_comb
    if (!started)
      assume (!rst_n);

  // every output in every cycle, except msg_data while msg_valid is low, and a table's
  // address and write data in cycles in which the table takes none of them
  always_comb
    if (started) begin
      assert (mutant_hold == design_hold);
      assert (mutant_done == design_done);
      assert (mutant_rdata == design_rdata);
      assert (mutant_msg_valid == design_msg_valid);
      assert (!design_msg_valid || mutant_msg_data == design_msg_data);
      assert (mutant_flow_enable == design_flow_enable);
      assert (mutant_flow_write == design_flow_write);
      assert (design_flow_enable == '0 || mutant_flow_address == design_flow_address);
      assert (!design_flow_write || mutant_flow_write_data == design_flow_write_data);
      assert (mutant_port_enable == design_port_enable);
      assert (mutant_port_write == design_port_write);
      assert (design_port_enable == '0 || mutant_port_address == design_port_address);
      assert (!design_port_write || mutant_port_write_data == design_port_write_data);
    end

  // Induction aid, proved with the rest: the two ECC counter sets agree. Without it,
  // induction starts from counters that differ, which a counter read only shows later.
  always_comb
    if (started) begin
      assert (u_mutant.count_event == u_design.count_event);
      assert (u_mutant.counters == u_design.counters);
    end

  // the proof is not empty: a port write to macro 1 is reachable, and so is a msg_data
  // that differs while msg_valid is low once the pipeline has been flushed from reset,
  // since msg_data and the registers behind it start from values that no reset clears
  logic [2:0] age;

  initial age = 3'd0;
  always_ff @(posedge clk)
    if (started && age != 3'd7)
      age <= age + 3'd1;

  always_comb begin
    cover (started && design_port_write && design_port_enable[1]);
    cover (age == 3'd7 && !design_msg_valid && mutant_msg_data != design_msg_data);
  end

endmodule
