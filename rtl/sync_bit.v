// Two-flop bit synchronizer
module sync_bit #(
  parameter RESET_VALUE = 0
) (
  input  clk,
  input  rst_sn,
  input  d,
  output q
);

  localparam [0:0] RESET_BIT = RESET_VALUE[0];

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    if (!rst_sn) begin
      first_stage <= RESET_BIT;
      second_stage <= RESET_BIT;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
