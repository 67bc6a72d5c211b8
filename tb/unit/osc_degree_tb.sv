// Partition integration testbench

module osc_degree_tb;
  import osc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [15:0] rx_data = 16'd0;
  logic        rx_valid = 1'b0;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_ready = 1'b1;
  logic        rxq_valid;
  logic        rxq_ready = 1'b1;
  logic [31:0] rxq_data;
  logic [2:0]  rxq_channel;
  logic        rxq_first;
  logic        rxq_final;
  logic        rxq_error;
  logic [6:0]  rxq_bytes;
  logic        rxq_last;
  logic        txq_valid = 1'b0;
  logic [31:0] txq_data = 32'd0;
  logic [2:0]  txq_channel = 3'd0;
  logic        txq_first = 1'b0;
  logic        txq_final = 1'b0;
  logic [6:0]  txq_bytes = 7'd0;
  logic        txq_last = 1'b0;
  logic        txq_release;
  logic [2:0]  txq_release_channel;
  logic [6:0]  txq_open;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = 10'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic        bist_hold = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic        bist_pattern = 1'b0;
  logic        bist_clear = 1'b0;
  logic [2:0]  bist_fail;
  logic        irq;

  osc_degree dut (.*);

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
    cfg_req = 1'b0;
    latency = 1;
    while (!cfg_ack && latency < 20) begin
      @(negedge clk);
      latency++;
    end
    read_data  = cfg_rdata;
    read_error = cfg_err;
  endtask

  // count releases as they come back
  int releases [8];

  always @(posedge clk) begin
    if (txq_release) releases[txq_release_channel]++;
  end

  initial begin
    int waited;
    $display("osc_degree_tb");
    repeat (16) @(posedge clk);
    rst_n = 1'b1;

    $display("reset release");
    waited = 0;
    while (!tx_valid && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    check("tx_valid rises a few cycles after reset", tx_valid && waited <= 8);
    check("the first word is A1", tx_data == 16'hF6F6);
    check("channels 0 and 1 open", txq_open == 7'b0000011);
    check("scan outputs tied low", scan_out == 8'd0);

    $display("register bus");
    access(1'b0, 10'h000, 32'd0);
    check("DEG_ID through the ports", read_data == {16'd0, 8'(CHANNELS), 8'(PAYLOAD_CHANNELS)} && !read_error);
    check("acknowledge 2 to 8 cycles after the request", latency >= 2 && latency <= 8);
    access(1'b0, 10'h3FF, 32'd0);
    check("unmapped address answers cfg_err", read_error);

    $display("calendar commit and a cell on channel 2");
    for (int k = 0; k < 64; k++) access(1'b1, 10'h080 + 10'(k), 32'd2);
    access(1'b1, 10'h005, 32'h2);
    waited = 0;
    do begin
      repeat (500) @(posedge clk);
      waited += 500;
      access(1'b0, 10'h005, 32'd0);
    end while (read_data[1] && waited < 40000);
    repeat (4) @(posedge clk);
    check("commit taken at the frame start", !read_data[1]);
    check("channel 2 opens", txq_open == 7'b0000111);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      txq_valid   = 1'b1;
      txq_data    = 32'hA5A5_0000 + 32'(b);
      txq_channel = 3'd2;
      txq_first   = 1'b1;
      txq_final   = 1'b1;
      txq_bytes   = 7'd16;
      txq_last    = (b == 3);
    end
    @(negedge clk);
    txq_valid = 1'b0;
    repeat (200) @(posedge clk);
    check("the cell's credit comes back", releases[2] == 1);
    access(1'b0, 10'h028 + 10'd2, 32'd0);
    check("TX_FRAMES[2] counts the frame", read_data == 32'd1);

    $display("BIST hold");
    access(1'b1, 10'h004, 32'hFF);
    @(negedge clk);
    bist_hold = 1'b1;
    repeat (4) @(negedge clk);
    check("tx_valid low under BIST hold", !tx_valid);
    check("txq_release and irq low under BIST hold", !txq_release && !irq);
    @(negedge clk);
    bist_hold = 1'b0;
    repeat (6) @(negedge clk);
    check("tx_valid returns after BIST hold", tx_valid && tx_data == 16'hF6F6);
    access(1'b0, 10'h080, 32'd0);
    check("TX_CAL returns to its reset value", read_data == 32'd0);
    access(1'b0, 10'h004, 32'd0);
    check("IRQ_ENABLE returns to its reset value", read_data == 32'd0);
    check("bist_fail clear", bist_fail == 3'd0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
