// Lane signal processing
module lane_dsp (
  input clk_lane_div4,
  input clk_lane_div2,
  input rst_div4_sn,
  input rst_div2_sn,
  input source_valid,
  output source_ready,
  input [1:0] source_stream,
  input [15:0] source_i,
  input [15:0] source_q,
  input source_hop,
  input [31:0] source_hop_word,
  input [127:0] ofdm_frequency,
  input ofdm_mode,
  output [3:0] free_slots,
  output hand_valid,
  output [3:0] hand_index,
  output [143:0] hand_data,
  input [3:0] hand_next_index
);

  wire [127:0] hop_words;
  wire [3:0] first_pairs;
  wire [4:0] first_pointer;
  wire [1:0] first_stream;
  wire [15:0] first_i;
  wire [15:0] first_q;
  wire first_hop;

  wire second_valid;
  wire [1:0] second_stream;
  wire [15:0] second_i;
  wire [15:0] second_q;
  wire second_hop;

  wire mixed_valid;
  wire [1:0] mixed_stream;
  wire [17:0] mixed_i;
  wire [17:0] mixed_q;
  wire [3:0] word_count;

  // First halfband on clk_lane_div4
  halfband1 u_halfband1 (
    .clk(clk_lane_div4),
    .rst_sn(rst_div4_sn),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_stream(source_stream),
    .source_i(source_i),
    .source_q(source_q),
    .source_hop(source_hop),
    .source_hop_word(source_hop_word),
    .free_slots(free_slots),
    .hop_words(hop_words),
    .pair_count(first_pairs),
    .read_pointer(first_pointer),
    .read_stream(first_stream),
    .read_i(first_i),
    .read_q(first_q),
    .read_hop(first_hop)
  );

  // Second halfband, mixer and handoff on clk_lane_div2
  halfband2 u_halfband2 (
    .clk(clk_lane_div2),
    .rst_sn(rst_div2_sn),
    .source_pairs(first_pairs),
    .source_pointer(first_pointer),
    .source_stream(first_stream),
    .source_i(first_i),
    .source_q(first_q),
    .source_hop(first_hop),
    .handoff_count(word_count),
    .output_valid(second_valid),
    .output_stream(second_stream),
    .output_i(second_i),
    .output_q(second_q),
    .output_hop(second_hop)
  );

  nco_mixer u_nco_mixer (
    .clk(clk_lane_div2),
    .rst_sn(rst_div2_sn),
    .ofdm_mode(ofdm_mode),
    .ofdm_frequency(ofdm_frequency),
    .hop_words(hop_words),
    .sample_valid(second_valid),
    .sample_stream(second_stream),
    .sample_i(second_i),
    .sample_q(second_q),
    .sample_hop(second_hop),
    .mixed_valid(mixed_valid),
    .mixed_stream(mixed_stream),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q)
  );

  lane_handoff u_lane_handoff (
    .clk(clk_lane_div2),
    .rst_sn(rst_div2_sn),
    .mixed_valid(mixed_valid),
    .mixed_stream(mixed_stream),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q),
    .word_count(word_count),
    .hand_valid(hand_valid),
    .hand_index(hand_index),
    .hand_data(hand_data),
    .hand_next_index(hand_next_index)
  );

endmodule
