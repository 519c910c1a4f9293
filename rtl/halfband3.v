// Final halfband interpolator
module halfband3 (
  input          clk,
  input          rst_sn,
  input          sum_valid,
  output         sum_ready,
  input  [143:0] sum_data,
  output         word_valid,
  output [255:0] word_data,
  input          buffer_ready
);

  // The buffer reports room for every word in flight, so the pipeline never stalls.
  wire accept = sum_valid && buffer_ready;

  reg valid_shift;
  reg valid_add;
  reg valid_scale;
  reg valid_total;
  reg valid_out;

  always @(posedge clk) begin
    if (!rst_sn) begin
      valid_shift <= 1'b0;
      valid_add <= 1'b0;
      valid_scale <= 1'b0;
      valid_total <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_shift <= accept;
      valid_add <= valid_shift;
      valid_scale <= valid_add;
      valid_total <= valid_scale;
      valid_out <= valid_total;
    end
  end

  // Filter each antenna's I and Q alike
  genvar c;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_component
      reg signed [17:0] tap0;
      reg signed [17:0] tap1;
      reg signed [17:0] tap2;
      reg signed [17:0] tap3;
      reg signed [18:0] inner;
      reg signed [18:0] outer;
      reg signed [17:0] center;
      reg signed [22:0] inner_scaled;
      reg signed [18:0] outer_delayed;
      reg signed [17:0] center_delayed;
      // The four bits below the rounding point are never read.
      /* verilator lint_off UNUSEDSIGNAL */
      reg signed [23:0] total;
      /* verilator lint_on UNUSEDSIGNAL */
      reg signed [17:0] center_total;
      reg [15:0] even_out;
      reg [15:0] odd_out;

      // Shift the delay line, zero from reset
      always @(posedge clk) begin
        if (!rst_sn) begin
          tap0 <= 18'sd0;
          tap1 <= 18'sd0;
          tap2 <= 18'sd0;
          tap3 <= 18'sd0;
        end else if (accept) begin
          tap0 <= sum_data[18*c +: 18];
          tap1 <= tap0;
          tap2 <= tap1;
          tap3 <= tap2;
        end
      end

      // Fold the symmetric taps
      always @(posedge clk) begin
        inner <= tap1 + tap2;
        outer <= tap0 + tap3;
        center <= tap2;
      end

      // Scale the inner pair by nine
      always @(posedge clk) begin
        inner_scaled <= {inner[18], inner, 3'b000} + {{4{inner[18]}}, inner};
        outer_delayed <= outer;
        center_delayed <= center;
      end

      // Subtract the outer pair and round
      always @(posedge clk) begin
        total <= {inner_scaled[22], inner_scaled} - {{5{outer_delayed[18]}}, outer_delayed} + 24'sd8;
        center_total <= center_delayed;
      end

      // Shift and saturate both outputs
      wire signed [19:0] odd_shifted = total[23:4];
      wire odd_fits = odd_shifted[19:15] == 5'b00000 || odd_shifted[19:15] == 5'b11111;
      wire even_fits = center_total[17:15] == 3'b000 || center_total[17:15] == 3'b111;

      always @(posedge clk) begin
        odd_out <= odd_fits ? odd_shifted[15:0] : {odd_shifted[19], {15{!odd_shifted[19]}}};
        even_out <= even_fits ? center_total[15:0] : {center_total[17], {15{!center_total[17]}}};
      end

      // Place z[2m] in the low half, I above Q
      assign word_data[64*(c/2) + 16*(c%2) +: 16] = even_out;
      assign word_data[64*(c/2) + 32 + 16*(c%2) +: 16] = odd_out;
    end
  endgenerate

  assign sum_ready = buffer_ready;
  assign word_valid = valid_out;

endmodule
