module cqm_reg_block (
  input  logic         clk,
  input  logic         rst_n,

  // register port, fields held by the reg_clk side while request is high
  input  logic         request,
  input  logic         access_wr,
  input  logic [15:0]  access_addr,
  input  logic [26:0]  access_wdata,
  output logic         done,
  output logic [31:0]  read_data,

  // commands to the banks and their completions
  output logic [7:0]   cfg_valid,
  output logic [2:0]   cfg_op,
  output logic [10:0]  cfg_addr,
  output logic [26:0]  cfg_wdata,
  output logic [13:0]  cfg_flip,
  input  logic [7:0]   cfg_done,
  input  logic [255:0] cfg_rdata
);

  localparam logic [2:0] OP_FLOW_READ     = 3'd0;
  localparam logic [2:0] OP_FLOW_WRITE    = 3'd1;
  localparam logic [2:0] OP_PORT_READ     = 3'd2;
  localparam logic [2:0] OP_PORT_WRITE    = 3'd3;
  localparam logic [2:0] OP_COUNTER_READ  = 3'd4;
  localparam logic [2:0] OP_COUNTER_CLEAR = 3'd5;

  logic        request_synced;
  logic        busy;
  logic        dropped;
  logic [7:0]  pending;
  logic [13:0] injection;

  logic        start;
  logic [1:0]  space;
  logic        table_write;
  logic [7:0]  target;
  logic [2:0]  op;
  logic [10:0] address;
  logic [7:0]  remaining;
  logic [31:0] returned;

  cqm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_synced)
  );

  // A level still high after done fell is a new request. A finished access keeps done
  // through a core reset while its level is high, so that it is not run again, and
  // nothing starts in reset, so the fields and read data sampled in reg_clk hold still.
  assign start = rst_n && request_synced && !busy && !done;

  // address decode
  assign space       = access_addr[15:14];
  assign table_write = access_wr && (space[1] == 1'b0);

  always_comb begin
    target  = 8'd0;
    op      = OP_FLOW_READ;
    address = access_addr[13:3];
    case (space)
      2'd0: begin
        target[access_addr[2:0]] = 1'b1;
        op                       = access_wr ? OP_FLOW_WRITE : OP_FLOW_READ;
      end
      2'd1: begin
        address = {1'b0, access_addr[9:0]};
        if (access_wr) begin
          target = 8'hff;
          op     = OP_PORT_WRITE;
        end else begin
          target[access_addr[12:10]] = 1'b1;
          op                         = OP_PORT_READ;
        end
      end
      2'd2: begin
        target[access_addr[5:3]] = 1'b1;
        address                  = {9'd0, access_addr[1:0]};
        op                       = access_wr ? OP_COUNTER_CLEAR : OP_COUNTER_READ;
      end
      default: begin
      end
    endcase
  end

  assign remaining = pending & ~cfg_done;

  always_comb begin
    returned = 32'd0;
    for (int b = 0; b < 8; b++) begin
      if (cfg_done[b]) begin
        returned = returned | cfg_rdata[32*b +: 32];
      end
    end
  end

  // access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      dropped   <= 1'b0;
      done      <= done && request_synced;
      pending   <= 8'd0;
      cfg_valid <= 8'd0;
      injection <= 14'd0;
    end else begin
      cfg_valid <= 8'd0;
      if (start) begin
        if (space == 2'd3) begin
          done <= 1'b1;
          if (access_wr) begin
            injection <= {access_wdata[14:8], access_wdata[6:0]};
          end
        end else begin
          busy      <= 1'b1;
          dropped   <= 1'b0;
          pending   <= target;
          cfg_valid <= target;
          if (table_write) begin
            injection <= 14'd0;
          end
        end
      end else if (busy) begin
        pending <= remaining;
        if (!request_synced) begin
          dropped <= 1'b1;
        end
        // a level that fell meanwhile means the reg_clk side was reset,
        // so the access ends without done
        if (remaining == 8'd0) begin
          busy <= 1'b0;
          done <= request_synced && !dropped;
        end
      end else if (done && !request_synced) begin
        done <= 1'b0;
      end
    end
  end

  // command fields, with bit 26 cleared for the 26-bit flow entry
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_op    <= op;
      cfg_addr  <= address;
      cfg_wdata <= {access_wdata[26] & space[0], access_wdata[25:0]};
      cfg_flip  <= table_write ? injection : 14'd0;
    end
  end

  // read data, held from done until the next access
  always_ff @(posedge clk) begin
    if (start && (space == 2'd3)) begin
      read_data <= {17'd0, injection[13:7], 1'b0, injection[6:0]};
    end else if (busy && (cfg_done != 8'd0)) begin
      read_data <= returned;
    end
  end

endmodule
