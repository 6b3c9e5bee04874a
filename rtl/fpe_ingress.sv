// Descriptor input register, slot phase and the descriptor-ready flop.
module fpe_ingress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [191:0] desc_data,
  input  logic         table_ready,
  input  logic         config_ready,
  input  logic         space_ok,
  output logic         slot_phase,
  output logic         pkt_valid,
  output logic [191:0] pkt_data,
  output logic         count_desc
);

  logic transfer;
  logic gated_clk;

  assign transfer = desc_valid & desc_ready;

  // SLOT PHASE AND READY
  // Both run on the free clock, so a closed ingress gate never shifts the
  // phase. Ready is set in a B slot for the A slot that follows.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_phase <= 1'b0;
      desc_ready <= 1'b0;
      pkt_valid <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
      desc_ready <= ~slot_phase & table_ready & config_ready & space_ok;
      pkt_valid <= transfer;
    end
  end

  assign count_desc = pkt_valid;

  // DESCRIPTOR REGISTER
  // The gate opens only on a transfer, so the register needs no load enable.
  fpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (transfer | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pkt_data <= desc_data;
  end

endmodule
