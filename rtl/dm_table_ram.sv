// Count table SRAM of one lane.
module dm_table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Enables are held low in scan shift so that the macro keeps its contents.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
