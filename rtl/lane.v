// Carrier lane
module lane (
  input clk_div4_free,
  input clk_lane_div4,
  input clk_lane_div2,
  input clk_fh,
  input rst_div4_sn,
  input rst_div2_sn,
  input rst_fh_sn,
  output lane_gate_enable,
  input fh_write,
  input [1:0] fh_stream,
  input fh_second,
  input [1:0] fh_advance,
  input [127:0] fh_data,
  output [23:0] fh_region_free,
  output fh_lane_open,
  output fh_lane_gsm,
  input fh_flush_request,
  output fh_flush_ack,
  input [31:0] frame_timer,
  input index_go,
  output lane_ready,
  output [31:0] ramp_rise_address,
  output [31:0] ramp_fall_address,
  input ramp_valid,
  input [1:0] ramp_stream,
  input [31:0] ramp_rise_word,
  input [31:0] ramp_fall_word,
  input cfg_request,
  input cfg_write,
  input cfg_table,
  input [9:0] cfg_address,
  input [63:0] cfg_write_data,
  output cfg_ack,
  output [63:0] cfg_read_data,
  output hand_valid,
  output [3:0] hand_index,
  output [143:0] hand_data,
  input [3:0] hand_next_index,
  output [31:0] window_start,
  output [31:0] window_end,
  output window_end_valid,
  output window_active,
  input [33:0] combiner_index,
  // verilator lint_off UNUSEDSIGNAL
  // The scan ports are stitched in the layout flow. Chains 0 to 2 run on the
  // core-derived clocks and chain 3 on clk_fh.
  input scan_mode,
  input scan_en,
  input [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [3:0] scan_out
);

  // Lane control
  wire lane_rst_sn;
  wire lane_clear;
  wire lane_open;
  wire lane_running;
  wire mode_gsm;
  wire item_valid;
  wire [1:0] item_stream;
  wire [31:0] item_index;
  wire switch_write;
  wire [31:0] lane_switch;
  wire [127:0] stream_frequency;
  wire [2:0] table_request;
  wire table_write;
  wire [7:0] table_entry;
  wire [63:0] table_write_data;
  wire [2:0] table_grant;
  wire [63:0] main_read_data;
  wire [31:0] second_read_data;
  wire [31:0] hop_read_data;
  wire [3:0] free_slots;
  wire gains_ready;
  wire underflow;
  wire late_descriptor;
  wire source_valid;

  lane_control u_control (
    .clk(clk_div4_free),
    .rst_sn(rst_div4_sn),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_address(cfg_address),
    .cfg_write_data(cfg_write_data),
    .cfg_ack(cfg_ack),
    .cfg_read_data(cfg_read_data),
    .table_request(table_request),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .main_read_data(main_read_data),
    .second_read_data(second_read_data),
    .hop_read_data(hop_read_data),
    .frame_timer(frame_timer),
    .index_go(index_go),
    .lane_ready(lane_ready),
    .combiner_index(combiner_index),
    .free_slots(free_slots),
    .gains_ready(gains_ready),
    .source_push(source_valid),
    .underflow(underflow),
    .late_descriptor(late_descriptor),
    .lane_gate_enable(lane_gate_enable),
    .lane_rst_sn(lane_rst_sn),
    .lane_clear(lane_clear),
    .lane_open(lane_open),
    .mode_gsm(mode_gsm),
    .lane_running(lane_running),
    .item_valid(item_valid),
    .item_stream(item_stream),
    .item_index(item_index),
    .switch_write(switch_write),
    .lane_switch(lane_switch),
    .stream_frequency(stream_frequency),
    .window_start(window_start),
    .window_end(window_end),
    .window_end_valid(window_end_valid),
    .window_active(window_active)
  );

  // Data path resets, held while the lane is stopped
  wire path_div4_sn = rst_div4_sn & lane_rst_sn;
  wire path_div2_sn = rst_div2_sn & lane_rst_sn;

  // Input buffers
  wire ofdm_valid;
  wire [1:0] ofdm_stream;
  wire [15:0] ofdm_i;
  wire [15:0] ofdm_q;
  wire queue_write;
  wire [1:0] queue_write_stream;
  wire [255:0] queue_write_data;
  wire queue_write_grant;
  wire [3:0] queue_full;

  lane_input u_input (
    .clk_fh(clk_fh),
    .rst_fh_sn(rst_fh_sn),
    .clk(clk_div4_free),
    .rst_sn(rst_div4_sn),
    .fh_write(fh_write),
    .fh_stream(fh_stream),
    .fh_second(fh_second),
    .fh_advance(fh_advance),
    .fh_data(fh_data),
    .fh_region_free(fh_region_free),
    .fh_lane_open(fh_lane_open),
    .fh_lane_gsm(fh_lane_gsm),
    .fh_flush_request(fh_flush_request),
    .fh_flush_ack(fh_flush_ack),
    .lane_clear(lane_clear),
    .lane_open(lane_open),
    .mode_gsm(mode_gsm),
    .lane_running(lane_running),
    .item_valid(item_valid),
    .item_stream(item_stream),
    .item_index(item_index),
    .switch_write(switch_write),
    .lane_switch(lane_switch),
    .underflow(underflow),
    .sample_valid(ofdm_valid),
    .sample_stream(ofdm_stream),
    .sample_i(ofdm_i),
    .sample_q(ofdm_q),
    .queue_write(queue_write),
    .queue_write_stream(queue_write_stream),
    .queue_write_data(queue_write_data),
    .queue_write_grant(queue_write_grant),
    .queue_full(queue_full)
  );

  // Burst queue
  wire queue_read;
  wire [1:0] queue_read_stream;
  wire queue_read_valid;
  wire [255:0] queue_read_data;
  wire queue_pop;
  wire [1:0] queue_pop_stream;

  burst_queue u_queue (
    .clk(clk_lane_div4),
    .rst_sn(path_div4_sn),
    .read_request(queue_read),
    .read_stream(queue_read_stream),
    .read_valid(queue_read_valid),
    .read_data(queue_read_data),
    .pop(queue_pop),
    .pop_stream(queue_pop_stream),
    .write_request(queue_write),
    .write_stream(queue_write_stream),
    .write_data(queue_write_data),
    .write_grant(queue_write_grant),
    .queue_full(queue_full)
  );

  // GMSK synthesis
  wire gsm_item = item_valid && mode_gsm;
  wire step_valid;
  wire [1:0] step_stream;
  wire step_falling;
  wire [15:0] step_power;
  wire step_last;
  wire synth_valid;
  wire [1:0] synth_stream;
  wire [15:0] synth_i;
  wire [15:0] synth_q;
  wire synth_hop;
  wire [31:0] synth_hop_word;

  gmsk_synth u_synth (
    .clk(clk_lane_div4),
    .rst_sn(path_div4_sn),
    .table_clk(clk_div4_free),
    .lane_running(lane_running),
    .item_valid(gsm_item),
    .item_stream(item_stream),
    .item_index(item_index),
    .queue_read(queue_read),
    .queue_read_stream(queue_read_stream),
    .queue_read_valid(queue_read_valid),
    .queue_read_data(queue_read_data),
    .queue_pop(queue_pop),
    .queue_pop_stream(queue_pop_stream),
    .step_valid(step_valid),
    .step_stream(step_stream),
    .step_falling(step_falling),
    .step_power(step_power),
    .step_last(step_last),
    .late_descriptor(late_descriptor),
    .table_request(table_request),
    .table_write(table_write),
    .table_entry(table_entry),
    .table_write_data(table_write_data),
    .table_grant(table_grant),
    .main_read_data(main_read_data),
    .second_read_data(second_read_data),
    .hop_read_data(hop_read_data),
    .sample_valid(synth_valid),
    .sample_stream(synth_stream),
    .sample_i(synth_i),
    .sample_q(synth_q),
    .sample_hop(synth_hop),
    .sample_hop_word(synth_hop_word)
  );

  // Power ramp
  wire ramped_valid;
  wire [1:0] ramped_stream;
  wire [15:0] ramped_i;
  wire [15:0] ramped_q;
  wire ramped_hop;
  wire [31:0] ramped_hop_word;

  burst_ramp u_ramp (
    .clk(clk_lane_div4),
    .rst_sn(path_div4_sn),
    .step_valid(step_valid),
    .step_stream(step_stream),
    .step_falling(step_falling),
    .step_power(step_power),
    .step_last(step_last),
    .gains_ready(gains_ready),
    .ramp_rise_address(ramp_rise_address),
    .ramp_fall_address(ramp_fall_address),
    .ramp_valid(ramp_valid),
    .ramp_stream(ramp_stream),
    .ramp_rise_word(ramp_rise_word),
    .ramp_fall_word(ramp_fall_word),
    .sample_valid(synth_valid),
    .sample_stream(synth_stream),
    .sample_i(synth_i),
    .sample_q(synth_q),
    .sample_hop(synth_hop),
    .sample_hop_word(synth_hop_word),
    .out_valid(ramped_valid),
    .out_stream(ramped_stream),
    .out_i(ramped_i),
    .out_q(ramped_q),
    .out_hop(ramped_hop),
    .out_hop_word(ramped_hop_word)
  );

  // Source items, with OFDM samples bypassing the ramp
  wire [1:0] source_stream = mode_gsm ? ramped_stream : ofdm_stream;
  wire [15:0] source_i = mode_gsm ? ramped_i : ofdm_i;
  wire [15:0] source_q = mode_gsm ? ramped_q : ofdm_q;
  wire source_hop = mode_gsm && ramped_hop;
  assign source_valid = mode_gsm ? ramped_valid : ofdm_valid;

  // verilator lint_off UNUSEDSIGNAL
  // Every push finds room because lane_ready reserves free_slots for each item in flight.
  wire source_ready;
  // verilator lint_on UNUSEDSIGNAL

  lane_dsp u_dsp (
    .clk_lane_div4(clk_lane_div4),
    .clk_lane_div2(clk_lane_div2),
    .rst_div4_sn(path_div4_sn),
    .rst_div2_sn(path_div2_sn),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_stream(source_stream),
    .source_i(source_i),
    .source_q(source_q),
    .source_hop(source_hop),
    .source_hop_word(ramped_hop_word),
    .ofdm_frequency(stream_frequency),
    .ofdm_mode(!mode_gsm),
    .free_slots(free_slots),
    .hand_valid(hand_valid),
    .hand_index(hand_index),
    .hand_data(hand_data),
    .hand_next_index(hand_next_index)
  );

  assign scan_out = 4'd0;

endmodule
