// Memory macros as black boxes that drive zeros, since scan shift disables them.

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = '0;
endmodule

module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
  assign rd_out = '0;
endmodule
