// Seeded CRC indexes of a flow key, one per table way.
module fpe_hash (
  input  logic [103:0] key,
  input  logic [31:0]  seed0,
  input  logic [31:0]  seed1,
  output logic [7:0]   index0,
  output logic [7:0]   index1
);

  localparam logic [31:0] POLYNOMIAL0 = 32'hEDB88320;
  localparam logic [31:0] POLYNOMIAL1 = 32'h82F63B78;

  // The CRC is linear in the seed and the key together, so each index bit is
  // the parity of a fixed subset of {seed, key}. The subsets are found at
  // elaboration by running the byte loop on each single input bit.
  function automatic logic [135:0] parity_mask(input logic [31:0] polynomial, input int position);
    logic [135:0] mask;
    logic [135:0] unit;
    logic [31:0]  crc;
    for (int source = 0; source < 136; source++) begin
      unit = 136'd1 << source;
      crc = unit[135:104];
      for (int byte_number = 0; byte_number < 13; byte_number++) begin
        crc = crc ^ {24'd0, unit[8*byte_number +: 8]};
        for (int step = 0; step < 8; step++) begin
          crc = (crc >> 1) ^ (crc[0] ? polynomial : 32'd0);
        end
      end
      mask[source] = crc[position];
    end
    return mask;
  endfunction

  // PARITY TREES
  for (genvar position = 0; position < 8; position++) begin : g_index
    localparam logic [135:0] MASK0 = parity_mask(POLYNOMIAL0, position);
    localparam logic [135:0] MASK1 = parity_mask(POLYNOMIAL1, position);

    assign index0[position] = ^(MASK0 & {seed0, key});
    assign index1[position] = ^(MASK1 & {seed1, key});
  end

endmodule
