// NCO mixer with frequency hopping
module nco_mixer (
  input clk,
  input rst_sn,
  input ofdm_mode,
  input [127:0] ofdm_frequency,
  input [127:0] hop_words,
  input sample_valid,
  input [1:0] sample_stream,
  input [15:0] sample_i,
  input [15:0] sample_q,
  input sample_hop,
  output mixed_valid,
  output [1:0] mixed_stream,
  output [17:0] mixed_i,
  output [17:0] mixed_q
);

  integer stream;
  integer stage;

  function [18:0] angle;
    input integer step;
    begin
      case (step)
        0: angle = 19'd32768;
        1: angle = 19'd19344;
        2: angle = 19'd10221;
        3: angle = 19'd5188;
        4: angle = 19'd2604;
        5: angle = 19'd1303;
        6: angle = 19'd652;
        7: angle = 19'd326;
        8: angle = 19'd163;
        9: angle = 19'd81;
        10: angle = 19'd41;
        11: angle = 19'd20;
        12: angle = 19'd10;
        default: angle = 19'd5;
      endcase
    end
  endfunction

  // Rotation state is x (20 bits), y (20 bits) and the residual angle z (19 bits)
  function [58:0] rotate;
    input [58:0] state;
    input integer first;
    input integer last;
    integer step;
    reg signed [19:0] x;
    reg signed [19:0] y;
    reg signed [18:0] z;
    reg signed [19:0] x_shifted;
    reg signed [19:0] y_shifted;
    begin
      x = state[58:39];
      y = state[38:19];
      z = state[18:0];
      for (step = first; step <= last; step = step + 1) begin
        x_shifted = x >>> step;
        y_shifted = y >>> step;
        if (z[18]) begin
          x = x + y_shifted;
          y = y - x_shifted;
          z = z + angle(step);
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
          z = z - angle(step);
        end
      end
      rotate = {x, y, z};
    end
  endfunction

  // Multiply by 19898, then round away the 15 fraction bits
  function [19:0] scale;
    input [19:0] value;
    reg signed [34:0] wide;
    // verilator lint_off UNUSEDSIGNAL
    // The fraction bits only carry into the rounded result.
    reg signed [34:0] product;
    // verilator lint_on UNUSEDSIGNAL
    begin
      wide = {{15{value[19]}}, value};
      product = 35'sd16384 + (wide <<< 14) + (wide <<< 12) - (wide <<< 9) - (wide <<< 6) - (wide <<< 3) + (wide <<< 1);
      scale = product[34:15];
    end
  endfunction

  function [17:0] saturate;
    input [19:0] value;
    begin
      if (value[19:17] == {3{value[17]}})
        saturate = value[17:0];
      else
        saturate = {value[19], {17{!value[19]}}};
    end
  endfunction

  reg [31:0] phase [0:3];
  reg [31:0] frequency [0:3];

  reg [6:0] stage_valid;
  reg [1:0] stage_stream [0:6];
  reg [16:0] turned_x;
  reg [16:0] turned_y;
  reg [15:0] start_angle;
  reg [58:0] stage_state [1:4];
  reg [19:0] rotated_x;
  reg [19:0] rotated_y;
  reg [19:0] scaled_x;
  reg [19:0] scaled_y;

  // Advance the phase, with the hop word taken before the step
  wire [31:0] phase_now = phase[sample_stream];
  wire [31:0] frequency_now = sample_hop ? hop_words[32 * sample_stream +: 32] : frequency[sample_stream];

  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn) begin
        phase[stream] <= 32'd0;
        frequency[stream] <= ofdm_mode ? ofdm_frequency[32 * stream +: 32] : 32'd0;
      end else if (sample_valid && sample_stream == stream[1:0]) begin
        phase[stream] <= phase_now + frequency_now;
        frequency[stream] <= frequency_now;
      end
    end
  end

  // Turn by the quadrant
  wire [16:0] wide_i = {sample_i[15], sample_i};
  wire [16:0] wide_q = {sample_q[15], sample_q};

  always @(posedge clk) begin
    start_angle <= phase_now[29:14];
    case (phase_now[31:30])
      2'd0: begin
        turned_x <= wide_i;
        turned_y <= wide_q;
      end
      2'd1: begin
        turned_x <= -wide_q;
        turned_y <= wide_i;
      end
      2'd2: begin
        turned_x <= -wide_i;
        turned_y <= -wide_q;
      end
      default: begin
        turned_x <= wide_q;
        turned_y <= -wide_i;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_sn)
      stage_valid <= 7'd0;
    else
      stage_valid <= {stage_valid[5:0], sample_valid};
  end

  always @(posedge clk) begin
    stage_stream[0] <= sample_stream;
    for (stage = 1; stage < 7; stage = stage + 1)
      stage_stream[stage] <= stage_stream[stage - 1];
  end

  // Rotate up to three iterations per stage
  // verilator lint_off UNUSEDSIGNAL
  // The angle left after the last iteration is not needed.
  wire [58:0] final_state = rotate(stage_state[4], 12, 13);
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    stage_state[1] <= rotate({{3{turned_x[16]}}, turned_x, {3{turned_y[16]}}, turned_y, 3'd0, start_angle}, 0, 2);
    stage_state[2] <= rotate(stage_state[1], 3, 5);
    stage_state[3] <= rotate(stage_state[2], 6, 8);
    stage_state[4] <= rotate(stage_state[3], 9, 11);
    rotated_x <= final_state[58:39];
    rotated_y <= final_state[38:19];
  end

  // Remove the rotation gain
  always @(posedge clk) begin
    scaled_x <= scale(rotated_x);
    scaled_y <= scale(rotated_y);
  end

  assign mixed_valid = stage_valid[6];
  assign mixed_stream = stage_stream[6];
  assign mixed_i = saturate(scaled_x);
  assign mixed_q = saturate(scaled_y);

endmodule
