// Key-table way memory, one 256x128 single-port macro.
module fpe_sram_key (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro access is blocked while scan shifts, because shift patterns would
  // otherwise write random addresses.
  logic enable_functional;

  assign enable_functional = chip_enable & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable_functional),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
