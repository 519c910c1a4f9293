// Register and table access
module reg_access #(
  parameter NUM_LANES = 4
) (
  input clk,
  input rst_sn,
  input access_request,
  output access_ack,
  output access_error,
  output [31:0] access_read_data,
  input access_write,
  input [15:0] access_address,
  input [31:0] access_write_data,
  input [31:0] frame_timer,
  input [4*NUM_LANES-1:0] drop_gray,
  input [3:0] absent_drop_gray,
  output [NUM_LANES-1:0] lane_cfg_request,
  output cfg_write,
  output cfg_table,
  output [9:0] cfg_address,
  output [63:0] cfg_write_data,
  input [NUM_LANES-1:0] lane_cfg_ack,
  input [64*NUM_LANES-1:0] lane_cfg_read_data,
  output ramp_cfg_request,
  output [8:0] ramp_cfg_address,
  input ramp_cfg_ack,
  input [31:0] ramp_cfg_read_data
);

  localparam [31:0] DUC_ID = 32'hD0C1_0000 + NUM_LANES;
  localparam [3:0] OFFSET_DROPPED = 4'd7;
  localparam [5:0] FIRST_TABLE = 6'd4;
  localparam [5:0] ALL_LANES_TABLE = 6'd11;

  // Synchronize the request
  wire request;

  sync_bit request_sync (
    .clk(clk),
    .rst_sn(rst_sn),
    .d(access_request),
    .q(request)
  );

  // Accumulate drop counts, lanes first and absent last
  wire [4*NUM_LANES+3:0] gray_in = {absent_drop_gray, drop_gray};
  wire [16*NUM_LANES+15:0] drop_counts;

  genvar c;
  generate
    for (c = 0; c <= NUM_LANES; c = c + 1) begin : counters
      wire [3:0] gray;
      reg [3:0] last;
      reg [15:0] total;

      sync_bit bit0 (.clk(clk), .rst_sn(rst_sn), .d(gray_in[4*c]), .q(gray[0]));
      sync_bit bit1 (.clk(clk), .rst_sn(rst_sn), .d(gray_in[4*c+1]), .q(gray[1]));
      sync_bit bit2 (.clk(clk), .rst_sn(rst_sn), .d(gray_in[4*c+2]), .q(gray[2]));
      sync_bit bit3 (.clk(clk), .rst_sn(rst_sn), .d(gray_in[4*c+3]), .q(gray[3]));

      wire [3:0] count = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
      reg [3:0] count_delayed;
      wire [3:0] step = count_delayed - last;

      // Add the change of the count since the previous cycle. Both sides
      // clear only on the core reset, so a fronthaul reset loses no step.
      always @(posedge clk) begin
        if (!rst_sn) begin
          count_delayed <= 4'd0;
          last <= 4'd0;
          total <= 16'd0;
        end else begin
          count_delayed <= count;
          last <= count_delayed;
          total <= total + {12'd0, step};
        end
      end

      assign drop_counts[16*c +: 16] = total;
    end
  endgenerate

  wire [15:0] absent_drops = drop_counts[16*NUM_LANES +: 16];

  // Decode the address
  wire [15:0] address = access_address;
  wire is_id = address == 16'h0000;
  wire is_timer = address == 16'h0001;
  wire is_absent = address == 16'h0003;

  wire [3:0] register_slot = address[7:4];
  wire [3:0] register_offset = address[3:0];
  wire [2:0] register_lane = register_slot[2:0] - 3'd1;
  wire register_window = (address[15:8] == 8'd0) && (register_slot != 4'd0) && ({28'd0, register_slot} <= NUM_LANES) && (register_offset <= 4'd9);
  wire register_dropped = register_window && (register_offset == OFFSET_DROPPED);
  wire register_writable = register_offset <= 4'd5;
  wire register_forward = register_window && !register_dropped && (!access_write || register_writable);

  wire [5:0] table_slot = address[15:10];
  wire [2:0] table_lane = table_slot[2:0] - FIRST_TABLE[2:0];
  wire table_all = table_slot == ALL_LANES_TABLE;
  wire table_window = (table_slot >= FIRST_TABLE) && (table_slot < ALL_LANES_TABLE) && ({29'd0, table_lane} < NUM_LANES);
  wire [9:0] table_offset = address[9:0];
  wire main_pulse = !table_offset[9];
  wire stage_low = (table_window || table_all) && access_write && main_pulse && !table_offset[0];
  wire table_forward = (table_window && !stage_low) || (table_all && access_write && !stage_low);

  wire is_ramp = address[15:9] == 7'h18;

  wire mapped = is_id || is_timer || is_absent || register_window || table_window || table_all || is_ramp;
  wire forward = register_forward || table_forward || is_ramp;

  wire [NUM_LANES-1:0] register_target = {{(NUM_LANES-1){1'b0}}, 1'b1} << register_lane;
  wire [NUM_LANES-1:0] table_target = table_all ? {NUM_LANES{1'b1}} : {{(NUM_LANES-1){1'b0}}, 1'b1} << table_lane;
  wire [NUM_LANES-1:0] lane_target = register_forward ? register_target : table_forward ? table_target : {NUM_LANES{1'b0}};

  // Select local read data
  reg [31:0] local_data;

  always @(*) begin
    local_data = 32'd0;
    if (is_id)
      local_data = DUC_ID;
    if (is_timer)
      local_data = frame_timer;
    if (is_absent)
      local_data = {16'd0, absent_drops};
    if (register_dropped)
      local_data = {16'd0, drop_counts[16*register_lane +: 16]};
  end

  // Handshake and bus state
  reg ack;
  reg error;
  reg [31:0] read_data;
  reg waiting;
  reg withdrawn;
  reg [2:0] read_lane;
  reg read_high;
  reg [NUM_LANES-1:0] lane_request;
  reg ramp_request;
  reg bus_write;
  reg bus_table;
  reg [9:0] bus_address;
  reg [63:0] bus_data;
  reg [31:0] main_low;
  reg [8:0] ramp_address;

  wire bus_busy = (|lane_request) || ramp_request;
  wire take = request && !ack && !waiting && !bus_busy;
  wire bus_read_done = ramp_request ? ramp_cfg_ack : |(lane_request & lane_cfg_ack);
  wire [63:0] lane_entry = lane_cfg_read_data[64*read_lane +: 64];
  wire [31:0] bus_read_data = ramp_request ? ramp_cfg_read_data : read_high ? lane_entry[63:32] : lane_entry[31:0];

  // Writes are acknowledged when taken and finish on the bus alone, so a
  // ring reset never cuts a table write short. A read whose request falls
  // before the bus answers is never acknowledged, so a late answer cannot
  // complete the next request.
  always @(posedge clk) begin
    if (!rst_sn) begin
      ack <= 1'b0;
      error <= 1'b0;
      waiting <= 1'b0;
      withdrawn <= 1'b0;
    end else if (take) begin
      ack <= !forward || access_write;
      error <= !mapped;
      waiting <= forward && !access_write;
      withdrawn <= 1'b0;
    end else if (waiting) begin
      if (!request)
        withdrawn <= 1'b1;
      if (bus_read_done) begin
        waiting <= 1'b0;
        ack <= request && !withdrawn;
      end
    end else if (ack && !request) begin
      ack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take)
      read_data <= local_data;
    else if (waiting && bus_read_done)
      read_data <= bus_read_data;
  end

  // Hold each bus request until its acknowledge
  always @(posedge clk) begin
    if (!rst_sn) begin
      lane_request <= {NUM_LANES{1'b0}};
      ramp_request <= 1'b0;
    end else if (take) begin
      lane_request <= lane_target;
      ramp_request <= is_ramp;
    end else begin
      lane_request <= lane_request & ~lane_cfg_ack;
      if (ramp_cfg_ack)
        ramp_request <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      bus_write <= access_write;
      bus_table <= !register_forward;
      bus_address <= register_forward ? {6'd0, register_offset} : table_offset;
      bus_data <= {access_write_data, (table_forward && main_pulse) ? main_low : access_write_data};
      ramp_address <= address[8:0];
      read_lane <= register_forward ? register_lane : table_lane;
      read_high <= table_forward && main_pulse && table_offset[0];
    end
    if (take && stage_low)
      main_low <= access_write_data;
  end

  assign access_ack = ack;
  assign access_error = error;
  assign access_read_data = read_data;
  assign lane_cfg_request = lane_request;
  assign cfg_write = bus_write;
  assign cfg_table = bus_table;
  assign cfg_address = bus_address;
  assign cfg_write_data = bus_data;
  assign ramp_cfg_request = ramp_request;
  assign ramp_cfg_address = ramp_address;

endmodule
