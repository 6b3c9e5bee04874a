// Reset synchronizers for the core and ring clock domains.
module fpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic ring_reset
);

  logic core_release;
  logic ring_release;

  // CORE DOMAIN
  fpe_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_release)
  );

  assign core_reset = ~core_release;

  // RING DOMAIN
  fpe_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_release)
  );

  assign ring_reset = ~ring_release;

endmodule
