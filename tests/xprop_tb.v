// Four-state reset test
`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE duc
`endif

module xprop_tb;

  // Minimum reset lengths, clock periods and run length, in ns
  localparam real CORE_PERIOD = 0.7407;
  localparam real FH_PERIOD = 2.56;
  localparam real JESD_PERIOD = 4.069;
  localparam real RING_PERIOD = 10.0;
  localparam real CORE_RESET = 10.0;
  localparam real FH_RESET = 6.0;
  localparam real JESD_RESET = 10.0;
  localparam real RING_RESET = 20.0;
  localparam real RUN_LENGTH = 4000.0;

  // Outputs are read from two clk_ring edges after the last release, once
  // every reset_sync has let go. Waiting longer would let the idle inputs
  // flush the ring delay line and hide a missing ring reset.
  localparam real SETTLE = 2.0 * RING_PERIOD;

  reg clk_core = 1'b0;
  reg clk_fh = 1'b0;
  reg clk_jesd = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_fh_n = 1'b1;
  reg rst_jesd_n = 1'b1;
  reg rst_ring_n = 1'b1;

  wire         fh_ready;
  wire [127:0] jesd_data;
  wire         jesd_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [15:0]  scan_out;

  `DUT_MODULE dut (
    .clk_core      (clk_core),
    .clk_fh        (clk_fh),
    .clk_jesd      (clk_jesd),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_fh_n      (rst_fh_n),
    .rst_jesd_n    (rst_jesd_n),
    .rst_ring_n    (rst_ring_n),
    .fh_data       (128'd0),
    .fh_tag        (8'd0),
    .fh_valid      (1'b0),
    .fh_ready      (fh_ready),
    .jesd_data     (jesd_data),
    .jesd_valid    (jesd_valid),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(FH_PERIOD / 2.0) clk_fh = !clk_fh;
  always #(JESD_PERIOD / 2.0) clk_jesd = !clk_jesd;
  always #(RING_PERIOD / 2.0) clk_ring = !clk_ring;

  // Control outputs, checked from the end of the settle time
  reg checking = 1'b0;
  integer errors = 0;
  integer reported = 0;

  task check_outputs;
    begin
      if (checking) begin
        if ((^fh_ready) === 1'bx)
          report_unknown("fh_ready", fh_ready);
        if ((^jesd_valid) === 1'bx)
          report_unknown("jesd_valid", jesd_valid);
        if ((^ring_out_frame) === 1'bx)
          report_unknown("ring_out_frame", ring_out_frame);
        if (ring_out_frame === 1'b1 && (^ring_out_data) === 1'bx)
          report_unknown("ring_out_data", ring_out_data);
        if ((^scan_out) === 1'bx)
          report_unknown("scan_out", scan_out);
      end
    end
  endtask

  task report_unknown(input [8*16-1:0] name, input [15:0] value);
    begin
      errors = errors + 1;
      if (reported < 5) begin
        reported = reported + 1;
        $display("xprop: FAIL at %0.3f ns: %0s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(fh_ready or jesd_valid or ring_out_frame or ring_out_data or scan_out)
    check_outputs;

  always @(negedge clk_core)
    check_outputs;

  // First time each output is known
  real fh_ready_known = -1.0;
  real jesd_valid_known = -1.0;
  real ring_out_frame_known = -1.0;

  always @(fh_ready)
    if (fh_ready_known < 0.0 && (^fh_ready) !== 1'bx)
      fh_ready_known = $realtime;
  always @(jesd_valid)
    if (jesd_valid_known < 0.0 && (^jesd_valid) !== 1'bx)
      jesd_valid_known = $realtime;
  always @(ring_out_frame)
    if (ring_out_frame_known < 0.0 && (^ring_out_frame) !== 1'bx)
      ring_out_frame_known = $realtime;

  // Resets, each for its minimum
  // +skip_reset=NAME leaves that reset high from the start, to see the test fail.
  reg [8*8-1:0] skip;
  real start;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip))
      skip = "none";
    start = 3.0;
    #(start);
    $display("xprop: every reset low at %0.3f ns, each for its minimum (left out: %0s)", $realtime, skip);
    if (skip != "core") rst_core_n = 1'b0;
    if (skip != "fh") rst_fh_n = 1'b0;
    if (skip != "jesd") rst_jesd_n = 1'b0;
    if (skip != "ring") rst_ring_n = 1'b0;
    fork
      begin #(CORE_RESET) rst_core_n = 1'b1; end
      begin #(FH_RESET) rst_fh_n = 1'b1; end
      begin #(JESD_RESET) rst_jesd_n = 1'b1; end
      begin #(RING_RESET) rst_ring_n = 1'b1; end
    join
    $display("xprop: last reset released at %0.3f ns", $realtime);

    #(SETTLE);
    checking = 1'b1;
    $display("xprop: outputs checked from %0.3f ns", $realtime);
    check_outputs;

    #(RUN_LENGTH);
    $display("xprop: first known at fh_ready %0.3f ns, jesd_valid %0.3f ns, ring_out_frame %0.3f ns",
             fh_ready_known, jesd_valid_known, ring_out_frame_known);
    $display("xprop: outputs at the end: fh_ready %b jesd_valid %b ring_out_frame %b scan_out %h",
             fh_ready, jesd_valid, ring_out_frame, scan_out);

    // Snapshot of every register for the count of unknowns
    $dumpfile(`XPROP_SNAPSHOT);
    $dumpvars(0, dut);
    #0.001;
    $dumpoff;

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown outputs", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
