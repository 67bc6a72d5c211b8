// Clock divider and AXI reset bench

`timescale 1ps / 1ps

module top_clock_tb;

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
    .bist_hold    (1'b0),
    .degree_irq   (4'h0),
    .switch_drop  (1'b0)
  );

  top_target_model u_targets (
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

  // free-running core clock
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // measure every clk_axi_out pulse
  time last_rise = 0;
  time last_fall = 0;
  time shortest_high = 0;
  time shortest_low = 0;
  int  pulses = 0;
  bit  pulse_error = 1'b0;

  always @(posedge clk_axi_out) begin
    if (pulses > 0 && !test_mode) begin
      if (shortest_low == 0 || $time - last_fall < shortest_low) shortest_low = $time - last_fall;
      if ($time - last_fall < CLK_PERIOD) begin
        pulse_error = 1'b1;
        $display("  short low phase %0t ps at %0t", $time - last_fall, $time);
      end
    end
    last_rise = $time;
  end

  always @(negedge clk_axi_out) begin
    if (!test_mode) begin
      pulses++;
      if (shortest_high == 0 || $time - last_rise < shortest_high) shortest_high = $time - last_rise;
      if ($time - last_rise < CLK_PERIOD) begin
        pulse_error = 1'b1;
        $display("  short high phase %0t ps at %0t", $time - last_rise, $time);
      end
    end
    last_fall = $time;
  end

  // watch for core blocking during each access
  bit core_blocked_seen = 1'b0;
  bit partition_asleep_seen = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (u_dut.core_block) core_blocked_seen <= 1'b1;
    if (!u_dut.partition_ready) partition_asleep_seen <= 1'b1;
    if (!u_dut.core_rst_n) core_reset_seen <= 1'b1;
  end

  task automatic clear_watch();
    @(negedge clk);
    core_blocked_seen = u_dut.core_block;
    partition_asleep_seen = !u_dut.partition_ready;
    core_reset_seen = !u_dut.core_rst_n;
  endtask

  // keep one access of a random kind going, checking each response
  bit          traffic_on = 1'b0;
  int          accesses = 0;
  int          refused = 0;
  int          abandoned = 0;
  logic [7:0]  enable_shadow = 8'h00;
  bit          shadow_known = 1'b1;

  task automatic random_access();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] addr;
    bit          aborted;
    int          kind;
    int          d;
    int          events;

    kind = $urandom_range(4);
    d = $urandom_range(3);
    clear_watch();
    case (kind)
      0: begin
        axi_read(16'h0000, resp, data, aborted);
        if (!aborted) begin
          if (resp == 2'b10 && core_blocked_seen) refused++;
          else check(resp == 2'b00 && data == 32'h4F53_0100, $sformatf("ID read resp %0d data %h", resp, data));
        end
      end
      1: begin
        value = 32'($urandom_range(255)) & 32'h0000_00F3;
        events = core_pin_events;
        axi_write(16'h000C, value, resp, aborted);
        if (!aborted && resp == 2'b10 && core_blocked_seen) begin
          refused++;
        end else if (!aborted) begin
          check(resp == 2'b00, $sformatf("IRQ_ENABLE write resp %0d", resp));
        end
        enable_shadow = value[7:0];
        shadow_known = !aborted && resp == 2'b00 && rst_n && !core_reset_seen && !core_blocked_seen;

        // read it back
        clear_watch();
        axi_read(16'h000C, resp, data, aborted);
        if (!aborted && resp == 2'b10 && core_blocked_seen) begin
          refused++;
        end else if (!aborted) begin
          if (shadow_known && events == core_pin_events && !core_blocked_seen && !core_reset_seen) begin
            check(resp == 2'b00 && data == {24'h0, enable_shadow}, $sformatf("IRQ_ENABLE read %h, expected %h", data, enable_shadow));
          end else begin
            check(resp == 2'b00, $sformatf("IRQ_ENABLE read resp %0d", resp));
          end
        end
      end
      2: begin
        addr = 16'((d + 1) << 12) | 16'h0010;
        axi_read(addr, resp, data, aborted);
        if (!aborted) begin
          if (resp == 2'b10 && (core_blocked_seen || partition_asleep_seen)) refused++;
          else check(resp == 2'b00 && data == {4'(d + 1), 18'h0, 10'h004}, $sformatf("partition %0d read resp %0d data %h", d + 1, resp, data));
        end
      end
      3: begin
        axi_read(16'h0014, resp, data, aborted);
        if (!aborted) begin
          if (resp == 2'b10 && core_blocked_seen) refused++;
          else check(resp == 2'b00 && data == {22'h0AB5A, 10'd5}, $sformatf("switch read resp %0d data %h", resp, data));
        end
      end
      default: begin
        axi_read(16'h7000, resp, data, aborted);
        if (!aborted) begin
          if (resp == 2'b10 && core_blocked_seen) refused++;
          else check(resp == 2'b11, $sformatf("unmapped read resp %0d", resp));
        end
      end
    endcase
    if (aborted) abandoned++;
    accesses++;
  endtask

  // A pulse on rst_axi_n below its minimum length ends before the domain reset starts. The master
  // of such a pin is taken to stay in reset until the domain reset is over.
  time axi_pin_fall = 0;
  time axi_pin_length = 0;

  always @(negedge rst_axi_n) axi_pin_fall = $time;
  always @(posedge rst_axi_n) axi_pin_length = $time - axi_pin_fall;

  initial begin : traffic
    forever begin
      if (!traffic_on || !rst_axi_n) begin
        @(posedge clk);
        #1;
        if (rst_axi_n && axi_pin_length < 16 * CLK_PERIOD && $time - axi_pin_fall < 20 * CLK_PERIOD) begin
          wait_clk(16);
          #1;
        end
      end else begin
        random_access();
      end
    end
  end

  // count core reset pin events for the shadow
  int core_pin_events = 0;

  always @(negedge rst_n) begin
    core_pin_events++;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin : main
    logic [1:0]  resp;
    logic [31:0] data;
    bit          aborted;
    int          count;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top_clock_tb: seed %0d", seed);

    test_mode = 1'b0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    axi_idle();

    // power up with both resets low
    $display("step 1: both resets held, clk_axi must stay low");
    wait_clk(40);
    check(pulses == 0 && clk_axi_out == 1'b0, "clk_axi runs while both resets are held");

    // release the AXI reset alone
    $display("step 2: rst_axi_n released alone, read over AXI");
    #(1234);
    rst_axi_n = 1'b1;
    wait_clk(20);
    check(pulses >= 4, $sformatf("clk_axi started after rst_axi_n alone (%0d pulses)", pulses));
    axi_read(16'h0000, resp, data, aborted);
    check(!aborted && resp == 2'b10, $sformatf("read with the core in reset answers SLVERR (resp %0d aborted %0d)", resp, aborted));

    // release the core reset
    $display("step 3: rst_n released, ID read");
    #(777);
    rst_n = 1'b1;
    wait_clk(20);
    axi_read(16'h0000, resp, data, aborted);
    check(!aborted && resp == 2'b00 && data == 32'h4F53_0100, $sformatf("ID read after both releases (resp %0d data %h)", resp, data));

    // core reset alone keeps the AXI clock
    $display("step 4: rst_n asserted alone, clk_axi keeps running");
    rst_n = 1'b0;
    count = pulses;
    wait_clk(40);
    check(pulses >= count + 18, "clk_axi stopped during core reset alone");
    axi_read(16'h0000, resp, data, aborted);
    check(!aborted && resp == 2'b10, "read during core reset answers SLVERR");
    rst_n = 1'b1;
    wait_clk(20);

    // random resets at random phases under traffic
    $display("step 5: random resets at random clk phases with traffic");
    traffic_on = 1'b1;
    for (int i = 0; i < 120; i++) begin
      int which;
      int length;
      wait_clk($urandom_range(10, 200));
      #($urandom_range(CLK_PERIOD - 1));
      which = $urandom_range(2);
      length = $urandom_range(16, 60);
      if (i % 10 == 9) length = $urandom_range(1, 4);
      if (which != 1) rst_n = 1'b0;
      if (which != 0) rst_axi_n = 1'b0;
      if (which == 2 && $urandom_range(1)) begin
        // release the two pins at different phases
        #(length * CLK_PERIOD + $urandom_range(length * CLK_PERIOD));
        rst_axi_n = 1'b1;
        #($urandom_range(length * CLK_PERIOD));
        rst_n = 1'b1;
      end else begin
        #(length * CLK_PERIOD + $urandom_range(CLK_PERIOD - 1));
        rst_n = 1'b1;
        rst_axi_n = 1'b1;
      end
      if (i % 20 == 19) $display("  %0d reset events, %0d accesses, %0d pulses", i + 1, accesses, pulses);
    end
    wait_clk(300);
    traffic_on = 1'b0;
    wait_clk(300);
    check(!pulse_error, "every clk_axi_out pulse lasts at least one clk period");
    check(shortest_high == CLK_PERIOD, $sformatf("shortest high phase %0t ps", shortest_high));
    check(shortest_low >= CLK_PERIOD, $sformatf("shortest low phase %0t ps", shortest_low));
    check(accesses > 200, $sformatf("only %0d accesses ran", accesses));
    $display("  %0d accesses, %0d refused during core reset, %0d abandoned in AXI reset", accesses, refused, abandoned);
    $display("  shortest high %0t ps, shortest low %0t ps, %0d pulses", shortest_high, shortest_low, pulses);

    // test mode selects clk
    $display("step 6: test mode forwards clk");
    test_mode = 1'b1;
    wait_clk(2);
    count = 0;
    repeat (10) begin
      @(posedge clk);
      #1;
      if (clk_axi_out == 1'b1) count++;
    end
    check(count == 10, "clk_axi_out follows clk in test mode");

    $display("top_clock_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(400_000 * CLK_PERIOD);
    $display("top_clock_tb: time-out");
    $display("top_clock_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
