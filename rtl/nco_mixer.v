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

  // Signed angle step of one iteration
  function [18:0] angle_step;
    input integer step;
    input negative;
    begin
      if (negative)
        angle_step = angle(step);
      else
        angle_step = -angle(step);
    end
  endfunction

  // Residual angle after two iterations, with the second sign given
  function [18:0] advance;
    input [18:0] residual;
    input integer first;
    input second_negative;
    begin
      advance = residual + (angle_step(first, residual[18]) + angle_step(first + 1, second_negative));
    end
  endfunction

  // Sign of the residual angle after three iterations, the second sign given
  // Both outcomes of the third step are added in parallel with the first
  // two and then selected, so that the angle path holds one adder.
  function next_negative;
    input [18:0] residual;
    input integer first;
    input second_negative;
    // verilator lint_off UNUSEDSIGNAL
    reg [18:0] advanced;
    reg [18:0] if_negative;
    reg [18:0] if_positive;
    // verilator lint_on UNUSEDSIGNAL
    begin
      advanced = advance(residual, first, second_negative);
      if_negative = residual + (angle_step(first, residual[18]) + angle_step(first + 1, second_negative) + angle(first + 2));
      if_positive = residual + (angle_step(first, residual[18]) + angle_step(first + 1, second_negative) - angle(first + 2));
      next_negative = advanced[18] ? if_negative[18] : if_positive[18];
    end
  endfunction

  // Two iterations on x and y (20 bits each), with the signs of the residual
  // angle before each given
  function [39:0] rotate_pair;
    input [39:0] point;
    input integer first;
    input first_negative;
    input second_negative;
    integer step;
    reg negative;
    reg signed [19:0] x;
    reg signed [19:0] y;
    reg signed [19:0] x_shifted;
    reg signed [19:0] y_shifted;
    begin
      x = point[39:20];
      y = point[19:0];
      for (step = first; step <= first + 1; step = step + 1) begin
        negative = step == first ? first_negative : second_negative;
        x_shifted = x >>> step;
        y_shifted = y >>> step;
        if (negative) begin
          x = x + y_shifted;
          y = y - x_shifted;
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
        end
      end
      rotate_pair = {x, y};
    end
  endfunction

  // Multiply by 19898 with rounding, as two partial sums from bit 9 up
  // The upper sum has no bits below 9, so the low bits of the lower sum can
  // never carry and are dropped.
  function [25:0] scale_upper;
    input [19:0] value;
    reg signed [34:0] wide;
    // verilator lint_off UNUSEDSIGNAL
    reg signed [34:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    begin
      wide = {{15{value[19]}}, value};
      sum = (wide <<< 14) + (wide <<< 12) - (wide <<< 9);
      scale_upper = sum[34:9];
    end
  endfunction

  function [25:0] scale_lower;
    input [19:0] value;
    reg signed [34:0] wide;
    // verilator lint_off UNUSEDSIGNAL
    reg signed [34:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    begin
      wide = {{15{value[19]}}, value};
      sum = 35'sd16384 - (wide <<< 6) - (wide <<< 3) + (wide <<< 1);
      scale_lower = sum[34:9];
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

  reg [9:0] stage_valid;
  reg [1:0] stage_stream [0:9];
  reg [16:0] turned_x;
  reg [16:0] turned_y;
  reg [15:0] start_angle;
  reg [39:0] stage_point [1:6];
  reg [18:0] stage_angle [1:5];
  reg [6:1] stage_lookahead;
  reg last_negative;
  reg [19:0] rotated_x;
  reg [19:0] rotated_y;
  reg [25:0] upper_x;
  reg [25:0] upper_y;
  reg [25:0] lower_x;
  reg [25:0] lower_y;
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
      stage_valid <= 10'd0;
    else
      stage_valid <= {stage_valid[8:0], sample_valid};
  end

  always @(posedge clk) begin
    stage_stream[0] <= sample_stream;
    for (stage = 1; stage < 10; stage = stage + 1)
      stage_stream[stage] <= stage_stream[stage - 1];
  end

  // Rotate two iterations per stage
  // The residual angle runs one iteration ahead: each stage also registers
  // the sign that its successor needs for its second iteration, so that no
  // angle adder sits in front of the x and y adders.
  wire [18:0] first_angle = {3'd0, start_angle};
  wire start_lookahead = !start_angle[15];
  wire [39:0] first_point = {{3{turned_x[16]}}, turned_x, {3{turned_y[16]}}, turned_y};
  wire [39:0] final_point = rotate_pair(stage_point[6], 12, last_negative, stage_lookahead[6]);
  // verilator lint_off UNUSEDSIGNAL
  // Only the sign of the last residual angle is needed.
  wire [18:0] last_angle = advance(stage_angle[5], 10, stage_lookahead[5]);
  // verilator lint_on UNUSEDSIGNAL
  wire [18:0] second_angle = advance(first_angle, 0, start_lookahead);

  always @(posedge clk) begin
    start_angle <= phase_now[29:14];
  end

  always @(posedge clk) begin
    stage_point[1] <= rotate_pair(first_point, 0, first_angle[18], start_lookahead);
    stage_angle[1] <= second_angle;
    stage_lookahead[1] <= next_negative(first_angle, 0, start_lookahead);
    for (stage = 2; stage <= 5; stage = stage + 1) begin
      stage_point[stage] <= rotate_pair(stage_point[stage - 1], 2 * stage - 2, stage_angle[stage - 1][18], stage_lookahead[stage - 1]);
      stage_angle[stage] <= advance(stage_angle[stage - 1], 2 * stage - 2, stage_lookahead[stage - 1]);
      stage_lookahead[stage] <= next_negative(stage_angle[stage - 1], 2 * stage - 2, stage_lookahead[stage - 1]);
    end
    stage_point[6] <= rotate_pair(stage_point[5], 10, stage_angle[5][18], stage_lookahead[5]);
    last_negative <= last_angle[18];
    stage_lookahead[6] <= next_negative(stage_angle[5], 10, stage_lookahead[5]);
    rotated_x <= final_point[39:20];
    rotated_y <= final_point[19:0];
  end

  // Remove the rotation gain, then round away the 15 fraction bits
  // verilator lint_off UNUSEDSIGNAL
  wire [25:0] product_x = upper_x + lower_x;
  wire [25:0] product_y = upper_y + lower_y;
  // verilator lint_on UNUSEDSIGNAL

  always @(posedge clk) begin
    upper_x <= scale_upper(rotated_x);
    upper_y <= scale_upper(rotated_y);
    lower_x <= scale_lower(rotated_x);
    lower_y <= scale_lower(rotated_y);
    scaled_x <= product_x[25:6];
    scaled_y <= product_y[25:6];
  end

  assign mixed_valid = stage_valid[9];
  assign mixed_stream = stage_stream[9];
  assign mixed_i = saturate(scaled_x);
  assign mixed_q = saturate(scaled_y);

endmodule
