package cqm_model;

  localparam int FLOW_CW_BITS = 32;
  localparam int PORT_CW_BITS = 34;
  localparam int FLOW_DATA_BITS = 26;
  localparam int PORT_DATA_BITS = 27;
  localparam int QUEUE_MOD = 8192;

  typedef bit [13:0] flow_id_t;
  typedef bit [9:0]  port_id_t;
  typedef bit [23:0] msg_key_t;

  // extended hamming code

  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic bit [63:0] hamming_encode(bit [63:0] data, int width);
    bit [63:0] codeword;
    int        data_bit;

    codeword = '0;
    data_bit = 0;
    for (int position = 1; position < width; position++) begin
      if (!is_check_position(position)) begin
        codeword[position] = data[data_bit];
        data_bit++;
      end
    end

    for (int k = 0; (1 << k) < width; k++) begin
      bit parity;
      parity = 1'b0;
      for (int position = 1; position < width; position++)
        if (!is_check_position(position) && position[k])
          parity ^= codeword[position];
      codeword[1 << k] = parity;
    end

    codeword[0] = ^codeword;
    return codeword;
  endfunction

  function automatic bit [63:0] hamming_data(bit [63:0] codeword, int width);
    bit [63:0] data;
    int        data_bit;

    data = '0;
    data_bit = 0;
    for (int position = 1; position < width; position++) begin
      if (!is_check_position(position)) begin
        data[data_bit] = codeword[position];
        data_bit++;
      end
    end
    return data;
  endfunction

  // outcome: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int hamming_decode(input bit [63:0] codeword, input int width,
                                        output bit [63:0] data);
    int syndrome;
    bit parity;

    syndrome = 0;
    parity = 1'b0;
    for (int position = 0; position < width; position++) begin
      if (codeword[position]) begin
        parity ^= 1'b1;
        syndrome ^= position;
      end
    end

    if (syndrome == 0 && !parity) begin
      data = hamming_data(codeword, width);
      return 0;
    end
    if (parity && syndrome < width) begin
      codeword[syndrome] ^= 1'b1;
      data = hamming_data(codeword, width);
      return 1;
    end
    data = hamming_data(codeword, width);
    return 2;
  endfunction

  function automatic bit [31:0] flow_encode(bit [25:0] entry);
    bit [63:0] codeword;
    codeword = hamming_encode({38'b0, entry}, FLOW_CW_BITS);
    return codeword[31:0];
  endfunction

  function automatic bit [33:0] port_encode(bit [26:0] entry);
    bit [63:0] codeword;
    codeword = hamming_encode({37'b0, entry}, PORT_CW_BITS);
    return codeword[33:0];
  endfunction

  // register view of a codeword: entry in the low bits, bit 31 corrected, bit 30 uncorrectable
  function automatic bit [31:0] flow_read_word(bit [31:0] codeword);
    bit [63:0] data;
    int        outcome;
    outcome = hamming_decode({32'b0, codeword}, FLOW_CW_BITS, data);
    return {outcome == 1, outcome == 2, 4'b0, data[25:0]};
  endfunction

  function automatic bit [31:0] port_read_word(bit [33:0] codeword);
    bit [63:0] data;
    int        outcome;
    outcome = hamming_decode({30'b0, codeword}, PORT_CW_BITS, data);
    return {outcome == 1, outcome == 2, 3'b0, data[26:0]};
  endfunction

  // entry fields

  function automatic bit [25:0] flow_entry(int sys_port, int queue_offset, int worth, int reserved = 0);
    return {reserved[3:0], worth[3:0], queue_offset[7:0], sys_port[9:0]};
  endfunction

  function automatic bit [26:0] port_entry(int device, bit core, int voq_base, int reserved = 0);
    return {reserved[2:0], voq_base[12:0], core, device[9:0]};
  endfunction

  function automatic int flow_sys_port(bit [25:0] entry);
    return int'(entry[9:0]);
  endfunction

  function automatic int flow_worth(bit [25:0] entry);
    return int'(entry[21:18]);
  endfunction

  // message of a lookup: {device, core, queue, count}
  function automatic bit [31:0] compose_message(bit [25:0] flow, bit [26:0] port, int credits);
    int queue;
    int count;
    queue = (int'(port[23:11]) + int'(flow[17:10])) % QUEUE_MOD;
    count = credits * (int'(flow[21:18]) + 1);
    return {port[9:0], port[10], queue[12:0], count[7:0]};
  endfunction

  function automatic msg_key_t message_key(bit [31:0] message);
    return message[31:8];
  endfunction

  // codeword with the injection register's flips applied
  function automatic bit [63:0] apply_flips(bit [63:0] codeword, int width, bit [14:0] inject);
    if (inject[6] && int'(inject[5:0]) < width)
      codeword[inject[5:0]] ^= 1'b1;
    if (inject[14] && int'(inject[13:8]) < width)
      codeword[inject[13:8]] ^= 1'b1;
    return codeword;
  endfunction

  // shadow of the tables, the injection register and the ecc counters
  class cqm_tables;
    bit [31:0]   flow_codeword [flow_id_t];
    bit [33:0]   port_codeword [port_id_t];
    bit [14:0]   inject;
    int unsigned counter [8][4];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      inject = '0;
      foreach (counter[bank, index])
        counter[bank][index] = 0;
    endfunction

    function bit [31:0] next_flow_codeword(bit [25:0] entry);
      bit [63:0] codeword;
      codeword = apply_flips({32'b0, flow_encode(entry)}, FLOW_CW_BITS, inject);
      return codeword[31:0];
    endfunction

    function bit [33:0] next_port_codeword(bit [26:0] entry);
      bit [63:0] codeword;
      codeword = apply_flips({30'b0, port_encode(entry)}, PORT_CW_BITS, inject);
      return codeword[33:0];
    endfunction

    function bit flow_known(flow_id_t flow);
      return flow_codeword.exists(flow);
    endfunction

    function bit port_known(port_id_t port);
      return port_codeword.exists(port);
    endfunction

    // decoded entries; 0 when the codeword is uncorrectable
    function bit flow_usable(flow_id_t flow, output bit [25:0] entry);
      bit [31:0] word;
      word = flow_read_word(flow_codeword[flow]);
      entry = word[25:0];
      return !word[30];
    endfunction

    function bit port_usable(port_id_t port, output bit [26:0] entry);
      bit [31:0] word;
      word = port_read_word(port_codeword[port]);
      entry = word[26:0];
      return !word[30];
    endfunction

    // a register access as the core side executes it
    function bit [31:0] register_read(bit [15:0] address, output bit known);
      known = 1'b1;
      case (address[15:14])
        2'd0: begin
          if (!flow_known(address[13:0])) begin
            known = 1'b0;
            return '0;
          end
          return flow_read_word(flow_codeword[address[13:0]]);
        end
        2'd1: begin
          if (!port_known(address[9:0])) begin
            known = 1'b0;
            return '0;
          end
          return port_read_word(port_codeword[address[9:0]]);
        end
        2'd2: return {16'b0, 16'(counter[address[5:3]][address[1:0]])};
        default: return {17'b0, inject};
      endcase
    endfunction

    function void register_write(bit [15:0] address, bit [31:0] data);
      case (address[15:14])
        2'd0: begin
          flow_codeword[address[13:0]] = next_flow_codeword(data[25:0]);
          inject = '0;
        end
        2'd1: begin
          port_codeword[address[9:0]] = next_port_codeword(data[26:0]);
          inject = '0;
        end
        2'd2: counter[address[5:3]][address[1:0]] = 0;
        default: inject = data[14:0] & 15'h7f7f;
      endcase
    endfunction

    // one lookup of a flow: counts ecc events and gives the message, if any
    function bit lookup(flow_id_t flow, int credits, output bit [31:0] message);
      bit [31:0] flow_word;
      bit [31:0] port_word;
      int        bank;

      bank = int'(flow[2:0]);
      message = '0;
      flow_word = flow_read_word(flow_codeword[flow]);
      if (flow_word[30]) begin
        count_event(bank, 1);
        return 1'b0;
      end
      if (flow_word[31])
        count_event(bank, 0);

      port_word = port_read_word(port_codeword[flow_word[9:0]]);
      if (port_word[30]) begin
        count_event(bank, 3);
        return 1'b0;
      end
      if (port_word[31])
        count_event(bank, 2);

      message = compose_message(flow_word[25:0], port_word[26:0], credits);
      return 1'b1;
    endfunction

    function void count_event(int bank, int index);
      if (counter[bank][index] < 65535)
        counter[bank][index]++;
    endfunction

    // message key and worth of a flow as the tables stand; 0 if a lookup gives no message
    function bit flow_key(flow_id_t flow, output msg_key_t key, output int worth);
      bit [25:0] entry;
      bit [26:0] port;

      key = '0;
      worth = 0;
      if (!flow_known(flow) || !flow_usable(flow, entry))
        return 1'b0;
      if (!port_known(port_id_t'(entry[9:0])) || !port_usable(port_id_t'(entry[9:0]), port))
        return 1'b0;
      key = message_key(compose_message(entry, port, 0));
      worth = flow_worth(entry);
      return 1'b1;
    endfunction
  endclass

  // credit accounting per flow, with the message keys that may be seen
  class cqm_ledger;
    typedef struct {
      flow_id_t flow;
      int       worth;
      int       generation;
    } key_info_t;

    key_info_t keys [msg_key_t];
    int        generation [flow_id_t];
    int        accepted [flow_id_t];
    int        delivered [flow_id_t];
    int        dropped [flow_id_t];
    bit        silent [flow_id_t];
    int        messages;
    int        accepted_total;
    int        delivered_total;
    flow_id_t  last_flow;
    int        last_units;

    function new();
      messages = 0;
      accepted_total = 0;
      delivered_total = 0;
    endfunction

    // flows whose lookups give no message; their credits are counted apart
    function void set_silent(flow_id_t flow, bit value);
      silent[flow] = value;
    endfunction

    function string add_key(msg_key_t key, flow_id_t flow, int worth, int key_generation);
      if (keys.exists(key)) begin
        if (keys[key].flow != flow || keys[key].worth != worth)
          return $sformatf("key %h of flow %h worth %0d already used by flow %h worth %0d",
                           key, flow, worth, keys[key].flow, keys[key].worth);
        keys[key].generation = key_generation;
        return "";
      end
      keys[key] = '{flow: flow, worth: worth, generation: key_generation};
      return "";
    endfunction

    // keys of older table contents can no longer be seen
    function void retire_keys(flow_id_t flow, int key_generation);
      msg_key_t stale [$];
      foreach (keys[key])
        if (keys[key].flow == flow && keys[key].generation < key_generation)
          stale.push_back(key);
      foreach (stale[i])
        keys.delete(stale[i]);
    endfunction

    function void drop_flow_keys(flow_id_t flow);
      retire_keys(flow, 32'h7fffffff);
    endfunction

    function int next_generation(flow_id_t flow);
      if (!generation.exists(flow))
        generation[flow] = 0;
      generation[flow]++;
      return generation[flow];
    endfunction

    function void accept(flow_id_t flow, int count);
      if (count == 0)
        return;
      if (silent.exists(flow) && silent[flow]) begin
        if (!dropped.exists(flow))
          dropped[flow] = 0;
        dropped[flow] += count;
        return;
      end
      if (!accepted.exists(flow))
        accepted[flow] = 0;
      accepted[flow] += count;
      accepted_total += count;
    endfunction

    function string deliver(int bank, bit [31:0] message);
      msg_key_t  key;
      key_info_t info;
      int        units;
      int        count;

      key = message_key(message);
      count = int'(message[7:0]);
      if (!keys.exists(key))
        return $sformatf("bank %0d message %h has no known key", bank, message);
      info = keys[key];
      if (int'(info.flow[2:0]) != bank)
        return $sformatf("bank %0d message %h belongs to flow %h of bank %0d",
                         bank, message, info.flow, info.flow[2:0]);
      if (count % (info.worth + 1) != 0)
        return $sformatf("flow %h message %h count %0d is not a multiple of %0d",
                         info.flow, message, count, info.worth + 1);
      units = count / (info.worth + 1);
      if (units < 1 || units > 15)
        return $sformatf("flow %h message %h carries %0d credits", info.flow, message, units);

      retire_keys(info.flow, info.generation);
      if (!delivered.exists(info.flow))
        delivered[info.flow] = 0;
      if (!accepted.exists(info.flow))
        accepted[info.flow] = 0;
      delivered[info.flow] += units;
      delivered_total += units;
      messages++;
      last_flow = info.flow;
      last_units = units;
      if (delivered[info.flow] > accepted[info.flow])
        return $sformatf("flow %h delivered %0d credits but only %0d were accepted",
                         info.flow, delivered[info.flow], accepted[info.flow]);
      return "";
    endfunction

    // core reset: credits in flight may be lost, and none may show afterwards
    function void new_epoch();
      accepted.delete();
      delivered.delete();
      dropped.delete();
      accepted_total = 0;
      delivered_total = 0;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (accepted[flow]) begin
        int out;
        out = accepted[flow] - (delivered.exists(flow) ? delivered[flow] : 0);
        total += out;
      end
      return total;
    endfunction

    function string final_check();
      foreach (accepted[flow]) begin
        int got;
        got = delivered.exists(flow) ? delivered[flow] : 0;
        if (got != accepted[flow])
          return $sformatf("flow %h accepted %0d credits, delivered %0d", flow, accepted[flow], got);
      end
      return "";
    endfunction
  endclass

endpackage
