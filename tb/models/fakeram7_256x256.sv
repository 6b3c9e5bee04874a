// Simulation model of the fakeram7_256x256 macro: read data is valid only in the cycle after a read.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:255];

  // Read data outside the cycle after a read is scrambled, so that a design
  // that samples it late fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= ~{rd_out[254:0], rd_out[255]};
    end
  end

endmodule
