// Lane registers and enable control
module lane_control (
  input clk,
  input rst_sn,
  input cfg_request,
  input cfg_write,
  input cfg_table,
  input [9:0] cfg_address,
  input [63:0] cfg_write_data,
  output reg cfg_ack,
  output reg [63:0] cfg_read_data,
  output [2:0] table_request,
  output table_write,
  output [7:0] table_entry,
  output [63:0] table_write_data,
  input [2:0] table_grant,
  input [63:0] main_read_data,
  input [31:0] second_read_data,
  input [31:0] hop_read_data,
  input [31:0] frame_timer,
  input index_go,
  output lane_ready,
  input [33:0] combiner_index,
  input [3:0] free_slots,
  input gains_ready,
  input source_push,
  input underflow,
  input late_descriptor,
  output reg lane_gate_enable,
  output reg lane_rst_sn,
  output reg lane_clear,
  output reg lane_open,
  output reg mode_gsm,
  output lane_running,
  output reg item_valid,
  output reg [1:0] item_stream,
  output reg [31:0] item_index,
  output reg switch_write,
  output reg [31:0] lane_switch,
  output reg [127:0] stream_frequency,
  output reg [31:0] window_start,
  output reg [31:0] window_end,
  output reg window_end_valid,
  output reg window_active
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_RESET = 2'd1;
  localparam STATE_RUN = 2'd2;

  reg [1:0] state;
  reg [3:0] reset_count;
  reg late_start;
  reg ctrl_enable;
  reg ctrl_gsm;
  reg [15:0] underflow_count;
  reg [15:0] late_count;
  reg [2:0] busy;
  reg [3:0] inflight;
  reg table_read_wait;
  reg [1:0] table_read_select;

  assign lane_running = state == STATE_RUN;

  // Index window of the data path
  wire [31:0] frame_timer_next = frame_timer + {31'd0, index_go};
  wire start_reached = $signed(frame_timer - window_start) >= 32'sd0;
  wire end_reached = $signed(frame_timer - window_end) >= 32'sd0;
  wire switch_ahead = $signed(lane_switch - frame_timer_next) >= 32'sd0;
  wire combiner_past_end = $signed(combiner_index - {window_end, 2'b00}) >= 34'sd0;
  wire [31:0] switch_clamped = switch_ahead ? lane_switch : frame_timer_next;
  wire push_due = lane_running && start_reached && !(window_end_valid && end_reached);
  wire drained = window_end_valid && combiner_past_end && busy == 3'd0 && inflight == 4'd0;
  wire disable_seen = !ctrl_enable && !window_end_valid && (state == STATE_RESET || lane_running);

  // Lockstep with the frame timer
  wire slots_ok = {1'b0, free_slots} >= {1'b0, inflight} + 5'd4;
  wire start_ready = busy == 3'd0 && (!mode_gsm || gains_ready) && slots_ok;
  wire index_take = index_go && push_due;
  assign lane_ready = !push_due || start_ready;

  // Step the lane state machine
  always @(posedge clk) begin
    if (!rst_sn) begin
      state <= STATE_IDLE;
      reset_count <= 4'd0;
      late_start <= 1'b0;
      mode_gsm <= 1'b0;
      lane_gate_enable <= 1'b0;
      lane_rst_sn <= 1'b0;
      lane_clear <= 1'b0;
      lane_open <= 1'b0;
      window_start <= 32'd0;
      window_end <= 32'd0;
      window_end_valid <= 1'b0;
      window_active <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (ctrl_enable) begin
            state <= STATE_RESET;
            reset_count <= 4'd15;
            late_start <= 1'b0;
            mode_gsm <= ctrl_gsm;
            lane_gate_enable <= 1'b1;
            lane_clear <= 1'b1;
            window_end_valid <= 1'b0;
          end
        end
        STATE_RESET: begin
          reset_count <= reset_count - 4'd1;
          if (reset_count == 4'd0) begin
            state <= STATE_RUN;
            lane_rst_sn <= 1'b1;
            lane_clear <= 1'b0;
            lane_open <= 1'b1;
            window_start <= switch_clamped;
            window_active <= 1'b1;
            late_start <= !switch_ahead;
          end
        end
        default: begin
          // Keep taking fronthaul words until the last index of the window
          if (window_end_valid && end_reached)
            lane_open <= 1'b0;
          if (drained) begin
            state <= STATE_IDLE;
            lane_gate_enable <= 1'b0;
            lane_rst_sn <= 1'b0;
            lane_open <= 1'b0;
            window_active <= 1'b0;
          end
        end
      endcase
      if (disable_seen) begin
        window_end <= switch_clamped;
        window_end_valid <= 1'b1;
      end
    end
  end

  // Issue four stream items per index
  always @(posedge clk) begin
    if (!rst_sn) begin
      item_valid <= 1'b0;
      item_stream <= 2'd0;
      item_index <= 32'd0;
      busy <= 3'd0;
      inflight <= 4'd0;
    end else begin
      if (index_take) begin
        item_valid <= 1'b1;
        item_stream <= 2'd0;
        item_index <= frame_timer;
        // Stream 3 updates its burst and ramp state in the sixth cycle, and
        // gains_ready must see that state before the next index is taken.
        busy <= 3'd6;
      end else begin
        if (item_stream == 2'd3)
          item_valid <= 1'b0;
        if (item_valid)
          item_stream <= item_stream + 2'd1;
        if (busy != 3'd0)
          busy <= busy - 3'd1;
      end
      if (item_valid && !source_push)
        inflight <= inflight + 4'd1;
      else if (source_push && !item_valid)
        inflight <= inflight - 4'd1;
    end
  end

  // Count underflows and late descriptors
  always @(posedge clk) begin
    if (!rst_sn) begin
      underflow_count <= 16'd0;
      late_count <= 16'd0;
    end else begin
      if (underflow)
        underflow_count <= underflow_count + 16'd1;
      if (late_descriptor && lane_running)
        late_count <= late_count + 16'd1;
    end
  end

  // Decode the table window
  wire table_main = !cfg_address[9];
  wire table_second = cfg_address[9:8] == 2'b10;
  wire table_hop = cfg_address[9:8] == 2'b11;
  wire table_access = cfg_request && cfg_table && !cfg_ack && !table_read_wait;
  wire register_access = cfg_request && !cfg_table && !cfg_ack;

  assign table_request = table_access ? {table_hop, table_second, table_main} : 3'b000;
  assign table_write = cfg_write;
  assign table_entry = table_main ? cfg_address[8:1] : cfg_address[7:0];
  assign table_write_data = cfg_write_data;

  // Register read multiplexer
  reg [31:0] register_value;
  always @(*) begin
    case (cfg_address[3:0])
      4'd0: register_value = {30'd0, ctrl_gsm, ctrl_enable};
      4'd1: register_value = lane_switch;
      4'd2: register_value = stream_frequency[31:0];
      4'd3: register_value = stream_frequency[63:32];
      4'd4: register_value = stream_frequency[95:64];
      4'd5: register_value = stream_frequency[127:96];
      4'd6: register_value = {16'd0, underflow_count};
      4'd8: register_value = {16'd0, late_count};
      4'd9: register_value = {29'd0, late_start, state == STATE_RESET, window_active};
      default: register_value = 32'd0;
    endcase
  end

  // Serve register and table accesses
  always @(posedge clk) begin
    if (!rst_sn) begin
      cfg_ack <= 1'b0;
      cfg_read_data <= 64'd0;
      table_read_wait <= 1'b0;
      table_read_select <= 2'b00;
      switch_write <= 1'b0;
      ctrl_enable <= 1'b0;
      ctrl_gsm <= 1'b0;
      lane_switch <= 32'd0;
      stream_frequency <= 128'd0;
    end else begin
      cfg_ack <= 1'b0;
      switch_write <= 1'b0;
      if (register_access) begin
        cfg_ack <= 1'b1;
        cfg_read_data <= {32'd0, register_value};
        if (cfg_write) begin
          case (cfg_address[3:0])
            4'd0: begin
              ctrl_enable <= cfg_write_data[0];
              ctrl_gsm <= cfg_write_data[1];
            end
            4'd1: begin
              lane_switch <= cfg_write_data[31:0];
              switch_write <= 1'b1;
            end
            4'd2: stream_frequency[31:0] <= cfg_write_data[31:0];
            4'd3: stream_frequency[63:32] <= cfg_write_data[31:0];
            4'd4: stream_frequency[95:64] <= cfg_write_data[31:0];
            4'd5: stream_frequency[127:96] <= cfg_write_data[31:0];
            default: ;
          endcase
        end
      end
      if (table_grant != 3'b000) begin
        if (cfg_write)
          cfg_ack <= 1'b1;
        else
          table_read_wait <= 1'b1;
        table_read_select <= table_grant[1:0];
      end
      if (table_read_wait) begin
        table_read_wait <= 1'b0;
        cfg_ack <= 1'b1;
        if (table_read_select[0])
          cfg_read_data <= main_read_data;
        else if (table_read_select[1])
          cfg_read_data <= {32'd0, second_read_data};
        else
          cfg_read_data <= {32'd0, hop_read_data};
      end
    end
  end

endmodule
