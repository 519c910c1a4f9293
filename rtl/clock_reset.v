// Clock divider, clock gates and reset sequencer
module clock_reset #(
  parameter NUM_LANES = 4
) (
  input                  clk_core,
  input                  clk_fh,
  input                  clk_jesd,
  input                  clk_ring,
  input                  rst_core_n,
  input                  rst_fh_n,
  input                  rst_jesd_n,
  input                  rst_ring_n,
  input                  scan_mode,
  input                  scan_en,
  input  [NUM_LANES-1:0] lane_gate_enable,
  output                 clk_core_tree,
  output                 clk_div2_root,
  output                 clk_div4_free,
  output [NUM_LANES-1:0] lane_clk_div4,
  output [NUM_LANES-1:0] lane_clk_div2,
  output                 rst_core_sn,
  output                 rst_div2_sn,
  output                 rst_div4_sn,
  output                 rst_fh_sn,
  output                 rst_fh_core_sn,
  output                 rst_jesd_sn,
  output                 rst_ring_sn,
  output                 rst_fh_async_n,
  output                 rst_jesd_async_n
);

  // Port reset synchronizers
  wire core_sync_sn;

  assign rst_fh_async_n = rst_fh_n & rst_core_n;
  assign rst_jesd_async_n = rst_jesd_n & rst_core_n;

  reset_sync u_sync_core (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sn     (core_sync_sn)
  );

  reset_sync u_sync_fh (
    .clk        (clk_fh),
    .rst_async_n(rst_fh_async_n),
    .scan_mode  (scan_mode),
    .rst_sn     (rst_fh_sn)
  );

  // Core reset on clk_fh, for the fronthaul drop counts
  reset_sync u_sync_fh_core (
    .clk        (clk_fh),
    .rst_async_n(rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sn     (rst_fh_core_sn)
  );

  reset_sync u_sync_jesd (
    .clk        (clk_jesd),
    .rst_async_n(rst_jesd_async_n),
    .scan_mode  (scan_mode),
    .rst_sn     (rst_jesd_sn)
  );

  reset_sync u_sync_ring (
    .clk        (clk_ring),
    .rst_async_n(rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_sn     (rst_ring_sn)
  );

  // Divider phase and gate enables
  reg [1:0] phase;
  reg div2_enable;
  reg div4_enable;

  always @(posedge clk_core) begin
    if (!core_sync_sn) begin
      phase <= 2'd0;
      div2_enable <= 1'b0;
      div4_enable <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      div2_enable <= !phase[0];
      div4_enable <= phase == 2'd2;
    end
  end

  // Balance gate enables
  // These registers only ever load one. They stay so that every branch has
  // the same register-to-latch enable path as the divider gates.
  reg balance_enable_core;
  reg balance_enable_core_tree;
  reg balance_enable_div4_free;

  always @(posedge clk_core) begin
    if (!core_sync_sn) begin
      balance_enable_core <= 1'b1;
      balance_enable_core_tree <= 1'b1;
      balance_enable_div4_free <= 1'b1;
    end
  end

  // Level-1 gates on clk_core
  wire clk_core_branch;
  wire clk_div4_branch;

  clock_gate u_gate_core (
    .clk        (clk_core),
    .enable     (balance_enable_core),
    .test_enable(scan_mode),
    .gated_clk  (clk_core_branch)
  );

  clock_gate u_gate_div2 (
    .clk        (clk_core),
    .enable     (div2_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_div2_root)
  );

  clock_gate u_gate_div4 (
    .clk        (clk_core),
    .enable     (div4_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_div4_branch)
  );

  // Level-2 always-on gates
  clock_gate u_gate_core_tree (
    .clk        (clk_core_branch),
    .enable     (balance_enable_core_tree),
    .test_enable(scan_mode),
    .gated_clk  (clk_core_tree)
  );

  clock_gate u_gate_div4_free (
    .clk        (clk_div4_branch),
    .enable     (balance_enable_div4_free),
    .test_enable(scan_mode),
    .gated_clk  (clk_div4_free)
  );

  // Core reset sequencer
  reg [4:0] sequence_count;
  reg divided_release;
  reg core_release;

  always @(posedge clk_core) begin
    if (!core_sync_sn)
      sequence_count <= 5'd0;
    else if (!core_release)
      sequence_count <= sequence_count + 5'd1;
  end

  // Release clk_div4 and clk_div2 on the fourth clk_div4 edge, clk_core four cycles later
  always @(posedge clk_core) begin
    if (!core_sync_sn) begin
      divided_release <= 1'b0;
      core_release <= 1'b0;
    end else begin
      if (sequence_count == 5'd15)
        divided_release <= 1'b1;
      if (sequence_count == 5'd19)
        core_release <= 1'b1;
    end
  end

  assign rst_div4_sn = divided_release | scan_mode;
  assign rst_div2_sn = divided_release | scan_mode;
  assign rst_core_sn = core_release | scan_mode;
  wire core_reset_active = !core_release && !scan_mode;

  // Lane data-path gates
  genvar l;

  generate
    for (l = 0; l < NUM_LANES; l = l + 1) begin : gen_lane
      wire lane_enable = lane_gate_enable[l] | core_reset_active;

      clock_gate u_gate_lane_div4 (
        .clk        (clk_div4_branch),
        .enable     (lane_enable),
        .test_enable(scan_en),
        .gated_clk  (lane_clk_div4[l])
      );

      clock_gate u_gate_lane_div2 (
        .clk        (clk_div2_root),
        .enable     (lane_enable),
        .test_enable(scan_en),
        .gated_clk  (lane_clk_div2[l])
      );
    end
  endgenerate

endmodule
