// Reset synchronizer
module reset_sync (
  input  clk,
  input  rst_async_n,
  input  scan_mode,
  output rst_sn
);

  reg first_stage;
  reg second_stage;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sn = second_stage | scan_mode;

endmodule
