// Apurimac-DUC testbench
`timescale 1ns/1ps

module duc_tb;

  // stimulus and expected-output files
  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int TABLE_WORDS = 1280;
  localparam int MAX_SEGMENTS = 32;
  localparam int MAX_EPOCHS = 8;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_FRAMES = 1 << 14;
  localparam int EVENT_WORDS = 10;
  localparam int SEGMENT_WORDS = 16;
  localparam int SEARCH_SPAN = 320;
  localparam int SEARCH_LENGTH = 8;
  localparam int RESTART_SPAN = 512;

  // event opcodes and triggers, as written by the case generator
  localparam int OP_WRITE = 1, OP_READ = 2, OP_RAW = 3, OP_WORD = 4, OP_SEGMENT = 5,
                 OP_PAUSE = 6, OP_RESUME = 7, OP_RESET = 8, OP_TABLE = 9, OP_FIGURE = 10,
                 OP_END = 11, OP_HELD = 12, OP_CLOCK = 13, OP_START = 14, OP_GAPS = 15,
                 OP_RESTART = 16;
  localparam int T_NOW = 0, T_EAST = 1, T_DELAY = 2, T_SENT = 3, T_READY = 4,
                 T_RING_CYCLE = 5, T_RELEASE = 6, T_TIME = 7;
  localparam int ACCEPT = 0, REFUSE = 1, EITHER = 2, NOWAIT = 3;
  localparam int FROM_TIMER = 'h10;
  localparam int R_EXACT = 0, R_REFUSED = 1, R_EITHER = 2, R_SAME = 3, R_TIMER = 4,
                 R_UNDERFLOW = 5, R_BUSY = 6, R_AFTER_BUSY = 7, R_ANY = 8, R_REPEAT = 9,
                 R_MATCH = 10, R_STEP = 11;
  localparam int RETRY = 'h100, READ_NOWAIT = 'h200;
  localparam int CORE = 1, FH = 2, JESD = 4, RING = 8;
  localparam int TIMER_SLACK = 16;

  // lane count and case folder of the design under test
`ifdef DUC4
  localparam int LANES = 4;
  localparam string CASE_DIR = "tests/cases/duc4/";
`else
  localparam int LANES = 2;
  localparam string CASE_DIR = "tests/cases/";
`endif

  // ports
  logic         clk_core = 1'b0;
  logic         clk_fh = 1'b0;
  logic         clk_jesd = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fh_n = 1'b0;
  logic         rst_jesd_n = 1'b0;
  logic         rst_ring_n = 1'b0;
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

`ifdef DUC4
  duc4 dut (
`else
  duc dut (
`endif
    .clk_core       (clk_core),
    .clk_fh         (clk_fh),
    .clk_jesd       (clk_jesd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_fh_n       (rst_fh_n),
    .rst_jesd_n     (rst_jesd_n),
    .rst_ring_n     (rst_ring_n),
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

  // run state
  string       test_name;
  real         core_period_ns = 0.7407;
  real         jesd_period_ns = 4.069;
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] expect_raw [0:EXPECT_WORDS-1];
  logic [31:0] table_data [0:TABLE_WORDS-1];
  int          segment_count;
  int          event_count;
  int          event_base;
  bit          finished = 1'b0;
  bit          trace_ring = 1'b0;

  // failure reporting
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t] %s", $time, reason);
      $display("BENCH FAIL %s", reason);
      $error("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // CRC of one East word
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

  // clocks, each from its own odd start
  initial begin
    real next;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7407;
    next = 0.113;
    forever begin
      #(next - $realtime);
      clk_core = ~clk_core;
      next = next + core_period_ns / 2.0;
    end
  end

  initial begin
    real next;
    next = 0.71;
    forever begin
      #(next - $realtime);
      clk_fh = ~clk_fh;
      next = next + 1.28;
    end
  end

  initial begin
    real next;
    if (!$value$plusargs("jesd_period_ns=%f", jesd_period_ns))
      jesd_period_ns = 4.069;
    next = 1.333;
    forever begin
      #(next - $realtime);
      clk_jesd = ~clk_jesd;
      next = next + jesd_period_ns / 2.0;
    end
  end

  initial begin
    real next;
    next = 3.7;
    forever begin
      #(next - $realtime);
      clk_ring = ~clk_ring;
      next = next + 5.0;
    end
  end

  // East checker

  int        epoch = 0;
  int        epoch_count;
  int        epoch_base [0:MAX_EPOCHS-1];
  int        epoch_length [0:MAX_EPOCHS-1];
  logic [16:0] expect_hash [0:MAX_SAMPLES-1];
  int        east_n = 0;
  int        east_total = 0;
  bit        east_search = 1'b0;
  logic [127:0] search_words [0:SEARCH_LENGTH-1];
  int        search_count = 0;
  bit        figure_on = 1'b0;
  longint    figure_cycles = 0;
  longint    figure_valid = 0;
  real       figure_from_ns;
  real       figure_to_ns;
  realtime   last_sample_time = 0;
  int        jesd_reset_edges = 0;

  // East start after the last release behind the port, and gaps while the port outruns
  bit        start_pending = 1'b0;
  int        start_edges = 0;
  int        start_measured = -1;
  int        start_lost = 0;
  int        gaps_from = 0;
  int        gaps_to = 0;
  longint    gaps_cycles = 0;
  longint    gaps_low = 0;

  // lane restart after a fronthaul flush, at an index found from the East stream
  bit        restart_search = 1'b0;
  int        restart_first;
  int        restart_offset = 0;
  int        restart_model;
  logic [31:0] restart_least;
  logic [31:0] restart_most;

  function automatic bit sample_matches(input int n, input logic [127:0] word);
    logic [16:0] expected;
    if (n >= epoch_length[epoch])
      return 1'b0;
    expected = expect_hash[epoch_base[epoch] + n];
    if (expected[16])
      return crc16(word) == expected[15:0];
    return word == '0;
  endfunction

  task automatic load_expected();
    int position;
    int runs;
    int first;
    int count;
    int total;
    string path;
    path = {CASE_DIR, test_name, ".expect.hex"};
    $readmemh(path, expect_raw);
    if (expect_raw[0] !== 32'hD0C50002)
      fail($sformatf("cannot read %s", path));
    epoch_count = expect_raw[1];
    position = 2;
    total = 0;
    for (int e = 0; e < epoch_count; e++) begin
      epoch_base[e] = total;
      epoch_length[e] = expect_raw[position];
      runs = expect_raw[position + 1];
      position += 2;
      for (int n = 0; n < epoch_length[e]; n++)
        expect_hash[total + n] = '0;
      for (int r = 0; r < runs; r++) begin
        first = expect_raw[position];
        count = expect_raw[position + 1];
        position += 2;
        for (int j = 0; j < count; j++) begin
          logic [31:0] pair;
          pair = expect_raw[position + j / 2];
          expect_hash[total + first + j] = {1'b1, (j % 2) ? pair[31:16] : pair[15:0]};
        end
        position += (count + 1) / 2;
      end
      total += epoch_length[e];
    end
    $display("expected East samples: %0d epochs, %0d samples", epoch_count, total);
  endtask

  // find where the stream resumed after an East flush
  // The index at which the stream resumes depends on the flush timing, so it is
  // found by matching the first samples against the expected sequence, and every
  // later sample is then compared in order.
  task automatic resume_search();
    int found;
    int hits;
    found = -1;
    hits = 0;
    for (int candidate = east_n; candidate < east_n + SEARCH_SPAN; candidate++) begin
      bit all;
      all = 1'b1;
      for (int j = 0; j < SEARCH_LENGTH; j++)
        if (!sample_matches(candidate + j, search_words[j]))
          all = 1'b0;
      if (all) begin
        if (found < 0)
          found = candidate;
        hits++;
      end
    end
    if (found < 0)
      fail($sformatf("East stream after the flush hits no index from %0d to %0d",
                     east_n, east_n + SEARCH_SPAN - 1));
    if (hits > 1)
      fail($sformatf("East stream after the flush hits %0d indices from %0d", hits,
                     found));
    $display("[%0t] East resumed at n %0d, %0d samples lost", $time, found, found - east_n);
    start_lost = found - east_n;
    east_n = found + SEARCH_LENGTH;
    east_search = 1'b0;
  endtask

  // The streams restart at an index that the generator cannot know, so the first
  // sample after the zeros is aligned to the model's first sample. A restart at one
  // index moves East by whole indices, and the index must fall between the FRAME_TIMER
  // reads around the LANE_SWITCH write. East n then differs from the real index by
  // restart_offset samples, which the timer check and the East triggers add back.
  task automatic restart_found();
    int shift;
    logic [31:0] index;
    restart_search = 1'b0;
    shift = east_n + restart_offset - restart_first;
    if (shift % 8 != 0)
      fail($sformatf("East after the restart starts %0d samples from the model's n %0d, not a whole index, so the streams restarted apart",
                     shift, restart_first));
    index = restart_model + shift / 8;
    $display("[%0t] lane restarted at index %0d, FRAME_TIMER %0d before the write and %0d after",
             $time, index, restart_least - 1, restart_most - 1);
    if (index < restart_least || index > restart_most)
      fail($sformatf("lane restarted at index %0d, outside %0d to %0d", index, restart_least,
                     restart_most));
    east_n = restart_first;
    restart_offset = shift;
  endtask

  always @(posedge clk_jesd) begin
    if (start_pending && rst_jesd_n && rst_core_n) begin
      start_edges++;
      if (jesd_valid === 1'b1) begin
        start_pending = 1'b0;
        start_measured = start_edges;
        $display("[%0t] East started at clk_jesd edge %0d after the release", $time,
                 start_edges);
      end
    end
    if (!east_search && east_n >= gaps_from && east_n < gaps_to) begin
      gaps_cycles++;
      if (jesd_valid !== 1'b1)
        gaps_low++;
    end
    if (figure_on) begin
      figure_cycles++;
      if (jesd_valid === 1'b1)
        figure_valid++;
    end
    if (!rst_jesd_n || !rst_core_n) begin
      jesd_reset_edges++;
      if (jesd_valid !== 1'b0 && jesd_reset_edges > 1)
        fail("jesd_valid high while the East port is in reset");
    end
    else if (jesd_valid === 1'bx) begin
      jesd_reset_edges = 0;
      if (east_total > 0)
        fail("jesd_valid unknown");
    end
    else if (jesd_valid) begin
      jesd_reset_edges = 0;
      last_sample_time = $realtime;
      if (^jesd_data === 1'bx)
        fail($sformatf("jesd_data unknown at n %0d", east_n));
      if (east_search) begin
        search_words[search_count] = jesd_data;
        search_count++;
        if (search_count == SEARCH_LENGTH)
          resume_search();
      end
      else if (restart_search && jesd_data == '0) begin
        east_n++;
        if (east_n > restart_first + RESTART_SPAN)
          fail($sformatf("East still zero at n %0d, %0d samples after the model's restart",
                         east_n, RESTART_SPAN));
      end
      else begin
        if (restart_search)
          restart_found();
        if (east_n >= epoch_length[epoch])
          fail($sformatf("East sample n %0d of epoch %0d is past the expected samples",
                         east_n, epoch));
        if (!sample_matches(east_n, jesd_data))
          fail($sformatf("East mismatch at epoch %0d n %0d: got %032h, expected %s",
                         epoch, east_n, jesd_data,
                         expect_hash[epoch_base[epoch] + east_n][16]
                           ? $sformatf("crc %04h, got crc %04h",
                                       expect_hash[epoch_base[epoch] + east_n][15:0],
                                       crc16(jesd_data))
                           : "zero"));
        east_n++;
      end
      east_total++;
      if (east_total % 16384 == 0)
        $display("[%0t] East: %0d samples checked, epoch %0d n %0d", $time, east_total,
                 epoch, east_n);
    end
  end

  // Register ring

  typedef struct {
    int          event_index;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    int          outcome;
    bit          is_read;
    int          mode;
    logic [31:0] value;
    logic [31:0] value2;
    int          start;
    bit          done;
    bit          lost;
    bit          accepted;
    logic [31:0] read_data;
  } frame_t;

  typedef struct {
    bit         frame;
    logic [7:0] data;
    int         id;
    int         position;
  } ring_byte_t;

  frame_t     frames [0:MAX_FRAMES-1];
  int         frame_count = 0;
  ring_byte_t ring_tx [$];
  int         ring_cycle = 0;
  int         ring_last_start = -100;
  int         ring_run_from = 1 << 30;
  int         ring_reset_cycle = 1 << 30;
  int         ring_rise_cycle = 0;
  logic [7:0] ring_idle = 8'h5A;
  logic [7:0] in_data [0:31];
  bit         in_frame [0:31];
  int         in_id [0:31];
  int         in_position [0:31];
  int         driven_id = -1;
  int         driven_position = 0;
  bit         busy_write_accepted;
  int         either_choice;
  logic [31:0] timer_value;
  logic [31:0] timer_before;
  logic [31:0] last_read [int];
  logic [31:0] read_step [int];
  int          last_issued = -1;
  event        ring_tick;

  // ring driver: one byte per cycle, idle bytes between frames
  always @(negedge clk_ring) begin
    if (ring_tx.size() != 0 && rst_ring_n) begin
      ring_byte_t next;
      next = ring_tx.pop_front();
      ring_in_frame <= next.frame;
      ring_in_data <= next.data;
      driven_id <= next.id;
      driven_position <= next.position;
      if (next.position == 0) begin
        frames[next.id].start = ring_cycle + 1;
        ring_last_start = ring_cycle + 1;
      end
    end
    else begin
      ring_idle = {ring_idle[6:0], ring_idle[7] ^ ring_idle[5] ^ ring_idle[4] ^ ring_idle[3]};
      ring_in_frame <= 1'b0;
      ring_in_data <= ring_idle;
      driven_id <= -1;
      driven_position <= 0;
    end
  end

  task automatic finish_frame(input int id);
    frame_t f;
    f = frames[id];
    frames[id].done = 1'b1;
    if (f.outcome == NOWAIT && !f.is_read)
      return;
    if (f.command != 8'h01 && f.command != 8'h02)
      return;

    // writes
    if (!f.is_read) begin
      if (f.outcome == ACCEPT && !f.accepted)
        fail($sformatf("ring write to %04h refused", f.address));
      if (f.outcome == REFUSE && f.accepted)
        fail($sformatf("ring write to %04h accepted, expected a refusal", f.address));
      if (f.outcome == EITHER) begin
        busy_write_accepted = f.accepted;
        $display("[%0t] close write to %04h %s", $time, f.address,
                 f.accepted ? "accepted" : "refused");
      end
      return;
    end

    // reads
    if (!f.accepted && f.read_data != 0)
      fail($sformatf("refused read of %04h returned %08h", f.address, f.read_data));
    case (f.mode & 'hFF)
      R_REFUSED:
        if (f.accepted)
          fail($sformatf("read of %04h accepted, expected a refusal", f.address));
      R_BUSY:
        if (f.accepted && f.read_data != f.value)
          fail($sformatf("close read of %04h returned %08h, expected %08h", f.address,
                         f.read_data, f.value));
        else
          $display("[%0t] close read of %04h %s", $time, f.address,
                   f.accepted ? "accepted" : "refused");
      default: begin
        if (!f.accepted) begin
          if (!(f.mode & RETRY))
            fail($sformatf("ring read of %04h refused", f.address));
        end
        else
          check_read(f);
      end
    endcase

    // Keep the value only after the checks, because a repeated read is compared
    // against the previous one.
    if (f.accepted) begin
      if (last_read.exists(f.address))
        read_step[f.address] = f.read_data - last_read[f.address];
      last_read[f.address] = f.read_data;
    end
  endtask

  task automatic check_read(input frame_t f);
    logic [31:0] low;
    logic [31:0] high;
    case (f.mode & 'hFF)
      R_EXACT:
        if (f.read_data !== f.value)
          fail($sformatf("read of %04h returned %08h, expected %08h", f.address, f.read_data,
                         f.value));
      R_EITHER: begin
        if (f.read_data === f.value)
          either_choice = 0;
        else if (f.read_data === f.value2)
          either_choice = 1;
        else
          fail($sformatf("read of %04h returned %08h, expected %08h or %08h", f.address,
                         f.read_data, f.value, f.value2));
        $display("[%0t] read of %04h after the reset: %s value", $time, f.address,
                 either_choice ? "new" : "old");
      end
      R_SAME:
        if (f.read_data !== (either_choice ? f.value2 : f.value))
          fail($sformatf("read of %04h returned %08h, expected %08h with the previous half",
                         f.address, f.read_data, either_choice ? f.value2 : f.value));
      R_TIMER: begin
        timer_before = timer_value;
        timer_value = f.read_data;
        if (f.read_data > (east_n + restart_offset) / 8 + f.value ||
            f.read_data + TIMER_SLACK < (east_n + restart_offset) / 8)
          fail($sformatf("FRAME_TIMER %0d is out of step with East index %0d", f.read_data,
                         east_n + restart_offset));
      end
      R_UNDERFLOW: begin
        low = 4 * (timer_value - f.value);
        high = 4 * (timer_value + f.value2 - f.value);
        $display("[%0t] UNDERFLOWS at %04h: %0d (bounds %0d to %0d)", $time, f.address,
                 f.read_data, low, high);
        if (f.read_data < low || f.read_data > high)
          fail($sformatf("UNDERFLOWS at %04h is %0d, outside %0d to %0d", f.address,
                         f.read_data, low, high));
      end
      R_AFTER_BUSY:
        if (f.read_data !== (busy_write_accepted ? f.value : f.value2))
          fail($sformatf("read of %04h after a close write returned %08h", f.address,
                         f.read_data));
      R_REPEAT:
        if (f.read_data !== last_read[f.address])
          fail($sformatf("read of %04h changed to %08h", f.address, f.read_data));
      R_STEP: begin
        $display("[%0t] %04h moved by %0d, %04h by %0d", $time, f.value[15:0],
                 read_step[f.value[15:0]], f.address, f.read_data - last_read[f.address]);
        if (f.read_data - last_read[f.address] !== read_step[f.value[15:0]])
          fail($sformatf("read of %04h moved by %0d since its previous read, %04h by %0d",
                         f.address, f.read_data - last_read[f.address], f.value[15:0],
                         read_step[f.value[15:0]]));
      end
      R_MATCH: begin
        $display("[%0t] read of %04h: %0d, read of %04h: %0d", $time, f.value[15:0],
                 last_read[f.value[15:0]], f.address, f.read_data);
        if (f.read_data !== last_read[f.value[15:0]])
          fail($sformatf("read of %04h returned %08h, the last read of %04h %08h", f.address,
                         f.read_data, f.value[15:0], last_read[f.value[15:0]]));
      end
      default: ;
    endcase
  endtask

  // ring monitor: every byte leaves 16 cycles after it arrived
  always @(posedge clk_ring) begin
    int slot;
    int source;
    logic [7:0] expected;
    ring_cycle++;
    if (trace_ring)
      $display("[%0t] ring %0d in %0b/%02h out %0b/%02h", $time, ring_cycle, ring_in_frame,
               ring_in_data, ring_out_frame, ring_out_data);
    slot = ring_cycle % 32;
    source = (ring_cycle - 16) % 32;

    // outputs of bytes that arrived while the node ran
    if (!rst_ring_n) begin
      if (ring_cycle >= ring_reset_cycle + 2 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
        fail("ring outputs not cleared during the ring reset");
    end
    else if (ring_cycle - 16 >= ring_run_from) begin
      expected = in_data[source];
      if (in_frame[source] && in_id[source] >= 0) begin
        int id;
        id = in_id[source];
        if (!frames[id].lost && (frames[id].command == 8'h01 || frames[id].command == 8'h02)) begin
          if (in_position[source] == 0) begin
            if (ring_out_data === (frames[id].command | 8'h80))
              frames[id].accepted = 1'b1;
            else if (ring_out_data === (frames[id].command | 8'h40))
              frames[id].accepted = 1'b0;
            else
              fail($sformatf("ring status byte %02h for command %02h to %04h", ring_out_data,
                             frames[id].command, frames[id].address));
            expected = ring_out_data;
          end
          else if (in_position[source] >= 3 && frames[id].is_read) begin
            frames[id].read_data = {frames[id].read_data[23:0], ring_out_data};
            expected = ring_out_data;
          end
        end
        if (in_position[source] == 6 && !frames[id].lost)
          finish_frame(id);
      end
      if (ring_out_frame !== in_frame[source] || ring_out_data !== expected)
        fail($sformatf("ring byte out %0b/%02h, expected %0b/%02h (arrived in cycle %0d)",
                       ring_out_frame, ring_out_data, in_frame[source], expected,
                       ring_cycle - 16));
    end

    // inputs as the node sampled them
    in_data[slot] = ring_in_data;
    in_frame[slot] = ring_in_frame;
    in_id[slot] = driven_id;
    in_position[slot] = driven_position;
    -> ring_tick;
  end

  // queue one frame, at least gap cycles after the previous start
  task automatic ring_issue(input int event_index, input logic [7:0] command,
                            input logic [15:0] address, input logic [31:0] data,
                            input int outcome, input bit is_read, input int mode,
                            input logic [31:0] value, input logic [31:0] value2,
                            input int gap, output int id);
    logic [7:0] bytes [0:6];
    if (gap == 0)
      gap = 16;
    while (ring_tx.size() != 0 || ring_cycle + 1 < ring_last_start + gap)
      @(ring_tick);
    if (frame_count == MAX_FRAMES)
      fail("too many ring frames");
    id = frame_count;
    frame_count++;
    last_issued = id;
    frames[id] = '{event_index, command, address, data, outcome, is_read, mode, value, value2,
                   0, 1'b0, 1'b0, 1'b0, 32'h0};
    bytes = '{command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
              data[7:0]};
    for (int b = 0; b < 7; b++)
      ring_tx.push_back('{1'b1, bytes[b], id, b});
  endtask

  task automatic ring_wait(input int id);
    int limit;
    limit = ring_cycle + 200;
    while (!frames[id].done && !frames[id].lost) begin
      @(ring_tick);
      if (ring_cycle > limit)
        fail($sformatf("ring frame to %04h never returned", frames[id].address));
    end
  endtask

  task automatic ring_idle_wait();
    for (int id = 0; id < frame_count; id++)
      ring_wait(id);
    while (ring_cycle < ring_last_start + 24)
      @(ring_tick);
  endtask

  task automatic ring_read(input int event_index, input logic [15:0] address, input int mode,
                           input logic [31:0] value, input logic [31:0] value2, input int gap);
    int id;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_issue(event_index, 8'h02, address, 32'h0, ACCEPT, 1'b1, mode, value, value2, gap, id);
      if (mode & READ_NOWAIT)
        return;
      ring_wait(id);
      if (frames[id].accepted || frames[id].lost || !(mode & RETRY))
        return;
      gap = 32;
    end
    fail($sformatf("read of %04h refused on every retry", address));
  endtask

  // Fronthaul sender

  typedef struct {
    logic [7:0]   tag;
    logic [127:0] data;
  } fh_word_t;

  int unsigned seg_lane [0:MAX_SEGMENTS-1];
  int unsigned seg_start [0:MAX_SEGMENTS-1];
  int unsigned seg_stop [0:MAX_SEGMENTS-1];
  int unsigned seg_zero_from [0:MAX_SEGMENTS-1];
  int unsigned seg_zero_to [0:MAX_SEGMENTS-1];
  int unsigned seg_reserved [0:MAX_SEGMENTS-1];
  logic [31:0] seg_state [0:MAX_SEGMENTS-1][0:3];
  int unsigned seg_shift [0:MAX_SEGMENTS-1][0:3];
  int unsigned seg_word [0:MAX_SEGMENTS-1][0:3];
  bit          seg_active [0:MAX_SEGMENTS-1];
  fh_word_t    explicit_words [$];
  bit          pause_on = 1'b0;
  int unsigned pause_due;
  logic [3:0]  pause_streams = 4'hF;
  bit          offered = 1'b0;
  int          offered_segment;
  int          offered_stream;
  longint      words_sent = 0;

  function automatic bit segment_sent(input int s);
    for (int a = 0; a < 4; a++)
      if (seg_start[s] + 4 * seg_word[s][a] < seg_stop[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [127:0] segment_word(input int s, input int a);
    logic [127:0] word;
    logic [31:0] state;
    logic signed [15:0] i;
    logic signed [15:0] q;
    state = seg_state[s][a];
    word = '0;
    for (int k = 0; k < 4; k++) begin
      state = xorshift(state);
      i = $signed(state[31:16]) >>> seg_shift[s][a];
      q = $signed(state[15:0]) >>> seg_shift[s][a];
      word[32 * k +: 32] = {i, q};
    end
    seg_state[s][a] = state;
    if (seg_word[s][a] >= seg_zero_from[s] && seg_word[s][a] < seg_zero_to[s])
      word = '0;
    return word;
  endfunction

  // choose the due word of the stream furthest behind
  task automatic offer_next();
    int best_segment;
    int best_stream;
    int unsigned best_due;
    int unsigned due;
    logic [7:0] tag;
    if (explicit_words.size() != 0) begin
      fh_word_t next;
      next = explicit_words.pop_front();
      fh_tag <= next.tag;
      fh_data <= next.data;
      fh_valid <= 1'b1;
      offered = 1'b1;
      offered_segment = -1;
      return;
    end
    best_segment = -1;
    best_stream = 0;
    best_due = 0;
    for (int s = 0; s < segment_count; s++) begin
      if (!seg_active[s])
        continue;
      for (int a = 0; a < 4; a++) begin
        due = seg_start[s] + 4 * seg_word[s][a];
        if (due >= seg_stop[s] || (pause_on && due >= pause_due && pause_streams[a]))
          continue;
        if (best_segment < 0 || due < best_due) begin
          best_segment = s;
          best_stream = a;
          best_due = due;
        end
      end
    end
    if (best_segment < 0) begin
      fh_valid <= 1'b0;
      return;
    end
    tag = {2'b00, seg_lane[best_segment][2:0], 1'b0, best_stream[1:0]};
    if (seg_reserved[best_segment] != 0 &&
        seg_word[best_segment][best_stream] % seg_reserved[best_segment] == seg_reserved[best_segment] - 1)
      tag[2] = 1'b1;
    fh_tag <= tag;
    fh_data <= segment_word(best_segment, best_stream);
    fh_valid <= 1'b1;
    offered = 1'b1;
    offered_segment = best_segment;
    offered_stream = best_stream;
  endtask

  bit fh_taken = 1'b0;

  always @(posedge clk_fh) begin
    if (fh_valid && fh_ready === 1'b1 && rst_fh_n && rst_core_n) begin
      fh_taken = 1'b1;
      words_sent++;
    end
  end

  always @(negedge clk_fh) begin
    if (fh_taken) begin
      fh_taken = 1'b0;
      if (offered && offered_segment >= 0)
        seg_word[offered_segment][offered_stream]++;
      offered = 1'b0;
    end
    if (!offered && !finished)
      offer_next();
  end

  // drop every offered and queued word when the port is reset
  task automatic fronthaul_abort();
    explicit_words.delete();
    for (int s = 0; s < MAX_SEGMENTS; s++)
      seg_active[s] = 1'b0;
    offered = 1'b0;
    fh_taken = 1'b0;
    fh_valid <= 1'b0;
    pause_on = 1'b0;
  endtask

  // Resets

  realtime core_rise_time = 0;
  bit      ring_was_reset = 1'b0;

  // count the East start from the last release of a reset behind the port
  task automatic east_released();
    start_pending = 1'b1;
    start_edges = 0;
  endtask

  task automatic apply_reset(input int mask, input int clock, input int offset_ps,
                             input logic [31:0] lengths);
    real length [0:3];
    real minimum [0:3];
    realtime start;
    int wait_cycles;
    minimum = '{10.0, 6.0, 10.0, 20.0};
    for (int r = 0; r < 4; r++) begin
      length[r] = lengths[8 * r +: 8];
      if (length[r] == 0.0)
        length[r] = minimum[r];
    end

    // no ring frame may be in flight across a core reset
    if (mask & CORE)
      ring_idle_wait();

    // phase: an edge of the chosen clock, at a transfer where there is one
    case (clock)
      0: @(posedge clk_core);
      1: begin
        wait_cycles = 0;
        do begin
          @(posedge clk_fh);
          wait_cycles++;
        end while (!(fh_valid && fh_ready) && wait_cycles < 200);
      end
      2: begin
        wait_cycles = 0;
        do begin
          @(posedge clk_jesd);
          wait_cycles++;
        end while (!jesd_valid && wait_cycles < 200);
      end
      default: ;
    endcase
    #(offset_ps / 1000.0);

    // assert
    start = $realtime;
    $display("[%0t] reset mask %0h asserted", $time, mask);
    if (mask & CORE) rst_core_n = 1'b0;
    if (mask & FH) rst_fh_n = 1'b0;
    if (mask & JESD) rst_jesd_n = 1'b0;
    if (mask & RING) begin
      rst_ring_n = 1'b0;
      ring_reset_cycle = ring_cycle;
      ring_run_from = 1 << 30;
      ring_tx.delete();
      for (int id = 0; id < frame_count; id++)
        if (!frames[id].done)
          frames[id].lost = 1'b1;
      ring_was_reset = 1'b1;
    end
    if (mask & (CORE | FH))
      fronthaul_abort();
    if (mask & CORE) begin
      epoch++;
      east_n = 0;
      east_search = 1'b0;
      restart_search = 1'b0;
      restart_offset = 0;
      start_lost = 0;
      if (epoch >= epoch_count)
        fail("more core resets than expected epochs");
    end
    else if (mask & JESD) begin
      east_search = 1'b1;
      search_count = 0;
    end
    // both port flags must be low at the first edge after the assertion
    fork
      if (mask & (CORE | FH)) begin
        @(posedge clk_fh);
        if (fh_ready !== 1'b0)
          fail("fh_ready still high at the first clk_fh edge of the reset");
      end
      if (mask & (CORE | JESD)) begin
        @(posedge clk_jesd);
        if (jesd_valid !== 1'b0)
          fail("jesd_valid still high at the first clk_jesd edge of the reset");
      end
    join_none

    // release each reset after its own length, shortest first
    for (int step = 0; step < 4; step++) begin
      int pick;
      real best;
      pick = -1;
      best = 1.0e9;
      for (int r = 0; r < 4; r++)
        if ((mask & (1 << r)) && length[r] < best && length[r] >= 0.0) begin
          best = length[r];
          pick = r;
        end
      if (pick < 0)
        break;
      #(start + best - $realtime);
      case (pick)
        0: begin
          rst_core_n = 1'b1;
          core_rise_time = $realtime;
          east_released();
        end
        1: rst_fh_n = 1'b1;
        2: begin
          rst_jesd_n = 1'b1;
          east_released();
        end
        default: begin
          rst_ring_n = 1'b1;
          ring_rise_cycle = ring_cycle;
          ring_run_from = ring_cycle + 4;
        end
      endcase
      length[pick] = -1.0;
    end
    $display("[%0t] reset mask %0h released", $time, mask);
  endtask

  // Event interpreter

  function automatic logic [31:0] event_word(input int index, input int word);
    return stim[event_base + index * EVENT_WORDS + word];
  endfunction

  task automatic wait_trigger(input int index);
    int kind;
    logic [31:0] value;
    kind = event_word(index, 1);
    value = event_word(index, 2);
    case (kind)
      T_EAST:
        while (east_n + restart_offset < value || east_search || restart_search)
          @(posedge clk_jesd);
      T_DELAY:
        #(value / 1000.0);
      T_SENT:
        while (!segment_sent(value))
          @(negedge clk_fh);
      T_READY:
        while (fh_ready !== 1'b1)
          @(posedge clk_fh);
      T_RING_CYCLE: begin
        while (frames[last_issued].start == 0)
          @(ring_tick);
        while (ring_cycle < frames[last_issued].start + value)
          @(ring_tick);
      end
      T_RELEASE: begin
        // first cycle in which the reset logic lets the access through
        if (ring_was_reset) begin
          while (ring_cycle < ring_rise_cycle + 3)
            @(ring_tick);
          ring_was_reset = 1'b0;
          ring_last_start = -100;
        end
        while ($realtime < core_rise_time + 50.0)
          @(ring_tick);
      end
      T_TIME: begin
        if ($realtime > value)
          fail($sformatf("event %0d is late: the run is past %0d ns", index, value));
        #(value - $realtime);
      end
      default: ;
    endcase
  endtask

  task automatic run_table(input int index);
    logic [31:0] table_id;
    logic [31:0] base;
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] check;
    int id;
    table_id = event_word(index, 4);
    base = event_word(index, 5);
    first = event_word(index, 6);
    count = event_word(index, 7);
    check = event_word(index, 8);
    for (int entry = first; entry < first + count; entry++) begin
      if (table_id == 0) begin
        for (int half = 0; half < 2; half++)
          if (check != 0)
            ring_issue(index, 8'h02, base + 2 * entry + half, 0, ACCEPT, 1'b1, R_EXACT,
                       table_data[2 * entry + half], 0, 0, id);
          else
            ring_issue(index, 8'h01, base + 2 * entry + half, table_data[2 * entry + half],
                       ACCEPT, 1'b0, 0, 0, 0, 0, id);
      end
      else begin
        logic [31:0] value;
        value = table_data[256 * (table_id + 1) + entry];
        if (check != 0)
          ring_issue(index, 8'h02, base + entry, 0, ACCEPT, 1'b1, R_EXACT, value, 0, 0, id);
        else
          ring_issue(index, 8'h01, base + entry, value, ACCEPT, 1'b0, 0, 0, 0, 0, id);
      end
    end
    $display("[%0t] table %0d at %04h: %0d entries %s", $time, table_id, base, count,
             check != 0 ? "read back" : "written");
  endtask

  task automatic run_event(input int index);
    int op;
    logic [31:0] deadline;
    logic [31:0] arg [0:5];
    int id;
    op = event_word(index, 0);
    deadline = event_word(index, 3);
    for (int j = 0; j < 6; j++)
      arg[j] = event_word(index, 4 + j);
    if (deadline != 0 && east_n > deadline)
      fail($sformatf("event %0d is late: East index %0d is past %0d", index, east_n, deadline));
    case (op)
      OP_WRITE:
        if (arg[2] & FROM_TIMER)
          ring_issue(index, 8'h01, arg[0][15:0], timer_value + arg[1], arg[2] & ~FROM_TIMER,
                     1'b0, 0, 0, 0, arg[3], id);
        else
          ring_issue(index, 8'h01, arg[0][15:0], arg[1], arg[2], 1'b0, 0, 0, 0, arg[3], id);
      OP_READ:
        ring_read(index, arg[0][15:0], arg[1], arg[2], arg[3], arg[4]);
      OP_RAW:
        ring_issue(index, arg[0][7:0], arg[1][15:0], arg[2], ACCEPT, 1'b0, 0, 0, 0, arg[3], id);
      OP_WORD:
        explicit_words.push_back('{arg[0][7:0], {arg[4], arg[3], arg[2], arg[1]}});
      OP_SEGMENT: begin
        seg_active[arg[0]] = 1'b1;
        $display("[%0t] lane %0d streams from index %0d", $time, seg_lane[arg[0]],
                 seg_start[arg[0]]);
      end
      OP_PAUSE: begin
        pause_on = 1'b1;
        pause_due = arg[0];
        pause_streams = arg[1] != 0 ? arg[1][3:0] : 4'hF;
      end
      OP_RESUME: begin
        pause_on = 1'b0;
        $display("[%0t] fronthaul resumed, FRAME_TIMER was %0d", $time, timer_value);
      end
      OP_RESET:
        apply_reset(arg[0], arg[1], arg[2], arg[3]);
      OP_TABLE:
        run_table(index);
      OP_FIGURE:
        if (arg[0] == 0) begin
          figure_on = 1'b1;
          figure_from_ns = $realtime;
        end
        else begin
          figure_on = 1'b0;
          figure_to_ns = $realtime;
        end
      OP_HELD: begin
        $display("[%0t] lane %0d stream %0d holds %0d words, fh_ready %b", $time,
                 seg_lane[arg[0]], arg[1], seg_word[arg[0]][arg[1]], fh_ready);
        if (fh_ready !== 1'b0)
          fail($sformatf("fh_ready high with %0d words in lane %0d stream %0d",
                         seg_word[arg[0]][arg[1]], seg_lane[arg[0]], arg[1]));
        if (seg_word[arg[0]][arg[1]] < arg[2] || seg_word[arg[0]][arg[1]] > arg[3])
          fail($sformatf("lane %0d stream %0d took %0d words before fh_ready fell, expected %0d to %0d",
                         seg_lane[arg[0]], arg[1], seg_word[arg[0]][arg[1]], arg[2], arg[3]));
      end
      OP_CLOCK: begin
        jesd_period_ns = arg[0] / 1000.0;
        $display("[%0t] clk_jesd period now %0.4f ns", $time, jesd_period_ns);
      end
      OP_START: begin
        while (start_pending || east_search)
          @(posedge clk_jesd);
        $display("[%0t] East start: edge %0d after the release, %0d samples lost, expected %0d and %0d",
                 $time, start_measured, start_lost, arg[0], arg[1]);
        if (start_measured != arg[0] || start_lost != arg[1])
          fail($sformatf("East started at edge %0d after the release with %0d samples lost, expected edge %0d and %0d lost",
                         start_measured, start_lost, arg[0], arg[1]));
      end
      OP_GAPS: begin
        gaps_from = arg[0];
        gaps_to = arg[1];
        gaps_cycles = 0;
        gaps_low = 0;
        while (east_n < gaps_to || east_search)
          @(posedge clk_jesd);
        $display("[%0t] East samples %0d to %0d took %0d clk_jesd cycles, %0d without a sample, expected %0d",
                 $time, gaps_from, gaps_to - 1, gaps_cycles, gaps_low, arg[2]);
        if (gaps_cycles != gaps_low + gaps_to - gaps_from || gaps_low != arg[2])
          fail($sformatf("East samples %0d to %0d took %0d clk_jesd cycles with %0d gaps, expected %0d gaps",
                         gaps_from, gaps_to - 1, gaps_cycles, gaps_low, arg[2]));
      end
      OP_RESTART: begin
        if (restart_search)
          fail($sformatf("East still zero at n %0d, the lane never restarted", east_n));
        restart_model = arg[0];
        restart_least = timer_before + 1;
        restart_most = timer_value + 1;
        restart_first = -1;
        for (int n = east_n; n < epoch_length[epoch] && restart_first < 0; n++)
          if (expect_hash[epoch_base[epoch] + n][16])
            restart_first = n;
        if (restart_first < 0)
          fail($sformatf("no expected East sample after n %0d for the restart", east_n));
        restart_search = 1'b1;
        $display("[%0t] restart awaited, first sample at n %0d from index %0d in the model",
                 $time, restart_first, restart_model);
      end
      OP_END: begin
        ring_idle_wait();
        if (figure_cycles != 0) begin
          if (figure_valid == figure_cycles)
            $display("FIGURE east_samples_pct 100");
          else
            $display("FIGURE east_samples_pct %0.2f", 100.0 * figure_valid / figure_cycles);
          $display("FIGURE workload_from_ns %0d", longint'(figure_from_ns));
          $display("FIGURE workload_to_ns %0d", longint'(figure_to_ns));
          if (figure_valid != figure_cycles)
            fail($sformatf("jesd_valid low in %0d of %0d measured cycles",
                           figure_cycles - figure_valid, figure_cycles));
        end
        $display("[%0t] %0d East samples checked, %0d fronthaul words sent, %0d ring frames",
                 $time, east_total, words_sent, frame_count);
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
      end
      default:
        fail($sformatf("unknown event %0d", op));
    endcase
  endtask

  // Run control

  task automatic load_stimulus();
    string path;
    int position;
    int written_lanes;
    path = {CASE_DIR, test_name, ".stim.hex"};
    $readmemh(path, stim);
    if (stim[0] !== 32'hD0C50001)
      fail($sformatf("cannot read %s", path));
    // check the lane count, which the two-lane cases leave at 0
    written_lanes = stim[3] == 0 ? 2 : stim[3];
    if (written_lanes != LANES)
      fail($sformatf("%s is written for %0d lanes, the design has %0d", path, written_lanes,
                     LANES));
    segment_count = stim[1];
    event_count = stim[2];
    position = 4;
    for (int s = 0; s < segment_count; s++) begin
      seg_lane[s] = stim[position];
      seg_start[s] = stim[position + 1];
      seg_stop[s] = stim[position + 2];
      seg_zero_from[s] = stim[position + 3];
      seg_zero_to[s] = stim[position + 4];
      seg_reserved[s] = stim[position + 5];
      for (int a = 0; a < 4; a++) begin
        seg_state[s][a] = stim[position + 6 + a];
        seg_shift[s][a] = stim[position + 10 + a];
        seg_word[s][a] = 0;
      end
      seg_active[s] = 1'b0;
      position += SEGMENT_WORDS;
    end
    event_base = position;
    $readmemh({CASE_DIR, "tables.hex"}, table_data);
    $display("run %s: %0d events, %0d fronthaul segments", test_name, event_count,
             segment_count);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_ring = $test$plusargs("trace_ring");
    load_stimulus();
    load_expected();
    $display("clk_core period %0.4f ns", core_period_ns);

    // power-up reset, released one port at a time
    #21.37 rst_core_n = 1'b1;
    core_rise_time = $realtime;
    #1.74 rst_fh_n = 1'b1;
    #3.82 rst_jesd_n = 1'b1;
    east_released();
    #4.77 rst_ring_n = 1'b1;
    ring_rise_cycle = ring_cycle;
    ring_run_from = ring_cycle + 4;
    ring_was_reset = 1'b1;

    while (ring_cycle < ring_rise_cycle + 3 || $realtime < core_rise_time + 50.0)
      @(ring_tick);
    ring_was_reset = 1'b0;

    for (int index = 0; index < event_count; index++) begin
      wait_trigger(index);
      run_event(index);
    end
    fail("events ran out before the end of the run");
  end

  // watchdogs
  initial begin
    realtime limit;
    #1;
    limit = 0;
    for (int e = 0; e < epoch_count; e++)
      limit += epoch_length[e] * 4.069 * 1.5;
    if (jesd_period_ns > 4.069)
      limit = limit * jesd_period_ns / 4.069;
    limit += 100000.0;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit / 1000.0));
  end

  always @(posedge clk_jesd) begin
    if (rst_jesd_n && rst_core_n && !finished && $realtime - last_sample_time > 20000.0
        && last_sample_time > 0)
      fail($sformatf("watchdog: no East sample for 20 us after epoch %0d n %0d", epoch, east_n));
  end

endmodule
