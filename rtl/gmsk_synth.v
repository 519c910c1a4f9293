// GMSK burst synthesis
module gmsk_synth (
  input clk,
  input rst_sn,
  input table_clk,
  input lane_running,
  input item_valid,
  input [1:0] item_stream,
  input [31:0] item_index,
  output queue_read,
  output [1:0] queue_read_stream,
  input queue_read_valid,
  input [255:0] queue_read_data,
  output queue_pop,
  output [1:0] queue_pop_stream,
  output step_valid,
  output [1:0] step_stream,
  output step_falling,
  output [15:0] step_power,
  input step_last,
  output late_descriptor,
  input [2:0] table_request,
  input table_write,
  input [7:0] table_entry,
  input [63:0] table_write_data,
  output [2:0] table_grant,
  output [63:0] main_read_data,
  output [31:0] second_read_data,
  output [31:0] hop_read_data,
  output reg sample_valid,
  output reg [1:0] sample_stream,
  output reg [15:0] sample_i,
  output reg [15:0] sample_q,
  output reg sample_hop,
  output reg [31:0] sample_hop_word
);

  localparam [15:0] PHASE_STEP = 16'd325;
  localparam [15:0] PHASE_MODULUS = 16'd36864;

  // Per-stream burst state
  reg active [0:3];
  reg [15:0] phase [0:3];
  reg [7:0] symbol [0:3];
  reg [7:0] main_quadrants [0:3];
  reg [3:0] second_quadrants [0:3];
  reg last_bit [0:3];

  // Fetch the head descriptor
  assign queue_read = item_valid;
  assign queue_read_stream = item_stream;

  reg fetch_valid;
  reg [1:0] fetch_stream;

  always @(posedge clk) begin
    if (!rst_sn)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= item_valid;
  end

  always @(posedge clk) begin
    fetch_stream <= item_stream;
  end

  // Examine the head against the index
  // item_index holds until the next index is taken, at least seven cycles on,
  // so this stage reads it directly.
  wire [31:0] head_start = queue_read_data[223:192];
  wire [31:0] start_distance = head_start - item_index;
  wire [7:0] next_symbol = symbol[fetch_stream] + 8'd1;

  reg state_valid;
  reg [1:0] state_stream;
  reg state_has_head;
  reg state_due;
  reg state_late;
  reg [7:0] state_bit_count;
  reg [5:0] state_hop;
  reg [15:0] state_power;
  reg [15:0] state_start_phase;
  reg state_first_bit;
  reg state_next_bit;

  always @(posedge clk) begin
    if (!rst_sn)
      state_valid <= 1'b0;
    else
      state_valid <= fetch_valid;
  end

  // Bits past bit_count only feed excluded symbols, so the index may run into the other fields.
  always @(posedge clk) begin
    state_stream <= fetch_stream;
    state_has_head <= queue_read_valid;
    state_due <= start_distance == 32'd0;
    state_late <= start_distance[31];
    state_bit_count <= queue_read_data[167:160];
    state_hop <= queue_read_data[173:168];
    state_power <= queue_read_data[191:176];
    state_start_phase <= queue_read_data[239:224];
    state_first_bit <= queue_read_data[0];
    state_next_bit <= queue_read_data[next_symbol];
  end

  // Select the state of this sample
  wire stream_active = active[state_stream];
  wire starting = state_valid && !stream_active && state_has_head && state_due;
  wire dropping = state_valid && !stream_active && state_has_head && state_late;
  wire sample_active = state_valid && (stream_active || starting);
  wire [1:0] first_step = state_first_bit ? 2'd1 : 2'd3;
  wire [15:0] current_phase = starting ? state_start_phase : phase[state_stream];
  wire [7:0] current_symbol = symbol[state_stream];
  wire [7:0] current_main = starting ? {6'd0, first_step} : main_quadrants[state_stream];
  wire [3:0] current_second = starting ? {2'd0, first_step} : second_quadrants[state_stream];
  wire current_bit = starting ? state_first_bit : last_bit[state_stream];
  wire falling = current_symbol >= state_bit_count;

  // Divide the phase by 144 with the reciprocal 58255 / 2^23
  // verilator lint_off UNUSEDSIGNAL
  // The low product bits are the discarded remainder of the division.
  wire [31:0] phase_scaled = ({16'd0, current_phase} << 16) - ({16'd0, current_phase} << 13) + ({16'd0, current_phase} << 10) - ({16'd0, current_phase} << 7) + ({16'd0, current_phase} << 4) - {16'd0, current_phase};
  // verilator lint_on UNUSEDSIGNAL
  wire [7:0] table_phase = phase_scaled[30:23];

  // Mark the symbols inside the burst
  wire [8:0] symbol_wide = {1'b0, current_symbol};
  wire [8:0] count_wide = {1'b0, state_bit_count};
  wire [3:0] main_valid;
  wire [1:0] second_valid;
  genvar segment;
  generate
    for (segment = 0; segment < 4; segment = segment + 1) begin : term_window
      localparam [8:0] OFFSET = segment;
      if (segment == 0) begin : first
        assign main_valid[segment] = symbol_wide < count_wide;
      end else begin : later
        assign main_valid[segment] = symbol_wide >= OFFSET && symbol_wide < count_wide + OFFSET;
      end
    end
  endgenerate
  assign second_valid = main_valid[1:0];

  // Advance the symbol phase and the quadrants
  wire [15:0] phase_sum = current_phase + PHASE_STEP;
  wire phase_wrap = phase_sum >= PHASE_MODULUS;
  wire [15:0] phase_next = phase_wrap ? phase_sum - PHASE_MODULUS : phase_sum;
  wire [1:0] symbol_step = (state_next_bit ^ current_bit) ? 2'd3 : 2'd1;
  wire [1:0] main_next = current_main[1:0] + symbol_step;
  wire [1:0] second_next = current_main[3:2] + symbol_step;
  wire burst_end = sample_active && step_last;

  always @(posedge clk) begin
    if (!rst_sn) begin
      active[0] <= 1'b0;
      active[1] <= 1'b0;
      active[2] <= 1'b0;
      active[3] <= 1'b0;
      symbol[0] <= 8'd0;
      symbol[1] <= 8'd0;
      symbol[2] <= 8'd0;
      symbol[3] <= 8'd0;
    end else if (sample_active) begin
      active[state_stream] <= !step_last;
      if (burst_end)
        symbol[state_stream] <= 8'd0;
      else if (phase_wrap)
        symbol[state_stream] <= current_symbol + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (sample_active) begin
      phase[state_stream] <= phase_next;
      if (phase_wrap) begin
        main_quadrants[state_stream] <= {current_main[5:0], main_next};
        second_quadrants[state_stream] <= {current_second[1:0], second_next};
        last_bit[state_stream] <= state_next_bit;
      end else begin
        main_quadrants[state_stream] <= current_main;
        second_quadrants[state_stream] <= current_second;
        last_bit[state_stream] <= current_bit;
      end
    end
  end

  // Hand the ramp its step and retire descriptors
  assign step_valid = sample_active;
  assign step_stream = state_stream;
  // An idle stream passes zero samples, which no gain changes, so its step
  // carries the rising gain and no power. Its descriptor fields may come from
  // a queue word that was never read.
  assign step_falling = sample_active && falling;
  assign step_power = sample_active ? state_power : 16'd0;
  assign queue_pop = dropping || burst_end;
  assign queue_pop_stream = state_stream;
  assign late_descriptor = dropping;

  // Pulse tables, shared with ring accesses
  wire main_read = sample_active && lane_running;
  wire hop_read = starting && lane_running;

  assign table_grant[0] = table_request[0] && !main_read;
  assign table_grant[1] = table_request[1] && !main_read;
  assign table_grant[2] = table_request[2] && !hop_read;

  sram_sp #(.WORDS(256), .BITS(64)) main_pulse (
    .clk(table_clk),
    .enable(main_read || table_grant[0]),
    .write(table_grant[0] && table_write),
    .address(main_read ? table_phase : table_entry),
    .write_data(table_write_data),
    .read_data(main_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(32)) second_pulse (
    .clk(table_clk),
    .enable(main_read || table_grant[1]),
    .write(table_grant[1] && table_write),
    .address(main_read ? table_phase : table_entry),
    .write_data(table_write_data[31:0]),
    .read_data(second_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(32)) hop_list (
    .clk(table_clk),
    .enable(hop_read || table_grant[2]),
    .write(table_grant[2] && table_write),
    .address(hop_read ? {state_stream, state_hop} : table_entry),
    .write_data(table_write_data[31:0]),
    .read_data(hop_read_data)
  );

  // Carry the rotations to the table outputs
  reg rotate_valid;
  reg [1:0] rotate_stream;
  reg rotate_active;
  reg rotate_hop;
  reg [3:0] rotate_main_valid;
  reg [1:0] rotate_second_valid;
  reg [7:0] rotate_main;
  reg [3:0] rotate_second;

  always @(posedge clk) begin
    if (!rst_sn)
      rotate_valid <= 1'b0;
    else
      rotate_valid <= state_valid;
  end

  always @(posedge clk) begin
    rotate_stream <= state_stream;
    rotate_active <= sample_active;
    rotate_hop <= starting;
    rotate_main_valid <= main_valid;
    rotate_second_valid <= second_valid;
    rotate_main <= current_main;
    rotate_second <= current_second;
  end

  // Rotate each pulse value into I or Q
  function signed [18:0] rotate_term;
    input [15:0] coefficient;
    input [1:0] quadrant;
    input in_burst;
    input want_q;
    begin
      if (!in_burst || quadrant[0] != want_q)
        rotate_term = 19'sd0;
      else if (quadrant[1])
        rotate_term = -{{3{coefficient[15]}}, coefficient};
      else
        rotate_term = {{3{coefficient[15]}}, coefficient};
    end
  endfunction

  wire signed [18:0] main_i = rotate_term(main_read_data[15:0], rotate_main[1:0], rotate_main_valid[0], 1'b0)
                            + rotate_term(main_read_data[31:16], rotate_main[3:2], rotate_main_valid[1], 1'b0)
                            + rotate_term(main_read_data[47:32], rotate_main[5:4], rotate_main_valid[2], 1'b0)
                            + rotate_term(main_read_data[63:48], rotate_main[7:6], rotate_main_valid[3], 1'b0);
  wire signed [18:0] main_q = rotate_term(main_read_data[15:0], rotate_main[1:0], rotate_main_valid[0], 1'b1)
                            + rotate_term(main_read_data[31:16], rotate_main[3:2], rotate_main_valid[1], 1'b1)
                            + rotate_term(main_read_data[47:32], rotate_main[5:4], rotate_main_valid[2], 1'b1)
                            + rotate_term(main_read_data[63:48], rotate_main[7:6], rotate_main_valid[3], 1'b1);
  wire signed [18:0] second_i = rotate_term(second_read_data[15:0], rotate_second[1:0], rotate_second_valid[0], 1'b0)
                              + rotate_term(second_read_data[31:16], rotate_second[3:2], rotate_second_valid[1], 1'b0);
  wire signed [18:0] second_q = rotate_term(second_read_data[15:0], rotate_second[1:0], rotate_second_valid[0], 1'b1)
                              + rotate_term(second_read_data[31:16], rotate_second[3:2], rotate_second_valid[1], 1'b1);

  reg sum_valid;
  reg [1:0] sum_stream;
  reg sum_hop;
  reg [31:0] sum_hop_word;
  reg signed [18:0] sum_main_i;
  reg signed [18:0] sum_main_q;
  reg signed [18:0] sum_second_i;
  reg signed [18:0] sum_second_q;

  always @(posedge clk) begin
    if (!rst_sn)
      sum_valid <= 1'b0;
    else
      sum_valid <= rotate_valid;
  end

  always @(posedge clk) begin
    sum_stream <= rotate_stream;
    sum_hop <= rotate_hop;
    sum_hop_word <= hop_read_data;
    sum_main_i <= rotate_active ? main_i : 19'sd0;
    sum_main_q <= rotate_active ? main_q : 19'sd0;
    sum_second_i <= rotate_active ? second_i : 19'sd0;
    sum_second_q <= rotate_active ? second_q : 19'sd0;
  end

  // Sum in 19 bits and saturate to 16
  function [15:0] saturate_19;
    input signed [18:0] value;
    begin
      if (value > 19'sd32767)
        saturate_19 = 16'h7fff;
      else if (value < -19'sd32768)
        saturate_19 = 16'h8000;
      else
        saturate_19 = value[15:0];
    end
  endfunction

  wire signed [18:0] total_i = sum_main_i + sum_second_i;
  wire signed [18:0] total_q = sum_main_q + sum_second_q;

  always @(posedge clk) begin
    if (!rst_sn)
      sample_valid <= 1'b0;
    else
      sample_valid <= sum_valid;
  end

  always @(posedge clk) begin
    sample_stream <= sum_stream;
    sample_i <= saturate_19(total_i);
    sample_q <= saturate_19(total_q);
    sample_hop <= sum_hop;
    sample_hop_word <= sum_hop_word;
  end

endmodule
