// Partition register testbench

module degree_regs_tb;
  import osc_pkg::*;

  localparam int LAST_CHANNEL = CHANNELS - 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = 10'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_err;
  logic         irq;
  logic         in_frame = 1'b0;
  logic [3:0]   bit_offset = 4'd0;
  logic         lof_event = 1'b0;
  logic         lock_event = 1'b0;
  logic         b1_error = 1'b0;
  logic         b2_valid = 1'b0;
  logic [5:0]   b2_error_bytes = 6'd0;
  logic         rx_mark = 1'b0;
  logic [6:0]   rx_frame_good = 7'd0;
  logic [6:0][1:0] rx_frame_bad = '0;
  logic [6:0]   rx_frame_drop = 7'd0;
  logic         rx_cal_swap = 1'b0;
  logic [191:0] rx_cal_active;
  logic         tx_cal_swap = 1'b0;
  logic [191:0] tx_cal_active;
  logic         mark_request;
  logic         mark_sent = 1'b0;
  logic [6:0]   tx_frame_sent = 7'd0;
  logic [6:0]   tx_frame_flushed = 7'd0;
  logic [47:0]  rx_mark_time = 48'd0;
  logic [47:0]  tx_mark_time = 48'd0;

  degree_regs dut (.*);

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s", name);
    end
  endtask

  // One register access; returns the data, the error flag and the cycles to the acknowledge
  int          latency;
  logic [31:0] read_data;
  logic        read_error;

  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req   = 1'b0;
    cfg_wdata = 32'hDEAD_BEEF;
    latency = 1;
    while (!cfg_ack && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    read_data  = cfg_rdata;
    read_error = cfg_err;
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    access(1'b1, addr, data);
  endtask

  task automatic read_reg(input logic [9:0] addr);
    access(1'b0, addr, 32'd0);
  endtask

  // Pulse one event input for a cycle
  task automatic pulse_good(input int c, input int times);
    repeat (times) begin
      @(negedge clk);
      rx_frame_good[c] = 1'b1;
      @(negedge clk);
      rx_frame_good[c] = 1'b0;
    end
  endtask

  initial begin
    int errors;
    logic [191:0] pattern;
    $display("degree_regs_tb");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("identity and timing");
    read_reg(10'h000);
    check("DEG_ID holds the channel counts", read_data == {16'd0, 8'(CHANNELS), 8'(PAYLOAD_CHANNELS)} && !read_error);
    check("acknowledge 2 to 8 cycles after the request", latency >= 2 && latency <= 8);
    errors = 0;
    begin
      logic [9:0] unmapped [8] = '{10'h00D, 10'h00F, 10'h017, 10'h037, 10'h038, 10'h03F, 10'h0C0, 10'h3FF};
      foreach (unmapped[i]) begin
        read_reg(unmapped[i]);
        if (!read_error) errors++;
        write_reg(unmapped[i], 32'd1);
        if (!read_error) errors++;
      end
    end
    check("unmapped reads and writes answer cfg_err", errors == 0);

    $display("counters");
    pulse_good(LAST_CHANNEL, 5);
    read_reg(10'h010 + 10'(LAST_CHANNEL));
    check($sformatf("RX_FRAMES[%0d] counts five frames", LAST_CHANNEL), read_data == 32'd5);
    write_reg(10'h010 + 10'(LAST_CHANNEL), 32'h1234);
    read_reg(10'h010 + 10'(LAST_CHANNEL));
    check("a write clears the counter", read_data == 32'd0);
    fork
      write_reg(10'h010 + 10'(LAST_CHANNEL), 32'd0);
      begin
        @(negedge clk);
        @(negedge clk);
        rx_frame_good[LAST_CHANNEL] = 1'b1;
        @(negedge clk);
        rx_frame_good[LAST_CHANNEL] = 1'b0;
      end
    join
    read_reg(10'h010 + 10'(LAST_CHANNEL));
    check("an event in the clearing cycle leaves 1", read_data == 32'd1);
    @(negedge clk);
    dut.channel_count[0][LAST_CHANNEL] = 32'hFFFF_FFFE;
    pulse_good(LAST_CHANNEL, 3);
    read_reg(10'h010 + 10'(LAST_CHANNEL));
    check("counters saturate", read_data == 32'hFFFF_FFFF);
    @(negedge clk);
    b2_valid = 1'b1;
    b2_error_bytes = 6'd47;
    @(negedge clk);
    b2_error_bytes = 6'd3;
    @(negedge clk);
    b2_valid = 1'b0;
    read_reg(10'h007);
    check("B2_ERRORS adds the byte count", read_data == 32'd50);
    @(negedge clk);
    tx_frame_flushed[LAST_CHANNEL] = 1'b1;
    tx_frame_sent[2] = 1'b1;
    rx_frame_drop[0] = 1'b1;
    @(negedge clk);
    tx_frame_flushed[LAST_CHANNEL] = 1'b0;
    tx_frame_sent[2] = 1'b0;
    rx_frame_drop[0] = 1'b0;
    read_reg(10'h030 + 10'(LAST_CHANNEL));
    check($sformatf("TX_FLUSHED[%0d]", LAST_CHANNEL), read_data == 32'd1);
    read_reg(10'h028 + 10'd2);
    check("TX_FRAMES[2]", read_data == 32'd1);
    read_reg(10'h020 + 10'd0);
    check("RX_DROPS[0]", read_data == 32'd1);
    @(negedge clk);
    rx_frame_bad[2] = 2'd2;
    @(negedge clk);
    rx_frame_bad[2] = 2'd1;
    @(negedge clk);
    rx_frame_bad[2] = 2'd0;
    read_reg(10'h018 + 10'd2);
    check("RX_BAD[2] adds two bad frames of one cycle", read_data == 32'd3);
    read_reg(10'h010 + 10'd6);
    check("channel 6 reads 0", read_data == 32'd0 && !read_error);

    $display("interrupts");
    write_reg(10'h003, 32'hFF);
    write_reg(10'h004, 32'h01);
    @(negedge clk);
    lof_event = 1'b1;
    @(negedge clk);
    lof_event = 1'b0;
    repeat (2) @(negedge clk);
    check("irq follows an enabled status bit", irq == 1'b1);
    read_reg(10'h003);
    check("IRQ_STATUS shows lof", read_data[7:0] == 8'h01);
    fork
      write_reg(10'h003, 32'h01);
      begin
        @(negedge clk);
        @(negedge clk);
        lof_event = 1'b1;
        @(negedge clk);
        lof_event = 1'b0;
      end
    join
    read_reg(10'h003);
    check("a set in the clearing cycle wins", read_data[0] == 1'b1);
    write_reg(10'h003, 32'h81);
    read_reg(10'h003);
    repeat (2) @(negedge clk);
    check("write 1 clears and irq falls", read_data[7:0] == 8'h00 && irq == 1'b0);
    write_reg(10'h004, 32'hFF);
    @(negedge clk);
    mark_sent = 1'b1;
    @(negedge clk);
    mark_sent = 1'b0;
    repeat (2) @(negedge clk);
    check("irq is high with a status bit enabled", irq == 1'b1);
    rst_n = 1'b0;
    @(negedge clk);
    check("irq is low in reset", irq == 1'b0);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check("irq stays low after the reset", irq == 1'b0);
    read_reg(10'h004);
    check("IRQ_ENABLE returns to 0", read_data == 32'd0);
    read_reg(10'h003);
    check("IRQ_STATUS returns to 0", read_data == 32'd0);

    $display("calendars");
    pattern = '0;
    for (int k = 0; k < 64; k++) begin
      pattern[3 * k +: 3] = 3'((k * 5 + 2) % 8);
      write_reg(10'h080 + 10'(k), 32'((k * 5 + 2) % 8));
    end
    read_reg(10'h080 + 10'd7);
    check("TX_CAL reads the pending entry", read_data == 32'((7 * 5 + 2) % 8));
    check("active calendar unchanged before a commit", tx_cal_active == '0);
    write_reg(10'h005, 32'h2);
    read_reg(10'h005);
    check("tx_commit reads 1 until the frame start", read_data == 32'h2);
    repeat (5) @(negedge clk);
    check("active calendar waits for the frame start", tx_cal_active == '0);
    @(negedge clk);
    tx_cal_swap = 1'b1;
    @(negedge clk);
    tx_cal_swap = 1'b0;
    check("active calendar copied at the frame start", tx_cal_active == pattern);
    read_reg(10'h005);
    check("tx_commit clears at the frame start", read_data == 32'h0);
    check("receive calendar untouched", rx_cal_active == '0);
    write_reg(10'h040 + 10'd63, 32'h5);
    write_reg(10'h005, 32'h1);
    @(negedge clk);
    rx_cal_swap = 1'b1;
    @(negedge clk);
    rx_cal_swap = 1'b0;
    check("receive calendar commit", rx_cal_active[191:189] == 3'd5);

    $display("frame mark and stamps");
    write_reg(10'h001, 32'h1);
    check("MARK_REQ drives mark_request", mark_request == 1'b1);
    read_reg(10'h001);
    check("MARK_REQ reads 1 until sent", read_data == 32'h1);
    @(negedge clk);
    mark_sent = 1'b1;
    @(negedge clk);
    mark_sent = 1'b0;
    read_reg(10'h001);
    check("mark_sent clears MARK_REQ", read_data == 32'h0 && mark_request == 1'b0);
    rx_mark_time = 48'h1234_5678_9ABC;
    tx_mark_time = 48'hFEDC_BA98_7654;
    read_reg(10'h009);
    check("RX_MARK_LO", read_data == 32'h5678_9ABC);
    rx_mark_time = 48'h0000_0000_0001;
    read_reg(10'h00A);
    check("RX_MARK_HI matches the low read", read_data == 32'h1234);
    read_reg(10'h00B);
    check("TX_MARK_LO", read_data == 32'hBA98_7654);
    read_reg(10'h00C);
    check("TX_MARK_HI", read_data == 32'hFEDC);
    in_frame = 1'b1;
    bit_offset = 4'd11;
    read_reg(10'h002);
    check("RX_STATUS", read_data == 32'hB1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
