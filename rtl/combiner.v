// Carrier combiner
module combiner #(
  parameter NUM_LANES = 4
) (
  input                      clk,
  input                      rst_sn,
  input  [NUM_LANES-1:0]     hand_valid,
  input  [4*NUM_LANES-1:0]   hand_index,
  input  [144*NUM_LANES-1:0] hand_data,
  output [4*NUM_LANES-1:0]   hand_next_index,
  input  [32*NUM_LANES-1:0]  window_start,
  input  [32*NUM_LANES-1:0]  window_end,
  input  [NUM_LANES-1:0]     window_end_valid,
  input  [NUM_LANES-1:0]     window_active,
  input  [31:0]              frame_timer,
  output [33:0]              combiner_index,
  output                     sum_valid,
  input                      sum_ready,
  output [143:0]             sum_data
);

  // Capture the lane words and windows before any logic
  reg [NUM_LANES-1:0]     capture_valid;
  reg [4*NUM_LANES-1:0]   capture_index;
  reg [144*NUM_LANES-1:0] capture_data;
  reg [32*NUM_LANES-1:0]  start_seen;
  reg [32*NUM_LANES-1:0]  end_seen;
  reg [NUM_LANES-1:0]     end_valid_seen;
  reg [NUM_LANES-1:0]     active_seen;
  reg [31:0]              timer_seen;

  always @(posedge clk) begin
    capture_valid <= hand_valid;
    capture_index <= hand_index;
    capture_data <= hand_data;
    start_seen <= window_start;
    end_seen <= window_end;
    end_valid_seen <= window_end_valid;
    active_seen <= window_active;
    timer_seen <= frame_timer;
  end

  reg [33:0] release_index;
  reg [33:0] release_next;
  reg [1:0]  release_wait;
  reg        output_valid;
  reg [143:0] output_data;

  reg [NUM_LANES-1:0] lane_outside;
  reg [NUM_LANES-1:0] lane_taken;
  reg [NUM_LANES-1:0] lane_near;
  reg [NUM_LANES-1:0] lane_past_end;
  reg                 timer_ahead;
  reg                 release_ok;

  wire [NUM_LANES-1:0] pending;
  wire [NUM_LANES-1:0] discard;
  wire [NUM_LANES-1:0] add_request;
  reg  [NUM_LANES-1:0] grant;
  wire [NUM_LANES-1:0] take = discard | grant;

  reg [3:0]  next_word [0:NUM_LANES-1];
  reg [33:0] next_index [0:NUM_LANES-1];
  reg [NUM_LANES-1:0] lane_started;
  reg [NUM_LANES-1:0] lane_ended;
  reg [NUM_LANES-1:0] lane_armed;
  reg [NUM_LANES-1:0] lane_settled;

  // Sign of a - b in 34-bit modular index arithmetic
  function behind;
    input [33:0] a;
    input [33:0] b;
    begin
      behind = a - b >= 34'h2_0000_0000;
    end
  endfunction

  // Track each lane's next word
  genvar l;

  generate
    for (l = 0; l < NUM_LANES; l = l + 1) begin : gen_lane
      wire [33:0] start_index = {start_seen[32*l +: 32], 2'b00};
      wire [33:0] end_index = {end_seen[32*l +: 32], 2'b00};
      wire rearm = !active_seen[l] || (lane_ended[l] && !end_valid_seen[l]);

      assign pending[l] = capture_valid[l] && capture_index[4*l +: 4] == next_word[l] && lane_settled[l];
      assign discard[l] = pending[l] && lane_past_end[l];
      assign add_request[l] = pending[l] && !lane_past_end[l] && lane_near[l];
      assign hand_next_index[4*l +: 4] = next_word[l];

      always @(posedge clk) begin
        if (!rst_sn) begin
          next_word[l] <= 4'd0;
          next_index[l] <= 34'd0;
          lane_started[l] <= 1'b0;
          lane_ended[l] <= 1'b0;
        end else if (rearm) begin
          next_word[l] <= 4'd0;
          next_index[l] <= start_index;
          lane_started[l] <= 1'b0;
          lane_ended[l] <= 1'b0;
        end else if (take[l]) begin
          next_word[l] <= next_word[l] + 4'd1;
          next_index[l] <= next_index[l] + 34'd1;
          lane_started[l] <= 1'b1;
          lane_ended[l] <= lane_past_end[l];
        end else if (!lane_started[l]) begin
          next_index[l] <= start_index;
        end
      end

      // Take no word until the flags below follow the new window start
      always @(posedge clk) begin
        if (!rst_sn || rearm) begin
          lane_armed[l] <= 1'b0;
          lane_settled[l] <= 1'b0;
        end else begin
          lane_armed[l] <= 1'b1;
          lane_settled[l] <= lane_armed[l];
        end
      end

      // Compare the lane with the release index
      // These flags lag by one cycle. A take changes next_word at the same
      // edge, so the stale flags never meet the lane's following word.
      // The lead of 0 or 1 is found by two equality tests against the
      // release index and its successor, to keep the subtractor off this path.
      wire index_at_release = next_index[l] == release_index;
      wire index_after_release = next_index[l] == release_next;
      wire before_start = behind(release_index, start_index);
      wire after_end = end_valid_seen[l] && !behind(release_index, end_index);
      wire word_after_end = end_valid_seen[l] && !behind(next_index[l], end_index);
      wire word_ahead = !behind(next_index[l], release_index);

      always @(posedge clk) begin
        lane_near[l] <= index_at_release || index_after_release;
        lane_past_end[l] <= word_after_end;
        lane_outside[l] <= !active_seen[l] || before_start || after_end;
        lane_taken[l] <= word_ahead && !index_at_release;
      end
    end
  endgenerate

  // Grant the adder to the lowest requesting lane
  integer g;

  always @(*) begin
    grant = {NUM_LANES{1'b0}};
    for (g = NUM_LANES - 1; g >= 0; g = g - 1) begin
      if (add_request[g])
        grant = {{(NUM_LANES-1){1'b0}}, 1'b1} << g;
    end
  end

  // Register the granted word
  reg         addend_valid;
  reg         addend_slot;
  reg [143:0] addend;
  reg [143:0] granted_data;
  reg         granted_slot;

  always @(*) begin
    granted_data = 144'd0;
    granted_slot = 1'b0;
    for (g = 0; g < NUM_LANES; g = g + 1) begin
      granted_data = granted_data | ({144{grant[g]}} & capture_data[144*g +: 144]);
      granted_slot = granted_slot | (grant[g] & next_index[g][0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_sn)
      addend_valid <= 1'b0;
    else
      addend_valid <= |grant;
  end

  always @(posedge clk) begin
    addend_slot <= granted_slot;
    addend <= granted_data;
  end

  // Carry the addend one more cycle above two lanes
  // With more lanes the select is wider and the capture rows stand further
  // from the accumulators. The release flags lag the take by two cycles, so
  // an addend that reaches its sum one cycle later is still counted before
  // the release reads it.
  wire         sum_valid_in;
  wire         sum_slot;
  wire [143:0] sum_term;

  generate
    if (NUM_LANES > 2) begin : gen_carry
      reg         carry_valid;
      reg         carry_slot;
      reg [143:0] carry;

      always @(posedge clk) begin
        if (!rst_sn)
          carry_valid <= 1'b0;
        else
          carry_valid <= addend_valid;
      end

      always @(posedge clk) begin
        carry_slot <= addend_slot;
        carry <= addend;
      end

      assign sum_valid_in = carry_valid;
      assign sum_slot = carry_slot;
      assign sum_term = carry;
    end else begin : gen_direct
      assign sum_valid_in = addend_valid;
      assign sum_slot = addend_slot;
      assign sum_term = addend;
    end
  endgenerate

  // Decide the release of the oldest index
  wire [33:0] timer_index = {timer_seen, 2'b00};
  wire release_now = release_ok && release_wait == 2'b00 && (!output_valid || sum_ready);

  always @(posedge clk) begin
    timer_ahead <= !behind(timer_index, release_index) && timer_index != release_index;
    release_ok <= &(lane_outside | lane_taken) && timer_ahead;
  end

  // Hold off two cycles after a release until the flags follow the new index
  always @(posedge clk) begin
    if (!rst_sn) begin
      release_index <= 34'd0;
      release_next <= 34'd1;
      release_wait <= 2'b11;
    end else if (release_now) begin
      release_index <= release_next;
      release_next <= release_next + 34'd1;
      release_wait <= 2'b11;
    end else begin
      release_wait <= {1'b0, release_wait[1]};
    end
  end

  // Accumulate per slot and antenna component
  genvar c;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_component
      reg signed [20:0] even_sum;
      reg signed [20:0] odd_sum;
      wire signed [20:0] term = {{3{sum_term[18*c+17]}}, sum_term[18*c +: 18]};
      wire signed [20:0] ready_sum = release_index[0] ? odd_sum : even_sum;
      wire high_ok = ready_sum[20:17] == 4'b0000 || ready_sum[20:17] == 4'b1111;
      wire [17:0] saturated = high_ok ? ready_sum[17:0] : {ready_sum[20], {17{!ready_sum[20]}}};

      always @(posedge clk) begin
        if (!rst_sn)
          even_sum <= 21'sd0;
        else if (release_now && !release_index[0])
          even_sum <= 21'sd0;
        else if (sum_valid_in && !sum_slot)
          even_sum <= even_sum + term;
      end

      always @(posedge clk) begin
        if (!rst_sn)
          odd_sum <= 21'sd0;
        else if (release_now && release_index[0])
          odd_sum <= 21'sd0;
        else if (sum_valid_in && sum_slot)
          odd_sum <= odd_sum + term;
      end

      always @(posedge clk) begin
        if (release_now)
          output_data[18*c +: 18] <= saturated;
      end
    end
  endgenerate

  // Hand the sum to the final halfband
  always @(posedge clk) begin
    if (!rst_sn)
      output_valid <= 1'b0;
    else if (release_now)
      output_valid <= 1'b1;
    else if (sum_ready)
      output_valid <= 1'b0;
  end

  assign combiner_index = release_index;
  assign sum_valid = output_valid;
  assign sum_data = output_data;

endmodule
