// Second halfband interpolator
module halfband2 (
  input clk,
  input rst_sn,
  input [3:0] source_pairs,
  output [4:0] source_pointer,
  input [1:0] source_stream,
  input [15:0] source_i,
  input [15:0] source_q,
  input source_hop,
  input [3:0] handoff_count,
  output output_valid,
  output [1:0] output_stream,
  output [15:0] output_i,
  output [15:0] output_q,
  output output_hop
);

  integer stream;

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
    reg signed [27:0] weight0;
    reg signed [27:0] weight1;
    reg signed [27:0] weight2;
    // verilator lint_off UNUSEDSIGNAL
    // The fraction bits only carry into the rounded result.
    reg signed [27:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    begin
      weight0 = {{11{tap0[16]}}, tap0};
      weight1 = {{11{tap1[16]}}, tap1};
      weight2 = {{11{tap2[16]}}, tap2};
      sum = 28'sd512
          + (weight0 <<< 5) - (weight0 <<< 2) - weight0
          - (weight1 <<< 7) - (weight1 <<< 3)
          + (weight2 <<< 9) + (weight2 <<< 7) - (weight2 <<< 4) - (weight2 <<< 2) + weight2;
      if (sum[27:25] == {3{sum[25]}})
        odd_phase = sum[25:10];
      else
        odd_phase = {sum[27], {15{!sum[27]}}};
    end
  endfunction

  // Delay lines, newest sample in the low bits
  reg [79:0] line_i [0:3];
  reg [79:0] line_q [0:3];

  // Row pairs of the handoff claimed by each stream
  reg [2:0] reserved [0:3];
  reg [4:0] pointer;

  reg fetch_valid;
  reg [1:0] fetch_stream;
  reg fetch_hop;
  reg [15:0] fetch_i;
  reg [15:0] fetch_q;
  reg [79:0] history_i;
  reg [79:0] history_q;

  reg tap_valid;
  reg [1:0] tap_stream;
  reg tap_hop;
  reg [15:0] center_i;
  reg [15:0] center_q;
  reg [16:0] pair_i [0:2];
  reg [16:0] pair_q [0:2];

  reg odd_valid;
  reg [15:0] result_i;
  reg [15:0] result_q;

  // Take one input every second cycle, each with room for its two outputs
  // The pair count comes straight from a clk_lane_div4 register. No
  // synchronizer is needed because every div4 edge is also a div2 edge, so a
  // pair is seen here from the first div2 edge after the one that wrote it.
  wire available = source_pairs != pointer[4:1];
  wire [3:0] rows_in_use = {reserved[source_stream], 1'b0} - handoff_count;
  wire accept = available && rows_in_use < 4'd7 && !fetch_valid;


  always @(posedge clk) begin
    if (!rst_sn)
      pointer <= 5'd0;
    else if (accept)
      pointer <= pointer + 5'd1;
  end

  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn)
        reserved[stream] <= 3'd0;
      else if (accept && source_stream == stream[1:0])
        reserved[stream] <= reserved[stream] + 3'd1;
    end
  end

  // Register the taken sample and its stream's delay line
  // The sample comes through the first halfband's read multiplexer, so the
  // tap adders start from registers one cycle later. The next input waits
  // for the fetch, so the line read here never misses a write in flight.
  always @(posedge clk) begin
    if (accept) begin
      history_i <= line_i[source_stream];
      history_q <= line_q[source_stream];
      fetch_stream <= source_stream;
      fetch_hop <= source_hop;
      fetch_i <= source_i;
      fetch_q <= source_q;
    end
  end

  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn) begin
        line_i[stream] <= 80'd0;
        line_q[stream] <= 80'd0;
      end else if (fetch_valid && fetch_stream == stream[1:0]) begin
        line_i[stream] <= {history_i[63:0], fetch_i};
        line_q[stream] <= {history_q[63:0], fetch_q};
      end
    end
  end

  // Pre-add the symmetric taps
  always @(posedge clk) begin
    if (!rst_sn) begin
      fetch_valid <= 1'b0;
      tap_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      fetch_valid <= accept;
      tap_valid <= fetch_valid;
      odd_valid <= tap_valid;
    end
  end

  always @(posedge clk) begin
    if (fetch_valid) begin
      tap_stream <= fetch_stream;
      tap_hop <= fetch_hop;
      center_i <= history_i[32 +: 16];
      center_q <= history_q[32 +: 16];
      pair_i[0] <= pair_sum(fetch_i, history_i[64 +: 16]);
      pair_q[0] <= pair_sum(fetch_q, history_q[64 +: 16]);
      pair_i[1] <= pair_sum(history_i[0 +: 16], history_i[48 +: 16]);
      pair_q[1] <= pair_sum(history_q[0 +: 16], history_q[48 +: 16]);
      pair_i[2] <= pair_sum(history_i[16 +: 16], history_i[32 +: 16]);
      pair_q[2] <= pair_sum(history_q[16 +: 16], history_q[32 +: 16]);
    end
  end

  // Filter the odd output
  always @(posedge clk) begin
    if (tap_valid) begin
      result_i <= odd_phase(pair_i[0], pair_i[1], pair_i[2]);
      result_q <= odd_phase(pair_q[0], pair_q[1], pair_q[2]);
    end
  end

  // Send the even output, then the odd one
  // The tap registers are written at the end of a fetch cycle, which is the
  // odd cycle at the earliest, so they still give the stream.
  assign output_valid = tap_valid || odd_valid;
  assign output_stream = tap_stream;
  assign output_i = tap_valid ? center_i : result_i;
  assign output_q = tap_valid ? center_q : result_q;
  assign output_hop = tap_valid && tap_hop;
  assign source_pointer = pointer;

endmodule
