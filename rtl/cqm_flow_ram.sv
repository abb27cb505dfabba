module cqm_flow_ram (
  input  logic         clk,
  input  logic [3:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [255:0] read_data
);

  fakeram_256x64 u_ram0 (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[0])
  );

  fakeram_256x64 u_ram1 (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[1])
  );

  fakeram_256x64 u_ram2 (
    .rd_out  (read_data[191:128]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[2])
  );

  fakeram_256x64 u_ram3 (
    .rd_out  (read_data[255:192]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[3])
  );

endmodule
