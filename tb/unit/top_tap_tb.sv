// TAP bench

`timescale 1ps / 1ps

module top_tap_tb;

  localparam int CLK_PERIOD = 6250;
  localparam int TCK_PERIOD = 50000;

  logic        clk;
  logic        rst_n;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        bist_start;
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  jtag_tap u_dut (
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

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_level  (bist_start),
    .clear_level  (bist_clear_level),
    .stop         (1'b0),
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

  // Stand in for the memories: raise a fixed set of flags during the March, clear them on command.
  localparam logic [15:0] FAIL_PATTERN = 16'hA05C;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_in <= '0;
    end else if (bist_clear) begin
      bist_fail_in <= '0;
    end else if (bist_en && bist_men && bist_addr == 8'h80) begin
      bist_fail_in <= FAIL_PATTERN;
    end
  end

  `include "top_tap_driver.svh"

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(21_000);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin : main
    logic [3:0]  captured;
    logic [31:0] out;
    int          polls;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top_tap_tb: seed %0d", seed);

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    #(200_000);
    rst_n = 1'b1;
    trst_n = 1'b1;

    // IDCODE is selected by reset
    $display("step 1: IDCODE after reset");
    tap_reset();
    tap_data(32, 32'h0, out);
    check(out == 32'h005C_0001, $sformatf("IDCODE after reset %h", out));
    tap_instruction(4'h1, captured);
    check(captured == 4'b0001, $sformatf("IR capture %b", captured));
    tap_data(32, 32'hFFFF_FFFF, out);
    check(out == 32'h005C_0001, $sformatf("IDCODE instruction %h", out));

    // BYPASS delays tdi by one bit, unknown codes too
    $display("step 2: BYPASS");
    tap_instruction(4'hF, captured);
    tap_data(16, 32'h0000_B5A3, out);
    check(out[15:0] == 16'h6B46, $sformatf("BYPASS returned %h", out[15:0]));
    tap_instruction(4'h3, captured);
    tap_data(16, 32'h0000_3C5A, out);
    check(out[15:0] == 16'h78B4, $sformatf("unknown instruction returned %h", out[15:0]));

    // an asynchronous TAP reset selects IDCODE again
    $display("step 3: trst_n");
    @(negedge tck);
    #(3_000);
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_data(32, 32'h0, out);
    check(out == 32'h005C_0001, $sformatf("IDCODE after trst_n %h", out));

    // BIST start and status through the TAP
    $display("step 4: BIST start and status through the TAP");
    tap_instruction(4'h9, captured);
    tap_data(18, 32'h0, out);
    check(out[17:0] == 18'h0, $sformatf("status before the run %h", out[17:0]));
    tap_instruction(4'h8, captured);
    tap_data(2, 32'h1, out);
    check(out[1:0] == 2'b00, "BIST_CTRL captures its old value");
    tap_instruction(4'h9, captured);
    tap_data(18, 32'h0, out);
    check(out[0] == 1'b1, "busy read through the TAP");
    polls = 0;
    do begin
      repeat (40) @(posedge tck);
      tap_data(18, 32'h0, out);
      polls++;
    end while (out[1] == 1'b0 && polls < 50);
    check(out[0] == 1'b0 && out[1] == 1'b1, $sformatf("done after %0d polls, status %h", polls, out[17:0]));
    check(out[17:2] == FAIL_PATTERN, $sformatf("fail flags through the TAP %h", out[17:2]));

    // BIST_CTRL reads back and clears the flags
    $display("step 5: clear through BIST_CTRL");
    tap_instruction(4'h8, captured);
    tap_data(2, 32'h2, out);
    check(out[1:0] == 2'b01, $sformatf("BIST_CTRL read back %b", out[1:0]));
    repeat (4) @(posedge tck);
    tap_instruction(4'h9, captured);
    tap_data(18, 32'h0, out);
    check(out[17:2] == 16'h0, $sformatf("fail flags after clear %h", out[17:2]));
    check(out[1] == 1'b1, "done stays after a clear");

    $display("top_tap_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(100_000 * TCK_PERIOD);
    $display("top_tap_tb: time-out");
    $display("top_tap_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
