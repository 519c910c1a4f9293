// Divider phase after reset
`timescale 1ns/1ps

`ifndef DUT_MODULE
`define DUT_MODULE duc
`endif

`ifndef DUT_CORE
`define DUT_CORE dut
`endif

`ifndef DIVIDER_PHASE_SHIFT
`define DIVIDER_PHASE_SHIFT 0
`endif

module divider_phase_tb;

  // Minimum reset lengths and clock periods, in ns
  localparam real CORE_PERIOD = 0.7407;
  localparam real FH_PERIOD = 2.56;
  localparam real JESD_PERIOD = 4.069;
  localparam real RING_PERIOD = 10.0;
  localparam real CORE_RESET = 10.0;
  localparam real FH_RESET = 6.0;
  localparam real JESD_RESET = 10.0;
  localparam real RING_RESET = 20.0;
  localparam integer PULSES = 3;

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

  // Clocks with random start offsets
  real fh_offset;
  real jesd_offset;
  real ring_offset;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    fh_offset = ($urandom % 1000) * FH_PERIOD / 1000.0;
    jesd_offset = ($urandom % 1000) * JESD_PERIOD / 1000.0;
    ring_offset = ($urandom % 1000) * RING_PERIOD / 1000.0;
    fork
      begin #(fh_offset); forever #(FH_PERIOD / 2.0) clk_fh = !clk_fh; end
      begin #(jesd_offset); forever #(JESD_PERIOD / 2.0) clk_jesd = !clk_jesd; end
      begin #(ring_offset); forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring; end
    join
  end

  // Divider taps
  wire core_sync_sn = `DUT_CORE.u_clock_reset.core_sync_sn;
  wire [1:0] phase = `DUT_CORE.u_clock_reset.phase;
  wire clk_core_tree = `DUT_CORE.u_clock_reset.clk_core_tree;
  wire clk_div2 = `DUT_CORE.u_clock_reset.clk_div2_root;
  wire clk_div4 = `DUT_CORE.u_clock_reset.u_gate_div4.gated_clk;
  wire clk_div4_free = `DUT_CORE.u_clock_reset.clk_div4_free;
  wire rst_div4_sn = `DUT_CORE.u_clock_reset.rst_div4_sn;
  wire rst_div2_sn = `DUT_CORE.u_clock_reset.rst_div2_sn;
  wire rst_core_sn = `DUT_CORE.u_clock_reset.rst_core_sn;

  // Check state
  integer errors = 0;
  integer checked_edges = 0;
  integer div4_pulses = 0;
  integer releases = 0;
  integer count = -1;
  integer reset_edges = 0;
  integer first_div4 = -1;
  integer div4_release = -1;
  integer core_release = -1;
  reg armed = 1'b0;
  reg core_reset_seen = 1'b0;
  reg last_sync = 1'b0;
  reg last_div4_sn = 1'b0;
  reg last_core_sn = 1'b0;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("divider: FAIL at %0.3f ns, edge %0d: %0s (div2 %b div4 %b phase %b)",
                 $realtime, count, what, clk_div2, clk_div4, phase);
    end
  endtask

  // Sample every branch a quarter period after each clk_core edge
  integer shifted;
  reg expect_div2;
  reg expect_div4;

  always @(posedge clk_core) begin
    // Count the edges that the reset_sync output was low at
    if (core_sync_sn === 1'b1)
      reset_edges = 0;
    else
      reset_edges = reset_edges + 1;
    #(CORE_PERIOD / 4.0);
    if (core_sync_sn !== 1'b1) begin
      if (core_sync_sn !== 1'b0)
        fail("core reset_sync output unknown");
      count = -1;
      // The gate latch may still pass the enable of the edge before the reset.
      if (armed && reset_edges >= 2 && (clk_div2 !== 1'b0 || clk_div4 !== 1'b0))
        fail("divided clock pulses while the core reset is held");
    end else if (last_sync !== 1'b1 && core_reset_seen) begin
      count = 0;
      armed = 1'b1;
      first_div4 = -1;
      div4_release = -1;
      core_release = -1;
      releases = releases + 1;
      if (clk_div2 !== 1'b0 || clk_div4 !== 1'b0)
        fail("divided clock pulses on the edge that releases the reset_sync");
    end else if (armed) begin
      count = count + 1;
      shifted = count - `DIVIDER_PHASE_SHIFT;
      expect_div2 = shifted >= 2 && shifted % 2 == 0;
      expect_div4 = shifted >= 4 && shifted % 4 == 0;
      checked_edges = checked_edges + 1;
      if (clk_div2 !== expect_div2)
        fail(expect_div2 ? "clk_div2 pulse missing" : "clk_div2 pulse out of phase");
      if (clk_div4 !== expect_div4)
        fail(expect_div4 ? "clk_div4 pulse missing" : "clk_div4 pulse out of phase");
      if (clk_div4_free !== clk_div4)
        fail("clk_div4_free differs from the clk_div4 gate");
      if (clk_core_tree !== 1'b1)
        fail("clk_core_tree pulse missing");
      if (phase !== shifted % 4)
        fail("phase register differs from the edge count");
      if (clk_div4 === 1'b1) begin
        div4_pulses = div4_pulses + 1;
        if (first_div4 < 0) begin
          first_div4 = count;
          $display("divider: reset %0d, first clk_div4 pulse on clk_core edge %0d after the reset_sync output rose",
                   releases, count);
        end
      end

      // Sequencer releases
      if (rst_div4_sn === 1'b1 && last_div4_sn !== 1'b1) begin
        div4_release = count;
        if (rst_div2_sn !== 1'b1)
          fail("clk_div2 reset released apart from clk_div4");
        if (count != 16 + `DIVIDER_PHASE_SHIFT)
          fail("clk_div4 reset released off the fourth clk_div4 pulse");
      end
      if (rst_core_sn === 1'b1 && last_core_sn !== 1'b1) begin
        core_release = count;
        if (div4_release < 0 || count != div4_release + 4)
          fail("clk_core reset not released four cycles after clk_div4");
      end
    end
    last_sync = core_sync_sn;
    last_div4_sn = rst_div4_sn;
    last_core_sn = rst_core_sn;
  end

  // Arm the checks only once a real core reset has been applied
  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  // The core reset_sync falls only with rst_core_n
  always @(negedge core_sync_sn)
    if (armed && rst_core_n === 1'b1)
      fail("core reset_sync fell without rst_core_n");

  // Reset pulses, aligned at random to clk_core
  task random_align;
    begin
      @(posedge clk_core);
      #(($urandom % 1000) * CORE_PERIOD / 1000.0);
    end
  endtask

  task pulse_core;
    begin
      random_align;
      $display("divider: rst_core_n low for %0.1f ns at %0.3f ns", CORE_RESET, $realtime);
      rst_core_n = 1'b0;
      #(CORE_RESET);
      rst_core_n = 1'b1;
    end
  endtask

  task pulse_other(input integer which);
    begin
      random_align;
      case (which)
        1: begin
          $display("divider: rst_fh_n low for %0.1f ns at %0.3f ns", FH_RESET, $realtime);
          rst_fh_n = 1'b0;
          #(FH_RESET);
          rst_fh_n = 1'b1;
        end
        2: begin
          $display("divider: rst_jesd_n low for %0.1f ns at %0.3f ns", JESD_RESET, $realtime);
          rst_jesd_n = 1'b0;
          #(JESD_RESET);
          rst_jesd_n = 1'b1;
        end
        default: begin
          $display("divider: rst_ring_n low for %0.1f ns at %0.3f ns", RING_RESET, $realtime);
          rst_ring_n = 1'b0;
          #(RING_RESET);
          rst_ring_n = 1'b1;
        end
      endcase
    end
  endtask

  // Every reset at once, each released after its own minimum
  task pulse_all;
    begin
      random_align;
      $display("divider: every reset low at %0.3f ns, each for its minimum", $realtime);
      rst_core_n = 1'b0;
      rst_fh_n = 1'b0;
      rst_jesd_n = 1'b0;
      rst_ring_n = 1'b0;
      fork
        begin #(CORE_RESET) rst_core_n = 1'b1; end
        begin #(FH_RESET) rst_fh_n = 1'b1; end
        begin #(JESD_RESET) rst_jesd_n = 1'b1; end
        begin #(RING_RESET) rst_ring_n = 1'b1; end
      join
    end
  endtask

  task run_edges(input integer edges);
    begin
      repeat (edges) @(posedge clk_core);
    end
  endtask

  // Scenario
  reg [8*8-1:0] scenario;
  integer pulse;
  integer expected_releases;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "core";
    $display("divider: scenario %0s, expected phase shifted by %0d", scenario, `DIVIDER_PHASE_SHIFT);

    // Leave the random start running for a while
    #1.0;
    $display("divider: start state phase %b, core reset_sync %b, sequencer %b", phase, core_sync_sn,
             `DUT_CORE.u_clock_reset.sequence_count);
    #(4.0 + ($urandom % 20));
    expected_releases = PULSES;

    if (scenario == "core") begin
      for (pulse = 0; pulse < PULSES; pulse = pulse + 1) begin
        pulse_core;
        run_edges(60 + $urandom % 40);
      end
    end else if (scenario == "all") begin
      for (pulse = 0; pulse < PULSES; pulse = pulse + 1) begin
        pulse_all;
        run_edges(60 + $urandom % 40);
      end
    end else if (scenario == "fh" || scenario == "jesd" || scenario == "ring") begin
      expected_releases = 1;
      pulse_core;
      run_edges(40);
      for (pulse = 0; pulse < PULSES; pulse = pulse + 1) begin
        pulse_other(scenario == "fh" ? 1 : scenario == "jesd" ? 2 : 3);
        run_edges(60 + $urandom % 40);
      end
    end else begin
      $display("divider: FAIL unknown scenario %0s", scenario);
      errors = errors + 1;
    end

    // Verdict
    $display("divider: %0d core releases, %0d clk_core edges checked, %0d clk_div4 pulses, %0d errors",
             releases, checked_edges, div4_pulses, errors);
    if (releases != expected_releases) begin
      errors = errors + 1;
      $display("divider: FAIL %0d core releases seen, %0d expected", releases, expected_releases);
    end
    if (checked_edges < 50 * releases || div4_pulses < 10 * releases) begin
      errors = errors + 1;
      $display("divider: FAIL too few edges checked for a verdict");
    end
    if (errors == 0) begin
      $display("DIVIDER PASS %0s", scenario);
    end else begin
      $display("DIVIDER FAIL %0s", scenario);
      $error("divider phase check failed");
    end
    $finish;
  end

endmodule
