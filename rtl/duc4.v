// Four-lane transmit digital up-converter
module duc4 (
  input          clk_core,
  input          clk_fh,
  input          clk_jesd,
  input          clk_ring,
  input          rst_core_n,
  input          rst_fh_n,
  input          rst_jesd_n,
  input          rst_ring_n,
  input  [127:0] fh_data,
  input  [7:0]   fh_tag,
  input          fh_valid,
  output         fh_ready,
  output [127:0] jesd_data,
  output         jesd_valid,
  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame,
  input          scan_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  duc #(
    .NUM_LANES(4)
  ) u_duc (
    .clk_core      (clk_core),
    .clk_fh        (clk_fh),
    .clk_jesd      (clk_jesd),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_fh_n      (rst_fh_n),
    .rst_jesd_n    (rst_jesd_n),
    .rst_ring_n    (rst_ring_n),
    .fh_data       (fh_data),
    .fh_tag        (fh_tag),
    .fh_valid      (fh_valid),
    .fh_ready      (fh_ready),
    .jesd_data     (jesd_data),
    .jesd_valid    (jesd_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
