module emt_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         scan_en
);

  logic chip_enable;

  // macro stays idle during scan shift
  assign chip_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
