// One Fulvetta-FPE slice with each of its ports joined to a port of the top.
module fulvetta_fpe_top (
  input          clk,
  input          rst_n,
  input          desc_valid,
  output         desc_ready,
  input  [191:0] desc_data,
  output         rec_valid,
  input          rec_ready,
  output [255:0] rec_data,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,
  input  [5:0]   ring_id,
  input          scan_en,
  input  [11:0]  scan_in,
  output [11:0]  scan_out
);

  fulvetta_fpe u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
