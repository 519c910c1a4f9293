// Burst power ramp
module burst_ramp (
  input clk,
  input rst_sn,
  input step_valid,
  input [1:0] step_stream,
  input step_falling,
  input [15:0] step_power,
  output step_last,
  output gains_ready,
  output [31:0] ramp_rise_address,
  output [31:0] ramp_fall_address,
  input ramp_valid,
  input [1:0] ramp_stream,
  input [31:0] ramp_rise_word,
  input [31:0] ramp_fall_word,
  input sample_valid,
  input [1:0] sample_stream,
  input [15:0] sample_i,
  input [15:0] sample_q,
  input sample_hop,
  input [31:0] sample_hop_word,
  output reg out_valid,
  output reg [1:0] out_stream,
  output reg [15:0] out_i,
  output reg [15:0] out_q,
  output reg out_hop,
  output reg [31:0] out_hop_word
);

  // Ramp positions and two prefetched words per table and stream
  reg [9:0] rise_position [0:3];
  reg [8:0] fall_position [0:3];
  reg [31:0] rise_word [0:7];
  reg [31:0] fall_word [0:7];
  reg [7:0] rise_tag [0:7];
  reg [7:0] fall_tag [0:7];
  reg [7:0] rise_loaded;
  reg [7:0] fall_loaded;
  reg [31:0] rise_requested;
  reg [31:0] fall_requested;

  wire [3:0] stream_ready;

  genvar stream;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : prefetch
      localparam [1:0] STREAM_ID = stream;
      wire [7:0] rise_pair = rise_position[stream][8:1];
      wire [7:0] fall_pair = fall_position[stream][8:1];
      wire [2:0] rise_slot = {STREAM_ID, rise_pair[0]};
      wire [2:0] fall_slot = {STREAM_ID, fall_pair[0]};
      wire rise_hit = rise_loaded[rise_slot] && rise_tag[rise_slot] == rise_pair;
      wire fall_hit = fall_loaded[fall_slot] && fall_tag[fall_slot] == fall_pair;
      wire need_rise = fall_position[stream] == 9'd0 && !rise_position[stream][9];

      // Fetch the word in use first, then the one after it
      assign ramp_rise_address[8*stream +: 8] = rise_hit ? rise_pair + 8'd1 : rise_pair;
      assign ramp_fall_address[8*stream +: 8] = fall_hit ? fall_pair + 8'd1 : fall_pair;
      assign stream_ready[stream] = (!need_rise || rise_hit) && fall_hit;
    end
  endgenerate

  assign gains_ready = &stream_ready;

  // Store returned words that belong to the current or next pair
  wire [7:0] rise_returned = rise_requested[8*ramp_stream +: 8];
  wire [7:0] fall_returned = fall_requested[8*ramp_stream +: 8];
  wire [7:0] rise_base = rise_position[ramp_stream][8:1];
  wire [7:0] fall_base = fall_position[ramp_stream][8:1];
  wire rise_wanted = rise_returned == rise_base || rise_returned == rise_base + 8'd1;
  wire fall_wanted = fall_returned == fall_base || fall_returned == fall_base + 8'd1;
  wire [2:0] rise_store = {ramp_stream, rise_returned[0]};
  wire [2:0] fall_store = {ramp_stream, fall_returned[0]};

  always @(posedge clk) begin
    rise_requested <= ramp_rise_address;
    fall_requested <= ramp_fall_address;
  end

  always @(posedge clk) begin
    if (!rst_sn) begin
      rise_loaded <= 8'd0;
      fall_loaded <= 8'd0;
    end else if (ramp_valid) begin
      if (rise_wanted)
        rise_loaded[rise_store] <= 1'b1;
      if (fall_wanted)
        fall_loaded[fall_store] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ramp_valid && rise_wanted) begin
      rise_word[rise_store] <= ramp_rise_word;
      rise_tag[rise_store] <= rise_returned;
    end
    if (ramp_valid && fall_wanted) begin
      fall_word[fall_store] <= ramp_fall_word;
      fall_tag[fall_store] <= fall_returned;
    end
  end

  // Pick the gain of this step
  wire [9:0] rise_now = rise_position[step_stream];
  wire [8:0] fall_now = fall_position[step_stream];
  wire [31:0] rise_entry = rise_word[{step_stream, rise_now[1]}];
  wire [31:0] fall_entry = fall_word[{step_stream, fall_now[1]}];
  wire [15:0] rise_gain = rise_now[0] ? rise_entry[31:16] : rise_entry[15:0];
  wire [15:0] fall_gain = fall_now[0] ? fall_entry[31:16] : fall_entry[15:0];
  wire [15:0] step_gain = step_falling ? fall_gain : (rise_now[9] ? 16'h8000 : rise_gain);

  assign step_last = step_valid && step_falling && fall_now == 9'd511;

  // Move the ramp positions
  always @(posedge clk) begin
    if (!rst_sn) begin
      rise_position[0] <= 10'd0;
      rise_position[1] <= 10'd0;
      rise_position[2] <= 10'd0;
      rise_position[3] <= 10'd0;
      fall_position[0] <= 9'd0;
      fall_position[1] <= 9'd0;
      fall_position[2] <= 9'd0;
      fall_position[3] <= 9'd0;
    end else if (step_valid) begin
      if (step_last) begin
        rise_position[step_stream] <= 10'd0;
        fall_position[step_stream] <= 9'd0;
      end else if (step_falling) begin
        fall_position[step_stream] <= fall_now + 9'd1;
      end else if (!rise_now[9]) begin
        rise_position[step_stream] <= rise_now + 10'd1;
      end
    end
  end

  // Delay the gain and power to the synthesized sample
  reg [15:0] gain_delay [0:2];
  reg [15:0] power_delay [0:2];

  always @(posedge clk) begin
    gain_delay[0] <= step_gain;
    gain_delay[1] <= gain_delay[0];
    gain_delay[2] <= gain_delay[1];
    power_delay[0] <= step_power;
    power_delay[1] <= power_delay[0];
    power_delay[2] <= power_delay[1];
  end

  // Scale by an unsigned Q15 gain with rounding and saturation
  function [15:0] scale;
    input [15:0] sample;
    input [15:0] gain;
    reg signed [32:0] product;
    reg signed [32:0] rounded;
    begin
      // Extend both operands by hand and multiply them unsigned, since the low
      // 33 bits are the signed product. With $signed({1'b0, gain}) the simulator
      // sign-extended the gain in some evaluation paths, so 0x8000 became -1.0.
      product = {{17{sample[15]}}, sample} * {17'd0, gain};
      rounded = (product + 33'sd16384) >>> 15;
      if (rounded > 33'sd32767)
        scale = 16'h7fff;
      else if (rounded < -33'sd32768)
        scale = 16'h8000;
      else
        scale = rounded[15:0];
    end
  endfunction

  // First scaling by the ramp gain
  reg ramped_valid;
  reg [1:0] ramped_stream;
  reg [15:0] ramped_i;
  reg [15:0] ramped_q;
  reg [15:0] ramped_power;
  reg ramped_hop;
  reg [31:0] ramped_hop_word;

  always @(posedge clk) begin
    if (!rst_sn)
      ramped_valid <= 1'b0;
    else
      ramped_valid <= sample_valid;
  end

  always @(posedge clk) begin
    ramped_stream <= sample_stream;
    ramped_i <= scale(sample_i, gain_delay[2]);
    ramped_q <= scale(sample_q, gain_delay[2]);
    ramped_power <= power_delay[2];
    ramped_hop <= sample_hop;
    ramped_hop_word <= sample_hop_word;
  end

  // Second scaling by the burst power
  always @(posedge clk) begin
    if (!rst_sn)
      out_valid <= 1'b0;
    else
      out_valid <= ramped_valid;
  end

  always @(posedge clk) begin
    out_stream <= ramped_stream;
    out_i <= scale(ramped_i, ramped_power);
    out_q <= scale(ramped_q, ramped_power);
    out_hop <= ramped_hop;
    out_hop_word <= ramped_hop_word;
  end

endmodule
