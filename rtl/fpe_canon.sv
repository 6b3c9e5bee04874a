// Orders the endpoints of a descriptor into the canonical flow key.
module fpe_canon (
  input  logic [191:0] descriptor,
  output logic [103:0] key,
  output logic         direction,
  output logic [15:0]  length,
  output logic [47:0]  timestamp,
  output logic         fin
);

  logic [47:0] source;
  logic [47:0] destination;
  logic [47:0] low;
  logic [47:0] high;
  logic        tcp;

  // ENDPOINTS AS ADDRESS THEN PORT
  assign source = {descriptor[31:0], descriptor[79:64]};
  assign destination = {descriptor[63:32], descriptor[95:80]};
  assign direction = source > destination;

  assign low = direction ? destination : source;
  assign high = direction ? source : destination;

  // KEY
  assign key = {descriptor[103:96], high[15:0], low[15:0], high[47:16], low[47:16]};

  // PACKET FIELDS
  assign length = descriptor[119:104];
  assign timestamp = descriptor[167:120];
  assign tcp = descriptor[103:96] == 8'd6;
  assign fin = tcp & (descriptor[168] | descriptor[170]);

endmodule
