// Export-queue memory, one 64x256 single-port macro.
module fpe_sram_queue (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Macro access is blocked while scan shifts, because shift patterns would
  // otherwise write random addresses.
  logic enable_functional;

  assign enable_functional = chip_enable & ~test_mode;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_functional),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
