// East transport output
module jesd_tx (
  input          clk,
  input          rst_sn,
  input          rst_async_n,
  input  [6:0]   read_count,
  output         read_enable,
  input  [255:0] read_data,
  output [127:0] jesd_data,
  output         jesd_valid
);

  reg started;
  reg low_pending;
  reg high_pending;
  reg [127:0] port_data;
  reg port_valid;

  // Read a word whenever the high half of the last one goes out
  assign read_enable = started && read_count != 7'd0 && !low_pending;

  always @(posedge clk) begin
    if (!rst_sn) begin
      started <= 1'b0;
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      if (read_count >= 7'd32)
        started <= 1'b1;
      low_pending <= read_enable;
      high_pending <= low_pending;
    end
  end

  // Send one sample of every antenna per cycle
  wire send = low_pending || high_pending;
  integer a;

  always @(posedge clk) begin
    if (send) begin
      for (a = 0; a < 4; a = a + 1)
        port_data[32*a +: 32] <= high_pending ? read_data[64*a + 32 +: 32] : read_data[64*a +: 32];
    end
  end

  // The only port flop that an East reset clears at once
  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      port_valid <= 1'b0;
    else
      port_valid <= send;
  end

  assign jesd_data = port_data;
  assign jesd_valid = port_valid;

endmodule
