// First halfband interpolator
module halfband1 (
  input clk,
  input rst_sn,
  input source_valid,
  output source_ready,
  input [1:0] source_stream,
  input [15:0] source_i,
  input [15:0] source_q,
  input source_hop,
  input [31:0] source_hop_word,
  output [3:0] free_slots,
  output [127:0] hop_words,
  output [3:0] pair_count,
  input [4:0] read_pointer,
  output [1:0] read_stream,
  output [15:0] read_i,
  output [15:0] read_q,
  output read_hop
);

  integer stream;
  integer tap;
  integer entry;

  function [16:0] pair_sum;
    input [15:0] first;
    input [15:0] second;
    begin
      pair_sum = {first[15], first} + {second[15], second};
    end
  endfunction

  function [15:0] odd_phase;
    input [16:0] tap0;
    input [16:0] tap1;
    input [16:0] tap2;
    input [16:0] tap3;
    input [16:0] tap4;
    input [16:0] tap5;
    reg signed [31:0] weight0;
    reg signed [31:0] weight1;
    reg signed [31:0] weight2;
    reg signed [31:0] weight3;
    reg signed [31:0] weight4;
    reg signed [31:0] weight5;
    // verilator lint_off UNUSEDSIGNAL
    // The fraction bits only carry into the rounded result.
    reg signed [31:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    begin
      weight0 = {{15{tap0[16]}}, tap0};
      weight1 = {{15{tap1[16]}}, tap1};
      weight2 = {{15{tap2[16]}}, tap2};
      weight3 = {{15{tap3[16]}}, tap3};
      weight4 = {{15{tap4[16]}}, tap4};
      weight5 = {{15{tap5[16]}}, tap5};
      sum = 32'sd16384
          - (weight0 <<< 4) + (weight0 <<< 2) + weight0
          + (weight1 <<< 7) + (weight1 <<< 5) - weight1
          - (weight2 <<< 10) + (weight2 <<< 8) + (weight2 <<< 6) + (weight2 <<< 4) - weight2
          + (weight3 <<< 11) + (weight3 <<< 4) - (weight3 <<< 1)
          - (weight4 <<< 12) - (weight4 <<< 10) - (weight4 <<< 8) - (weight4 <<< 6)
          + (weight5 <<< 14) + (weight5 <<< 12) - (weight5 <<< 8) + (weight5 <<< 6) + (weight5 <<< 4) - weight5;
      if (sum[31] == sum[30])
        odd_phase = sum[30:15];
      else
        odd_phase = {sum[31], {15{sum[30]}}};
    end
  endfunction

  // Delay lines, newest sample in the low bits
  reg [175:0] line_i [0:3];
  reg [175:0] line_q [0:3];
  reg [127:0] hop_word_bank;

  // Pipeline register after the pre-adders
  reg tap_valid;
  reg [1:0] tap_stream;
  reg tap_hop;
  reg [15:0] center_i;
  reg [15:0] center_q;
  reg [16:0] pair_i [0:5];
  reg [16:0] pair_q [0:5];

  // Output queue of eight even/odd pairs
  reg [15:0] even_i [0:7];
  reg [15:0] even_q [0:7];
  reg [15:0] odd_i [0:7];
  reg [15:0] odd_q [0:7];
  reg [1:0] entry_stream [0:7];
  reg entry_hop [0:7];
  reg [3:0] written;
  reg [3:0] reserved;
  reg [3:0] free_pairs;
  reg ready;

  wire accept = source_valid && ready;
  wire [175:0] history_i = line_i[source_stream];
  wire [175:0] history_q = line_q[source_stream];

  // Count free pairs against the consumer's pointer
  // The pointer is a clk_lane_div2 register sampled on a common edge, so a
  // pair is reused only after both of its items have been taken.
  wire [3:0] reserved_next = reserved + {3'd0, accept};
  wire [3:0] pairs_in_use = reserved_next - read_pointer[4:1];
  wire [3:0] pairs_free = 4'd8 - pairs_in_use;

  always @(posedge clk) begin
    if (!rst_sn) begin
      reserved <= 4'd0;
      free_pairs <= 4'd0;
      ready <= 1'b0;
    end else begin
      reserved <= reserved_next;
      free_pairs <= pairs_free;
      ready <= pairs_free != 4'd0;
    end
  end

  // Shift the selected stream's delay line
  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn) begin
        line_i[stream] <= 176'd0;
        line_q[stream] <= 176'd0;
      end else if (accept && source_stream == stream[1:0]) begin
        line_i[stream] <= {history_i[159:0], source_i};
        line_q[stream] <= {history_q[159:0], source_q};
      end
    end
  end

  // Keep the hop word beside its stream
  // Only the flag travels with the samples. The word is safe here because
  // a stream's bursts start at least 512 input indices apart, far more than
  // the samples held between this point and the mixer.
  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (accept && source_hop && source_stream == stream[1:0])
        hop_word_bank[32 * stream +: 32] <= source_hop_word;
    end
  end

  // Pre-add the symmetric taps
  always @(posedge clk) begin
    if (!rst_sn)
      tap_valid <= 1'b0;
    else
      tap_valid <= accept;
  end

  always @(posedge clk) begin
    if (accept) begin
      tap_stream <= source_stream;
      tap_hop <= source_hop;
      center_i <= history_i[80 +: 16];
      center_q <= history_q[80 +: 16];
      pair_i[0] <= pair_sum(source_i, history_i[160 +: 16]);
      pair_q[0] <= pair_sum(source_q, history_q[160 +: 16]);
      for (tap = 1; tap < 6; tap = tap + 1) begin
        pair_i[tap] <= pair_sum(history_i[16 * (tap - 1) +: 16], history_i[16 * (10 - tap) +: 16]);
        pair_q[tap] <= pair_sum(history_q[16 * (tap - 1) +: 16], history_q[16 * (10 - tap) +: 16]);
      end
    end
  end

  // Filter and queue both outputs
  always @(posedge clk) begin
    if (!rst_sn)
      written <= 4'd0;
    else if (tap_valid)
      written <= written + 4'd1;
  end

  always @(posedge clk) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (tap_valid && written[2:0] == entry[2:0]) begin
        even_i[entry] <= center_i;
        even_q[entry] <= center_q;
        odd_i[entry] <= odd_phase(pair_i[0], pair_i[1], pair_i[2], pair_i[3], pair_i[4], pair_i[5]);
        odd_q[entry] <= odd_phase(pair_q[0], pair_q[1], pair_q[2], pair_q[3], pair_q[4], pair_q[5]);
        entry_stream[entry] <= tap_stream;
        entry_hop[entry] <= tap_hop;
      end
    end
  end

  // Read side, addressed from clk_lane_div2
  assign read_stream = entry_stream[read_pointer[3:1]];
  assign read_i = read_pointer[0] ? odd_i[read_pointer[3:1]] : even_i[read_pointer[3:1]];
  assign read_q = read_pointer[0] ? odd_q[read_pointer[3:1]] : even_q[read_pointer[3:1]];
  assign read_hop = entry_hop[read_pointer[3:1]] && !read_pointer[0];

  assign source_ready = ready;
  assign free_slots = free_pairs;
  assign hop_words = hop_word_bank;
  assign pair_count = written;

endmodule
