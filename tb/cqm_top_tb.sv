module cqm_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cqm_model::*;

  localparam int LATENCY = 14;
  localparam int REG_TIMEOUT = 400;
  localparam int HOT_FLOWS = 96;
  localparam int CB_PLACES = 46;  // CB_DEPTH, the coalescing-buffer depth that the banks are built with

  // the lane ready rule gives a periodic acceptance pattern (six cycles in the hot
  // bank), so throughput is measured over a whole number of such periods
  localparam int WINDOW = 600;

  // register inputs change this long after the reg_clk edge, inside the port's input budget
  localparam real REG_DRIVE_NS = 0.5;

  typedef struct packed {
    bit [13:0] flow;
    bit [1:0]  count;
  } credit_t;

  // clocks, resets and ports

  real  period_ns = 0.941;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [7:0]   crd_valid = '0;
  logic [127:0] crd_data = '0;
  logic [7:0]   crd_ready;
  logic [7:0]   msg_valid;
  logic [255:0] msg_data;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  logic [36:0]  scan_out;

  cqm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .crd_valid (crd_valid),
    .crd_data  (crd_data),
    .crd_ready (crd_ready),
    .msg_valid (msg_valid),
    .msg_data  (msg_data),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // the register clock keeps a phase that no multiple of the core period matches
  initial begin
    int  period_ps;
    int  high_ps;
    real low_ns;
    real high_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    high_ns = real'(high_ps) / 1000.0;
    low_ns = real'(period_ps - high_ps) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.737;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // failure and watchdog

  bit    failed = 1'b0;
  string test_name = "workload";
  int unsigned cycle = 0;

  task automatic fail(string text);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, %0t)", text, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  task automatic pass();
    if (failed)
      return;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #200us;
    fail("watchdog: run did not finish");
  end

  // models

  cqm_tables tables = new();
  cqm_ledger ledger = new();

  // credit lanes

  credit_t     lane_queue [8][$];
  int          lane_percent [8];
  int unsigned lane_accepts [8];
  int unsigned lane_stalls [8];
  int unsigned bank_accepts [8];
  int unsigned bank_messages [8];
  int unsigned last_accept_cycle [8];
  int unsigned last_msg_cycle [8];
  int unsigned transfers = 0;
  int unsigned window_start = 0;
  int unsigned window_end = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;
  int unsigned window_lane_first [8];
  int unsigned window_lane_last [8];

  // with at most one credit a cycle for each bank and nothing held, every credit is
  // its own message, exactly LATENCY cycles after it was accepted
  typedef struct {
    int unsigned cycle;
    flow_id_t    flow;
    int          count;
  } sent_t;

  bit          exact_latency = 1'b0;
  sent_t       sent [8][$];

  // while recording, the flow and credits of every message of each bank in order
  bit          record_messages = 1'b0;
  flow_id_t    message_flows [8][$];
  int          message_units [flow_id_t][$];

  // while every flow is sent at most once, its message keeps the order of its lane
  bit          lane_order = 1'b0;
  flow_id_t    lane_flows [8][$];
  int          flow_lane [flow_id_t];

  bit          monitor_on = 1'b0;
  int          core_release_edges = 0;
  int          core_resets = 0;
  bit          ack_forbidden = 1'b0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      lane_percent[k] = 100;
      lane_accepts[k] = 0;
      lane_stalls[k] = 0;
      bank_accepts[k] = 0;
      bank_messages[k] = 0;
      last_accept_cycle[k] = 0;
      last_msg_cycle[k] = 0;
    end
  end

  function automatic bit lane_offers(int lane);
    if (lane_queue[lane].size() == 0)
      return 1'b0;
    if (lane_percent[lane] >= 100)
      return 1'b1;
    return $urandom_range(99) < lane_percent[lane];
  endfunction

  task automatic accept_credit(int lane, credit_t credit);
    int bank;

    transfers++;
    lane_accepts[lane]++;
    if (credit.count == 0)
      return;
    bank = int'(credit.flow[2:0]);
    if (!tables.flow_known(credit.flow))
      fail($sformatf("bench sent a credit for flow %h, which has no table entry", credit.flow));
    ledger.accept(credit.flow, int'(credit.count));
    bank_accepts[bank]++;
    last_accept_cycle[bank] = cycle;
    if (exact_latency)
      sent[bank].push_back('{cycle: cycle, flow: credit.flow, count: int'(credit.count)});
    if (lane_order) begin
      if (flow_lane.exists(credit.flow))
        fail($sformatf("bench sent flow %h twice in an ordered phase", credit.flow));
      flow_lane[credit.flow] = lane;
      lane_flows[lane].push_back(credit.flow);
    end
  endtask

  task automatic note_message(int bank);
    flow_id_t flow;
    int       lane;

    flow = ledger.last_flow;
    if (record_messages) begin
      message_flows[bank].push_back(flow);
      message_units[flow].push_back(ledger.last_units);
    end
    if (lane_order) begin
      if (!flow_lane.exists(flow)) begin
        fail($sformatf("bank %0d message of flow %h, which was not sent", bank, flow));
        return;
      end
      lane = flow_lane[flow];
      if (lane_flows[lane].size() == 0)
        fail($sformatf("bank %0d sent flow %h of lane %0d twice", bank, flow, lane));
      else if (lane_flows[lane][0] != flow)
        fail($sformatf("bank %0d message of flow %h from lane %0d overtook flow %h",
                       bank, flow, lane, lane_flows[lane][0]));
      else
        void'(lane_flows[lane].pop_front());
    end
  endtask

  task automatic check_exact_message(int bank, bit [31:0] message);
    sent_t    credit;
    msg_key_t key;
    int       worth;
    int       count;

    if (sent[bank].size() == 0) begin
      fail($sformatf("bank %0d message %h with no credit in flight", bank, message));
      return;
    end
    credit = sent[bank].pop_front();
    if (cycle - credit.cycle != LATENCY)
      fail($sformatf("bank %0d message %h came %0d cycles after its credit, not %0d",
                     bank, message, cycle - credit.cycle, LATENCY));
    if (!tables.flow_key(credit.flow, key, worth))
      fail($sformatf("flow %h has no message key", credit.flow));
    count = credit.count * (worth + 1);
    if (message !== {key, count[7:0]})
      fail($sformatf("bank %0d message %h for %0d credits of flow %h, expected %h",
                     bank, message, credit.count, credit.flow, {key, count[7:0]}));
  endtask

  always @(posedge clk) begin
    string error;

    cycle++;
    if (monitor_on) begin
      // nothing passes at an edge while any core reset stage is active
      if (!rst_n || core_release_edges < 4) begin
        if (crd_ready !== 8'h00)
          fail($sformatf("crd_ready %b during core reset (rst_n %b, edge %0d after release)", crd_ready, rst_n, core_release_edges + 1));
        if (msg_valid !== 8'h00)
          fail($sformatf("msg_valid %b during core reset", msg_valid));
      end
      if (!rst_n)
        core_release_edges = 0;
      else if (core_release_edges < 1000)
        core_release_edges++;

      for (int k = 0; k < 8; k++) begin
        if (crd_valid[k] === 1'b1 && crd_ready[k] === 1'b1) begin
          accept_credit(k, credit_t'(crd_data[16*k +: 16]));
          if (lane_queue[k].size() > 0)
            void'(lane_queue[k].pop_front());
        end else if (crd_valid[k] === 1'b1) begin
          lane_stalls[k]++;
        end
      end

      for (int b = 0; b < 8; b++) begin
        if (msg_valid[b] === 1'b1) begin
          error = ledger.deliver(b, msg_data[32*b +: 32]);
          if (error != "")
            fail(error);
          if (exact_latency)
            check_exact_message(b, msg_data[32*b +: 32]);
          note_message(b);
          bank_messages[b]++;
          last_msg_cycle[b] = cycle;
        end else if (msg_valid[b] !== 1'b0) begin
          fail($sformatf("msg_valid[%0d] is %b", b, msg_valid[b]));
        end
      end

      if (cycle == window_start) begin
        window_first = transfers;
        window_lane_first = lane_accepts;
      end
      if (cycle == window_end) begin
        window_last = transfers;
        window_lane_last = lane_accepts;
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (lane_offers(k)) begin
        crd_valid[k] <= 1'b1;
        crd_data[16*k +: 16] <= lane_queue[k][0];
      end else begin
        crd_valid[k] <= 1'b0;
        crd_data[16*k +: 16] <= 16'($urandom);
      end
    end
  end

  // register port

  flow_id_t    decoy_flow = 14'h3ff7;
  int          reg_resets = 0;
  int          reg_release_edges = 0;
  bit          reg_monitor_on = 1'b0;
  bit          request_pending = 1'b0;
  bit          ack_seen = 1'b0;
  bit          req_seen = 1'b0;
  bit          read_pending = 1'b0;
  bit [31:0]   ack_data = '0;
  int unsigned reg_accesses = 0;

  always @(posedge reg_clk) begin
    if (reg_monitor_on) begin
      if (!reg_rst_n || reg_release_edges < 2) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high during register reset");
        request_pending = 1'b0;
        ack_seen = 1'b0;
        req_seen = 1'b0;
      end else begin
        if (reg_ack === 1'b1 && !ack_seen) begin
          if (reg_req !== 1'b1)
            fail("reg_ack rose with no request");
          if (!request_pending)
            fail("second acknowledge for one request");
          request_pending = 1'b0;
          ack_data = reg_rdata;
        end else if (reg_ack === 1'b1 && read_pending && reg_rdata !== ack_data) begin
          fail($sformatf("reg_rdata moved from %h to %h while reg_ack was high", ack_data, reg_rdata));
        end
        if (reg_ack === 1'b0 && ack_seen && reg_req === 1'b1)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail("reg_ack is unknown");
        if (ack_forbidden && !rst_n && reg_ack === 1'b1)
          fail("register access acknowledged while the core reset is asserted");
        if (reg_req === 1'b1 && !req_seen)
          request_pending = 1'b1;
        ack_seen = (reg_ack === 1'b1);
        req_seen = (reg_req === 1'b1);
      end
      if (!reg_rst_n)
        reg_release_edges = 0;
      else if (reg_release_edges < 1000)
        reg_release_edges++;
    end
  end

  // acknowledges by rising edge
  int unsigned ack_rises = 0;
  logic        ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && ack_before !== 1'b1)
      ack_rises++;
    ack_before = reg_ack;
  end

  // after the acknowledge the inputs point at the decoy entry with fresh data,
  // which the port must never write
  task automatic park_register_inputs();
    reg_req = 1'b0;
    reg_wr = 1'b1;
    reg_addr = {2'b00, decoy_flow};
    reg_wdata = $urandom;
  endtask

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit acked);
    int waited;
    int resets_at_start;

    rdata = '0;
    acked = 1'b0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    resets_at_start = reg_resets;
    read_pending = !write;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_resets != resets_at_start) begin
        #(REG_DRIVE_NS);
        park_register_inputs();
        read_pending = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        acked = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
    end

    #(REG_DRIVE_NS);
    park_register_inputs();
    reg_accesses++;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1 || reg_resets != resets_at_start)
        break;
      waited++;
      if (waited > REG_TIMEOUT)
        fail("reg_ack stays high after reg_req fell");
    end
    read_pending = 1'b0;
  endtask

  // table writes: the new message keys may show from the request on, the old ones
  // only until the acknowledge

  typedef struct {
    flow_id_t flow;
    int       generation;
  } pending_key_t;

  function automatic bit [15:0] flow_address(flow_id_t flow);
    return {2'b00, flow};
  endfunction

  function automatic bit [15:0] port_address(port_id_t port, int replica);
    return {2'b01, 1'($urandom), replica[2:0], port};
  endfunction

  function automatic bit [15:0] port_write_address(port_id_t port);
    return {2'b01, 4'($urandom), port};
  endfunction

  function automatic bit [15:0] counter_address(int bank, int index);
    return {2'b10, 8'($urandom), bank[2:0], 1'($urandom), index[1:0]};
  endfunction

  function automatic bit [15:0] control_address();
    return {2'b11, 14'($urandom)};
  endfunction

  task automatic announce_flow(flow_id_t flow, bit [31:0] flow_codeword, bit has_port,
                               bit [33:0] port_codeword, ref pending_key_t pending [$]);
    bit [63:0] data;
    bit [63:0] port_data;
    msg_key_t  key;
    int        generation;
    string     error;

    if (hamming_decode({32'b0, flow_codeword}, FLOW_CW_BITS, data) == 2)
      return;
    if (!has_port) begin
      if (!tables.port_known(port_id_t'(data[9:0])))
        return;
      port_codeword = tables.port_codeword[port_id_t'(data[9:0])];
    end
    if (hamming_decode({30'b0, port_codeword}, PORT_CW_BITS, port_data) == 2)
      return;
    key = message_key(compose_message(data[25:0], port_data[26:0], 0));
    generation = ledger.next_generation(flow);
    error = ledger.add_key(key, flow, int'(data[21:18]), generation);
    if (error != "")
      fail({"bench table plan: ", error});
    pending.push_back('{flow: flow, generation: generation});
  endtask

  task automatic prepare_write(bit [15:0] address, bit [31:0] data, ref pending_key_t pending [$]);
    bit [25:0] entry;

    if (address[15:14] == 2'd0) begin
      announce_flow(address[13:0], tables.next_flow_codeword(data[25:0]), 1'b0, '0, pending);
    end else if (address[15:14] == 2'd1) begin
      foreach (tables.flow_codeword[flow])
        if (tables.flow_usable(flow, entry) && entry[9:0] == address[9:0])
          announce_flow(flow, tables.flow_codeword[flow], 1'b1,
                        tables.next_port_codeword(data[26:0]), pending);
    end
  endtask

  task automatic commit_write(bit [15:0] address, bit [31:0] data, pending_key_t pending [$]);
    bit [25:0] entry;
    msg_key_t  key;
    int        worth;

    tables.register_write(address, data);
    foreach (pending[i])
      ledger.retire_keys(pending[i].flow, pending[i].generation);

    // flows whose lookups now give no message
    foreach (tables.flow_codeword[flow]) begin
      if (!tables.flow_key(flow, key, worth)) begin
        ledger.drop_flow_keys(flow);
        ledger.set_silent(flow, 1'b1);
      end else begin
        ledger.set_silent(flow, 1'b0);
      end
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    pending_key_t pending [$];
    bit [31:0]    rdata;
    bit           acked;

    prepare_write(address, data, pending);
    reg_access(1'b1, address, data, rdata, acked);
    if (!acked)
      fail($sformatf("write of %h to %h not acknowledged", data, address));
    commit_write(address, data, pending);
  endtask

  function automatic bit [31:0] read_mask(bit [15:0] address);
    return address[15:14] == 2'd2 ? 32'h0000ffff : 32'hffffffff;
  endfunction

  task automatic check_read(bit [15:0] address, bit [31:0] rdata);
    bit [31:0] expected;
    bit        known;

    expected = tables.register_read(address, known);
    if (!known)
      fail($sformatf("bench read %h, which it never wrote", address));
    if ((rdata & read_mask(address)) !== (expected & read_mask(address)))
      fail($sformatf("read of %h gave %h, expected %h", address, rdata, expected));
  endtask

  task automatic reg_read(bit [15:0] address);
    bit [31:0] rdata;
    bit        acked;

    reg_access(1'b0, address, '0, rdata, acked);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", address));
    check_read(address, rdata);
  endtask

  task automatic reg_read_value(bit [15:0] address, output bit [31:0] rdata);
    bit acked;
    reg_access(1'b0, address, '0, rdata, acked);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", address));
  endtask

  // resets

  // a reset pin that moves at a clock edge would race the flops sampling it, so
  // every reset edge is kept a few picoseconds away from both rising edges
  realtime clk_rise = 0.0;
  realtime reg_clk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge reg_clk)
    reg_clk_rise = $realtime;

  task automatic avoid_edges();
    realtime since_clk;
    realtime since_reg_clk;
    forever begin
      since_clk = $realtime - clk_rise;
      since_reg_clk = $realtime - reg_clk_rise;
      if (since_clk > 0.005 && since_clk < period_ns - 0.005 &&
          since_reg_clk > 0.005 && since_reg_clk < 4.995)
        break;
      #0.007;
    end
  endtask

  task automatic core_reset(real low_ns);
    avoid_edges();
    rst_n = 1'b0;
    core_release_edges = 0;
    core_resets++;
    ledger.new_epoch();
    tables.core_reset();
    #0.001;
    if (crd_ready !== 8'h00 || msg_valid !== 8'h00)
      fail($sformatf("crd_ready %b msg_valid %b just after rst_n fell", crd_ready, msg_valid));
    if (low_ns > 0.001)
      #(low_ns - 0.001);
    avoid_edges();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(real low_ns);
    avoid_edges();
    reg_rst_n = 1'b0;
    reg_release_edges = 0;
    reg_resets++;
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack high just after reg_rst_n fell");
    if (low_ns > 0.001)
      #(low_ns - 0.001);
    avoid_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // table setup

  int next_offset = 1;
  int next_device = 40;

  function automatic flow_id_t flow_of(int bank, int macro, int word, int half);
    return {macro[1:0], word[7:0], half[0], bank[2:0]};
  endfunction

  task automatic add_port(port_id_t port, int voq_base = -1);
    int device;

    device = next_device;
    next_device += 3;
    if (voq_base < 0)
      voq_base = $urandom_range(8191);
    reg_write(port_write_address(port),
              {5'($urandom), port_entry(device, device[0], voq_base, $urandom_range(7))});
  endtask

  task automatic add_flow(flow_id_t flow, port_id_t port, int worth = -1);
    if (worth < 0)
      worth = $urandom_range(15);
    reg_write(flow_address(flow),
              {6'($urandom), flow_entry(port, next_offset, worth, $urandom_range(15))});
    next_offset++;
  endtask

  task automatic start_bench();
    int  seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    park_register_inputs();

    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #30;
    monitor_on = 1'b1;
    reg_monitor_on = 1'b1;
    rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // traffic

  task automatic push(int lane, flow_id_t flow, int count);
    lane_queue[lane].push_back('{flow: flow, count: count[1:0]});
  endtask

  function automatic int lanes_busy();
    int total;
    total = 0;
    for (int k = 0; k < 8; k++)
      total += lane_queue[k].size();
    return total;
  endfunction

  task automatic stop_lanes();
    for (int k = 0; k < 8; k++)
      lane_queue[k].delete();
    @(posedge clk);
    for (int k = 0; k < 8; k++)
      lane_queue[k].delete();
  endtask

  task automatic set_lane_percent(int percent);
    for (int k = 0; k < 8; k++)
      lane_percent[k] = percent;
  endtask

  task automatic wait_lanes_empty(int limit);
    int waited;
    waited = 0;
    while (lanes_busy() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("lanes still hold %0d credits after %0d cycles", lanes_busy(), limit));
    end
  endtask

  // every accepted credit must come out, and nothing more
  task automatic drain(int limit = 3000);
    int    waited;
    string error;

    wait_lanes_empty(limit);
    waited = 0;
    while (ledger.outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error = ledger.final_check();
        fail($sformatf("credits not delivered after %0d cycles: %s", limit, error));
      end
    end
    wait_cycles(3 * LATENCY);
    error = ledger.final_check();
    if (error != "")
      fail(error);
  endtask

  // random credits from a pool of flows
  task automatic fill_random(bit [7:0] lanes, flow_id_t pool [$], int per_lane,
                             int count_min = 1, int count_max = 3);
    for (int k = 0; k < 8; k++)
      if (lanes[k])
        for (int i = 0; i < per_lane; i++)
          push(k, pool[$urandom_range(pool.size() - 1)], $urandom_range(count_max, count_min));
  endtask

  task automatic check_counters(int bank);
    for (int index = 0; index < 4; index++)
      reg_read(counter_address(bank, index));
  endtask

  task automatic finish_test();
    drain();
    reg_read(flow_address(decoy_flow));
    check_counters(int'(cycle % 8));
    $display("credits %0d, messages %0d, register accesses %0d, core cycles %0d",
             ledger.delivered_total, ledger.messages, reg_accesses, cycle);
    pass();
  endtask

  // shared setup: ports and flows with unique message keys

  flow_id_t bank_flows [8][$];

  task automatic setup_decoy(port_id_t port);
    add_flow(decoy_flow, port);
  endtask

  task automatic setup_bank_flows(int per_bank, port_id_t ports [$], int macro = -1);
    flow_id_t flow;
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < per_bank; i++) begin
        flow = flow_of(b, macro < 0 ? i % 4 : macro, 16 + 8 * i + b, i / 4);
        add_flow(flow, ports[(b + i) % ports.size()]);
        bank_flows[b].push_back(flow);
      end
  endtask

  task automatic setup_hot_flows(int bank, int count, port_id_t port, ref flow_id_t pool [$]);
    flow_id_t flow;
    for (int i = 0; i < count; i++) begin
      flow = flow_of(bank, i % 4, 100 + i, i % 2);
      add_flow(flow, port);
      pool.push_back(flow);
    end
  endtask

  function automatic flow_id_t pick(flow_id_t pool [$]);
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function automatic string per_cycle(int unsigned credits, int unsigned cycles);
    int unsigned milli;
    milli = (credits * 1000) / cycles;
    return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
  endfunction

  task automatic measure_window(int warmup, int length, output int unsigned credits);
    window_start = cycle + warmup;
    window_end = window_start + length;
    while (cycle <= window_end)
      @(posedge clk);
    credits = window_last - window_first;
  endtask

  // test: workload

  task automatic test_workload();
    port_id_t    ports [$];
    flow_id_t    hot_x;
    flow_id_t    hot_y;
    int          latency [8];
    int          latency_min;
    int          latency_max;
    int unsigned spread_credits;
    int unsigned hot_credits;
    int unsigned accepts_before;
    int unsigned messages_before;
    int          waited;
    bit          missed;
    int          lane;
    int          bank;

    ports = '{10'h005, 10'h13a, 10'h2c4, 10'h3ff};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[0]);
    setup_bank_flows(16, ports);
    hot_x = flow_of(3, 1, 200, 0);
    hot_y = flow_of(3, 2, 201, 1);
    add_flow(hot_x, ports[1]);
    add_flow(hot_y, ports[2]);

    // latency of each bank with nothing else in flight
    for (int b = 0; b < 8; b++) begin
      accepts_before = bank_accepts[b];
      messages_before = bank_messages[b];
      push((b + 3) % 8, bank_flows[b][0], 1);
      waited = 0;
      while (bank_messages[b] == messages_before) begin
        @(posedge clk);
        waited++;
        if (waited > 200)
          fail($sformatf("no message from bank %0d for a single credit", b));
      end
      if (bank_accepts[b] != accepts_before + 1)
        fail("latency credit not accepted once");
      latency[b] = int'(last_msg_cycle[b] - last_accept_cycle[b]);
      wait_cycles(20);
      if (bank_messages[b] != messages_before + 1)
        fail($sformatf("bank %0d sent %0d messages for one credit", b, bank_messages[b] - messages_before));
    end

    // even spread: lane k carries bank k + t in step t
    exact_latency = 1'b1;
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 900; t++) begin
        bank = (k + t) % 8;
        push(k, bank_flows[bank][$urandom_range(3)], $urandom_range(3, 1));
      end
    measure_window(150, WINDOW, spread_credits);
    stop_lanes();
    drain();
    exact_latency = 1'b0;
    for (int b = 0; b < 8; b++)
      if (sent[b].size() != 0)
        fail($sformatf("bank %0d has %0d credits without a message", b, sent[b].size()));

    // hot bank: groups of X, X, X, Y of count 3 over pending flows
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 500; t++)
        push(k, (k % 4 == 3) ? hot_y : hot_x, 3);
    measure_window(150, WINDOW, hot_credits);
    stop_lanes();
    drain();

    latency_min = latency[0];
    latency_max = latency[0];
    for (int b = 0; b < 8; b++) begin
      $display("FIGURE latency_bank%0d_cycles %0d", b, latency[b]);
      if (latency[b] < latency_min)
        latency_min = latency[b];
      if (latency[b] > latency_max)
        latency_max = latency[b];
    end
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE spread_credits_per_cycle %s", per_cycle(spread_credits, WINDOW));
    $display("FIGURE hot_bank_credits_per_cycle %s", per_cycle(hot_credits, WINDOW));

    missed = 1'b0;
    for (int b = 0; b < 8; b++)
      if (latency[b] != LATENCY) begin
        $display("bank %0d latency %0d cycles, the specification gives %0d", b, latency[b], LATENCY);
        missed = 1'b1;
      end
    if (spread_credits < 8 * WINDOW) begin
      $display("even spread took %0d credits in %0d cycles, short of 8.0 per cycle", spread_credits, WINDOW);
      missed = 1'b1;
    end
    if (hot_credits < 4 * WINDOW) begin
      $display("hot bank took %0d credits in %0d cycles, short of 4.0 per cycle", hot_credits, WINDOW);
      missed = 1'b1;
    end
    if (missed)
      fail("workload targets missed");

    for (int b = 0; b < 8; b++) begin
      flow_id_t lane_flow [16];
      foreach (lane_flow[k])
        lane_flow[k] = bank_flows[b][k];
      pick_order(b, lane_flow, 6);
      hot_bank_shares(b, bank_flows[b][0], bank_flows[b][1], 48, 192);
    end

    check_counters(3);
    finish_test();
  endtask

  // a burst of one or two credits a lane, all of distinct flows, so that the messages
  // leave in pick order. A lane's second credit reaches the head of its FIFO one cycle
  // after the first.
  task automatic pick_burst(int bank, flow_id_t lane_flow [16], int credits [8], ref int last);
    int       taken [8];
    int       newest;
    int       picks;
    int       lane;
    int       total;
    int       waited;
    flow_id_t expected [$];

    total = 0;
    foreach (credits[k])
      total += credits[k];
    message_flows[bank].delete();
    record_messages = 1'b1;
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < 8; k++)
        if (credits[k] > j)
          push(k, lane_flow[k + 8 * j], 1);
    waited = 0;
    while (message_flows[bank].size() < total && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    record_messages = 1'b0;

    // the lane before the first one picked is taken as the start
    if (last < 0)
      foreach (credits[k])
        if (message_flows[bank].size() > 0 && lane_flow[k] == message_flows[bank][0])
          last = (k + 7) % 8;
    if (last < 0)
      fail($sformatf("bank %0d sent no message of the first burst", bank));

    foreach (taken[k])
      taken[k] = 0;
    for (int t = 0; expected.size() < total; t++) begin
      picks = 0;
      newest = last;
      for (int step = 1; step <= 8 && picks < 4; step++) begin
        lane = (last + step) % 8;
        if (taken[lane] < credits[lane] && taken[lane] <= t) begin
          expected.push_back(lane_flow[lane + 8 * taken[lane]]);
          taken[lane]++;
          picks++;
          newest = lane;
        end
      end
      last = newest;
    end
    if (message_flows[bank] != expected)
      fail($sformatf("bank %0d credits a lane %p: messages %p, expected %p",
                     bank, credits, message_flows[bank], expected));
  endtask

  // random bursts, then from every lane as the last one picked: a pick of three lanes,
  // and a pick of four whose last lane still holds a credit. A burst on every lane
  // after each shows where the pointer stands.
  task automatic pick_order(int bank, flow_id_t lane_flow [16], int bursts);
    int every [8] = '{default: 1};
    int credits [8];
    int total;
    int last;

    last = -1;
    pick_burst(bank, lane_flow, every, last);
    for (int burst = 0; burst < bursts; burst++) begin
      total = 0;
      while (total == 0)
        foreach (credits[k]) begin
          credits[k] = $urandom_range(2);
          total += credits[k];
        end
      pick_burst(bank, lane_flow, credits, last);
      pick_burst(bank, lane_flow, every, last);
    end

    for (int lane = 0; lane < 8; lane++) begin
      credits = '{default: 0};
      credits[lane] = 1;
      pick_burst(bank, lane_flow, credits, last);
      credits = '{default: 0};
      credits[(lane + 2) % 8] = 1;
      credits[(lane + 3) % 8] = 1;
      credits[(lane + 5) % 8] = 1;
      pick_burst(bank, lane_flow, credits, last);
      pick_burst(bank, lane_flow, every, last);

      credits = '{default: 0};
      credits[lane] = 1;
      pick_burst(bank, lane_flow, credits, last);
      credits = '{default: 0};
      for (int step = 1; step <= 4; step++)
        credits[(lane + step) % 8] = 1;
      credits[(lane + 4) % 8] = 2;
      credits[(lane + 6) % 8] = 1;
      pick_burst(bank, lane_flow, credits, last);
      pick_burst(bank, lane_flow, every, last);
    end
    drain();
  endtask

  // every bank in turn as the hot bank: four credits a cycle, and every lane gets
  // the same share because the concentrator picks in round-robin order
  task automatic hot_bank_shares(int bank, flow_id_t flow_x, flow_id_t flow_y,
                                 int warmup, int length);
    int unsigned credits;
    int unsigned share [8];
    int unsigned share_min;
    int unsigned share_max;

    for (int k = 0; k < 8; k++)
      for (int t = 0; t < (warmup + length) / 2 + 16; t++)
        push(k, (k % 4 == 3) ? flow_y : flow_x, 3);
    measure_window(warmup, length, credits);
    stop_lanes();

    share_min = 32'hffffffff;
    share_max = 0;
    for (int k = 0; k < 8; k++) begin
      share[k] = window_lane_last[k] - window_lane_first[k];
      if (share[k] < share_min)
        share_min = share[k];
      if (share[k] > share_max)
        share_max = share[k];
    end
    if (credits < 4 * length)
      fail($sformatf("hot bank %0d took %0d credits in %0d cycles, short of 4.0 per cycle",
                     bank, credits, length));
    if (share_max - share_min > 1)
      fail($sformatf("hot bank %0d: lane shares %p over %0d cycles are not even",
                     bank, share, length));
    drain();
  endtask

  // a backlog of distinct flows keeps the entries of the few flows in the buffer while
  // their credits arrive, so each flow's messages split its total into 15s, in order
  task automatic merge_behind_backlog(flow_id_t pool [$], flow_id_t lane_flow [4], int count [4],
                                      int steps [4], int gap);
    int total [flow_id_t];
    int expected [$];
    int left;

    foreach (lane_flow[f]) begin
      message_units.delete(lane_flow[f]);
      total[lane_flow[f]] = 0;
    end
    record_messages = 1'b1;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++)
        push(k, pool[4 * k + i], 1);
    wait_lanes_empty(200);
    for (int step = 0; step < 7; step++) begin
      for (int f = 0; f < 4; f++)
        if (step < steps[f]) begin
          push(f, lane_flow[f], count[f]);
          total[lane_flow[f]] += count[f];
        end
      wait_cycles(gap);
    end
    drain();
    record_messages = 1'b0;

    foreach (total[flow]) begin
      expected.delete();
      for (left = total[flow]; left > 15; left -= 15)
        expected.push_back(15);
      expected.push_back(left);
      if (!message_units.exists(flow))
        message_units[flow] = {};
      if (message_units[flow] != expected)
        fail($sformatf("flow %h: %0d credits %0d cycles apart behind a backlog gave messages of %p credits, expected %p",
                       flow, total[flow], gap, message_units[flow], expected));
    end
  endtask

  // a group of two to four distinct flows, then two credits of one flow in the next two
  // cycles: the second merges into the entry that the first left open. The prefix moves
  // the tail by three to five entries a round, so the entry lands on every place.
  task automatic merge_at_every_entry(flow_id_t pool [$], flow_id_t flow, int rounds);
    int prefix;
    int waited;

    record_messages = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      prefix = round % 3 + 2;
      message_units.delete(flow);
      for (int k = 0; k < prefix; k++)
        push(k, pool[(round * 4 + k) % pool.size()], 1);
      wait_cycles(1);
      push(7, flow, 3);
      push(7, flow, 3);
      waited = 0;
      while (!message_units.exists(flow) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(3);
      if (!message_units.exists(flow))
        message_units[flow] = {};
      if (message_units[flow].size() != 1 || message_units[flow][0] != 6)
        fail($sformatf("flow %h: two credits of 3 in consecutive groups behind %0d others gave messages of %p credits",
                       flow, prefix, message_units[flow]));
    end
    record_messages = 1'b0;
    drain();
  endtask

  // credits offered on consecutive lanes from the one after the last lane picked, so that
  // they are picked in one cycle into slots in this order
  task automatic push_group(flow_id_t flows [$], int counts [$], ref int lane);
    foreach (flows[i]) begin
      push(lane, flows[i], counts[i]);
      lane = (lane + 1) % 8;
    end
  endtask

  task automatic check_one_message(flow_id_t flow, int sum, string what);
    int waited;

    waited = 0;
    while (!message_units.exists(flow) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!message_units.exists(flow))
      message_units[flow] = {};
    if (message_units[flow].size() != 1 || message_units[flow][0] != sum)
      fail($sformatf("flow %h: %s (%0d credits in all) gave messages of %p credits",
                     flow, what, sum, message_units[flow]));
    message_units.delete(flow);
  endtask

  // a group of four distinct flows with a flow E at one slot, the next group of four with
  // a flow F at one slot, then F and E in one group, and E once more after a gap. F's
  // second credit merges by the outcome of the group ahead, at whatever rank its first
  // took. E's later credits come while the group in S8 holds none of E, so they find its
  // entry from the entry's own open bit, the first of them from E's slot of the first
  // group. About 26 entries allocated or in the lookup keep both entries from being
  // issued meanwhile. Every round allocates eleven entries, and eleven is prime to the
  // depth of 46, so each run of 46 rounds puts both entries on every place; the slots
  // change after each run. E and F must each come out as one message of their sum.
  task automatic merge_next_group(flow_id_t pool [$], int rounds);
    localparam int BACKLOG = 26;
    localparam int ROUND_ENTRIES = 11;

    int       expected [flow_id_t];
    string    what [flow_id_t];
    flow_id_t fresh [$];
    flow_id_t flows [4][$];
    int       counts [4][$];
    flow_id_t flow;
    flow_id_t flow_e;
    flow_id_t flow_f;
    int       slot_e;
    int       slot_f;
    int       count;
    int       lane;
    int       next;
    int       allocated;
    int       first_message;
    int       waited;

    record_messages = 1'b1;
    first_message = ledger.messages;
    allocated = 0;
    next = 0;
    foreach (pool[i])
      message_units.delete(pool[i]);

    // a lone credit on lane 7 leaves the pick pointer at lane 0, and groups of four
    // distinct flows build the backlog
    flow = pool[next];
    next++;
    expected[flow] = $urandom_range(3, 1);
    what[flow] = "a single credit in a group of distinct flows";
    push(7, flow, expected[flow]);
    allocated = 1;
    wait_lanes_empty(100);
    wait_cycles(8);
    lane = 0;
    while (allocated < BACKLOG) begin
      flows[0].delete();
      counts[0].delete();
      for (int i = 0; i < 4; i++) begin
        flow = pool[next];
        next++;
        expected[flow] = $urandom_range(3, 1);
        what[flow] = "a single credit in a group of distinct flows";
        flows[0].push_back(flow);
        counts[0].push_back(expected[flow]);
      end
      push_group(flows[0], counts[0], lane);
      wait_cycles(1);
      allocated += 4;
    end

    for (int round = 0; round < rounds; round++) begin
      slot_e = (round / CB_PLACES) % 4;
      slot_f = (slot_e + 1) % 4;

      // the round's flows, each checked from its last use first
      fresh.delete();
      for (int i = 0; i < ROUND_ENTRIES; i++) begin
        flow = pool[next % pool.size()];
        next++;
        if (expected.exists(flow)) begin
          check_one_message(flow, expected[flow], what[flow]);
          expected.delete(flow);
        end
        fresh.push_back(flow);
      end
      foreach (flows[g]) begin
        flows[g].delete();
        counts[g].delete();
      end
      flow_e = fresh.pop_front();
      flow_f = fresh.pop_front();
      what[flow_e] = "credits allocated, then merged two and four cycles later";
      what[flow_f] = "credits in consecutive groups of four";
      expected[flow_e] = 0;
      expected[flow_f] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        flows[0].push_back(slot == slot_e ? flow_e : fresh.pop_front());
        flows[1].push_back(slot == slot_f ? flow_f : fresh.pop_front());
      end
      if (slot_e == 0) begin
        flows[2].push_back(flow_e);
        flows[2].push_back(flow_f);
      end else begin
        flows[2].push_back(flow_f);
        for (int slot = 1; slot < slot_e; slot++)
          flows[2].push_back(fresh.pop_front());
        flows[2].push_back(flow_e);
      end
      flows[3].push_back(flow_e);
      while (fresh.size() > 0)
        flows[3].push_back(fresh.pop_front());
      foreach (flows[g])
        foreach (flows[g][i]) begin
          flow = flows[g][i];
          count = $urandom_range(3, 1);
          counts[g].push_back(count);
          if (flow != flow_e && flow != flow_f)
            what[flow] = "a single credit in a group of distinct flows";
          expected[flow] = (flow == flow_e || flow == flow_f) ? expected[flow] + count : count;
        end

      // the backlog drains one entry a cycle
      waited = 0;
      while (allocated - (ledger.messages - first_message) > BACKLOG) begin
        @(posedge clk);
        waited++;
        if (waited > 200)
          fail($sformatf("merge rounds: %0d entries still outstanding", allocated - (ledger.messages - first_message)));
      end

      push_group(flows[0], counts[0], lane);
      wait_cycles(1);
      push_group(flows[1], counts[1], lane);
      wait_cycles(1);
      push_group(flows[2], counts[2], lane);
      wait_cycles(2);
      push_group(flows[3], counts[3], lane);
      wait_cycles(1);
      allocated += ROUND_ENTRIES;
    end

    drain();
    foreach (expected[flow])
      check_one_message(flow, expected[flow], what[flow]);
    record_messages = 1'b0;
  endtask

  // triples: three credits of one flow in three rounds two apart, one triple starting in
  // each round once 30 single credits of other flows stand in the buffer, and singles keep
  // 34 to 38 entries allocated or on their way. A round pushes its few credits in random
  // order to the lanes in turn from a random one, and takes two cycles or a little more,
  // so each triple's third credit arrives about ten cycles after its first, while its
  // entry waits behind about 25 others. Its second and third credits then find the entry
  // valid and open, from the outcome of the group ahead or, when a group or more lies
  // between, from the entry's own open bit, and the triple (3 to 9 credits) must come out
  // as one message of its sum. Allocations and merges take random slots of a group, and
  // the tail sweeps every entry place many times.
  typedef struct {
    flow_id_t flow;
    int       sum;
    int       sent;
    int       next_round;
    bit       single;
  } triple_t;

  task automatic merge_triples(flow_id_t pool [$], int triples);
    flow_id_t    free_flows [$];
    triple_t     active [$];
    triple_t     item;
    int          allocating;
    int          started;
    int          retired;
    int          round;
    int          first_message;
    int          lane;
    int          count;
    flow_id_t    batch_flow [$];
    int          batch_count [$];
    int          order [$];
    int          level;

    free_flows = pool;
    free_flows.shuffle();
    foreach (free_flows[i])
      message_units.delete(free_flows[i]);
    record_messages = 1'b1;
    first_message = ledger.messages;
    allocating = 0;
    started = 0;
    retired = 0;
    round = 0;
    lane = 0;
    while (retired < triples) begin
      // messages of finished triples
      for (int i = active.size() - 1; i >= 0; i--)
        if (active[i].sent == 3 && message_units.exists(active[i].flow)) begin
          item = active[i];
          if (message_units[item.flow].size() != 1 || message_units[item.flow][0] != item.sum)
            fail($sformatf("flow %h: three credits (%0d in all) two rounds apart behind a backlog gave messages of %p credits",
                           item.flow, item.sum, message_units[item.flow]));
          message_units.delete(item.flow);
          free_flows.push_back(item.flow);
          active.delete(i);
          if (!item.single)
            retired++;
        end
      // the later credits of earlier triples
      foreach (active[i])
        if (active[i].sent < 3 && active[i].next_round <= round) begin
          count = $urandom_range(3, 1);
          batch_flow.push_back(active[i].flow);
          batch_count.push_back(count);
          active[i].sum += count;
          active[i].sent++;
          active[i].next_round = round + 2;
        end
      // one new triple a round, once the backlog stands
      if (started < triples && free_flows.size() > 0 && allocating >= 30) begin
        item.flow = free_flows.pop_front();
        item.sum = $urandom_range(3, 1);
        item.sent = 1;
        item.next_round = round + 2;
        item.single = 1'b0;
        batch_flow.push_back(item.flow);
        batch_count.push_back(item.sum);
        active.push_back(item);
        started++;
        allocating++;
      end
      // single credits of other flows, which are recorded and then forgotten; the level
      // that they keep varies from round to round, so that the tail moves by varied steps
      // and no slot's allocations stay on entries of one parity
      level = 34 + $urandom_range(4);
      for (int k = 0; k < 8 && allocating - (ledger.messages - first_message) < level &&
                  free_flows.size() > 0; k++) begin
        item.flow = free_flows.pop_front();
        batch_flow.push_back(item.flow);
        batch_count.push_back(1);
        item.sum = 1;
        item.sent = 3;
        item.single = 1'b1;
        active.push_back(item);
        allocating++;
      end
      // the round's credits in random order, to lanes in turn from a random one
      order.delete();
      foreach (batch_flow[i])
        order.push_back(i);
      order.shuffle();
      lane = $urandom_range(7);
      foreach (order[i]) begin
        push(lane, batch_flow[order[i]], batch_count[order[i]]);
        lane = (lane + 1) % 8;
      end
      batch_flow.delete();
      batch_count.delete();
      wait_cycles(2);
      while (lanes_busy() > 4)
        @(posedge clk);
      round++;
      if (round > 20 * triples)
        fail($sformatf("merge triples: %0d of %0d retired after %0d rounds", retired, triples, round));
    end
    record_messages = 1'b0;
    drain();
  endtask

  // every flow of the pool once, so messages of one lane keep their order through both
  // buffers. The first credits go at once and fill the coalescing buffer, the rest follow
  // in groups of one to four, which wait in the input buffer at small levels.
  task automatic ordered_pass(flow_id_t pool [$], int at_once);
    flow_id_t order [$];
    int       next;
    int       size;

    order = pool;
    order.shuffle();
    flow_lane.delete();
    foreach (lane_flows[k])
      lane_flows[k].delete();
    lane_order = 1'b1;
    for (next = 0; next < at_once; next++)
      push(next % 8, order[next], $urandom_range(3, 1));
    wait_lanes_empty(200);
    size = 1;
    while (next < order.size()) begin
      for (int k = 0; k < size && next < order.size(); k++)
        push(k, order[next++], $urandom_range(3, 1));
      wait_cycles(size);
      size = size % 4 + 1;
    end
    drain();
    lane_order = 1'b0;
  endtask

  // coalescing in every bank: a full buffer wrapping around, groups of one to four
  // credits held in the input buffer, and entries filled to 15
  task automatic coalesce_in_bank(flow_id_t pool [$], flow_id_t few [$]);
    // one flow a lane, then three lanes of one flow so that groups sum it
    merge_behind_backlog(pool, '{few[0], few[1], few[2], few[3]}, '{3, 3, 3, 2}, '{4, 7, 5, 7}, 2);
    merge_behind_backlog(pool, '{few[0], few[1], few[2], few[3]}, '{3, 3, 3, 2}, '{4, 7, 5, 7}, 1);
    merge_behind_backlog(pool, '{few[1], few[1], few[1], few[0]}, '{3, 3, 3, 2}, '{3, 3, 3, 7}, 1);
    merge_at_every_entry(pool, few[2], 72);
    merge_next_group(pool, 4 * CB_PLACES);
    merge_triples(pool, 600);
    ordered_pass(pool, pool.size() / 2);

    // all at once: the input buffer fills up to its last places
    ordered_pass(pool, pool.size());

    set_lane_percent(100);
    fill_random(8'hff, pool, 24);
    wait_lanes_empty(2000);
    for (int lanes = 1; lanes <= 4; lanes++) begin
      fill_random(8'(1 << lanes) - 8'd1, pool, 12);
      wait_lanes_empty(2000);
    end

    fill_random(8'hff, few, 20, 3, 3);
    wait_lanes_empty(2000);

    fill_random(8'h3f, pool, 20);
    fill_random(8'hc0, few[0:1], 40);
    wait_lanes_empty(2000);

    for (int burst = 0; burst < 4; burst++) begin
      for (int k = 0; k < 8; k++)
        lane_percent[k] = $urandom_range(100, 30);
      fill_random(8'hff, burst % 2 ? few : pool, 15, 0, 3);
      wait_lanes_empty(2000);
    end
    set_lane_percent(100);
    drain();
  endtask

  // test: hot

  task automatic test_hot();
    port_id_t ports [$];
    flow_id_t pool [$];
    flow_id_t few [$];
    flow_id_t    hot_x;
    int          hot_bank;
    int unsigned start_cycle;
    int unsigned start_transfers;

    hot_bank = 5;
    ports = '{10'h0a1, 10'h2b2};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[1]);
    setup_hot_flows(hot_bank, HOT_FLOWS, ports[0], pool);
    for (int i = 0; i < 4; i++) begin
      few.push_back(flow_of(hot_bank, i, 20 + i, 1));
      add_flow(few[i], ports[i % 2]);
    end
    hot_x = few[0];

    // distinct flows on every lane fill the coalescing buffer and hold groups
    start_cycle = cycle;
    start_transfers = transfers;
    fill_random(8'hff, pool, 90);
    wait_lanes_empty(4000);
    $display("hot bank with %0d distinct flows: %s credits per cycle", HOT_FLOWS,
             per_cycle(transfers - start_transfers, cycle - start_cycle));

    // a few flows at count 3: entries reach 15 and close
    fill_random(8'hff, few, 60, 3, 3);
    wait_lanes_empty(2000);

    // one flow from one lane with gaps: merges meet the issue of their own entry
    lane_percent[2] = 60;
    for (int i = 0; i < 160; i++)
      push(2, hot_x, $urandom_range(3, 1));
    wait_lanes_empty(2000);
    lane_percent[2] = 100;
    for (int gap = 0; gap < 6; gap++) begin
      for (int i = 0; i < 12; i++) begin
        push(4, hot_x, 2);
        wait_lanes_empty(100);
        wait_cycles(gap);
      end
    end

    // consecutive groups sharing flows
    lane_percent[1] = 70;
    lane_percent[6] = 70;
    fill_random(8'h42, few, 120);
    wait_lanes_empty(2000);
    set_lane_percent(100);

    // buffer full while groups with merges only pass
    fill_random(8'h3f, pool, 80);
    fill_random(8'hc0, few[0:1], 150, 1, 3);
    wait_lanes_empty(5000);

    // mixed with drains between bursts
    for (int burst = 0; burst < 4; burst++) begin
      set_lane_percent($urandom_range(100, 40));
      fill_random(8'hff, burst % 2 ? few : pool, 30, 0, 3);
      wait_lanes_empty(3000);
      wait_cycles($urandom_range(20));
    end
    set_lane_percent(100);
    drain();

    for (int b = 0; b < 8; b++) begin
      flow_id_t bank_pool [$];
      flow_id_t bank_few [$];
      if (b == hot_bank) begin
        bank_pool = pool;
        bank_few = few;
      end else begin
        // a port of its own, as queue offsets repeat after 256 flows
        add_port(10'h300 + b);
        setup_hot_flows(b, HOT_FLOWS, 10'h300 + b, bank_pool);
        for (int i = 0; i < 4; i++) begin
          bank_few.push_back(flow_of(b, i, 20 + i, 1));
          add_flow(bank_few[i], 10'h300 + b);
        end
      end
      coalesce_in_bank(bank_pool, bank_few);
    end

    check_counters(hot_bank);
    finish_test();
  endtask

  // test: backpressure

  task automatic test_backpressure();
    port_id_t    ports [$];
    flow_id_t    pool [$];
    flow_id_t    few [$];
    flow_id_t    others [$];
    int          hot_bank;
    int unsigned stalls_before [8];
    int          bank;

    hot_bank = 6;
    ports = '{10'h111, 10'h322};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[0]);
    setup_hot_flows(hot_bank, HOT_FLOWS, ports[1], pool);
    few.push_back(flow_of(hot_bank, 3, 30, 0));
    few.push_back(flow_of(hot_bank, 3, 30, 1));
    foreach (few[i])
      add_flow(few[i], ports[0]);
    for (int b = 0; b < 8; b++)
      if (b != hot_bank) begin
        bank_flows[b].push_back(flow_of(b, 2, 40 + b, 0));
        add_flow(bank_flows[b][0], ports[b % 2]);
      end
    for (int b = 0; b < 8; b++)
      if (b != hot_bank)
        others.push_back(bank_flows[b][0]);

    // six lanes into one bank: its lane FIFOs fill and ready falls
    for (int k = 0; k < 8; k++)
      stalls_before[k] = lane_stalls[k];
    for (int k = 0; k < 6; k++)
      for (int t = 0; t < 300; t++)
        push(k, few[t % 2], 3);
    for (int k = 6; k < 8; k++)
      for (int t = 0; t < 300; t++)
        push(k, others[(k + t) % others.size()], $urandom_range(3, 1));
    wait_lanes_empty(3000);
    for (int k = 0; k < 6; k++)
      if (lane_stalls[k] == stalls_before[k])
        fail($sformatf("lane %0d never saw ready low with six lanes on one bank", k));
    for (int k = 6; k < 8; k++)
      if (lane_stalls[k] != stalls_before[k])
        fail($sformatf("lane %0d stalled %0d times although its banks were idle",
                       k, lane_stalls[k] - stalls_before[k]));
    drain();

    // distinct flows fill the bank's coalescing buffer and use up its tokens
    for (int k = 0; k < 8; k++)
      stalls_before[k] = lane_stalls[k];
    fill_random(8'h0f, pool, 150);
    for (int k = 4; k < 8; k++)
      for (int t = 0; t < 500; t++)
        push(k, others[(k + t) % others.size()], $urandom_range(3, 1));
    wait_lanes_empty(6000);
    for (int k = 0; k < 4; k++)
      if (lane_stalls[k] == stalls_before[k])
        fail($sformatf("lane %0d never saw ready low behind a full bank", k));
    for (int k = 4; k < 8; k++)
      if (lane_stalls[k] != stalls_before[k])
        fail($sformatf("lane %0d stalled %0d times while another bank pushed back",
                       k, lane_stalls[k] - stalls_before[k]));
    drain();

    // lanes valid at random into the full bank, so that ready moves with every fill of S1
    for (int k = 0; k < 8; k++)
      lane_percent[k] = $urandom_range(95, 35);
    fill_random(8'hff, pool, 100);
    wait_lanes_empty(6000);
    drain();

    // everything at once with lanes valid at random
    set_lane_percent(80);
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 200; t++) begin
        bank = $urandom_range(7);
        if (bank == hot_bank)
          push(k, pick(pool), $urandom_range(3));
        else
          push(k, bank_flows[bank][0], $urandom_range(3));
      end
    wait_lanes_empty(6000);
    set_lane_percent(100);

    check_counters(hot_bank);
    finish_test();
  endtask

  // one credit at a time, each its own lookup

  task automatic spaced_credits(flow_id_t flow, int credits);
    bit [31:0] message;
    for (int i = 0; i < credits; i++) begin
      push(i % 8, flow, (i % 3) + 1);
      wait_lanes_empty(100);
      void'(tables.lookup(flow, (i % 3) + 1, message));
      wait_cycles(30);
    end
  endtask

  function automatic bit [31:0] inject_word(int first, int second);
    bit [31:0] word;
    word = '0;
    if (first >= 0)
      word[6:0] = {1'b1, 6'(first)};
    if (second >= 0)
      word[14:8] = {1'b1, 6'(second)};
    return word;
  endfunction

  // flows that differ only in the macro bits share a word address in every macro
  task automatic macros_every_bank(port_id_t ports [$]);
    flow_id_t same_word [4];
    int       macro;

    for (int b = 0; b < 8; b++) begin
      for (int m = 0; m < 4; m++)
        same_word[m] = flow_of(b, m, 40 + b, b % 2);
      for (int j = 0; j < 4; j++) begin
        macro = (b + j) % 4;
        add_flow(same_word[macro], ports[j % ports.size()]);
      end
      for (int m = 0; m < 4; m++)
        push((b + m) % 8, same_word[m], m % 3 + 1);
      drain(200);

      // the first macro written is written again, after the last one
      add_flow(same_word[b % 4], ports[(b + 1) % ports.size()]);
      for (int m = 0; m < 4; m++)
        push((b + m + 4) % 8, same_word[m], 3 - m % 3);
      drain(200);
      for (int m = 0; m < 4; m++)
        reg_read(flow_address(same_word[m]));
    end
  endtask

  // in every macro of every bank, a write of one half keeps a neighbour of all ones or
  // all zeros exactly as it was
  task automatic neighbours_every_bank();
    bit [31:0] ones;
    bit [31:0] zeros;
    flow_id_t  low;
    flow_id_t  high;

    ones = 32'h03ff_ffff;
    zeros = '0;
    for (int b = 0; b < 8; b++)
      for (int m = 0; m < 4; m++) begin
        low = flow_of(b, m, 50 + b, 0);
        high = flow_of(b, m, 50 + b, 1);
        reg_write(flow_address(low), ones);
        reg_write(flow_address(high), ones);
        reg_read(flow_address(low));
        reg_write(flow_address(low), zeros);
        reg_read(flow_address(high));
        reg_write(flow_address(high), zeros);
        reg_read(flow_address(low));
        reg_write(flow_address(low), ones);
        reg_read(flow_address(high));
      end
  endtask

  // ports that differ only in the macro bits share a word address in every replica
  task automatic port_macros();
    port_id_t same_word [4];

    foreach (same_word[m])
      same_word[m] = {m[1:0], 8'h77};
    foreach (same_word[m])
      add_port(same_word[m]);
    add_port(same_word[0]);
    for (int r = 0; r < 8; r++)
      foreach (same_word[m])
        reg_read(port_address(same_word[m], r));
  endtask

  // test: reg_rmw

  task automatic test_reg_rmw();
    port_id_t    ports [$];
    flow_id_t    busy [$];
    flow_id_t    neighbour;
    flow_id_t    partner;
    flow_id_t    corrected;
    bit [31:0]   rdata;
    bit          known;
    int          bank;
    bit          traffic_done;

    bank = 2;
    ports = '{10'h0c3, 10'h1d4, 10'h2e5};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[2]);

    // two words of macro 1, both halves, and one word of macro 2
    busy.push_back(flow_of(bank, 1, 10, 0));
    busy.push_back(flow_of(bank, 1, 10, 1));
    busy.push_back(flow_of(bank, 1, 11, 0));
    busy.push_back(flow_of(bank, 1, 11, 1));
    busy.push_back(flow_of(bank, 2, 10, 0));
    foreach (busy[i])
      add_flow(busy[i], ports[i % 2]);

    // lookups run while entries of the same macro and word are rewritten
    traffic_done = 1'b0;
    fork
      begin
        set_lane_percent(60);
        fill_random(8'h0f, busy, 400);
        wait_lanes_empty(8000);
        traffic_done = 1'b1;
      end
      begin
        int step;
        step = 0;
        while (!traffic_done) begin
          case (step % 4)
            0: add_flow(busy[$urandom_range(busy.size() - 1)], ports[$urandom_range(1)]);
            1: reg_read(flow_address(busy[$urandom_range(busy.size() - 1)]));
            2: add_flow(busy[1], ports[$urandom_range(1)]);
            default: add_flow(busy[2], ports[$urandom_range(1)]);
          endcase
          step++;
        end
      end
    join
    set_lane_percent(100);
    drain();
    foreach (busy[i])
      reg_read(flow_address(busy[i]));

    // an uncorrectable neighbour stays so after a write to the other half
    neighbour = flow_of(bank, 1, 20, 0);
    partner = flow_of(bank, 1, 20, 1);
    corrected = flow_of(bank, 1, 21, 1);
    add_flow(partner, ports[0]);
    reg_write(control_address(), inject_word(5, 12));
    add_flow(neighbour, ports[1]);
    reg_read(flow_address(neighbour));
    add_flow(partner, ports[0]);
    reg_read(flow_address(neighbour));
    reg_read(flow_address(partner));
    rdata = tables.register_read(flow_address(neighbour), known);
    if (!rdata[30])
      fail("bench: the neighbour entry should be uncorrectable");

    // a corrected neighbour keeps its error after the same
    reg_write(control_address(), inject_word(9, -1));
    add_flow(corrected, ports[1]);
    add_flow(flow_of(bank, 1, 21, 0), ports[0]);
    reg_read(flow_address(corrected));

    macros_every_bank(ports);
    neighbours_every_bank();
    port_macros();

    // one lookup per credit, so that the counters are exact
    for (int i = 0; i < 4; i++) begin
      spaced_credits(neighbour, 1);
      spaced_credits(partner, 1);
      spaced_credits(corrected, 1);
      add_flow(partner, ports[i % 2]);
      reg_read(flow_address(neighbour));
    end
    check_counters(bank);
    finish_test();
  endtask

  // test: reg_slots

  task automatic slot_stream(string name, bit write, bit [15:0] address, bit [31:0] data,
                             int expected [8]);
    int unsigned stalls_before [8];
    int          extra;

    for (int k = 0; k < 8; k++)
      stalls_before[k] = lane_stalls[k];
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < 110; t++)
        push(k, bank_flows[k][t % 4], $urandom_range(3, 1));
    wait_cycles(25);
    if (write)
      reg_write(address, data);
    else
      reg_read(address);
    drain();

    for (int k = 0; k < 8; k++) begin
      if (lane_stalls[k] != stalls_before[k])
        fail($sformatf("%s: lane %0d stalled in a stream of one credit a cycle", name, k));
      extra = int'(last_msg_cycle[k] - last_accept_cycle[k]) - LATENCY;
      if (extra != expected[k])
        fail($sformatf("%s: bank %0d lost %0d lookup slots, expected %0d", name, k, extra, expected[k]));
    end
    $display("slots of %s: as specified", name);
  endtask

  // commands in quick succession with different data, to another bank and to the same
  // bank, followed by lookups of what they wrote
  task automatic back_to_back(port_id_t ports [$], port_id_t spare);
    flow_id_t  first;
    flow_id_t  second;
    flow_id_t  other;
    bit [31:0] message;

    for (int b = 0; b < 8; b++) begin
      first = flow_of(b, 1, 70, 0);
      second = flow_of(b, 1, 70, 1);
      other = flow_of((b + 1) % 8, 2, 71, 1);
      add_flow(first, ports[0]);
      add_flow(other, ports[1]);
      add_flow(first, ports[1]);
      add_flow(second, ports[0]);
      reg_write(control_address(), inject_word(b + 8, -1));
      add_flow(first, ports[b % 2]);
      reg_read(flow_address(second));
      reg_read(flow_address(other));
      reg_read(flow_address(first));
      add_port(spare);
      add_port(spare);
      reg_read(port_address(spare, b));
      reg_read(port_address(spare, (b + 1) % 8));
      reg_write(counter_address(b, b % 4), $urandom);
      reg_read(counter_address(b, b % 4));

      // one credit of each, so that every credit is one lookup and the counters stay exact
      push(b, first, 1);
      push((b + 1) % 8, second, 2);
      push((b + 2) % 8, other, 3);
      void'(tables.lookup(first, 1, message));
      void'(tables.lookup(second, 2, message));
      void'(tables.lookup(other, 3, message));
      drain(200);
    end
  endtask

  task automatic test_reg_slots();
    port_id_t ports [$];
    port_id_t spare;
    int       none [8];
    int       cost [8];

    ports = '{10'h077, 10'h388};
    spare = 10'h244;
    foreach (ports[i])
      add_port(ports[i]);
    add_port(spare);
    setup_decoy(ports[0]);
    setup_bank_flows(4, ports);
    foreach (none[b])
      none[b] = 0;

    cost = none;
    cost[3] = 1;
    slot_stream("flow-table read", 1'b0, flow_address(bank_flows[3][1]), '0, cost);
    cost = none;
    cost[5] = 2;
    slot_stream("flow-table write", 1'b1, flow_address(bank_flows[5][2]),
                {6'd0, flow_entry(ports[1], next_offset, 4, 0)}, cost);
    next_offset++;
    cost = none;
    cost[6] = 1;
    slot_stream("port-table read", 1'b0, port_address(spare, 6), '0, cost);
    foreach (cost[b])
      cost[b] = 1;
    slot_stream("port-table write", 1'b1, port_write_address(spare),
                {5'd0, port_entry(700, 1'b1, 8000, 5)}, cost);
    slot_stream("counter read", 1'b0, counter_address(1, 2), '0, none);
    slot_stream("counter clear", 1'b1, counter_address(2, 1), 32'hffff_ffff, none);
    slot_stream("control write", 1'b1, control_address(), 32'h0000_3f3f, none);
    slot_stream("control read", 1'b0, control_address(), '0, none);
    cost = none;
    cost[0] = 1;
    slot_stream("port-table read of replica 0", 1'b0, port_address(ports[1], 0), '0, cost);

    back_to_back(ports, spare);

    // reads of everything written, every replica of a port
    for (int r = 0; r < 8; r++)
      reg_read(port_address(ports[r % 2], r));
    for (int b = 0; b < 8; b++)
      reg_read(flow_address(bank_flows[b][b % 4]));
    reg_read(control_address());
    finish_test();
  endtask

  // test: ecc

  // every counter of every bank, each with its own count, then cleared one at a time
  task automatic counters_every_bank(port_id_t clean, port_id_t single, port_id_t double);
    flow_id_t  source [8][4];
    int        lookups [8][4];
    int        lane;
    bit [31:0] message;

    for (int b = 0; b < 8; b++) begin
      for (int index = 0; index < 4; index++) begin
        source[b][index] = flow_of(b, index, 160 + index, b % 2);
        lookups[b][index] = (index + b) % 4 + 1;
      end
      reg_write(control_address(), inject_word((b * 5 + 2) % FLOW_CW_BITS, -1));
      add_flow(source[b][0], clean);
      reg_write(control_address(), inject_word(b + 1, b + 17));
      add_flow(source[b][1], clean);
      add_flow(source[b][2], single);
      add_flow(source[b][3], double);
    end

    // credits of one flow far enough apart that each is its own lookup
    for (int round = 0; round < 4; round++) begin
      lane = 0;
      for (int b = 0; b < 8; b++)
        for (int index = 0; index < 4; index++)
          if (lookups[b][index] > round) begin
            push(lane % 8, source[b][index], round % 3 + 1);
            void'(tables.lookup(source[b][index], round % 3 + 1, message));
            lane++;
          end
      wait_lanes_empty(100);
      wait_cycles(30);
    end

    for (int b = 0; b < 8; b++) begin
      check_counters(b);
      for (int i = 0; i < 4; i++) begin
        reg_write(counter_address(b, (i + b) % 4), $urandom);
        check_counters(b);
      end
    end

    // one more lookup of each, for the core reset to clear
    for (int b = 0; b < 8; b++)
      for (int index = 0; index < 4; index++) begin
        push((b + index) % 8, source[b][index], 2);
        void'(tables.lookup(source[b][index], 2, message));
      end
    wait_lanes_empty(100);
    wait_cycles(30);
  endtask

  task automatic test_ecc();
    port_id_t ports [$];
    flow_id_t flows [$];
    int       flow_first [$];
    int       flow_second [$];
    int       flow_port [$];
    int       check_positions [$];
    int       port_positions [$];
    flow_id_t sweep_flow;
    port_id_t sweep_port;

    // injection register layout
    reg_write(control_address(), 32'hffff_ffff);
    reg_read(control_address());
    reg_write(control_address(), 32'h0000_0000);
    reg_read(control_address());

    // ports: clean, single error, double error, single at bit 32, flips beyond the codeword
    ports = '{10'h010, 10'h121, 10'h232, 10'h343, 10'h054};
    add_port(ports[0]);
    reg_write(control_address(), inject_word(13, -1));
    add_port(ports[1]);
    reg_read(control_address());
    reg_write(control_address(), inject_word(7, 30));
    add_port(ports[2]);
    reg_write(control_address(), inject_word(32, -1));
    add_port(ports[3]);
    reg_write(control_address(), inject_word(34, 63));
    add_port(ports[4]);
    setup_decoy(ports[0]);

    // flows, one bank each: flips and port
    flows = '{flow_of(0, 0, 5, 0), flow_of(1, 1, 6, 1), flow_of(2, 2, 7, 0), flow_of(3, 3, 8, 1),
              flow_of(4, 0, 9, 0), flow_of(5, 1, 10, 1), flow_of(6, 2, 11, 0), flow_of(7, 3, 12, 1),
              flow_of(0, 1, 13, 1), flow_of(1, 3, 14, 0)};
    flow_first = '{-1, 7, 0, 3, -1, -1, 12, 16, 33, 31};
    flow_second = '{-1, -1, -1, 20, -1, -1, 25, -1, -1, 1};
    flow_port = '{0, 0, 0, 0, 1, 2, 2, 3, 4, 1};
    check_positions = '{0, 1, 2, 4, 8, 16, 31, 32};
    port_positions = '{0, 1, 2, 4, 8, 16, 32, 33};
    sweep_flow = flow_of(2, 3, 200, 1);
    sweep_port = 10'h3c9;
    foreach (flows[i]) begin
      if (flow_first[i] >= 0 || flow_second[i] >= 0)
        reg_write(control_address(), inject_word(flow_first[i], flow_second[i]));

      // reads and counter accesses leave the injection armed
      if (i == 3) begin
        reg_read(port_address(ports[0], 5));
        reg_read(flow_address(flows[0]));
        reg_write(counter_address(2, 0), $urandom);
        reg_read(control_address());
      end
      add_flow(flows[i], ports[flow_port[i]]);
      reg_read(control_address());
    end

    // table reads show the flags
    foreach (flows[i])
      reg_read(flow_address(flows[i]));
    foreach (ports[i])
      for (int r = i % 2; r < 8; r += 3)
        reg_read(port_address(ports[i], r));

    // positions with both flips disabled change nothing
    for (int position = 0; position < PORT_CW_BITS; position++) begin
      reg_write(control_address(), {position[5:0], 2'b00, position[5:0]});
      if (position < FLOW_CW_BITS) begin
        add_flow(sweep_flow, ports[0]);
        reg_read(flow_address(sweep_flow));
        reg_write(control_address(), {position[5:0], 2'b00, position[5:0]});
      end
      add_port(sweep_port);
      reg_read(port_address(sweep_port, position % 8));
    end

    // codeword layout: a double flip leaves the stored data bits visible in the read,
    // and a single flip at a check or parity position is corrected
    for (int position = 0; position < FLOW_CW_BITS; position++) begin
      reg_write(control_address(), inject_word(position, (position + 11) % FLOW_CW_BITS));
      add_flow(sweep_flow, ports[0]);
      reg_read(flow_address(sweep_flow));
    end
    for (int position = 0; position < PORT_CW_BITS; position++) begin
      reg_write(control_address(), inject_word(position, (position + 11) % PORT_CW_BITS));
      add_port(sweep_port);
      reg_read(port_address(sweep_port, position % 8));
    end
    foreach (check_positions[i]) begin
      reg_write(control_address(), inject_word(check_positions[i], -1));
      add_flow(sweep_flow, ports[0]);
      reg_read(flow_address(sweep_flow));
      reg_write(control_address(), inject_word(-1, port_positions[i]));
      add_port(sweep_port);
      reg_read(port_address(sweep_port, i % 8));
    end

    // lookups one at a time
    foreach (flows[i])
      spaced_credits(flows[i], 3);
    for (int b = 0; b < 8; b++)
      check_counters(b);

    // a write clears one counter only
    reg_write(counter_address(3, 1), $urandom);
    check_counters(3);
    reg_write(counter_address(7, 2), $urandom);
    check_counters(7);

    // rewriting an entry clears its error
    add_flow(flows[1], ports[0]);
    reg_read(flow_address(flows[1]));
    spaced_credits(flows[1], 2);
    check_counters(1);

    counters_every_bank(ports[0], ports[1], ports[2]);

    // the core reset clears counters and the injection register
    reg_write(control_address(), inject_word(9, -1));
    wait_cycles(5);
    core_reset(7.3);
    wait_cycles(20);
    reg_read(control_address());
    for (int b = 0; b < 8; b++)
      check_counters(b);
    finish_test();
  endtask

  // test: reset_core

  task automatic pulse_core_reset_at_phase(int phase_ps, real low_ns);
    @(posedge clk);
    #(real'(phase_ps) / 1000.0);
    core_reset(low_ns);
  endtask

  // latency is measured from the reg_clk edge that takes the request, two edges after
  // reg_req rises, and a core reset pulse can be placed at a set time after that edge
  task automatic timed_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input real reset_at_ns, output bit [31:0] rdata,
                              output real latency_ns);
    bit      acked;
    realtime taken;
    realtime acknowledged;

    fork
      reg_access(write, address, data, rdata, acked);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge reg_clk);
        taken = $realtime;
        if (reset_at_ns >= 0.0) begin
          #(reset_at_ns);
          core_reset(2.0 * period_ns);
        end
      end
      begin
        wait (reg_req === 1'b1);
        wait (reg_ack === 1'b1);
        acknowledged = $realtime;
      end
    join
    if (!acked)
      fail($sformatf("%s of %h not acknowledged", write ? "write" : "read", address));
    latency_ns = acknowledged - taken;
  endtask

  // within half a register cycle of the usual latency the access had finished before
  // the reset; a later acknowledge means that it was run again after the release
  function automatic bit acknowledged_as_usual(real latency_ns, real usual_ns);
    return latency_ns < usual_ns + 2.5;
  endfunction

  task automatic sweep_flow_write(flow_id_t flow, port_id_t port, real usual_ns, real start_ns,
                                  real step_ns, ref int points, ref int finished, ref int wrong);
    pending_key_t pending [$];
    bit [31:0]    value;
    bit [31:0]    flips;
    bit [31:0]    rdata;
    bit [31:0]    expected;
    real          at_ns;
    real          latency_ns;
    int unsigned  acks;
    bit           as_usual;
    bit           known;
    string        error;

    for (int k = 0; start_ns + k * step_ns < usual_ns; k++) begin
      at_ns = start_ns + k * step_ns;
      flips = inject_word(k % FLOW_CW_BITS, -1);
      reg_write(control_address(), flips);

      value = {6'd0, flow_entry(port, next_offset, k % 16, k % 16)};
      next_offset++;
      prepare_write(flow_address(flow), value, pending);
      acks = ack_rises;
      timed_access(1'b1, flow_address(flow), value, at_ns, rdata, latency_ns);
      wait_cycles(20);
      acks = ack_rises - acks;

      // the reset cleared the model's injection register, which the write had used
      // only if it finished first
      as_usual = acknowledged_as_usual(latency_ns, usual_ns);
      tables.inject = as_usual ? flips[14:0] : '0;
      commit_write(flow_address(flow), value, pending);
      pending.delete();
      expected = tables.register_read(flow_address(flow), known);
      reg_read_value(flow_address(flow), rdata);

      error = "";
      if (acks != 1)
        error = $sformatf("%0d acknowledges", acks);
      else if (latency_ns < usual_ns - 2.5)
        error = "acknowledged early";
      else if (rdata !== expected)
        error = $sformatf("flow %h reads %h, expected %h", flow, rdata, expected);
      if (error != "") begin
        $display("core reset sweep: flow write, reset %.1f ns after the request was taken, acknowledged after %.1f ns: %s",
                 at_ns, latency_ns, error);
        wrong++;
      end
      points++;
      finished += as_usual;
    end
  endtask

  task automatic sweep_injection_write(real usual_ns, real start_ns, real step_ns,
                                       ref int points, ref int finished, ref int wrong);
    bit [31:0]   value;
    bit [31:0]   rdata;
    bit [31:0]   expected;
    real         at_ns;
    real         latency_ns;
    int unsigned acks;
    bit          as_usual;
    bit          known;
    string       error;

    for (int k = 0; start_ns + k * step_ns < usual_ns; k++) begin
      at_ns = start_ns + k * step_ns;
      value = inject_word(k % FLOW_CW_BITS, (k * 7 + 3) % PORT_CW_BITS);
      acks = ack_rises;
      timed_access(1'b1, control_address(), value, at_ns, rdata, latency_ns);
      wait_cycles(20);
      acks = ack_rises - acks;

      as_usual = acknowledged_as_usual(latency_ns, usual_ns);
      if (!as_usual)
        tables.register_write(control_address(), value);
      expected = tables.register_read(control_address(), known);
      reg_read_value(control_address(), rdata);

      error = "";
      if (acks != 1)
        error = $sformatf("%0d acknowledges", acks);
      else if (latency_ns < usual_ns - 2.5)
        error = "acknowledged early";
      else if (rdata !== expected)
        error = $sformatf("injection register reads %h, expected %h", rdata, expected);
      if (error != "") begin
        $display("core reset sweep: injection write, reset %.1f ns after the request was taken, acknowledged after %.1f ns: %s",
                 at_ns, latency_ns, error);
        wrong++;
      end
      points++;
      finished += as_usual;

      // clear the register so that no later write is flipped
      if (rdata != 0 || expected != 0)
        reg_write(control_address(), '0);
    end
  endtask

  task automatic test_reset_core();
    port_id_t ports [$];
    flow_id_t pool [$];
    flow_id_t hot [$];
    flow_id_t target;
    flow_id_t other;
    bit [31:0] value;
    real      lengths [4];
    int       hot_bank;
    bit       access_done;
    flow_id_t swept;
    bit [31:0] rdata;
    real      flow_usual_ns;
    real      injection_usual_ns;
    int       flow_points;
    int       flow_finished;
    int       flow_wrong;
    int       injection_points;
    int       injection_finished;
    int       injection_wrong;

    hot_bank = 4;
    ports = '{10'h099, 10'h2aa};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[1]);
    setup_bank_flows(2, ports);
    for (int b = 0; b < 8; b++)
      foreach (bank_flows[b][i])
        pool.push_back(bank_flows[b][i]);
    setup_hot_flows(hot_bank, HOT_FLOWS, ports[0], hot);

    // resets of several lengths in mid-traffic, then hot traffic into a full buffer
    lengths = '{0.3, 1.5, 19.0, 0.6};
    foreach (lengths[i]) begin
      set_lane_percent(75);
      fill_random(8'hff, i == 3 ? hot : pool, 200, 0, 3);
      wait_cycles(60 + 37 * i);
      pulse_core_reset_at_phase(100 + 150 * i, lengths[i]);
      stop_lanes();
      set_lane_percent(100);

      // the first credits after the release come from other flows, so that a
      // message left over from before the reset cannot pass for a new one
      fill_random(8'hff, hot, 80);
      wait_lanes_empty(4000);
      fill_random(8'hff, pool, 30, 0, 3);
      drain();
    end

    // a core reset around the acknowledge of a write while the requester moves on
    target = flow_of(1, 2, 90, 0);
    other = flow_of(1, 2, 90, 1);
    add_flow(target, ports[0]);
    add_flow(other, ports[1]);
    decoy_flow = other;
    for (int i = 0; i < 16; i++) begin
      value = {6'd0, flow_entry(ports[i % 2], next_offset, i % 16, i % 16)};
      next_offset++;
      access_done = 1'b0;
      fork
        reg_write(flow_address(target), value);
        begin
          wait (reg_req === 1'b1);
          #(20.0 + 5.37 * i);
          core_reset(i % 2 ? 0.4 : 6.0);
        end
      join
      wait_cycles(10);
      reg_read(flow_address(target));
      reg_read(flow_address(other));
    end

    // a read across a reset while reg_ack is high
    for (int i = 0; i < 6; i++) begin
      fork
        reg_read(flow_address(target));
        begin
          wait (reg_ack === 1'b1);
          #(0.3 + 1.1 * i);
          core_reset(0.5 + 2.0 * i);
        end
      join
    end
    decoy_flow = 14'h3ff7;

    // an access raised in the first register cycle after the core reset ends
    for (int i = 0; i < 3; i++) begin
      core_reset(4.0 + i);
      wait_cycles(4);
      add_flow(target, ports[i % 2]);
      reg_read(flow_address(target));
    end

    // a request pending across a core reset is executed after it
    for (int i = 0; i < 4; i++) begin
      fork
        if (i % 2 == 0)
          add_flow(target, ports[1 - i % 2]);
        else
          reg_read(flow_address(other));
        begin
          wait (reg_req === 1'b1);
          #(2.0 + 1.3 * i);
          ack_forbidden = 1'b1;
          core_reset(25.0);
          ack_forbidden = 1'b0;
        end
      join
      reg_read(flow_address(target));
    end

    // usual latencies of an injection write and of a flow write with its flip
    swept = flow_of(6, 3, 230, 1);
    add_flow(swept, ports[0]);
    timed_access(1'b1, control_address(), inject_word(5, -1), -1.0, rdata, injection_usual_ns);
    tables.register_write(control_address(), inject_word(5, -1));
    value = {6'd0, flow_entry(ports[1], next_offset, 3, 9)};
    next_offset++;
    begin
      pending_key_t pending [$];
      prepare_write(flow_address(swept), value, pending);
      timed_access(1'b1, flow_address(swept), value, -1.0, rdata, flow_usual_ns);
      commit_write(flow_address(swept), value, pending);
    end
    reg_read(flow_address(swept));
    reg_read(control_address());

    // a two-cycle core reset swept across each write: one that had finished is not run
    // again, one that was abandoned runs after the release without the flip
    flow_points = 0;
    flow_finished = 0;
    flow_wrong = 0;
    injection_points = 0;
    injection_finished = 0;
    injection_wrong = 0;
    // the sweep begins at the core's start edge, three clk edges after the request is
    // taken; a reset before it holds the request, which then runs without the flip
    // and can still be acknowledged at the usual latency
    sweep_flow_write(swept, ports[0], flow_usual_ns, 3.0 * period_ns, 0.8, flow_points,
                     flow_finished, flow_wrong);
    sweep_injection_write(injection_usual_ns, 3.0 * period_ns, 0.8, injection_points,
                          injection_finished, injection_wrong);
    $display("core reset sweep: flow write %0d points (%0d as usual, %0d late, usual %.1f ns), injection write %0d points (%0d as usual, %0d late, usual %.1f ns)",
             flow_points, flow_finished, flow_points - flow_finished, flow_usual_ns,
             injection_points, injection_finished, injection_points - injection_finished,
             injection_usual_ns);
    if (flow_wrong != 0 || injection_wrong != 0)
      fail($sformatf("core reset sweep: %0d of %0d flow-write points and %0d of %0d injection-write points wrong",
                     flow_wrong, flow_points, injection_wrong, injection_points));

    // traffic again after all of that
    fill_random(8'hff, pool, 40, 0, 3);
    check_counters(hot_bank);
    finish_test();
  endtask

  // test: reset_reg

  task automatic test_reset_reg();
    port_id_t ports [$];
    flow_id_t pool [$];
    flow_id_t fresh;
    bit [31:0] value;
    bit [31:0] rdata;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit        acked;

    ports = '{10'h0f0, 10'h30f};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[0]);
    setup_bank_flows(1, ports);
    for (int b = 0; b < 8; b++)
      pool.push_back(bank_flows[b][0]);

    set_lane_percent(30);
    fill_random(8'hff, pool, 2000, 0, 3);

    // a register reset in mid-access, then a request in the first cycle after it
    for (int i = 0; i < 6; i++) begin
      fresh = flow_of(i % 8, 3, 60 + i, i % 2);
      add_flow(fresh, ports[0]);
      reg_write(control_address(), inject_word(3 + 5 * i, -1));
      fork
        begin
          reg_access(1'b0, flow_address(pool[i]), '0, rdata, acked);
          if (acked)
            fail("access acknowledged across a register reset");
        end
        begin
          wait (reg_req === 1'b1);
          repeat (i % 3) @(posedge reg_clk);
          #(0.4 + 0.9 * i);
          reg_reset(3.0 + 2.3 * i);
        end
      join

      // the write must be executed exactly once: a second execution would store
      // the codeword without the injected flip
      add_flow(fresh, ports[1]);
      reg_read(flow_address(fresh));
      reg_read(control_address());
    end

    // a register reset while reg_ack is high
    for (int i = 0; i < 3; i++) begin
      fork
        begin
          reg_access(1'b0, flow_address(pool[i]), '0, rdata, acked);
        end
        begin
          wait (reg_ack === 1'b1);
          #(0.2 + 1.7 * i);
          reg_reset(2.0);
        end
      join
      reg_read(flow_address(pool[i]));
    end

    // a register reset in mid-write: the entry holds the old or the new value
    for (int i = 0; i < 4; i++) begin
      fresh = flow_of(6, 0, 70 + i, 0);
      add_flow(fresh, ports[1]);
      old_word = tables.register_read(flow_address(fresh), acked);
      value = {6'd0, flow_entry(ports[0], next_offset, 2, 1)};
      next_offset++;
      new_word = flow_read_word(flow_encode(value[25:0]));
      fork
        begin
          reg_access(1'b1, flow_address(fresh), value, rdata, acked);
          if (acked)
            fail("write acknowledged across a register reset");
        end
        begin
          wait (reg_req === 1'b1);
          repeat (i) @(posedge reg_clk);
          #1.3;
          reg_reset(4.0);
        end
      join
      wait_cycles(60);
      reg_read_value(flow_address(fresh), rdata);
      if (rdata == new_word) begin
        tables.register_write(flow_address(fresh), value);
      end else if (rdata != old_word) begin
        fail($sformatf("flow %h reads %h after an interrupted write, neither %h nor %h",
                       fresh, rdata, old_word, new_word));
      end
    end

    stop_lanes();
    set_lane_percent(100);
    finish_test();
  endtask

  // test: reset_phase

  bit background_registers = 1'b0;

  task automatic background_reads(flow_id_t pool [$], port_id_t ports [$]);
    bit [15:0] address;
    bit [31:0] rdata;
    bit        acked;

    while (background_registers) begin
      case ($urandom_range(3))
        0: address = flow_address(pick(pool));
        1: address = port_address(ports[$urandom_range(ports.size() - 1)], $urandom_range(7));
        2: address = counter_address($urandom_range(7), $urandom_range(3));
        default: address = control_address();
      endcase
      reg_access(1'b0, address, '0, rdata, acked);
      if (acked)
        check_read(address, rdata);
      else
        while (!reg_rst_n)
          @(posedge reg_clk);
    end
  endtask

  task automatic test_reset_phase();
    port_id_t ports [$];
    flow_id_t pool [$];
    real      low_ns;
    int       phase_ps;

    ports = '{10'h1a0, 10'h2b0};
    foreach (ports[i])
      add_port(ports[i]);
    setup_decoy(ports[1]);
    setup_bank_flows(2, ports);
    for (int b = 0; b < 8; b++)
      foreach (bank_flows[b][i])
        pool.push_back(bank_flows[b][i]);

    background_registers = 1'b1;
    fork
      background_reads(pool, ports);
      begin
        for (int i = 0; i < 40; i++) begin
          set_lane_percent($urandom_range(100, 50));
          fill_random(8'hff, pool, 40, 0, 3);
          wait_cycles($urandom_range(120, 20));
          case ($urandom_range(2))
            0: low_ns = 0.05 + real'($urandom_range(900)) / 1000.0;
            1: low_ns = 1.0 + real'($urandom_range(9000)) / 1000.0;
            default: low_ns = 10.0 + real'($urandom_range(30000)) / 1000.0;
          endcase
          phase_ps = $urandom_range(9999);
          #(real'(phase_ps) / 1000.0);
          case (i % 5)
            0, 2: core_reset(low_ns);
            1, 3: reg_reset(low_ns);
            default:
              // both, released in either order
              fork
                core_reset(low_ns);
                begin
                  #(real'($urandom_range(3000)) / 1000.0);
                  reg_reset(real'($urandom_range(20000)) / 1000.0 + 0.05);
                end
              join
          endcase
        end
        background_registers = 1'b0;
      end
    join
    set_lane_percent(100);
    fill_random(8'hff, pool, 40, 0, 3);
    finish_test();
  endtask

  // test: random

  task automatic test_random();
    port_id_t ports [$];
    flow_id_t pool [$];
    bit       traffic_done;

    ports = '{10'h033, 10'h144, 10'h255, 10'h366};
    foreach (ports[i])
      add_port(ports[i], i == 3 ? 8150 : -1);
    setup_decoy(ports[0]);
    setup_bank_flows(3, ports);
    for (int b = 0; b < 8; b++)
      foreach (bank_flows[b][i])
        pool.push_back(bank_flows[b][i]);

    traffic_done = 1'b0;
    fork
      begin
        for (int burst = 0; burst < 6; burst++) begin
          for (int k = 0; k < 8; k++)
            lane_percent[k] = $urandom_range(100, 10);
          for (int k = 0; k < 8; k++)
            for (int i = 0; i < 60; i++)
              push(k, pick(pool), $urandom_range(9) == 0 ? 0 : $urandom_range(3, 1));
          wait_lanes_empty(4000);
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          wait_cycles($urandom_range(150, 20));
          case ($urandom_range(6))
            0: reg_read(flow_address(pick(pool)));
            1: reg_read(port_address(ports[$urandom_range(3)], $urandom_range(7)));
            2: reg_read(counter_address($urandom_range(7), $urandom_range(3)));
            3: add_flow(pick(pool), ports[$urandom_range(3)]);
            4: add_port(ports[$urandom_range(3)]);
            5: reg_write(control_address(), $urandom & 32'hffff_bfbf);
            default: reg_read(control_address());
          endcase
        end
      end
    join
    set_lane_percent(100);
    reg_read(control_address());
    check_counters($urandom_range(7));
    finish_test();
  endtask

  // test: input_drain

  // a burst backs up from a full coalescing buffer into the input buffer, which then drains
  // with nothing arriving, down to a last take of total mod 4 credits. A flow comes back
  // only after 63 others, more than the deepest coalescing buffer holds, so every credit
  // is a message of its own.
  task automatic drain_burst(flow_id_t pool [$], int total);
    int          counts [flow_id_t][$];
    int unsigned start;
    int          limit;
    int          count;
    string       error;

    message_units.delete();
    record_messages = 1'b1;
    start = cycle;
    for (int i = 0; i < total; i++) begin
      count = $urandom_range(3, 1);
      counts[pool[i % pool.size()]].push_back(count);
      push(i % 8, pool[i % pool.size()], count);
    end

    // one issue a cycle bounds the whole burst
    limit = total + 2 * LATENCY;
    while (lanes_busy() > 0 || ledger.outstanding() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("burst of %0d credits into bank %0d: %0d credits not delivered after %0d cycles",
                       total, pool[0][2:0], ledger.outstanding(), limit));
        return;
      end
    end
    wait_cycles(2 * LATENCY);
    record_messages = 1'b0;
    error = ledger.final_check();
    if (error != "")
      fail(error);
    foreach (counts[flow]) begin
      if (!message_units.exists(flow))
        message_units[flow] = {};
      if (message_units[flow] != counts[flow])
        fail($sformatf("burst of %0d credits: flow %h sent %p credits, messages of %p",
                       total, flow, counts[flow], message_units[flow]));
    end
  endtask

  // a burst fills the coalescing buffer and leaves about 30 credits held in the input
  // buffer, and then one credit a cycle keeps the held level, since one entry is issued a
  // cycle. A flow-table read of the bank takes one issue slot, so each read raises the held
  // level by one, until the tokens run out at 36. Between reads, every take of S7 finds a
  // credit in S6 beside the held level, which passes 32, 33, 34 and 35. Every credit must
  // come out as a message of its own count.
  task automatic held_levels(flow_id_t pool [$], int burst, int reads);
    int    counts [flow_id_t][$];
    int    count;
    int    lane;
    int    next;
    bit    reading;

    message_units.delete();
    record_messages = 1'b1;
    for (next = 0; next < burst; next++) begin
      count = $urandom_range(3, 1);
      counts[pool[next % pool.size()]].push_back(count);
      push(next % 8, pool[next % pool.size()], count);
    end

    reading = 1'b1;
    lane = 0;
    fork
      begin
        wait_cycles(100);
        repeat (reads)
          reg_read(flow_address(pool[0]));
        reading = 1'b0;
      end
      while (reading) begin
        count = $urandom_range(3, 1);
        counts[pool[next % pool.size()]].push_back(count);
        push(lane, pool[next % pool.size()], count);
        next++;
        lane = (lane + 1) % 8;
        @(posedge clk);
      end
    join

    drain();
    record_messages = 1'b0;
    foreach (counts[flow]) begin
      if (!message_units.exists(flow))
        message_units[flow] = {};
      if (message_units[flow] != counts[flow])
        fail($sformatf("held levels in bank %0d: flow %h sent %p credits, messages of %p",
                       pool[0][2:0], flow, counts[flow], message_units[flow]));
    end
  endtask

  task automatic test_input_drain();
    port_id_t port;
    flow_id_t pool [$];

    add_port(10'h0e1);
    setup_decoy(10'h0e1);
    for (int b = 0; b < 8; b++) begin
      port = 10'h300 + b;
      add_port(port);
      pool.delete();
      for (int i = 0; i < 64; i++) begin
        pool.push_back(flow_of(b, i % 4, 130 + i / 8, (i / 4) % 2));
        add_flow(pool[i], port);
      end

      // each residue mod 4 twice, then a burst that fills the input buffer
      for (int extra = 0; extra < 8; extra++) begin
        pool.shuffle();
        drain_burst(pool, 80 + extra);
      end
      drain_burst(pool, 150);
      held_levels(pool, 74, 8);
    end
    finish_test();
  endtask

  // run

  initial begin
    start_bench();
    case (test_name)
      "workload":     test_workload();
      "hot":          test_hot();
      "backpressure": test_backpressure();
      "reg_rmw":      test_reg_rmw();
      "reg_slots":    test_reg_slots();
      "ecc":          test_ecc();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_phase":  test_reset_phase();
      "random":       test_random();
      "input_drain":  test_input_drain();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
