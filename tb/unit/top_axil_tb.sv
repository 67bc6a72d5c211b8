// AXI4-Lite slave and register bus bench

`timescale 1ps / 1ps

module top_axil_tb;

  localparam int CLK_PERIOD = 6250;

  logic             clk;
  logic             rst_n;
  logic             rst_axi_n;
  logic             test_mode;
  logic [15:0]      axil_awaddr;
  logic             axil_awvalid;
  logic             axil_awready;
  logic [31:0]      axil_wdata;
  logic [3:0]       axil_wstrb;
  logic             axil_wvalid;
  logic             axil_wready;
  logic [1:0]       axil_bresp;
  logic             axil_bvalid;
  logic             axil_bready;
  logic [15:0]      axil_araddr;
  logic             axil_arvalid;
  logic             axil_arready;
  logic [31:0]      axil_rdata;
  logic [1:0]       axil_rresp;
  logic             axil_rvalid;
  logic             axil_rready;
  logic             irq;
  logic             clk_axi_out;
  logic             reg_req;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             reg_err;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_err;

  int passed = 0;
  int failed = 0;
  logic bist_hold;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  top_harness u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_axi_n    (rst_axi_n),
    .test_mode    (test_mode),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .clk_axi_out  (clk_axi_out),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .bist_hold    (bist_hold),
    .degree_irq   (4'h0),
    .switch_drop  (1'b0)
  );

  // degree 3 never answers
  top_target_model #(.SILENT_PARTITION(2)) u_targets (
    .clk             (clk),
    .partition_rst_n (u_dut.partition_rst_n),
    .switch_rst_n    (u_dut.switch_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_err         (cfg_err)
  );

  `include "top_axil_master.svh"

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // measure the cfg_req to time-out distance
  int  cycle_count = 0;
  int  silent_request_cycle = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cfg_req[2]) silent_request_cycle <= cycle_count;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // scratch words of each target
  function automatic logic [15:0] scratch_addr(input int target);
    return (target == 0) ? 16'h0100 : 16'((target << 12) | 16'h00FC);
  endfunction

  initial begin : main
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] shadow [5];
    int          b_cycle;
    int          r_cycle;
    int          target;
    int          start_cycle;
    bit          aborted;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top_axil_tb: seed %0d", seed);

    test_mode = 1'b0;
    bist_hold = 1'b0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    axi_idle();
    wait_clk(20);

    // ready low in reset
    $display("step 1: ready signals low in AXI reset");
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    rst_n = 1'b1;
    wait_clk(20);
    check(!axil_awready && !axil_wready && !axil_arready, "a ready is high in AXI reset");
    axi_idle();
    rst_axi_n = 1'b1;
    wait_clk(20);
    check(axil_awready && axil_wready && axil_arready, "readies high after the AXI reset");
    for (int i = 0; i < 5; i++) shadow[i] = 32'h0;

    // address and data in either order
    $display("step 2: AW before W and W before AW");
    for (int i = 0; i < 10; i++) begin
      target = i % 5;
      if (target == 3) target = 4;
      value = $urandom;
      axi_access(1'b1, scratch_addr(target), value, 4'hF, 0, 1 + (i % 4), 1'b0, 16'h0, 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
      check(!aborted && bresp == 2'b00, $sformatf("AW first: write to target %0d resp %0d", target, bresp));
      shadow[target] = value;
      axi_read(scratch_addr(target), rresp, rdata, aborted);
      check(!aborted && rresp == 2'b00 && rdata == value, $sformatf("AW first: read back %h, expected %h", rdata, value));

      value = $urandom;
      axi_access(1'b1, scratch_addr(target), value, 4'hF, 1 + (i % 4), 0, 1'b0, 16'h0, 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
      check(!aborted && bresp == 2'b00, $sformatf("W first: write to target %0d resp %0d", target, bresp));
      shadow[target] = value;
      axi_read(scratch_addr(target), rresp, rdata, aborted);
      check(!aborted && rresp == 2'b00 && rdata == value, $sformatf("W first: read back %h, expected %h", rdata, value));
    end

    // a write and a read to the same word at once: the write goes first
    $display("step 3: simultaneous write and read");
    for (int i = 0; i < 20; i++) begin
      target = (i % 2) ? 0 : 1 + (i % 4);
      if (target == 3) target = 4;
      value = $urandom;
      axi_access(1'b1, scratch_addr(target), value, 4'hF, 0, 0, 1'b1, scratch_addr(target), 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
      check(!aborted && bresp == 2'b00 && rresp == 2'b00, "simultaneous access responses");
      check(rdata == value, $sformatf("read beside a write returned %h, expected the new %h", rdata, value));
      check(b_cycle < r_cycle, $sformatf("write response at cycle %0d not before read response at %0d", b_cycle, r_cycle));
      shadow[target] = value;
    end
    value = 32'h0000_00B2;
    axi_access(1'b1, 16'h000C, value, 4'hF, 2, 2, 1'b1, 16'h000C, 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
    check(rdata == 32'h0000_0000 && r_cycle < b_cycle, $sformatf("read ahead of an incomplete write returned %h", rdata));
    axi_read(16'h000C, rresp, rdata, aborted);
    check(rresp == 2'b00 && rdata == 32'h0000_00B2, $sformatf("IRQ_ENABLE reads %h", rdata));

    // back-pressure on B and R
    $display("step 4: back-pressure on B and R");
    back_pressure = 70;
    for (int i = 0; i < 200; i++) begin
      target = $urandom_range(3);
      if (target == 3) target = 4;
      if ($urandom_range(1)) begin
        value = $urandom;
        axi_access(1'b1, scratch_addr(target), value, 4'hF, $urandom_range(3), $urandom_range(3), 1'b0, 16'h0, 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
        check(!aborted && bresp == 2'b00, "write under back-pressure");
        shadow[target] = value;
      end else begin
        axi_read(scratch_addr(target), rresp, rdata, aborted);
        check(!aborted && rresp == 2'b00 && rdata == shadow[target], $sformatf("read under back-pressure %h, expected %h", rdata, shadow[target]));
      end
    end
    back_pressure = 0;

    // response codes
    $display("step 5: DECERR, SLVERR and time-out");
    axi_read(16'h0040, rresp, rdata, aborted);
    check(rresp == 2'b11, $sformatf("unmapped top offset answers %0d", rresp));
    axi_read(16'h5000, rresp, rdata, aborted);
    check(rresp == 2'b11, $sformatf("unmapped window answers %0d", rresp));
    axi_read(16'h002C, rresp, rdata, aborted);
    check(rresp == 2'b11, $sformatf("switch error answers %0d", rresp));
    axi_read(16'h1FFC, rresp, rdata, aborted);
    check(rresp == 2'b11, $sformatf("partition error answers %0d", rresp));
    axi_write(16'h0300, 32'h1, bresp, aborted);
    check(bresp == 2'b11, $sformatf("unmapped write answers %0d", bresp));
    start_cycle = cycle_count;
    axi_read(16'h3010, rresp, rdata, aborted);
    check(rresp == 2'b10, $sformatf("silent partition answers %0d", rresp));
    check(cycle_count - silent_request_cycle >= 16, $sformatf("time-out after %0d cycles", cycle_count - silent_request_cycle));
    axi_write(16'h000C, 32'h0000_0031, bresp, aborted);
    axi_access(1'b1, 16'h000C, 32'h0000_00F3, 4'h0, 0, 0, 1'b0, 16'h0, 0, bresp, rresp, rdata, b_cycle, r_cycle, aborted);
    check(bresp == 2'b00, "write without strobes answers OKAY");
    axi_read(16'h000C, rresp, rdata, aborted);
    check(rdata == 32'h0000_0031, $sformatf("write without strobes changed IRQ_ENABLE to %h", rdata));

    // BIST hold refuses the switch and the partitions but not the top registers
    $display("step 6: accesses during BIST hold");
    bist_hold = 1'b1;
    wait_clk(4);
    axi_read(16'h0100, rresp, rdata, aborted);
    check(rresp == 2'b10, $sformatf("switch during hold answers %0d", rresp));
    axi_read(16'h20FC, rresp, rdata, aborted);
    check(rresp == 2'b10, $sformatf("partition during hold answers %0d", rresp));
    axi_read(16'h0000, rresp, rdata, aborted);
    check(rresp == 2'b00 && rdata == 32'h4F53_0100, "ID during hold");
    bist_hold = 1'b0;
    wait_clk(8);
    axi_read(16'h20FC, rresp, rdata, aborted);
    check(rresp == 2'b00 && rdata == shadow[2], $sformatf("partition after hold %h, expected %h", rdata, shadow[2]));

    $display("top_axil_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200_000 * CLK_PERIOD);
    $display("top_axil_tb: time-out");
    $display("top_axil_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
