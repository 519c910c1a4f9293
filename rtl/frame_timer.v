// Input sample index timer
module frame_timer #(
  parameter NUM_LANES = 4
) (
  input                  clk,
  input                  rst_sn,
  input  [NUM_LANES-1:0] lane_ready,
  input  [33:0]          combiner_index,
  // The port carries the module's own name, which Verilator flags as hidden.
  /* verilator lint_off VARHIDDEN */
  output [31:0]          frame_timer,
  /* verilator lint_on VARHIDDEN */
  output                 index_go
);

  reg [31:0] timer;
  reg [33:0] combiner_seen;

  // Capture the combiner index from clk_core before any logic.
  // A value one cycle old is smaller, so the lag test stays safe.
  always @(posedge clk) begin
    combiner_seen <= combiner_index;
  end

  // Limit the lead over the combiner
  wire [33:0] lag = {timer, 2'b00} - combiner_seen;
  wire lag_ok = lag < 34'd256;

  assign index_go = &lane_ready && lag_ok;

  always @(posedge clk) begin
    if (!rst_sn)
      timer <= 32'd0;
    else if (index_go)
      timer <= timer + 32'd1;
  end

  assign frame_timer = timer;

endmodule
