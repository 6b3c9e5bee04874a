// Record queue over the 64x256 memory, with output and prefetch registers.
module fpe_export (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         join_valid,
  input  logic [255:0] join_record,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic         space_ok,
  output logic         count_record
);

  localparam int QUEUE_DEPTH = 64;
  localparam int MARGIN = 16;

  logic         prefetch_valid;
  logic [255:0] prefetch_data;
  logic         read_pending;
  logic [6:0]   queue_count;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [255:0] read_data;

  // HEAD OCCUPANCY
  // Records are ordered output, prefetch, read in flight, memory, join. The
  // output and prefetch registers hold at most two of the first three.
  logic       keep;
  logic       two_held;
  logic       queue_empty;
  logic       direct;
  logic       write;
  logic       read;

  assign keep = rec_valid & ~rec_ready;
  assign two_held = (keep & prefetch_valid) | (keep & read_pending) | (prefetch_valid & read_pending);
  assign queue_empty = queue_count == 7'd0;

  // A record bypasses the memory while nothing older waits in it.
  assign direct = join_valid & queue_empty & ~two_held;
  assign write = join_valid & ~direct;

  // A read is issued only when its data will find a free register, and never
  // against a write, since the memory has one port.
  assign read = ~queue_empty & ~join_valid & ~two_held;

  // NEXT HEAD
  logic         rec_valid_next;
  logic [255:0] rec_data_next;
  logic         prefetch_valid_next;
  logic [255:0] prefetch_data_next;

  always_comb begin
    rec_valid_next = keep | prefetch_valid | read_pending | direct;
    if (keep) begin
      rec_data_next = rec_data;
    end else if (prefetch_valid) begin
      rec_data_next = prefetch_data;
    end else if (read_pending) begin
      rec_data_next = read_data;
    end else begin
      rec_data_next = join_record;
    end
  end

  always_comb begin
    if (keep & prefetch_valid) begin
      prefetch_valid_next = 1'b1;
      prefetch_data_next = prefetch_data;
    end else if (keep | prefetch_valid) begin
      prefetch_valid_next = read_pending | direct;
      prefetch_data_next = read_pending ? read_data : join_record;
    end else begin
      prefetch_valid_next = read_pending & direct;
      prefetch_data_next = join_record;
    end
  end

  // QUEUE COUNT
  logic [6:0] queue_count_next;

  always_comb begin
    queue_count_next = queue_count;
    if (write) begin
      queue_count_next = queue_count + 7'd1;
    end else if (read) begin
      queue_count_next = queue_count - 7'd1;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  fpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (join_valid | rec_valid | prefetch_valid | read_pending | ~queue_empty | count_record | core_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL REGISTERS
  // Space is registered from the next count and always takes the join
  // register as full. Only memory places are counted, because a record that
  // finds the memory non-empty cannot use a free output or prefetch register.
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      rec_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      read_pending <= 1'b0;
      queue_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      space_ok <= 1'b1;
      count_record <= 1'b0;
    end else begin
      rec_valid <= rec_valid_next;
      prefetch_valid <= prefetch_valid_next;
      read_pending <= read;
      queue_count <= queue_count_next;
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      space_ok <= queue_count_next <= 7'(QUEUE_DEPTH - MARGIN - 1);
      count_record <= rec_valid & rec_ready;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge gated_clk) begin
    rec_data <= rec_data_next;
    prefetch_data <= prefetch_data_next;
  end

  // QUEUE MEMORY
  // A join record is either written or bypassed, and a read waits for a cycle
  // without one, so only the chip enable depends on rec_ready.
  fpe_sram_queue u_queue (
    .clk          (gated_clk),
    .test_mode    (scan_en),
    .chip_enable  (write | read),
    .write_enable (join_valid),
    .address      (join_valid ? write_pointer : read_pointer),
    .write_data   (join_record),
    .read_data    (read_data)
  );

endmodule
