// Burst descriptor queue
module burst_queue (
  input clk,
  input rst_sn,
  input read_request,
  input [1:0] read_stream,
  output reg read_valid,
  output [255:0] read_data,
  input pop,
  input [1:0] pop_stream,
  input write_request,
  input [1:0] write_stream,
  input [255:0] write_data,
  output write_grant,
  output [3:0] queue_full
);

  reg [3:0] head [0:3];
  reg [3:0] tail [0:3];
  reg [4:0] count [0:3];

  wire read_hit = read_request && count[read_stream] != 5'd0;
  wire [5:0] read_address = {read_stream, head[read_stream]};
  wire [5:0] write_address = {write_stream, tail[write_stream]};

  wire [3:0] pushed;
  wire [3:0] popped;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : stream_flags
      assign pushed[index] = write_grant && write_stream == index;
      assign popped[index] = pop && pop_stream == index && count[index] != 5'd0;
      assign queue_full[index] = count[index][4];
    end
  endgenerate

  // Reads of the head take the port first
  assign write_grant = write_request && !read_hit;

  sram_sp #(.WORDS(64), .BITS(256)) queue_memory (
    .clk(clk),
    .enable(read_hit || write_grant),
    .write(write_grant),
    .address(read_hit ? read_address : write_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  integer stream;

  // Move the per-stream pointers
  always @(posedge clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      if (!rst_sn) begin
        head[stream] <= 4'd0;
        tail[stream] <= 4'd0;
        count[stream] <= 5'd0;
      end else begin
        if (pushed[stream])
          tail[stream] <= tail[stream] + 4'd1;
        if (popped[stream])
          head[stream] <= head[stream] + 4'd1;
        if (pushed[stream] && !popped[stream])
          count[stream] <= count[stream] + 5'd1;
        else if (popped[stream] && !pushed[stream])
          count[stream] <= count[stream] - 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_sn)
      read_valid <= 1'b0;
    else
      read_valid <= read_hit;
  end

endmodule
