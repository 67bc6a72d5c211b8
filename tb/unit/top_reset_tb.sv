// Reset ordering bench

`timescale 1ps / 1ps

module top_reset_tb;

  localparam int CLK_PERIOD = 6250;
  localparam int DEPTH = 8;

  logic       clk;
  logic       rst_n;
  logic       rst_axi_n;
  logic       test_mode;
  logic       bist_hold;
  logic       core_rst_n;
  logic       axi_rst_n;
  logic       core_block;
  logic       axi_block;
  logic       divider_run;
  logic       axi_launch;
  logic [3:0] partition_rst_n;
  logic [3:0] partition_hold;
  logic       switch_rst_n;
  logic       switch_hold;
  logic       bist_rst_n;
  logic       bist_stop;
  logic       partition_ready;
  logic       switch_ready;
  logic       clk_axi;

  int passed = 0;
  int failed = 0;
  int errors_left = 20;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (errors_left > 0) $display("  FAIL at %0t: %s", $time, what);
      errors_left--;
    end
  endtask

  reset_ctrl u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .test_mode       (test_mode),
    .bist_hold       (bist_hold),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_block      (core_block),
    .axi_block       (axi_block),
    .divider_run     (divider_run),
    .axi_launch      (axi_launch),
    .partition_rst_n (partition_rst_n),
    .partition_hold  (partition_hold),
    .switch_rst_n    (switch_rst_n),
    .switch_hold     (switch_hold),
    .bist_rst_n      (bist_rst_n),
    .bist_stop       (bist_stop),
    .partition_ready (partition_ready),
    .switch_ready    (switch_ready)
  );

  clock_divider u_divider (
    .clk     (clk),
    .run     (divider_run),
    .clk_div (clk_axi)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // keep a short history of every output, sampled between edges
  logic [DEPTH-1:0] core_rst_hist;
  logic [DEPTH-1:0] axi_rst_hist;
  logic [DEPTH-1:0] core_block_hist;
  logic [DEPTH-1:0] axi_block_hist;
  logic [DEPTH-1:0] part_rst_hist;
  logic [DEPTH-1:0] switch_rst_hist;
  logic [DEPTH-1:0] switch_hold_hist;
  logic [DEPTH-1:0] hold_hist;
  logic [DEPTH-1:0] clk_axi_rise_hist;
  bit               checking = 1'b0;
  int               axi_edges_in_reset = 0;
  int               core_asserts = 0;
  int               axi_asserts = 0;
  int               shortest_core = 1000;
  int               shortest_axi = 1000;
  int               core_low = 0;
  int               axi_low = 0;
  logic             clk_axi_prev = 1'b0;
  bit               axi_from_stop = 1'b0;

  always @(negedge clk) begin
    core_rst_hist     <= {core_rst_hist[DEPTH-2:0], core_rst_n};
    axi_rst_hist      <= {axi_rst_hist[DEPTH-2:0], axi_rst_n};
    core_block_hist   <= {core_block_hist[DEPTH-2:0], core_block};
    axi_block_hist    <= {axi_block_hist[DEPTH-2:0], axi_block};
    part_rst_hist     <= {part_rst_hist[DEPTH-2:0], partition_rst_n[0]};
    switch_rst_hist   <= {switch_rst_hist[DEPTH-2:0], switch_rst_n};
    switch_hold_hist  <= {switch_hold_hist[DEPTH-2:0], switch_hold};
    hold_hist         <= {hold_hist[DEPTH-2:0], bist_hold};
    clk_axi_rise_hist <= {clk_axi_rise_hist[DEPTH-2:0], clk_axi & ~clk_axi_prev};
    clk_axi_prev      <= clk_axi;
  end

  // check the rules one cycle behind, once the history is full
  always @(negedge clk) begin
    #1;
    if (checking && !test_mode) begin
      // a reset in cycle t needs the block in t-1, t and t+1
      if (!core_rst_hist[1]) check(core_block_hist[0] && core_block_hist[1] && core_block_hist[2], "core_block does not cover the core reset by one cycle");
      if (!axi_rst_hist[1]) check(axi_block_hist[0] && axi_block_hist[1] && axi_block_hist[2], "axi_block does not cover the AXI reset by one cycle");

      // a fresh block is followed by the reset in the next cycle
      if (!core_block_hist[2] && core_block_hist[1]) check(!core_rst_hist[0], "core reset not asserted one cycle after core_block");
      if (!axi_block_hist[2] && axi_block_hist[1]) check(!axi_rst_hist[0], "AXI reset not asserted one cycle after axi_block");

      // A release drops the block one cycle later, unless the next reset has already begun. The
      // core block waits for an edge where clk_axi falls, so it may take a second cycle.
      if (!core_rst_hist[4] && core_rst_hist[3]) check(!core_block_hist[1] || !core_rst_hist[2] || !core_rst_hist[1] || !core_rst_hist[0], "core_block not dropped within two cycles after the core reset");
      if (!axi_rst_hist[3] && axi_rst_hist[2]) check(!axi_block_hist[1] || !axi_rst_hist[1] || !axi_rst_hist[0], "axi_block not dropped one cycle after the AXI reset");

      // the divider runs while either domain is out of reset
      if (core_rst_hist[0] || axi_rst_hist[0]) check(divider_run, "divider stopped while a domain is out of reset");

      // the partitions are in reset with the core and leave it one cycle later
      if (!core_rst_hist[0] && hold_hist == '0) check(!part_rst_hist[0], "partition out of reset during core reset");
      if (!core_rst_hist[1] && core_rst_hist[0]) check(!part_rst_hist[0], "partition released with the core");
      if (!core_rst_hist[2] && core_rst_hist[1] && core_rst_hist[0]) check(part_rst_hist[0], "partition not released one cycle after the core");

      // the switch is in reset with the core and held while the hold is up
      if (!core_rst_hist[0] && hold_hist == '0) check(!switch_rst_hist[0], "switch out of reset during core reset");
      if (hold_hist[1] && core_rst_hist[0]) check(switch_hold_hist[0], "switch not held during hold");

      // without a memory test the BIST controller is reset with the core
      if (!hold_hist[0]) check(bist_rst_n == core_rst_hist[0] || !core_rst_hist[1], "BIST reset does not follow the core reset");
    end
  end

  // count reset lengths and the clk_axi edges the AXI domain sees before its release
  always @(negedge clk) begin
    if (checking && !test_mode) begin
      if (!core_rst_n) core_low++;
      if (!axi_rst_n) axi_low++;
      if (core_rst_hist[0] && !core_rst_n) core_asserts++;
      if (axi_rst_hist[0] && !axi_rst_n) axi_asserts++;
      if (!core_rst_hist[0] && core_rst_n) begin
        if (core_low < shortest_core) shortest_core = core_low;
        core_low = 0;
      end
      if (!axi_rst_hist[0] && axi_rst_n) begin
        if (axi_low < shortest_axi) shortest_axi = axi_low;
        axi_low = 0;
      end
      if (!divider_run && !clk_axi) axi_from_stop = 1'b1;
      if (!axi_rst_n && clk_axi && !clk_axi_prev) axi_edges_in_reset++;
      if (!axi_rst_hist[0] && axi_rst_n) begin
        if (axi_from_stop) check(axi_edges_in_reset >= 2, $sformatf("AXI reset released after %0d clk_axi edges from a stopped clock", axi_edges_in_reset));
        axi_edges_in_reset = 0;
        axi_from_stop = 1'b0;
      end
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin : main
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top_reset_tb: seed %0d", seed);

    test_mode = 1'b0;
    bist_hold = 1'b0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_clk(DEPTH + 4);
    checking = 1'b1;

    // release each pin alone, then both
    $display("step 1: each reset alone at minimum length");
    #(1000);
    rst_axi_n = 1'b1;
    wait_clk(30);
    check(axi_rst_n && !core_rst_n, "AXI released alone");
    rst_n = 1'b1;
    wait_clk(30);
    rst_axi_n = 1'b0;
    wait_clk(16);
    rst_axi_n = 1'b1;
    wait_clk(30);
    rst_n = 1'b0;
    wait_clk(16);
    rst_n = 1'b1;
    wait_clk(30);
    check(core_rst_n && axi_rst_n, "both domains out of reset");

    // hold the datapaths for BIST
    $display("step 2: BIST hold");
    #1;
    bist_hold = 1'b1;
    wait_clk(3);
    check(switch_rst_n && switch_hold && partition_hold == 4'hF && !partition_ready && !switch_ready, "hold reaches the switch and the partitions");
    check(partition_rst_n == 4'hF, "partition reset stays released during hold");
    #1;
    bist_hold = 1'b0;
    wait_clk(6);
    check(switch_rst_n && !switch_hold && partition_hold == 4'h0 && partition_ready && switch_ready, "hold released");

    // a core reset during a test reaches the BIST side eight cycles late
    $display("step 2b: core reset during a memory test");
    #1;
    bist_hold = 1'b1;
    wait_clk(4);
    rst_n = 1'b0;
    wait_clk(4);
    check(!core_rst_n && bist_stop && bist_rst_n && partition_rst_n == 4'hF, "BIST side kept out of reset while the test exits");
    wait_clk(12);
    check(!bist_rst_n && partition_rst_n == 4'h0 && !switch_rst_n, "BIST side in reset once the exit has run");
    #1;
    bist_hold = 1'b0;
    wait_clk(8);
    rst_n = 1'b1;
    wait_clk(30);
    check(core_rst_n && bist_rst_n && partition_rst_n == 4'hF && switch_rst_n, "BIST side released with the core");

    // random pulses at random phases
    $display("step 3: random pulses on both pins");
    for (int i = 0; i < 2000; i++) begin
      #($urandom_range(CLK_PERIOD * 30));
      if ($urandom_range(1)) rst_n = ~rst_n;
      else rst_axi_n = ~rst_axi_n;
      if (i % 500 == 499) $display("  %0d pin changes, %0d core and %0d AXI resets", i + 1, core_asserts, axi_asserts);
    end
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    wait_clk(20);
    check(core_asserts > 100 && axi_asserts > 100, "enough resets ran");
    // a one-cycle pin dip may reach the core one cycle late, behind its block
    check(shortest_core >= 3 && shortest_axi >= 4, $sformatf("shortest domain resets %0d and %0d cycles", shortest_core, shortest_axi));
    $display("  shortest core reset %0d cycles, shortest AXI reset %0d cycles", shortest_core, shortest_axi);

    // test mode follows the pins
    $display("step 4: test mode bypass");
    checking = 1'b0;
    test_mode = 1'b1;
    bist_hold = 1'b1;
    #(100);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    #(10);
    check(!core_rst_n && !axi_rst_n && partition_rst_n == 4'h0 && !switch_rst_n, "resets follow the pins in test mode");
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    #(10);
    check(core_rst_n && axi_rst_n && partition_rst_n == 4'hF && switch_rst_n && partition_hold == 4'h0 && !switch_hold,
          "releases follow the pins in test mode");

    $display("top_reset_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
