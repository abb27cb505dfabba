package cqm_pkg;

  localparam int FLOW_DATA_BITS = 26;
  localparam int FLOW_CODE_BITS = 32;
  localparam int PORT_DATA_BITS = 27;
  localparam int PORT_CODE_BITS = 34;

  // cfg bus operations
  localparam logic [2:0] OP_FLOW_READ = 3'd0;
  localparam logic [2:0] OP_FLOW_WRITE = 3'd1;
  localparam logic [2:0] OP_PORT_READ = 3'd2;
  localparam logic [2:0] OP_PORT_WRITE = 3'd3;
  localparam logic [2:0] OP_COUNTER_READ = 3'd4;
  localparam logic [2:0] OP_COUNTER_CLEAR = 3'd5;

  typedef struct packed {
    logic                      corrected;
    logic                      uncorrectable;
    logic [FLOW_DATA_BITS-1:0] data;
  } flow_check_t;

  typedef struct packed {
    logic                      corrected;
    logic                      uncorrectable;
    logic [PORT_DATA_BITS-1:0] data;
  } port_check_t;

  // (32,26) flow entry code
  function automatic logic [FLOW_CODE_BITS-1:0] flow_encode(input logic [FLOW_DATA_BITS-1:0] data);
    logic [FLOW_CODE_BITS-1:0] code;
    int data_bit;
    code = '0;
    data_bit = 0;
    for (int position = 3; position < FLOW_CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[data_bit];
        data_bit++;
      end
    end
    for (int check = 0; check < 5; check++) begin
      for (int position = 3; position < FLOW_CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1 && (position & (position - 1)) != 0)
          code[1 << check] = code[1 << check] ^ code[position];
      end
    end
    code[0] = ^code[FLOW_CODE_BITS-1:1];
    return code;
  endfunction

  function automatic flow_check_t flow_decode(input logic [FLOW_CODE_BITS-1:0] code);
    logic [4:0] syndrome;
    logic parity;
    logic [FLOW_CODE_BITS-1:0] fixed;
    logic [FLOW_DATA_BITS-1:0] data;
    flow_check_t result;
    int data_bit;
    syndrome = '0;
    for (int check = 0; check < 5; check++) begin
      for (int position = 1; position < FLOW_CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1)
          syndrome[check] = syndrome[check] ^ code[position];
      end
    end
    parity = ^code;

    // every 5-bit syndrome names a bit of the word, so odd parity is always one error
    for (int position = 0; position < FLOW_CODE_BITS; position++)
      fixed[position] = code[position] ^ (parity && syndrome == 5'(position));
    result.corrected = parity;
    result.uncorrectable = !parity && syndrome != '0;

    data_bit = 0;
    data = '0;
    for (int position = 3; position < FLOW_CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[data_bit] = fixed[position];
        data_bit++;
      end
    end
    result.data = data;
    return result;
  endfunction

  // (34,27) port entry code
  function automatic logic [PORT_CODE_BITS-1:0] port_encode(input logic [PORT_DATA_BITS-1:0] data);
    logic [PORT_CODE_BITS-1:0] code;
    int data_bit;
    code = '0;
    data_bit = 0;
    for (int position = 3; position < PORT_CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[data_bit];
        data_bit++;
      end
    end
    for (int check = 0; check < 6; check++) begin
      for (int position = 3; position < PORT_CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1 && (position & (position - 1)) != 0)
          code[1 << check] = code[1 << check] ^ code[position];
      end
    end
    code[0] = ^code[PORT_CODE_BITS-1:1];
    return code;
  endfunction

  function automatic port_check_t port_decode(input logic [PORT_CODE_BITS-1:0] code);
    logic [5:0] syndrome;
    logic parity;
    logic in_word;
    logic [PORT_CODE_BITS-1:0] fixed;
    logic [PORT_DATA_BITS-1:0] data;
    port_check_t result;
    int data_bit;
    syndrome = '0;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < PORT_CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1)
          syndrome[check] = syndrome[check] ^ code[position];
      end
    end
    parity = ^code;
    in_word = syndrome < 6'(PORT_CODE_BITS);

    for (int position = 0; position < PORT_CODE_BITS; position++)
      fixed[position] = code[position] ^ (parity && syndrome == 6'(position));
    result.corrected = parity && in_word;
    result.uncorrectable = (!parity && syndrome != '0) || (parity && !in_word);

    data_bit = 0;
    data = '0;
    for (int position = 3; position < PORT_CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[data_bit] = fixed[position];
        data_bit++;
      end
    end
    result.data = data;
    return result;
  endfunction

  // injected flips, {enable_b, position_b, enable_a, position_a}
  function automatic logic [FLOW_CODE_BITS-1:0] flow_flips(input logic [13:0] flip);
    logic [FLOW_CODE_BITS-1:0] mask;
    for (int position = 0; position < FLOW_CODE_BITS; position++)
      mask[position] = (flip[6] && flip[5:0] == 6'(position)) ^ (flip[13] && flip[12:7] == 6'(position));
    return mask;
  endfunction

  function automatic logic [PORT_CODE_BITS-1:0] port_flips(input logic [13:0] flip);
    logic [PORT_CODE_BITS-1:0] mask;
    for (int position = 0; position < PORT_CODE_BITS; position++)
      mask[position] = (flip[6] && flip[5:0] == 6'(position)) ^ (flip[13] && flip[12:7] == 6'(position));
    return mask;
  endfunction

  // message {device, core, queue, count}
  function automatic logic [31:0] compose_message(
    input logic [23:0] port_entry,
    input logic [7:0]  queue_offset,
    input logic [3:0]  worth,
    input logic [3:0]  credits
  );
    logic [12:0] queue;
    logic [7:0] count;
    queue = port_entry[23:11] + {5'd0, queue_offset};
    count = {4'd0, credits} * {4'd0, worth} + {4'd0, credits};
    return {port_entry[9:0], port_entry[10], queue, count};
  endfunction

endpackage
