// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam time PERIOD = 50ns;
  localparam int  FLUSH_MARGIN = 16;
  localparam int  RANDOM_EXTRA = 64;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                max_length;
  int                recorded [CHAINS];
  int                one_at;
  int                random_from;
  int                random_to;
  int                cycles;
  int                passed;
  int                failed;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];

  scan_shift_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Build the pattern: a flush of zeros, a one walking down each chain (one cycle later in each
  // chain, so that two chains crossed at their ends show different lengths), zeros, a random
  // sequence longer than the longest chain and a final flush.
  task automatic build_pattern();
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] word;
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
    end
    one_at      = max_length + FLUSH_MARGIN;
    random_from = one_at + CHAINS + max_length + FLUSH_MARGIN;
    random_to   = random_from + max_length + RANDOM_EXTRA;
    cycles      = random_to + max_length + FLUSH_MARGIN;
    for (int t = 0; t < cycles; t++) begin
      word = '0;
      for (int k = 0; k < CHAINS; k++) begin
        if (t == one_at + k) begin
          word[k] = 1'b1;
        end else if (t >= random_from && t < random_to) begin
          state[k] = state[k] ^ (state[k] << 13);
          state[k] = state[k] ^ (state[k] >> 17);
          state[k] = state[k] ^ (state[k] << 5);
          word[k] = state[k][0];
        end
      end
      applied.push_back(word);
    end
  endtask

  // Measure chain k by its walking one, then compare the random sequence at that length
  task automatic check_chain(input int k);
    int ones;
    int unknown;
    int length;
    int mismatches;
    int first_bad;
    string reason;
    ones = 0;
    unknown = 0;
    length = -1;
    for (int t = one_at; t <= random_from; t++) begin
      if (observed[t][k] === 1'b1) begin
        ones++;
        length = t - (one_at + k);
      end else if (observed[t][k] !== 1'b0) begin
        unknown++;
      end
    end
    mismatches = 0;
    first_bad = -1;
    if (ones == 1) begin
      for (int t = random_from; t < random_to; t++) begin
        if (t + length < cycles && observed[t + length][k] !== applied[t][k]) begin
          if (first_bad < 0) begin
            first_bad = t - random_from;
          end
          mismatches++;
        end
      end
    end
    reason = "";
    if (ones != 1 || unknown != 0) begin
      reason = $sformatf("walking one seen %0d times, %0d unknown bits", ones, unknown);
    end else if (mismatches != 0) begin
      reason = $sformatf("%0d of %0d random bits wrong, first at bit %0d", mismatches,
                         random_to - random_from, first_bad);
    end else if (recorded[k] >= 0 && recorded[k] != length) begin
      reason = $sformatf("stitched length is %0d", recorded[k]);
    end
    if (reason == "") begin
      passed++;
      $display("scan_shift: chain %0d length %0d (stitched %0d) passed", k, length, recorded[k]);
    end else begin
      failed++;
      $display("scan_shift: chain %0d length %0d (stitched %0d) FAILED: %s", k, length, recorded[k],
               reason);
    end
  endtask

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 1024;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), recorded[k])) begin
        recorded[k] = -1;
      end
    end
    build_pattern();
    passed = 0;
    failed = 0;

    // reset every flip-flop, then shift
    clk       = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    #(PERIOD * 4);
    rst_n = 1'b1;
    #(PERIOD * 2);
    $display("scan_shift: shifting %0d cycles of %0d ns, longest chain allowed %0d",
             cycles, PERIOD / 1ns, max_length);

    // Drive each bit in the low phase and sample scan_out just before the rising edge, while
    // the lockup latches are open.
    for (int t = 0; t < cycles; t++) begin
      scan_in = applied[t];
      #(PERIOD / 4);
      observed.push_back(scan_out);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (t > 0 && t % 1000 == 0) begin
        $display("scan_shift: %0d of %0d cycles", t, cycles);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      check_chain(k);
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
