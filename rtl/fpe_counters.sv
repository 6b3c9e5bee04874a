// Event counters of the register map, cleared by a core reset.
module fpe_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        count_desc,
  input  logic        count_record,
  input  logic        count_flow_created,
  input  logic        count_close,
  input  logic        count_idle,
  input  logic        count_evict,
  input  logic        count_displace,
  input  logic        count_park,
  input  logic        count_retry,
  output logic [31:0] desc_count,
  output logic [31:0] record_count,
  output logic [31:0] flow_count,
  output logic [31:0] close_count,
  output logic [31:0] idle_count,
  output logic [31:0] evict_count,
  output logic [31:0] displace_count,
  output logic [31:0] park_count,
  output logic [31:0] retry_count
);

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_count <= 32'd0;
      record_count <= 32'd0;
      flow_count <= 32'd0;
      close_count <= 32'd0;
      idle_count <= 32'd0;
      evict_count <= 32'd0;
      displace_count <= 32'd0;
      park_count <= 32'd0;
      retry_count <= 32'd0;
    end else begin
      desc_count <= desc_count + 32'(count_desc);
      record_count <= record_count + 32'(count_record);
      flow_count <= flow_count + 32'(count_flow_created);
      close_count <= close_count + 32'(count_close);
      idle_count <= idle_count + 32'(count_idle);
      evict_count <= evict_count + 32'(count_evict);
      displace_count <= displace_count + 32'(count_displace);
      park_count <= park_count + 32'(count_park);
      retry_count <= retry_count + 32'(count_retry);
    end
  end

endmodule
