// Shared power ramp tables
module ramp_tables #(
  parameter NUM_LANES = 4
) (
  input                    clk,
  input                    rst_sn,
  input  [32*NUM_LANES-1:0] rise_address,
  input  [32*NUM_LANES-1:0] fall_address,
  output [NUM_LANES-1:0]   ramp_valid,
  output [1:0]             ramp_stream,
  output [31:0]            rise_word,
  output [31:0]            fall_word,
  input                    cfg_request,
  input                    cfg_write,
  input  [8:0]             cfg_address,
  input  [31:0]            cfg_write_data,
  output                   cfg_ack,
  output [31:0]            cfg_read_data
);

  localparam STREAMS = 4 * NUM_LANES;
  localparam [4:0] RING_SLOT = STREAMS[4:0];

  reg [4:0] slot;
  reg [NUM_LANES-1:0] read_lane;
  reg [1:0] read_stream;
  reg ring_done;
  reg ring_fall;

  // Step the slot counter
  always @(posedge clk) begin
    if (!rst_sn)
      slot <= 5'd0;
    else if (slot == RING_SLOT)
      slot <= 5'd0;
    else
      slot <= slot + 5'd1;
  end

  // Pick the stream addresses of this slot
  reg [7:0] stream_rise_address;
  reg [7:0] stream_fall_address;
  integer s;

  always @(*) begin
    stream_rise_address = 8'd0;
    stream_fall_address = 8'd0;
    for (s = 0; s < STREAMS; s = s + 1) begin
      if (slot == s[4:0]) begin
        stream_rise_address = rise_address[8*s +: 8];
        stream_fall_address = fall_address[8*s +: 8];
      end
    end
  end

  // Drive both tables
  wire ring_slot = slot == RING_SLOT;
  wire ring_service = ring_slot && cfg_request;
  wire rise_enable = !ring_slot || (ring_service && !cfg_address[8]);
  wire fall_enable = !ring_slot || (ring_service && cfg_address[8]);
  wire ring_write = ring_service && cfg_write;
  wire [7:0] table_rise_address = ring_slot ? cfg_address[7:0] : stream_rise_address;
  wire [7:0] table_fall_address = ring_slot ? cfg_address[7:0] : stream_fall_address;

  sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_rise (
    .clk       (clk),
    .enable    (rise_enable),
    .write     (ring_write),
    .address   (table_rise_address),
    .write_data(cfg_write_data),
    .read_data (rise_word)
  );

  sram_sp #(
    .WORDS(256),
    .BITS (32)
  ) u_fall (
    .clk       (clk),
    .enable    (fall_enable),
    .write     (ring_write),
    .address   (table_fall_address),
    .write_data(cfg_write_data),
    .read_data (fall_word)
  );

  // Flag the owner of the data out of the tables
  integer l;

  always @(posedge clk) begin
    if (!rst_sn) begin
      read_lane <= {NUM_LANES{1'b0}};
      ring_done <= 1'b0;
    end else begin
      for (l = 0; l < NUM_LANES; l = l + 1)
        read_lane[l] <= slot[4:2] == l[2:0];
      ring_done <= ring_service;
    end
  end

  always @(posedge clk) begin
    read_stream <= slot[1:0];
    if (ring_service)
      ring_fall <= cfg_address[8];
  end

  assign ramp_valid = read_lane;
  assign ramp_stream = read_stream;
  assign cfg_ack = ring_done;
  assign cfg_read_data = ring_fall ? fall_word : rise_word;

endmodule
