// Fronthaul deframer
module fh_deframer #(
  parameter NUM_LANES = 4
) (
  input clk,
  input rst_sn,
  input rst_async_n,
  input rst_count_sn,
  input [127:0] fh_data,
  // Tag bit 2 is reserved and ignored, so lint may not flag it as unused
  /* verilator lint_off UNUSEDSIGNAL */
  input [7:0] fh_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input fh_valid,
  output fh_ready,
  output [NUM_LANES-1:0] lane_write,
  output [1:0] lane_stream,
  output lane_second,
  output [1:0] lane_advance,
  output [127:0] lane_data,
  input [24*NUM_LANES-1:0] lane_region_free,
  input [NUM_LANES-1:0] lane_open,
  input [NUM_LANES-1:0] lane_gsm,
  output flush_request,
  input [NUM_LANES-1:0] flush_ack,
  output [4*NUM_LANES-1:0] drop_gray,
  output [3:0] absent_drop_gray
);

  localparam KIND_SAMPLES = 2'd0;
  localparam KIND_LOW = 2'd1;
  localparam KIND_HIGH = 2'd2;
  localparam KIND_RESERVED = 2'd3;

  // Register the port
  reg [127:0] port_data;
  reg [6:0] port_tag;
  reg port_valid;
  reg ready;

  always @(posedge clk) begin
    port_data <= fh_data;
    port_tag <= {fh_tag[7:3], fh_tag[1:0]};
  end

  always @(posedge clk) begin
    if (!rst_sn)
      port_valid <= 1'b0;
    else
      port_valid <= fh_valid & ready;
  end

  // Decode the tag
  wire [1:0] kind = port_tag[6:5];
  wire [2:0] lane = port_tag[4:2];
  wire [1:0] stream = port_tag[1:0];
  wire lane_present = {29'd0, lane} < NUM_LANES;
  wire absent_word = port_valid & ((kind == KIND_RESERVED) | !lane_present);
  wire lane_word = port_valid & (kind != KIND_RESERVED) & lane_present;

  // Share the write command among lanes
  assign lane_stream = stream;
  assign lane_second = kind == KIND_HIGH;
  assign lane_advance = (kind == KIND_SAMPLES) ? 2'd1 : (kind == KIND_HIGH) ? 2'd2 : 2'd0;
  assign lane_data = port_data;

  // Flush every region after reset
  // The request stands through the reset itself, so that the read sides stop
  // before the write sides clear their pointers on the acknowledge.
  reg flush_started;
  reg flush_pending;
  reg flush_done;

  always @(posedge clk) begin
    if (!rst_sn) begin
      flush_started <= 1'b0;
      flush_pending <= 1'b1;
      flush_done <= 1'b0;
    end else if (!flush_started) begin
      flush_started <= 1'b1;
      flush_pending <= 1'b1;
    end else if (flush_pending) begin
      if (&flush_ack)
        flush_pending <= 1'b0;
    end else if (!flush_done) begin
      if (~|flush_ack)
        flush_done <= 1'b1;
    end
  end

  assign flush_request = flush_pending;

  // Accept, pair descriptors and count drops per lane
  wire [NUM_LANES-1:0] lane_room;

  genvar l;
  generate
    for (l = 0; l < NUM_LANES; l = l + 1) begin : lanes
      wire [23:0] region_free = lane_region_free[24*l +: 24];
      wire [5:0] free = region_free[6*stream +: 6];
      wire selected = lane_word && (lane == l);
      reg pending;
      reg [1:0] pending_stream;
      reg owed;
      reg [3:0] gray;

      wire high_matches = pending && (pending_stream == stream);
      wire take_samples = (kind == KIND_SAMPLES) && !lane_gsm[l] && (free != 6'd0);
      wire take_low = (kind == KIND_LOW) && lane_gsm[l] && (free >= 6'd2);
      wire take_high = (kind == KIND_HIGH) && lane_gsm[l] && high_matches;
      wire take = selected && lane_open[l] && (take_samples || take_low || take_high);
      wire word_drop = selected && !take;
      wire abandon = pending && (!lane_open[l] || (selected && !(take && (kind == KIND_HIGH))));

      assign lane_write[l] = take;
      assign lane_room[l] = !lane_open[l] || ((|region_free[5:2]) && (|region_free[11:8]) && (|region_free[17:14]) && (|region_free[23:20]));

      // Hold the low half until its high half
      always @(posedge clk) begin
        if (!rst_sn) begin
          pending <= 1'b0;
          pending_stream <= 2'd0;
        end else if (take && (kind == KIND_LOW)) begin
          pending <= 1'b1;
          pending_stream <= stream;
        end else if (abandon || take) begin
          pending <= 1'b0;
        end
      end

      // An abandoned low half and a dropped word can fall in one cycle, so
      // the second count is carried to the next cycle to keep the Gray code
      // to one step per clock.
      wire [1:0] drop_sum = {1'b0, word_drop} + {1'b0, abandon} + {1'b0, owed};
      wire [3:0] count = gray_to_binary(gray);
      wire [3:0] count_next = count + 4'd1;

      // Clear the count on the core reset alone. A fronthaul reset keeps it,
      // because the word in the port register at its fall is still decoded
      // and a drop made just before it has not yet crossed to clk_div4.
      always @(posedge clk) begin
        if (!rst_count_sn) begin
          owed <= 1'b0;
          gray <= 4'd0;
        end else begin
          owed <= drop_sum[1];
          if (drop_sum != 2'd0)
            gray <= count_next ^ (count_next >> 1);
        end
      end

      assign drop_gray[4*l +: 4] = gray;
    end
  endgenerate

  // Count absent-lane and reserved-kind drops
  reg [3:0] absent_gray;
  wire [3:0] absent_count = gray_to_binary(absent_gray);
  wire [3:0] absent_count_next = absent_count + 4'd1;

  always @(posedge clk) begin
    if (!rst_count_sn)
      absent_gray <= 4'd0;
    else if (absent_word)
      absent_gray <= absent_count_next ^ (absent_count_next >> 1);
  end

  assign absent_drop_gray = absent_gray;

  // Clear ready at once on the port reset
  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      ready <= 1'b0;
    else
      ready <= flush_done & (&lane_room);
  end

  assign fh_ready = ready;

  function [3:0] gray_to_binary;
    input [3:0] value;
    begin
      gray_to_binary[3] = value[3];
      gray_to_binary[2] = value[3] ^ value[2];
      gray_to_binary[1] = value[3] ^ value[2] ^ value[1];
      gray_to_binary[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
    end
  endfunction

endmodule
