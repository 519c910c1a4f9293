// Integrated clock gate model
module ICGx4_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  // The enable latch is the function of this cell, so the latch warning is waived here.
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      latched = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched;

endmodule
