// Scan shift testbench
`timescale 1ns / 1ps

`ifndef DUT_MODULE
`define DUT_MODULE duc
`endif

module scan_shift_tb;

  // Hold the reported chain lengths and the shift length
  // The file named by +lengths= gives 16 decimal lengths, chain 0 first.
  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam real HALF_PERIOD = 2.5;

  int expected [CHAINS];
  int cycles;
  bit [CHAINS-1:0] pattern [];
  bit [CHAINS-1:0] observed [];

  logic clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  fh_ready, jesd_valid, ring_out_frame;
  wire  [127:0] jesd_data;
  wire  [7:0] ring_out_data;

  // Run every port clock in phase, resets deasserted, data inputs quiet
  `DUT_MODULE dut (
    .clk_core(clk), .clk_fh(clk), .clk_jesd(clk), .clk_ring(clk),
    .rst_core_n(1'b1), .rst_fh_n(1'b1), .rst_jesd_n(1'b1), .rst_ring_n(1'b1),
    .fh_data(128'd0), .fh_tag(8'd0), .fh_valid(1'b0), .fh_ready(fh_ready),
    .jesd_data(jesd_data), .jesd_valid(jesd_valid),
    .ring_in_data(8'd0), .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Step a 31-bit Fibonacci LFSR (x^31 + x^28 + 1) once per chain and cycle
  function automatic bit [30:0] lfsr_step(bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Return the first lag at which the output repeats the input of one chain
  function automatic int find_lag(int chain);
    for (int lag = 1; lag <= cycles - WINDOW; lag++) begin
      bit match = 1'b1;
      for (int t = lag; t < cycles && match; t++)
        match = observed[t][chain] == pattern[t - lag][chain];
      if (match)
        return lag;
    end
    return -1;
  endfunction

  // Count the mismatches at the expected lag, and the first one
  function automatic int mismatches(int chain, int lag, output int first);
    int count = 0;
    first = -1;
    for (int t = lag; t < cycles; t++)
      if (observed[t][chain] != pattern[t - lag][chain]) begin
        if (first < 0)
          first = t - lag;
        count++;
      end
    return count;
  endfunction

  initial begin
    string lengths_file;
    int file, longest, failed;
    bit [30:0] state [CHAINS];

    // Read the expected lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: FAIL no +lengths=FILE given");
      $finish;
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot read %s", lengths_file);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", expected[chain]) != 1) begin
        $display("scan_shift: FAIL %s has fewer than %0d lengths", lengths_file, CHAINS);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    $fclose(file);
    cycles = longest + 2 * WINDOW;
    pattern = new[cycles];
    observed = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 31'h1234567 + 31'(chain) * 31'h9E3779B;
    $display("scan_shift: shift mode, %0d cycles, longest chain %0d", cycles, longest);

    // Sample the outputs and drive the next bit at each falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        pattern[t][chain] = state[chain][0];
      end
      scan_in = pattern[t];
      if (t > 0 && t % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", t, cycles);
    end
    $display("scan_shift: cycle %0d of %0d, comparing", cycles, cycles);

    // Compare each chain's output with its input delayed by the chain length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag, first, count;
      lag = find_lag(chain);
      if (lag == expected[chain]) begin
        $display("scan_shift: chain %0d length %0d, %0d bits returned intact: PASS",
                 chain, lag, cycles - lag);
        continue;
      end
      failed++;
      count = mismatches(chain, expected[chain], first);
      if (lag > 0)
        $display("scan_shift: chain %0d FAIL length %0d, report %0d", chain, lag, expected[chain]);
      else
        $display("scan_shift: chain %0d FAIL no lag returns the pattern; at length %0d %0d of %0d bits differ, first at bit %0d",
                 chain, expected[chain], count, cycles - expected[chain], first);
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
