// Register ring node
module ring_node (
  input clk,
  input rst_sn,
  input [7:0] ring_in_data,
  input ring_in_frame,
  output [7:0] ring_out_data,
  output ring_out_frame,
  output access_request,
  output access_write,
  output [15:0] access_address,
  output [31:0] access_write_data,
  input access_ack,
  input access_error,
  input [31:0] access_read_data
);

  localparam COMMAND_WRITE = 8'h01;
  localparam COMMAND_READ = 8'h02;
  localparam LAST_BYTE = 3'd6;
  localparam STATUS_ACCEPTED = 8'h80;
  localparam STATUS_REFUSED = 8'h40;

  // The command byte leaves 12 cycles after a read is issued on the
  // address low byte, and 8 cycles after a write is issued on the last
  // data byte.
  localparam READ_DEPARTURE = 4'd13;
  localparam WRITE_DEPARTURE = 4'd9;

  // Delay line ahead of the output register
  reg [119:0] line_data;
  reg [14:0] line_frame;
  reg [7:0] out_data;
  reg out_frame;

  // Track the arriving frame
  reg [2:0] in_index;
  wire in_first = !line_frame[0] || (in_index == LAST_BYTE);
  wire [2:0] arriving_index = in_first ? 3'd0 : in_index + 3'd1;

  always @(posedge clk) begin
    if (!rst_sn)
      in_index <= 3'd0;
    else if (ring_in_frame)
      in_index <= arriving_index;
  end

  wire at_command = ring_in_frame && (arriving_index == 3'd0);
  wire at_address_high = ring_in_frame && (arriving_index == 3'd1);
  wire at_address_low = ring_in_frame && (arriving_index == 3'd2);
  wire at_data = ring_in_frame && (arriving_index >= 3'd3);
  wire at_last = ring_in_frame && (arriving_index == LAST_BYTE);

  // Handshake state
  reg request;
  reg write;
  reg [7:0] address_high;
  reg [7:0] address_low;
  reg [31:0] write_data;
  reg ack_seen;
  reg captured_error;
  reg [31:0] captured_data;
  reg [3:0] departure_count;
  wire ack_synced;

  sync_bit ack_sync (
    .clk(clk),
    .rst_sn(rst_sn),
    .d(access_ack),
    .q(ack_synced)
  );

  wire node_free = !request && !ack_synced && (departure_count == 4'd0);
  wire ack_arrives = request && ack_synced;

  // Parse the frame
  reg frame_read;
  reg frame_write;
  reg frame_blocked;

  always @(posedge clk) begin
    if (!rst_sn) begin
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      frame_blocked <= 1'b0;
    end else if (at_command) begin
      frame_read <= ring_in_data == COMMAND_READ;
      frame_write <= ring_in_data == COMMAND_WRITE;
      frame_blocked <= 1'b0;
    end else if (at_address_high) begin
      frame_blocked <= request;
    end
  end

  wire issue_read = at_address_low && frame_read && !frame_blocked && node_free;
  wire issue_write = at_last && frame_write && !frame_blocked && node_free;

  // Address and data registers keep their value through a ring reset, and
  // load only while no request is up. A withdrawn read can still be taken
  // two clk_div4 cycles after it falls, which is well inside the ring cycle
  // before the next load.
  always @(posedge clk) begin
    if (!request && at_address_high)
      address_high <= ring_in_data;
    if (!request && at_address_low)
      address_low <= ring_in_data;
    if (!request && at_data && frame_write)
      write_data <= {write_data[23:0], ring_in_data};
    if (issue_read || issue_write)
      write <= issue_write;
  end

  // Raise and drop the request
  // A write is never withdrawn, so a write reported as accepted always
  // lands. Only a read that is still waiting when its command byte leaves
  // is withdrawn and refused.
  wire departing = departure_count == 4'd1;

  always @(posedge clk) begin
    if (!rst_sn)
      request <= 1'b0;
    else if (issue_read || issue_write)
      request <= 1'b1;
    else if (ack_arrives || (departing && !write))
      request <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_sn)
      departure_count <= 4'd0;
    else if (issue_read)
      departure_count <= READ_DEPARTURE;
    else if (issue_write)
      departure_count <= WRITE_DEPARTURE;
    else if (departure_count != 4'd0)
      departure_count <= departure_count - 4'd1;
  end

  // Take the result with the synchronized acknowledge
  always @(posedge clk) begin
    if (!rst_sn)
      ack_seen <= 1'b0;
    else if (issue_read || issue_write)
      ack_seen <= 1'b0;
    else if (ack_arrives)
      ack_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (ack_arrives) begin
      captured_error <= access_error;
      captured_data <= access_read_data;
    end
  end

  wire done = ack_seen || ack_arrives;
  wire done_error = ack_seen ? captured_error : access_error;
  wire [31:0] done_data = ack_seen ? captured_data : access_read_data;
  wire accepted = departing && (done ? !done_error : write);

  // Track the leaving frame
  reg [2:0] out_index;
  wire [7:0] leaving_data = line_data[119:112];
  wire leaving_frame = line_frame[14];
  wire out_first = !out_frame || (out_index == LAST_BYTE);
  wire [2:0] leaving_index = out_first ? 3'd0 : out_index + 3'd1;
  wire leaving_command = leaving_frame && (leaving_index == 3'd0);
  wire leaving_executable = leaving_command && ((leaving_data == COMMAND_READ) || (leaving_data == COMMAND_WRITE));
  wire leaving_data_byte = leaving_frame && (leaving_index >= 3'd3);

  always @(posedge clk) begin
    if (!rst_sn)
      out_index <= 3'd0;
    else if (leaving_frame)
      out_index <= leaving_index;
  end

  // Hold the read reply for the data bytes
  reg [31:0] reply_data;
  reg reply_insert;

  always @(posedge clk) begin
    if (!rst_sn)
      reply_insert <= 1'b0;
    else if (leaving_command)
      reply_insert <= leaving_data == COMMAND_READ;
  end

  always @(posedge clk) begin
    if (leaving_command)
      reply_data <= accepted ? done_data : 32'd0;
    else if (leaving_data_byte)
      reply_data <= {reply_data[23:0], 8'd0};
  end

  // Mark the command and insert the reply
  reg [7:0] out_byte;

  always @(*) begin
    out_byte = leaving_data;
    if (leaving_executable)
      out_byte = leaving_data | (accepted ? STATUS_ACCEPTED : STATUS_REFUSED);
    else if (leaving_data_byte && reply_insert)
      out_byte = reply_data[31:24];
  end

  always @(posedge clk) begin
    line_data <= {line_data[111:0], ring_in_data};
  end

  always @(posedge clk) begin
    if (!rst_sn)
      out_data <= 8'd0;
    else
      out_data <= out_byte;
  end

  always @(posedge clk) begin
    if (!rst_sn) begin
      line_frame <= 15'd0;
      out_frame <= 1'b0;
    end else begin
      line_frame <= {line_frame[13:0], ring_in_frame};
      out_frame <= leaving_frame;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_frame = out_frame;
  assign access_request = request;
  assign access_write = write;
  assign access_address = {address_high, address_low};
  assign access_write_data = write_data;

endmodule
