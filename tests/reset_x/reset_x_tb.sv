// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam time CLK_PERIOD = 6.25ns;
  localparam time TCK_PERIOD = 50ns;

  logic clk;
  logic tck;
  int   together_passed;
  int   together_failed;
  logic together_finished;
  int   axi_first_passed;
  int   axi_first_failed;
  logic axi_first_finished;
  int   passed;
  int   failed;

  // Two instances start from X at once: one releases every reset together, the other
  // releases the AXI reset first.
  reset_x_harness #(.NAME("together"), .AXI_FIRST(1'b0)) u_together (
    .clk      (clk),
    .tck      (tck),
    .passed   (together_passed),
    .failed   (together_failed),
    .finished (together_finished)
  );

  reset_x_harness #(.NAME("axi_first"), .AXI_FIRST(1'b1)) u_axi_first (
    .clk      (clk),
    .tck      (tck),
    .passed   (axi_first_passed),
    .failed   (axi_first_failed),
    .finished (axi_first_finished)
  );

  // run the clocks, tck out of step with clk
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(1.7ns);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  initial begin
    wait (together_finished === 1'b1 && axi_first_finished === 1'b1);
    passed = together_passed + axi_first_passed;
    failed = together_failed + axi_first_failed;
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x: %0d steps failed", failed);
    end
    $finish;
  end

  // stop a run that never ends
  initial begin
    #(2ms);
    $display("reset_x: time-out");
    $error("reset_x: time-out");
    $finish;
  end

endmodule
