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

  // NEXT STATE FOR EACH ANSWER OF REC_READY
  // Both outcomes are formed from flops alone, and rec_ready only picks one
  // at the end, since it arrives late from across the channel.
  typedef struct packed {
    logic         rec_valid;
    logic [255:0] rec_data;
    logic         prefetch_valid;
    logic [255:0] prefetch_data;
    logic         write;
    logic         read;
    logic [6:0]   queue_count;
  } head_t;

  logic  queue_empty;
  head_t taken;
  head_t held;
  head_t head_next;

  assign queue_empty = queue_count == 7'd0;

  // Records are ordered output, prefetch, read in flight, memory, join. The
  // output and prefetch registers hold at most two of the first three.
  function automatic head_t head_after(
    input logic         keep,
    input logic         join_valid,
    input logic [255:0] join_record,
    input logic         queue_empty,
    input logic [6:0]   queue_count,
    input logic [255:0] rec_data,
    input logic         prefetch_valid,
    input logic [255:0] prefetch_data,
    input logic         read_pending,
    input logic [255:0] read_data
  );
    head_t head;
    logic  two_held;
    logic  direct;
    two_held = (keep & prefetch_valid) | (keep & read_pending) | (prefetch_valid & read_pending);

    // A record bypasses the memory while nothing older waits in it.
    direct = join_valid & queue_empty & ~two_held;
    head.write = join_valid & ~direct;

    // A read is issued only when its data will find a free register, and
    // never against a write, since the memory has one port.
    head.read = ~queue_empty & ~join_valid & ~two_held;

    head.rec_valid = keep | prefetch_valid | read_pending | direct;
    if (keep) begin
      head.rec_data = rec_data;
    end else if (prefetch_valid) begin
      head.rec_data = prefetch_data;
    end else if (read_pending) begin
      head.rec_data = read_data;
    end else begin
      head.rec_data = join_record;
    end

    if (keep & prefetch_valid) begin
      head.prefetch_valid = 1'b1;
      head.prefetch_data = prefetch_data;
    end else if (keep | prefetch_valid) begin
      head.prefetch_valid = read_pending | direct;
      head.prefetch_data = read_pending ? read_data : join_record;
    end else begin
      head.prefetch_valid = read_pending & direct;
      head.prefetch_data = join_record;
    end

    head.queue_count = queue_count;
    if (head.write) begin
      head.queue_count = queue_count + 7'd1;
    end else if (head.read) begin
      head.queue_count = queue_count - 7'd1;
    end
    return head;
  endfunction

  assign taken = head_after(1'b0, join_valid, join_record, queue_empty, queue_count, rec_data, prefetch_valid, prefetch_data, read_pending, read_data);
  assign held = head_after(rec_valid, join_valid, join_record, queue_empty, queue_count, rec_data, prefetch_valid, prefetch_data, read_pending, read_data);
  assign head_next = rec_ready ? taken : held;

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
      rec_valid <= head_next.rec_valid;
      prefetch_valid <= head_next.prefetch_valid;
      read_pending <= head_next.read;
      queue_count <= head_next.queue_count;
      if (head_next.write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (head_next.read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      space_ok <= head_next.queue_count <= 7'(QUEUE_DEPTH - MARGIN - 1);
      count_record <= rec_valid & rec_ready;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge gated_clk) begin
    rec_data <= head_next.rec_data;
    prefetch_data <= head_next.prefetch_data;
  end

  // QUEUE MEMORY
  // A join record is either written or bypassed, and a read waits for a cycle
  // without one, so only the chip enable depends on rec_ready.
  fpe_sram_queue u_queue (
    .clk          (gated_clk),
    .test_mode    (scan_en),
    .chip_enable  (head_next.write | head_next.read),
    .write_enable (join_valid),
    .address      (join_valid ? write_pointer : read_pointer),
    .write_data   (join_record),
    .read_data    (read_data)
  );

endmodule
