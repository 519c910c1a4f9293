// Transmit digital up-converter
module duc #(
  parameter NUM_LANES = 2
) (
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

  // Clocks and resets
  wire                 clk_core_tree;
  wire                 clk_div2_root;
  wire                 clk_div4_free;
  wire [NUM_LANES-1:0] lane_clk_div4;
  wire [NUM_LANES-1:0] lane_clk_div2;
  wire [NUM_LANES-1:0] lane_gate_enable;
  wire                 rst_core_sn;
  wire                 rst_div2_sn;
  wire                 rst_div4_sn;
  wire                 rst_fh_sn;
  wire                 rst_fh_core_sn;
  wire                 rst_jesd_sn;
  wire                 rst_ring_sn;
  wire                 rst_fh_async_n;
  wire                 rst_jesd_async_n;

  clock_reset #(
    .NUM_LANES(NUM_LANES)
  ) u_clock_reset (
    .clk_core(clk_core),
    .clk_fh(clk_fh),
    .clk_jesd(clk_jesd),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_fh_n(rst_fh_n),
    .rst_jesd_n(rst_jesd_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .lane_gate_enable(lane_gate_enable),
    .clk_core_tree(clk_core_tree),
    .clk_div2_root(clk_div2_root),
    .clk_div4_free(clk_div4_free),
    .lane_clk_div4(lane_clk_div4),
    .lane_clk_div2(lane_clk_div2),
    .rst_core_sn(rst_core_sn),
    .rst_div2_sn(rst_div2_sn),
    .rst_div4_sn(rst_div4_sn),
    .rst_fh_sn(rst_fh_sn),
    .rst_fh_core_sn(rst_fh_core_sn),
    .rst_jesd_sn(rst_jesd_sn),
    .rst_ring_sn(rst_ring_sn),
    .rst_fh_async_n(rst_fh_async_n),
    .rst_jesd_async_n(rst_jesd_async_n)
  );

  // Fronthaul deframer
  wire [NUM_LANES-1:0]    lane_write;
  wire [1:0]              lane_stream;
  wire                    lane_second;
  wire [1:0]              lane_advance;
  wire [127:0]            lane_data;
  wire [24*NUM_LANES-1:0] lane_region_free;
  wire [NUM_LANES-1:0]    lane_open;
  wire [NUM_LANES-1:0]    lane_gsm;
  wire                    flush_request;
  wire [NUM_LANES-1:0]    flush_ack;
  wire [4*NUM_LANES-1:0]  drop_gray;
  wire [3:0]              absent_drop_gray;

  fh_deframer #(
    .NUM_LANES(NUM_LANES)
  ) u_fh_deframer (
    .clk(clk_fh),
    .rst_sn(rst_fh_sn),
    .rst_async_n(rst_fh_async_n),
    .rst_count_sn(rst_fh_core_sn),
    .fh_data(fh_data),
    .fh_tag(fh_tag),
    .fh_valid(fh_valid),
    .fh_ready(fh_ready),
    .lane_write(lane_write),
    .lane_stream(lane_stream),
    .lane_second(lane_second),
    .lane_advance(lane_advance),
    .lane_data(lane_data),
    .lane_region_free(lane_region_free),
    .lane_open(lane_open),
    .lane_gsm(lane_gsm),
    .flush_request(flush_request),
    .flush_ack(flush_ack),
    .drop_gray(drop_gray),
    .absent_drop_gray(absent_drop_gray)
  );

  // Register ring
  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_ack;
  wire        access_error;
  wire [31:0] access_read_data;

  ring_node u_ring_node (
    .clk(clk_ring),
    .rst_sn(rst_ring_sn),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_read_data(access_read_data)
  );

  // Register and table access
  wire [31:0]             frame_timer;
  wire [NUM_LANES-1:0]    lane_cfg_request;
  wire                    cfg_write;
  wire                    cfg_table;
  wire [9:0]              cfg_address;
  wire [63:0]             cfg_write_data;
  wire [NUM_LANES-1:0]    lane_cfg_ack;
  wire [64*NUM_LANES-1:0] lane_cfg_read_data;
  wire                    ramp_cfg_request;
  wire [8:0]              ramp_cfg_address;
  wire                    ramp_cfg_ack;
  wire [31:0]             ramp_cfg_read_data;

  reg_access #(
    .NUM_LANES(NUM_LANES)
  ) u_reg_access (
    .clk(clk_div4_free),
    .rst_sn(rst_div4_sn),
    .access_request(access_request),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .frame_timer(frame_timer),
    .drop_gray(drop_gray),
    .absent_drop_gray(absent_drop_gray),
    .lane_cfg_request(lane_cfg_request),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .lane_cfg_ack(lane_cfg_ack),
    .lane_cfg_read_data(lane_cfg_read_data),
    .ramp_cfg_request(ramp_cfg_request),
    .ramp_cfg_address(ramp_cfg_address),
    .ramp_cfg_ack(ramp_cfg_ack),
    .ramp_cfg_read_data(ramp_cfg_read_data)
  );

  // Frame timer
  wire [NUM_LANES-1:0] lane_ready;
  wire [33:0]          combiner_index;
  wire                 index_go;

  frame_timer #(
    .NUM_LANES(NUM_LANES)
  ) u_frame_timer (
    .clk(clk_div4_free),
    .rst_sn(rst_div4_sn),
    .lane_ready(lane_ready),
    .combiner_index(combiner_index),
    .frame_timer(frame_timer),
    .index_go(index_go)
  );

  // Shared ramp tables
  wire [32*NUM_LANES-1:0] ramp_rise_address;
  wire [32*NUM_LANES-1:0] ramp_fall_address;
  wire [NUM_LANES-1:0]    ramp_valid;
  wire [1:0]              ramp_stream;
  wire [31:0]             ramp_rise_word;
  wire [31:0]             ramp_fall_word;

  ramp_tables #(
    .NUM_LANES(NUM_LANES)
  ) u_ramp_tables (
    .clk(clk_div4_free),
    .rst_sn(rst_div4_sn),
    .rise_address(ramp_rise_address),
    .fall_address(ramp_fall_address),
    .ramp_valid(ramp_valid),
    .ramp_stream(ramp_stream),
    .rise_word(ramp_rise_word),
    .fall_word(ramp_fall_word),
    .cfg_request(ramp_cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(ramp_cfg_address),
    .cfg_write_data(cfg_write_data[31:0]),
    .cfg_ack(ramp_cfg_ack),
    .cfg_read_data(ramp_cfg_read_data)
  );

  // Carrier lanes
  wire [NUM_LANES-1:0]     hand_valid;
  wire [4*NUM_LANES-1:0]   hand_index;
  wire [144*NUM_LANES-1:0] hand_data;
  wire [4*NUM_LANES-1:0]   hand_next_index;
  wire [32*NUM_LANES-1:0]  window_start;
  wire [32*NUM_LANES-1:0]  window_end;
  wire [NUM_LANES-1:0]     window_end_valid;
  wire [NUM_LANES-1:0]     window_active;
  wire [4*NUM_LANES-1:0]   lane_scan_out;

  genvar lane_number;
  generate
    for (lane_number = 0; lane_number < NUM_LANES; lane_number = lane_number + 1) begin : gen_lane
      // Wire the lane's scan pins as the hardened lanes of duc4 are stitched
      // Chains 3l to 3l+2 start at lane l's core-derived chains, and chain 13
      // runs through every lane's clk_fh chain from lane 0 on. The lane ties
      // its scan_out low in RTL, so these wires carry no data until layout.
      wire [3:0] lane_scan_in;

      assign lane_scan_in[2:0] = scan_in[3*lane_number +: 3];
      if (lane_number == 0) begin : gen_first
        assign lane_scan_in[3] = scan_in[13];
      end else begin : gen_next
        assign lane_scan_in[3] = lane_scan_out[4*(lane_number-1)+3];
      end

      lane u_lane (
        .clk_div4_free(clk_div4_free),
        .clk_lane_div4(lane_clk_div4[lane_number]),
        .clk_lane_div2(lane_clk_div2[lane_number]),
        .clk_fh(clk_fh),
        .rst_div4_sn(rst_div4_sn),
        .rst_div2_sn(rst_div2_sn),
        .rst_fh_sn(rst_fh_sn),
        .lane_gate_enable(lane_gate_enable[lane_number]),
        .fh_write(lane_write[lane_number]),
        .fh_stream(lane_stream),
        .fh_second(lane_second),
        .fh_advance(lane_advance),
        .fh_data(lane_data),
        .fh_region_free(lane_region_free[24*lane_number+:24]),
        .fh_lane_open(lane_open[lane_number]),
        .fh_lane_gsm(lane_gsm[lane_number]),
        .fh_flush_request(flush_request),
        .fh_flush_ack(flush_ack[lane_number]),
        .frame_timer(frame_timer),
        .index_go(index_go),
        .lane_ready(lane_ready[lane_number]),
        .ramp_rise_address(ramp_rise_address[32*lane_number+:32]),
        .ramp_fall_address(ramp_fall_address[32*lane_number+:32]),
        .ramp_valid(ramp_valid[lane_number]),
        .ramp_stream(ramp_stream),
        .ramp_rise_word(ramp_rise_word),
        .ramp_fall_word(ramp_fall_word),
        .cfg_request(lane_cfg_request[lane_number]),
        .cfg_write(cfg_write),
        .cfg_table(cfg_table),
        .cfg_address(cfg_address),
        .cfg_write_data(cfg_write_data),
        .cfg_ack(lane_cfg_ack[lane_number]),
        .cfg_read_data(lane_cfg_read_data[64*lane_number+:64]),
        .hand_valid(hand_valid[lane_number]),
        .hand_index(hand_index[4*lane_number+:4]),
        .hand_data(hand_data[144*lane_number+:144]),
        .hand_next_index(hand_next_index[4*lane_number+:4]),
        .window_start(window_start[32*lane_number+:32]),
        .window_end(window_end[32*lane_number+:32]),
        .window_end_valid(window_end_valid[lane_number]),
        .window_active(window_active[lane_number]),
        .combiner_index(combiner_index),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(lane_scan_in),
        .scan_out(lane_scan_out[4*lane_number +: 4])
      );
    end
  endgenerate

  // Carrier sum
  wire         sum_valid;
  wire         sum_ready;
  wire [143:0] sum_data;

  combiner #(
    .NUM_LANES(NUM_LANES)
  ) u_combiner (
    .clk(clk_core_tree),
    .rst_sn(rst_core_sn),
    .hand_valid(hand_valid),
    .hand_index(hand_index),
    .hand_data(hand_data),
    .hand_next_index(hand_next_index),
    .window_start(window_start),
    .window_end(window_end),
    .window_end_valid(window_end_valid),
    .window_active(window_active),
    .frame_timer(frame_timer),
    .combiner_index(combiner_index),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data)
  );

  // East side: final halfband, output buffers and transport
  wire         word_valid;
  wire [255:0] word_data;
  wire         buffer_ready;
  wire         read_enable;
  wire [6:0]   read_count;
  wire [255:0] read_data;

  halfband3 u_halfband3 (
    .clk(clk_core_tree),
    .rst_sn(rst_core_sn),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_data(sum_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .buffer_ready(buffer_ready)
  );

  out_buffer u_out_buffer (
    .write_clk(clk_core_tree),
    .write_rst_sn(rst_core_sn),
    .write_valid(word_valid),
    .write_data(word_data),
    .write_ready(buffer_ready),
    .read_clk(clk_jesd),
    .read_rst_sn(rst_jesd_sn),
    .read_enable(read_enable),
    .read_count(read_count),
    .read_data(read_data)
  );

  jesd_tx u_jesd_tx (
    .clk(clk_jesd),
    .rst_sn(rst_jesd_sn),
    .rst_async_n(rst_jesd_async_n),
    .read_count(read_count),
    .read_enable(read_enable),
    .read_data(read_data),
    .jesd_data(jesd_data),
    .jesd_valid(jesd_valid)
  );

  // Scan outputs are stitched in the layout flow
  assign scan_out = 16'd0;

endmodule
