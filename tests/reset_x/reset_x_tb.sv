// Four-state reset check of fulvetta_fpe from an all-unknown start.
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [191:0] desc_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [11:0]  scan_out;

  fulvetta_fpe dut (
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
    .ring_id        (6'd37),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // CHECKS

  // A check starts three cycles after a reset is first asserted, the time
  // the specification gives the outputs to go low, and then stays on.
  bit core_checked;
  bit ring_checked;
  int core_low;
  int ring_low;
  int errors;
  bit skip_core_reset;

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      core_low++;
    end
    if (core_low >= 3) begin
      core_checked = 1;
    end
    if (core_checked && (desc_ready !== 1'b0 && desc_ready !== 1'b1)) begin
      errors++;
      $display("desc_ready unknown at %0.1f ns", $realtime);
    end
    if (core_checked && (rec_valid !== 1'b0 && rec_valid !== 1'b1)) begin
      errors++;
      $display("rec_valid unknown at %0.1f ns", $realtime);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low++;
    end
    if (ring_low >= 3) begin
      ring_checked = 1;
    end
    if (ring_checked && (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)) begin
      errors++;
      $display("ring_out_valid unknown at %0.1f ns", $realtime);
    end
  end

  // RESETS

  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  initial begin
    errors = 0;
    core_low = 0;
    ring_low = 0;
    core_checked = 0;
    ring_checked = 0;
    skip_core_reset = $test$plusargs("skip_core_reset");
    desc_valid = 1'b0;
    desc_data = '0;
    rec_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // Both resets from an unknown start, at their minimum lengths
    #3;
    fork
      if (skip_core_reset) begin
        rst_n = 1'b1;
        core_checked = 1;
      end else begin
        core_reset();
      end
      ring_reset();
    join
    repeat (1500) @(negedge clk);

    // Each reset alone with the block idle
    core_reset();
    repeat (1500) @(negedge clk);
    ring_reset();
    repeat (1500) @(negedge clk);

    if (!core_checked || !ring_checked) begin
      errors++;
      $display("a reset was never seen");
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
