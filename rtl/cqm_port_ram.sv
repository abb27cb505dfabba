module cqm_port_ram (
  input  logic         clk,
  input  logic [3:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [33:0]  write_data,
  output logic [135:0] read_data
);

  fakeram7_256x34 u_ram0 (
    .rd_out  (read_data[33:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[0])
  );

  fakeram7_256x34 u_ram1 (
    .rd_out  (read_data[67:34]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[1])
  );

  fakeram7_256x34 u_ram2 (
    .rd_out  (read_data[101:68]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[2])
  );

  fakeram7_256x34 u_ram3 (
    .rd_out  (read_data[135:102]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable[3])
  );

endmodule
