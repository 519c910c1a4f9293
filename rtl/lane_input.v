// Lane input buffers
module lane_input (
  input clk_fh,
  input rst_fh_sn,
  input clk,
  input rst_sn,
  input fh_write,
  input [1:0] fh_stream,
  input fh_second,
  input [1:0] fh_advance,
  input [127:0] fh_data,
  output [23:0] fh_region_free,
  output fh_lane_open,
  output fh_lane_gsm,
  input fh_flush_request,
  output fh_flush_ack,
  input lane_clear,
  input lane_open,
  input mode_gsm,
  input lane_running,
  input item_valid,
  input [1:0] item_stream,
  input [31:0] item_index,
  input switch_write,
  input [31:0] lane_switch,
  output reg underflow,
  output reg sample_valid,
  output reg [1:0] sample_stream,
  output reg [15:0] sample_i,
  output reg [15:0] sample_q,
  output queue_write,
  output [1:0] queue_write_stream,
  output [255:0] queue_write_data,
  input queue_write_grant,
  input [3:0] queue_full
);

  function [5:0] gray_to_binary;
    input [5:0] gray;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
        gray_to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Write side on clk_fh

  reg flush_ack;
  wire clear_fh;
  wire open_fh;
  wire flush_ack_fh;

  sync_bit clear_sync (.clk(clk_fh), .rst_sn(rst_fh_sn), .d(lane_clear), .q(clear_fh));
  sync_bit open_sync (.clk(clk_fh), .rst_sn(rst_fh_sn), .d(lane_open), .q(open_fh));
  sync_bit gsm_sync (.clk(clk_fh), .rst_sn(rst_fh_sn), .d(mode_gsm), .q(fh_lane_gsm));
  sync_bit flush_ack_sync (.clk(clk_fh), .rst_sn(rst_fh_sn), .d(flush_ack), .q(flush_ack_fh));

  assign fh_lane_open = open_fh && !clear_fh && !fh_flush_request;
  assign fh_flush_ack = flush_ack_fh;

  reg [5:0] write_pointer [0:3];
  reg [5:0] write_published [0:3];
  reg [23:0] write_gray;
  wire [23:0] read_gray_fh;
  wire [23:0] write_gray_seen;
  reg [23:0] read_gray;

  wire buffer_write = fh_write && !clear_fh;
  wire [4:0] write_offset = write_pointer[fh_stream][4:0] + {4'd0, fh_second};
  wire [6:0] write_address = {fh_stream, write_offset};

  integer stream;

  // Advance the write pointers
  // The published copy steps by one word a cycle, so its Gray code changes in
  // one bit per edge even when a descriptor high half advances the pointer by two.
  // A fronthaul reset keeps the pointers: the read side may still be reading
  // against them, so they clear only once the read side has acknowledged the
  // flush that the reset raises, or while the lane is cleared.
  always @(posedge clk_fh) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (clear_fh || flush_ack_fh) begin
        write_pointer[stream] <= 6'd0;
        write_published[stream] <= 6'd0;
        write_gray[6*stream +: 6] <= 6'd0;
      end else begin
        if (buffer_write && fh_stream == stream[1:0])
          write_pointer[stream] <= write_pointer[stream] + {4'd0, fh_advance};
        if (write_published[stream] != write_pointer[stream]) begin
          write_published[stream] <= write_published[stream] + 6'd1;
          write_gray[6*stream +: 6] <= (write_published[stream] + 6'd1) ^ ((write_published[stream] + 6'd1) >> 1);
        end
      end
    end
  end

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : free_count
      wire [5:0] read_seen = gray_to_binary(read_gray_fh[6*index +: 6]);
      wire [5:0] used = write_pointer[index] - read_seen;
      assign fh_region_free[6*index +: 6] = 6'd32 - used;
    end
    for (index = 0; index < 24; index = index + 1) begin : pointer_sync
      sync_bit read_pointer_sync (.clk(clk_fh), .rst_sn(rst_fh_sn), .d(read_gray[index]), .q(read_gray_fh[index]));
      sync_bit write_pointer_sync (.clk(clk), .rst_sn(rst_sn), .d(write_gray[index]), .q(write_gray_seen[index]));
    end
  endgenerate

  // Read side on clk_div4_free

  wire flush_request_seen;

  sync_bit flush_request_sync (.clk(clk), .rst_sn(rst_sn), .d(fh_flush_request), .q(flush_request_seen));

  reg [7:0] read_pointer [0:3];
  reg [5:0] read_published [0:3];
  reg [15:0] debt [0:3];
  reg restart_hold;
  reg restart_armed;
  reg [31:0] restart_index;

  wire [5:0] write_seen [0:3];
  generate
    for (index = 0; index < 4; index = index + 1) begin : write_decode
      assign write_seen[index] = gray_to_binary(write_gray_seen[6*index +: 6]);
    end
  endgenerate

  // Start a flush only at the first item of an index, so that the four
  // streams stop at one index. The flush holds the read side for three cycles
  // after the request falls, until the write pointers cleared on the
  // acknowledge have crossed.
  reg flush_started;
  reg [1:0] flush_tail;
  wire index_midway = item_valid && item_stream != 2'd0;
  wire flush_seen = flush_request_seen && (flush_started || !index_midway);
  wire flush_active = flush_seen || flush_tail != 2'd0;
  wire pointer_clear = lane_clear || flush_active;

  // OFDM sample selection for the item in hand
  wire ofdm_item = item_valid && !mode_gsm;
  wire [7:0] item_pointer = read_pointer[item_stream];
  wire [15:0] item_debt = debt[item_stream];
  wire [7:0] available = {write_seen[item_stream], 2'b00} - item_pointer;
  // Begin a restart only at the first item of an index. A LANE_SWITCH write
  // can land between the four items of one index, and the streams still to
  // come would otherwise restart one index before the others.
  wire restart_reached = $signed(item_index - restart_index) >= 32'sd0;
  wire restart_begins = restart_reached && item_stream == 2'd0;
  wire play = !restart_hold && (!restart_armed || restart_begins);
  wire debt_covers = item_debt[15:8] != 8'd0 || item_debt[7:0] >= available;
  wire [7:0] skip = debt_covers ? available : item_debt[7:0];
  wire [7:0] sample_pointer = item_pointer + skip;
  wire ofdm_read = ofdm_item && play && !debt_covers && !pointer_clear;
  wire [15:0] debt_after_gap = item_debt - {8'd0, available} + 16'd1;

  // Descriptor move engine
  localparam MOVE_IDLE = 2'd0;
  localparam MOVE_LOW = 2'd1;
  localparam MOVE_HIGH = 2'd2;

  reg [1:0] move_state;
  reg [1:0] move_stream;
  reg [127:0] descriptor_low;

  wire [5:0] move_word = read_pointer[move_stream][7:2];
  wire [5:0] move_backlog = write_seen[move_stream] - move_word;
  wire move_ready = mode_gsm && !pointer_clear && move_backlog >= 6'd2 && !queue_full[move_stream];
  wire move_start = move_state == MOVE_IDLE && move_ready;
  wire move_high_read = move_state == MOVE_LOW || move_state == MOVE_HIGH;
  wire move_done = move_state == MOVE_HIGH && queue_write_grant;

  wire [127:0] buffer_read_data;
  wire buffer_read = ofdm_read || move_start || (move_high_read && !move_done);
  wire [4:0] move_offset = move_high_read ? move_word[4:0] + 5'd1 : move_word[4:0];
  wire [6:0] read_address = mode_gsm ? {move_stream, move_offset} : {item_stream, sample_pointer[6:2]};

  assign queue_write = move_state == MOVE_HIGH && !pointer_clear;
  assign queue_write_stream = move_stream;
  assign queue_write_data = {buffer_read_data, descriptor_low};

  sram_1r1w #(.WORDS(128), .BITS(64)) buffer_low (
    .write_clk(clk_fh),
    .write_enable(buffer_write),
    .write_address(write_address),
    .write_data(fh_data[63:0]),
    .read_clk(clk),
    .read_enable(buffer_read),
    .read_address(read_address),
    .read_data(buffer_read_data[63:0])
  );

  sram_1r1w #(.WORDS(128), .BITS(64)) buffer_high (
    .write_clk(clk_fh),
    .write_enable(buffer_write),
    .write_address(write_address),
    .write_data(fh_data[127:64]),
    .read_clk(clk),
    .read_enable(buffer_read),
    .read_address(read_address),
    .read_data(buffer_read_data[127:64])
  );

  // Step the descriptor move
  always @(posedge clk) begin
    if (!rst_sn || pointer_clear || !lane_running) begin
      move_state <= MOVE_IDLE;
      move_stream <= 2'd0;
    end else begin
      case (move_state)
        MOVE_IDLE: begin
          if (move_ready)
            move_state <= MOVE_LOW;
          else
            move_stream <= move_stream + 2'd1;
        end
        MOVE_LOW: move_state <= MOVE_HIGH;
        default: begin
          if (queue_write_grant)
            move_state <= MOVE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (move_state == MOVE_LOW)
      descriptor_low <= buffer_read_data;
  end

  // Advance the read pointers
  // A debt skip or a descriptor move jumps the pointer, so the published copy
  // again steps by one word a cycle ahead of the Gray code.
  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn || pointer_clear) begin
        read_pointer[stream] <= 8'd0;
        read_published[stream] <= 6'd0;
        read_gray[6*stream +: 6] <= 6'd0;
        debt[stream] <= 16'd0;
      end else begin
        if (ofdm_item && play && item_stream == stream[1:0]) begin
          if (debt_covers) begin
            read_pointer[stream] <= item_pointer + available;
            // Hold the debt at 0xFFFF, the only value from which the sum wraps to zero.
            if (debt_after_gap != 16'd0)
              debt[stream] <= debt_after_gap;
          end else begin
            read_pointer[stream] <= sample_pointer + 8'd1;
            debt[stream] <= 16'd0;
          end
        end
        if (move_done && move_stream == stream[1:0])
          read_pointer[stream] <= read_pointer[stream] + 8'd8;
        if (read_published[stream] != read_pointer[stream][7:2]) begin
          read_published[stream] <= read_published[stream] + 6'd1;
          read_gray[6*stream +: 6] <= (read_published[stream] + 6'd1) ^ ((read_published[stream] + 6'd1) >> 1);
        end
      end
    end
  end

  // Answer the fronthaul flush and restart after it
  always @(posedge clk) begin
    if (!rst_sn) begin
      flush_ack <= 1'b0;
      flush_started <= 1'b0;
      flush_tail <= 2'd0;
      restart_hold <= 1'b0;
      restart_armed <= 1'b0;
      restart_index <= 32'd0;
    end else begin
      flush_ack <= flush_active;
      flush_started <= flush_seen;
      if (flush_seen)
        flush_tail <= 2'd3;
      else if (flush_tail != 2'd0)
        flush_tail <= flush_tail - 2'd1;
      if (lane_clear) begin
        restart_hold <= 1'b0;
        restart_armed <= 1'b0;
      end else if (flush_active) begin
        restart_hold <= 1'b1;
        restart_armed <= 1'b0;
      end else if (switch_write && restart_hold) begin
        restart_hold <= 1'b0;
        restart_armed <= 1'b1;
        restart_index <= lane_switch;
      end else if (ofdm_item && restart_armed && restart_begins) begin
        restart_armed <= 1'b0;
      end
    end
  end

  // Deliver the OFDM sample one cycle after the read
  reg pending_valid;
  reg pending_read;
  reg [1:0] pending_stream;
  reg [1:0] pending_select;
  wire [31:0] selected_sample = buffer_read_data[32*pending_select +: 32];

  always @(posedge clk) begin
    if (!rst_sn || lane_clear) begin
      pending_valid <= 1'b0;
      sample_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      pending_valid <= ofdm_item;
      sample_valid <= pending_valid;
      underflow <= ofdm_item && play && debt_covers && !pointer_clear;
    end
  end

  always @(posedge clk) begin
    pending_read <= ofdm_read;
    pending_stream <= item_stream;
    pending_select <= sample_pointer[1:0];
    sample_stream <= pending_stream;
    sample_i <= pending_read ? selected_sample[31:16] : 16'd0;
    sample_q <= pending_read ? selected_sample[15:0] : 16'd0;
  end

endmodule
