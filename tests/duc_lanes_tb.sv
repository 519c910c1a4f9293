// Lane-count testbench
`timescale 1ns/1ps

module lanes_harness #(
  parameter int LANES = 4
) (
  input  logic clk_core,
  input  logic clk_fh,
  input  logic clk_jesd,
  input  logic clk_ring,
  input  logic rst_n,
  output bit   done,
  output bit   failed
);

  localparam int EVENT_WORDS = 10;
  localparam int SEGMENT_WORDS = 16;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int OP_WRITE = 1, OP_READ = 2, OP_WORD = 4, OP_SEGMENT = 5, OP_END = 11;
  localparam int T_EAST = 1, T_DELAY = 2;
  localparam int R_EXACT = 0, R_REFUSED = 1;

  logic [127:0] fh_data = '0;
  logic [7:0]   fh_tag = '0;
  logic         fh_valid = 1'b0;
  wire          fh_ready;
  wire  [127:0] jesd_data;
  wire          jesd_valid;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [15:0]  scan_out;

  duc #(
    .NUM_LANES(LANES)
  ) dut (
    .clk_core       (clk_core),
    .clk_fh         (clk_fh),
    .clk_jesd       (clk_jesd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_n),
    .rst_fh_n       (rst_n),
    .rst_jesd_n     (rst_n),
    .rst_ring_n     (rst_n),
    .fh_data        (fh_data),
    .fh_tag         (fh_tag),
    .fh_valid       (fh_valid),
    .fh_ready       (fh_ready),
    .jesd_data      (jesd_data),
    .jesd_valid     (jesd_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  string       name;
  logic [31:0] stim [0:65535];
  logic [31:0] expect_raw [0:65535];
  logic [16:0] expect_hash [0:MAX_SAMPLES-1];
  int          expect_length;
  int          event_base;
  int          event_count;
  int          segment_count;

  task automatic fail(input string reason);
    if (!failed && !done) begin
      failed = 1'b1;
      $display("[%0t] lanes %0d: %s", $time, LANES, reason);
    end
  endtask

  function automatic logic [15:0] crc16(input logic [127:0] word);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int b = 127; b >= 0; b--) begin
      feedback = crc[15] ^ word[b];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // East samples against the expected sequence
  int east_n = 0;

  always @(posedge clk_jesd) begin
    if (rst_n && jesd_valid === 1'b1 && !done && !failed) begin
      logic [16:0] expected;
      if (east_n >= expect_length)
        fail($sformatf("East sample %0d is past the expected samples", east_n));
      expected = expect_hash[east_n];
      if (expected[16] ? crc16(jesd_data) != expected[15:0] : jesd_data != '0)
        fail($sformatf("East mismatch at n %0d: got %032h", east_n, jesd_data));
      east_n++;
    end
  end

  // ring: one frame at a time, result read 16 cycles after each byte
  logic [7:0] ring_history [0:31];
  int         ring_cycle = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_history[ring_cycle % 32] = ring_out_data;
  end

  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] data, output logic [7:0] status,
                            output logic [31:0] read_data);
    logic [7:0] bytes [0:6];
    int start;
    bytes = '{command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
              data[7:0]};
    @(negedge clk_ring);
    start = ring_cycle + 1;
    for (int b = 0; b < 7; b++) begin
      ring_in_frame = 1'b1;
      ring_in_data = bytes[b];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    while (ring_cycle < start + 16 + 6)
      @(posedge clk_ring);
    #0.1;
    status = ring_history[(start + 16) % 32];
    read_data = {ring_history[(start + 19) % 32], ring_history[(start + 20) % 32],
                 ring_history[(start + 21) % 32], ring_history[(start + 22) % 32]};
    while (ring_cycle < start + 16)
      @(posedge clk_ring);
  endtask

  // fronthaul: OFDM segments in sample-time order, single words first
  int unsigned seg_lane [0:MAX_SEGMENTS-1];
  int unsigned seg_start [0:MAX_SEGMENTS-1];
  logic [31:0] seg_state [0:MAX_SEGMENTS-1][0:3];
  int unsigned seg_shift [0:MAX_SEGMENTS-1][0:3];
  int unsigned seg_word [0:MAX_SEGMENTS-1][0:3];
  bit          seg_active [0:MAX_SEGMENTS-1];
  logic [135:0] single_words [$];
  bit          offered = 1'b0;
  int          offered_segment;
  int          offered_stream;
  bit          taken = 1'b0;

  always @(posedge clk_fh)
    if (fh_valid && fh_ready === 1'b1 && rst_n)
      taken = 1'b1;

  always @(negedge clk_fh) begin
    if (taken) begin
      taken = 1'b0;
      if (offered_segment >= 0)
        seg_word[offered_segment][offered_stream]++;
      offered = 1'b0;
    end
    if (!offered) begin
      int best;
      int best_stream;
      int unsigned best_due;
      best = -1;
      best_stream = 0;
      best_due = 0;
      if (single_words.size() != 0) begin
        logic [135:0] next;
        next = single_words.pop_front();
        fh_tag <= next[135:128];
        fh_data <= next[127:0];
        fh_valid <= 1'b1;
        offered = 1'b1;
        offered_segment = -1;
      end
      else begin
        for (int s = 0; s < segment_count; s++)
          for (int a = 0; a < 4; a++)
            if (seg_active[s] && (best < 0 || seg_start[s] + 4 * seg_word[s][a] < best_due)) begin
              best = s;
              best_stream = a;
              best_due = seg_start[s] + 4 * seg_word[s][a];
            end
        if (best >= 0) begin
          logic [127:0] word;
          logic [31:0] state;
          state = seg_state[best][best_stream];
          for (int k = 0; k < 4; k++) begin
            state = xorshift(state);
            word[32 * k +: 32] = {16'($signed(state[31:16]) >>> seg_shift[best][best_stream]),
                                  16'($signed(state[15:0]) >>> seg_shift[best][best_stream])};
          end
          seg_state[best][best_stream] = state;
          fh_tag <= {2'b00, seg_lane[best][2:0], 1'b0, best_stream[1:0]};
          fh_data <= word;
          fh_valid <= 1'b1;
          offered = 1'b1;
          offered_segment = best;
          offered_stream = best_stream;
        end
        else
          fh_valid <= 1'b0;
      end
    end
  end

  // stimulus and expected files from the case generator
  task automatic load();
    int position;
    int runs;
    name = $sformatf("lanes%0d", LANES);
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_raw);
    if (stim[0] !== 32'hD0C50001 || expect_raw[0] !== 32'hD0C50002)
      fail("cannot read the case files");
    segment_count = stim[1];
    event_count = stim[2];
    position = 4;
    for (int s = 0; s < segment_count; s++) begin
      seg_lane[s] = stim[position];
      seg_start[s] = stim[position + 1];
      for (int a = 0; a < 4; a++) begin
        seg_state[s][a] = stim[position + 6 + a];
        seg_shift[s][a] = stim[position + 10 + a];
        seg_word[s][a] = 0;
      end
      seg_active[s] = 1'b0;
      position += SEGMENT_WORDS;
    end
    event_base = position;
    expect_length = expect_raw[2];
    runs = expect_raw[3];
    position = 4;
    for (int n = 0; n < expect_length; n++)
      expect_hash[n] = '0;
    for (int r = 0; r < runs; r++) begin
      int first;
      int count;
      first = expect_raw[position];
      count = expect_raw[position + 1];
      position += 2;
      for (int j = 0; j < count; j++) begin
        logic [31:0] pair;
        pair = expect_raw[position + j / 2];
        expect_hash[first + j] = {1'b1, (j % 2) ? pair[31:16] : pair[15:0]};
      end
      position += (count + 1) / 2;
    end
  endtask

  initial begin
    logic [7:0] status;
    logic [31:0] read_data;
    done = 1'b0;
    failed = 1'b0;
    load();
    wait (rst_n);
    #100;
    for (int index = 0; index < event_count && !failed; index++) begin
      int word;
      logic [31:0] arg [0:5];
      word = event_base + index * EVENT_WORDS;
      for (int j = 0; j < 6; j++)
        arg[j] = stim[word + 4 + j];

      // trigger
      if (stim[word + 1] == T_EAST)
        while (east_n < stim[word + 2] && !failed)
          @(posedge clk_jesd);
      else if (stim[word + 1] == T_DELAY)
        #(stim[word + 2] / 1000.0);

      // action
      case (stim[word])
        OP_WRITE: begin
          ring_frame(8'h01, arg[0][15:0], arg[1], status, read_data);
          if (status !== (arg[2] == 1 ? 8'h41 : 8'h81))
            fail($sformatf("write to %04h: status %02h", arg[0][15:0], status));
        end
        OP_READ: begin
          ring_frame(8'h02, arg[0][15:0], 0, status, read_data);
          if (arg[1] == R_REFUSED && (status !== 8'h42 || read_data !== 0))
            fail($sformatf("read of %04h: status %02h, expected a refusal", arg[0][15:0],
                           status));
          if (arg[1] == R_EXACT && (status !== 8'h82 || read_data !== arg[2]))
            fail($sformatf("read of %04h: status %02h data %08h, expected %08h",
                           arg[0][15:0], status, read_data, arg[2]));
        end
        OP_WORD:
          single_words.push_back({arg[0][7:0], arg[4], arg[3], arg[2], arg[1]});
        OP_SEGMENT:
          seg_active[arg[0]] = 1'b1;
        OP_END: begin
          $display("[%0t] lanes %0d: %0d East samples checked", $time, LANES, east_n);
          done = 1'b1;
        end
        default:
          fail($sformatf("event %0d not supported here", stim[word]));
      endcase
    end
    if (!done)
      fail("events ran out");
  end

endmodule

module duc_lanes_tb;

  logic clk_core = 1'b0;
  logic clk_fh = 1'b0;
  logic clk_jesd = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  bit   done [0:1];
  bit   failed [0:1];

  always #0.37035 clk_core = ~clk_core;
  initial #0.71 forever #1.28 clk_fh = ~clk_fh;
  initial #1.333 forever #2.0345 clk_jesd = ~clk_jesd;
  initial #3.7 forever #5.0 clk_ring = ~clk_ring;

  lanes_harness #(.LANES(4)) lanes4 (clk_core, clk_fh, clk_jesd, clk_ring, rst_n, done[0], failed[0]);
  lanes_harness #(.LANES(5)) lanes5 (clk_core, clk_fh, clk_jesd, clk_ring, rst_n, done[1], failed[1]);

  initial begin
    #31.3 rst_n = 1'b1;
    $display("NUM_LANES 4 and 5 running");
    wait ((done[0] || failed[0]) && (done[1] || failed[1]));
    if (failed[0] || failed[1]) begin
      $display("BENCH FAIL lane-count run");
      $error("BENCH FAIL lane-count run");
    end
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
