// Memory BIST bench

`timescale 1ps / 1ps

module top_mbist_tb;

  localparam int CLK_PERIOD = 6250;
  localparam int TCK_PERIOD = 50000;
  localparam int DEPTH = 6;

  logic        clk;
  logic        rst_n;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;

  logic        bist_start;
  logic        core_stop = 1'b0;
  bit          rules_on = 1'b0;
  logic        bist_clear_level;
  logic        bist_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_clear;
  logic [15:0] bist_fail_in;
  logic        busy;
  logic        done;
  logic        done_pulse;
  logic [15:0] fail;

  int passed = 0;
  int failed = 0;
  int rule_checks = 0;
  int rule_errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  jtag_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_clear (bist_clear_level),
    .bist_busy  (busy),
    .bist_done  (done),
    .bist_fail  (fail)
  );

  mbist_ctrl u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_level  (bist_start),
    .clear_level  (bist_clear_level),
    .stop         (core_stop),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail_in (bist_fail_in),
    .busy         (busy),
    .done         (done),
    .done_pulse   (done_pulse),
    .fail         (fail)
  );

  // hold path as in the top and the partitions: reset register, port register, datapath register
  logic hold_top;
  logic hold_port;
  logic datapath_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_top <= 1'b0;
      hold_port <= 1'b0;
      datapath_rst_n <= 1'b0;
    end else begin
      hold_top <= bist_hold;
      hold_port <= hold_top;
      datapath_rst_n <= ~hold_port;
    end
  end

  // two command stages ahead of every wrapper
  logic [14:0] command;
  logic [14:0] command_port;
  logic [14:0] command_ram;

  assign command = {bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_pattern, bist_clear, 1'b0};

  always @(posedge clk) begin
    command_port <= command;
    command_ram <= command_port;
  end

  // sixteen memories with random functional traffic outside BIST
  for (genvar k = 0; k < 16; k++) begin : g_ram
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] dout;
    logic        fail_flag;
    logic [DEPTH-1:0] en_hist;
    logic [DEPTH-1:0] men_hist;
    logic [DEPTH-1:0] bist_men_hist;

    always @(posedge clk or negedge datapath_rst_n) begin
      if (!datapath_rst_n) begin
        men <= 1'b0;
        wen <= 1'b0;
        ren <= 1'b0;
      end else begin
        men <= ($urandom_range(3) != 0);
        wen <= $urandom_range(1);
        ren <= $urandom_range(1);
        addr <= 8'($urandom);
        din <= {$urandom, $urandom};
      end
    end

    if (k < 12) begin : g_narrow
      sram_256x32 u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .men          (men),
        .wen          (wen),
        .ren          (ren),
        .addr         (addr),
        .din          (din[31:0]),
        .dout         (dout[31:0]),
        .bist_en      (command_ram[14]),
        .bist_men     (command_ram[13]),
        .bist_wen     (command_ram[12]),
        .bist_ren     (command_ram[11]),
        .bist_addr    (command_ram[10:3]),
        .bist_pattern (command_ram[2]),
        .bist_clear   (command_ram[1]),
        .bist_fail    (fail_flag)
      );
      assign dout[63:32] = '0;
    end else begin : g_wide
      sram_256x64 u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .men          (men),
        .wen          (wen),
        .ren          (ren),
        .addr         (addr),
        .din          (din),
        .dout         (dout),
        .bist_en      (command_ram[14]),
        .bist_men     (command_ram[13]),
        .bist_wen     (command_ram[12]),
        .bist_ren     (command_ram[11]),
        .bist_addr    (command_ram[10:3]),
        .bist_pattern (command_ram[2]),
        .bist_clear   (command_ram[1]),
        .bist_fail    (fail_flag)
      );
    end

    // register the flag as the partition port does
    always @(posedge clk) bist_fail_in[k] <= fail_flag;

    // Check the datasheet rule at the macro pins: both enables low for the two cycles before and
    // the two cycles after every change of A_BIST_EN.
    always @(negedge clk) begin
      en_hist <= {en_hist[DEPTH-2:0], command_ram[14]};
      men_hist <= {men_hist[DEPTH-2:0], men};
      bist_men_hist <= {bist_men_hist[DEPTH-2:0], command_ram[13]};
    end

    always @(negedge clk) begin
      #1;
      if (rules_on && en_hist[2] !== en_hist[1]) begin
        rule_checks++;
        assert (men_hist[3:0] == 4'b0000 && bist_men_hist[3:0] == 4'b0000)
        else begin
          rule_errors++;
          $display("  FAIL at %0t: memory %0d enables %b %b around A_BIST_EN change", $time, k, men_hist[3:0], bist_men_hist[3:0]);
        end
      end
    end
  end

  `include "top_tap_driver.svh"

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(13_000);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic bist_command(input logic [1:0] value);
    logic [3:0]  captured;
    logic [31:0] out;
    tap_instruction(4'h8, captured);
    tap_data(2, {30'h0, value}, out);
  endtask

  // wait until the test ends and the hold is gone
  task automatic wait_finish(output int cycles);
    cycles = 0;
    while (!busy && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    cycles = 0;
    while (busy && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int hold_cycles = 0;
  int traffic_after = 0;

  always @(posedge clk) begin
    if (bist_hold) hold_cycles <= hold_cycles + 1;
    if (datapath_rst_n && g_ram[0].men) traffic_after <= traffic_after + 1;
  end

  initial begin : main
    int cycles;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top_mbist_tb: seed %0d", seed);

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    wait_clk(20);
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
    wait_clk(50);
    rules_on = 1'b1;

    // clean run
    $display("step 1: clean March C- on 16 memories");
    bist_command(2'b01);
    wait_finish(cycles);
    $display("  busy for %0d cycles", cycles);
    check(!busy && done && fail == 16'h0000, $sformatf("clean run: busy %0d done %0d fail %h", busy, done, fail));
    check(cycles > 5120 && cycles < 5300, $sformatf("clean run took %0d cycles", cycles));
    check(!bist_hold && datapath_rst_n, "hold released after the run");
    traffic_after = 0;
    wait_clk(20);
    check(traffic_after > 5, "datapath traffic resumes after the run");

    // stuck bits in one narrow and one wide memory
    $display("step 2: stuck bits in memories 5 and 13");
    force g_ram[5].g_narrow.u_sram.ram_dout[7] = 1'b1;
    force g_ram[13].g_wide.u_sram.ram_dout[40] = 1'b0;
    bist_command(2'b00);
    bist_command(2'b01);
    wait_finish(cycles);
    release g_ram[5].g_narrow.u_sram.ram_dout[7];
    release g_ram[13].g_wide.u_sram.ram_dout[40];
    check(done && fail == 16'h2020, $sformatf("stuck bits give fail flags %h", fail));

    // clear the flags
    $display("step 3: clear the fail flags");
    bist_command(2'b10);
    wait_clk(40);
    check(fail == 16'h0000, $sformatf("clear leaves fail flags %h", fail));
    bist_command(2'b00);

    // TAP reset in the middle of the March
    $display("step 4: TAP reset mid-test");
    bist_command(2'b01);
    wait_clk(1500 + $urandom_range(1000));
    check(busy && bist_en, "test running before the TAP reset");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    wait_finish(cycles);
    check(!busy && !done && !bist_hold && !bist_en, "TAP reset ends the test without done");
    tap_reset();

    // start withdrawn in the middle of the March
    $display("step 5: start withdrawn mid-test");
    bist_command(2'b01);
    wait_clk(800 + $urandom_range(2000));
    check(busy, "test running before the withdrawal");
    bist_command(2'b00);
    wait_finish(cycles);
    check(!busy && !done && !bist_hold && !bist_en, "withdrawn start ends the test without done");

    // Test-Logic-Reset through TMS during the enable phase
    $display("step 6: Test-Logic-Reset by TMS mid-test");
    bist_command(2'b01);
    wait_clk(5 + $urandom_range(10));
    tap_reset();
    wait_finish(cycles);
    check(!busy && !done && !bist_hold, "Test-Logic-Reset ends the test");

    // core reset mid-March, seen by the controller eight cycles after the stop
    $display("step 6b: core reset mid-test");
    bist_command(2'b01);
    wait_clk(1200 + $urandom_range(1000));
    check(busy && bist_en, "test running before the core reset");
    core_stop = 1'b1;
    wait_clk(8);
    check(bist_hold, "hold kept while the test exits ahead of the core reset");
    rst_n = 1'b0;
    wait_clk(16);
    core_stop = 1'b0;
    rst_n = 1'b1;
    wait_clk(20);
    check(!busy && !done && !bist_hold && !bist_en, "core reset ends the test without done");
    bist_command(2'b00);

    // a second clean run after the aborts
    $display("step 7: clean run after the aborts");
    bist_command(2'b01);
    wait_finish(cycles);
    check(!busy && done && fail == 16'h0000, $sformatf("clean rerun: done %0d fail %h", done, fail));

    check(rule_errors == 0 && rule_checks >= 16 * 10, $sformatf("enable rule held in %0d of %0d changes", rule_checks - rule_errors, rule_checks));
    $display("  enable rule checked at %0d A_BIST_EN changes", rule_checks);
    $display("top_mbist_tb: %0d passed, %0d failed", passed, failed + rule_errors);
    $finish;
  end

  initial begin
    #(300_000 * CLK_PERIOD);
    $display("top_mbist_tb: time-out");
    $display("top_mbist_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
