// Register ring node: frames, ring-held registers and the ring side of the crossings.
module fpe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [5:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        update_request,
  output logic [10:0] update_data,
  input  logic        update_acknowledge,
  input  logic        fetch_request,
  output logic        fetch_acknowledge,
  output logic [72:0] fetch_data,
  input  logic        snapshot_request,
  input  logic [3:0]  snapshot_index,
  input  logic [31:0] snapshot_data,
  output logic        snapshot_acknowledge
);

  localparam logic [1:0] OPERATION_RESPONSE = 2'd2;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SEED0 = 8'h02;
  localparam logic [7:0] ADDRESS_SEED1 = 8'h03;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTERS = 8'h10;
  localparam logic [7:0] ADDRESS_STASH_LEVEL = 8'h19;
  localparam logic [31:0] ID_BASE = 32'h4650_0100;
  localparam int COUNTERS = 9;
  localparam logic [31:0] SEED_RESET = 32'hffff_ffff;
  localparam logic [7:0] TIMEOUT_RESET = 8'h20;

  // REGISTERS
  logic        age_enable;
  logic [31:0] seed0;
  logic [31:0] seed1;
  logic [7:0]  timeout;
  logic [COUNTERS-1:0][31:0] counter_copy;
  logic [5:0]  stash_level_copy;

  // FRAME DECODE
  // A header is a valid word after an invalid one. The previous-valid flop
  // also runs in reset, so a frame that starts in the first cycle after the
  // synchronizer releases is answered, and the tail of one cut by the reset
  // is passed unchanged.
  logic       previous_valid;
  logic [1:0] operation;
  logic [5:0] node;
  logic       header;
  logic       writable;

  assign operation = ring_in_data[15:14];
  assign node = ring_in_data[13:8];
  assign header = ring_in_valid & ~previous_valid & (node == ring_id) & ~operation[1] & ~ring_reset;

  always_comb begin
    case (ring_in_data[7:0])
      ADDRESS_CONTROL: writable = 1'b1;
      ADDRESS_SEED0: writable = 1'b1;
      ADDRESS_SEED1: writable = 1'b1;
      ADDRESS_TIMEOUT: writable = 1'b1;
      default: writable = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
  end

  // FRAME STATE
  // A write to a read-only or unused address is answered like a read.
  logic        answer_low;
  logic        answer_high;
  logic        store;
  logic [7:0]  address;
  logic [15:0] held_word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      answer_low <= 1'b0;
      answer_high <= 1'b0;
    end else begin
      answer_low <= header;
      answer_high <= answer_low & ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      store <= (operation == 2'd0) & writable;
      address <= ring_in_data[7:0];
    end
  end

  // READ VALUE
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (address == ADDRESS_ID) begin
      read_value = {ID_BASE[31:6], ring_id};
    end else if (address == ADDRESS_CONTROL) begin
      read_value = {31'd0, age_enable};
    end else if (address == ADDRESS_SEED0) begin
      read_value = seed0;
    end else if (address == ADDRESS_SEED1) begin
      read_value = seed1;
    end else if (address == ADDRESS_TIMEOUT) begin
      read_value = {24'd0, timeout};
    end else if (address == ADDRESS_STASH_LEVEL) begin
      read_value = {26'd0, stash_level_copy};
    end else if (address[7:4] == ADDRESS_COUNTERS[7:4] && address[3:0] < 4'(COUNTERS)) begin
      read_value = counter_copy[address[3:0]];
    end
  end

  // WRITE MASKS
  logic [15:0] mask_low;
  logic [15:0] mask_high;

  always_comb begin
    mask_low = 16'hffff;
    mask_high = 16'h0000;
    if (address == ADDRESS_CONTROL) begin
      mask_low = 16'h0001;
    end else if (address == ADDRESS_TIMEOUT) begin
      mask_low = 16'h00ff;
    end else begin
      mask_high = 16'hffff;
    end
  end

  // RING OUTPUT
  // The upper half of a read is held from the low word's cycle, so a copy
  // refreshed between the two words never tears the answer.
  always_ff @(posedge ring_clk) begin
    if (answer_low) begin
      held_word <= store ? ring_in_data : read_value[31:16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      ring_out_data <= {OPERATION_RESPONSE, ring_in_data[13:0]};
    end else if (answer_low) begin
      ring_out_data <= store ? ring_in_data & mask_low : read_value[15:0];
    end else if (answer_high) begin
      ring_out_data <= store ? ring_in_data & mask_high : held_word;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // REGISTER WRITES
  logic register_write;
  logic control_write;
  logic timeout_write;

  assign register_write = answer_high & ring_in_valid & store;
  assign control_write = register_write & (address == ADDRESS_CONTROL);
  assign timeout_write = register_write & (address == ADDRESS_TIMEOUT);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      age_enable <= 1'b1;
      seed0 <= SEED_RESET;
      seed1 <= SEED_RESET;
      timeout <= TIMEOUT_RESET;
    end else begin
      if (control_write) begin
        age_enable <= held_word[0];
      end
      if (register_write & (address == ADDRESS_SEED0)) begin
        seed0 <= {ring_in_data, held_word};
      end
      if (register_write & (address == ADDRESS_SEED1)) begin
        seed1 <= {ring_in_data, held_word};
      end
      if (timeout_write) begin
        timeout <= held_word[7:0];
      end
    end
  end

  // UPDATE CROSSING
  // Each register keeps its own pending bit and the transfer names the ones
  // it carries, because after a ring reset alone the core must keep a copy
  // that the ring has not written again. A write during a transfer stays
  // pending, so the core ends with the latest value.
  logic update_acknowledge_sync;
  logic control_pending;
  logic timeout_pending;
  logic update_start;

  fpe_sync u_update_acknowledge_sync (
    .clk (ring_clk),
    .d   (update_acknowledge),
    .q   (update_acknowledge_sync)
  );

  assign update_start = (control_pending | timeout_pending) & ~update_request & ~update_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control_pending <= 1'b0;
      timeout_pending <= 1'b0;
      update_request <= 1'b0;
    end else begin
      control_pending <= (control_pending & ~update_start) | control_write;
      timeout_pending <= (timeout_pending & ~update_start) | timeout_write;
      if (update_start) begin
        update_request <= 1'b1;
      end else if (update_acknowledge_sync) begin
        update_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (update_start) begin
      update_data <= {timeout_pending, control_pending, timeout, age_enable};
    end
  end

  // FETCH CROSSING
  logic fetch_request_sync;

  fpe_sync u_fetch_request_sync (
    .clk (ring_clk),
    .d   (fetch_request),
    .q   (fetch_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      fetch_acknowledge <= 1'b0;
    end else begin
      fetch_acknowledge <= fetch_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fetch_request_sync & ~fetch_acknowledge & ~ring_reset) begin
      fetch_data <= {seed1, seed0, timeout, age_enable};
    end
  end

  // SNAPSHOT CROSSING
  logic snapshot_request_sync;
  logic snapshot_take;

  fpe_sync u_snapshot_request_sync (
    .clk (ring_clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  assign snapshot_take = snapshot_request_sync & ~snapshot_acknowledge & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      counter_copy <= '0;
      stash_level_copy <= 6'd0;
    end else if (snapshot_take) begin
      if (snapshot_index < 4'(COUNTERS)) begin
        counter_copy[snapshot_index] <= snapshot_data;
      end else begin
        stash_level_copy <= snapshot_data[5:0];
      end
    end
  end

endmodule
