// Reset sequence on one top instance

`timescale 1ns/1ps

module reset_x_harness #(
  parameter string NAME      = "together",
  parameter bit    AXI_FIRST = 1'b0
) (
  input  logic clk,
  input  logic tck,
  output int   passed,
  output int   failed,
  output logic finished
);

  localparam int CORE_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES  = 2;
  localparam int SETTLE_CYCLES     = 100;
  localparam int ANSWER_CYCLES     = 1000;
  localparam int REPORTED_UNKNOWNS = 5;

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam logic [31:0] ID_VALUE     = 32'h4F53_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h005C_0001;

  logic [3:0][15:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0][15:0] tx_data;
  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;

  logic [31:0] host_in_tdata;
  logic [3:0]  host_in_tkeep;
  logic        host_in_tlast;
  logic [5:0]  host_in_tdest;
  logic        host_in_tvalid;
  logic        host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast;
  logic [5:0]  host_out_tid;
  logic        host_out_tvalid;
  logic        host_out_tready;

  logic [15:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [15:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
  logic        irq;
  logic        clk_axi_out;

  logic        rst_n;
  logic        rst_axi_n;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        tms;
  logic        tdi;
  logic        tdo;

  // checker state
  logic        armed;
  string       step;
  int          unknowns;
  int          problems;
  logic [1:0]  read_resp;
  logic [31:0] read_data;
  bit          read_answered;

  pointsman_osc u_dut (
    .deg1_rx_data    (rx_data[0]),
    .deg1_rx_valid   (rx_valid[0]),
    .deg1_tx_data    (tx_data[0]),
    .deg1_tx_valid   (tx_valid[0]),
    .deg1_tx_ready   (tx_ready[0]),
    .deg2_rx_data    (rx_data[1]),
    .deg2_rx_valid   (rx_valid[1]),
    .deg2_tx_data    (tx_data[1]),
    .deg2_tx_valid   (tx_valid[1]),
    .deg2_tx_ready   (tx_ready[1]),
    .deg3_rx_data    (rx_data[2]),
    .deg3_rx_valid   (rx_valid[2]),
    .deg3_tx_data    (tx_data[2]),
    .deg3_tx_valid   (tx_valid[2]),
    .deg3_tx_ready   (tx_ready[2]),
    .deg4_rx_data    (rx_data[3]),
    .deg4_rx_valid   (rx_valid[3]),
    .deg4_tx_data    (tx_data[3]),
    .deg4_tx_valid   (tx_valid[3]),
    .deg4_tx_ready   (tx_ready[3]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tdest   (host_in_tdest),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tid    (host_out_tid),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .irq             (irq),
    .clk_axi_out     (clk_axi_out),
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo)
  );

  // Report an unknown control output, or a data output that is unknown while its valid is high
  function automatic void expect_known(input string port, input logic [31:0] value, input int width);
    string bits;
    bit    known;
    bits = "";
    known = 1'b1;
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        known = 1'b0;
      end
    end
    if (!known) begin
      unknowns++;
      if (unknowns <= REPORTED_UNKNOWNS) begin
        $display("reset_x: %s: %s is %s at %0t in step '%s'", NAME, port, bits, $time, step);
      end
    end
  endfunction

  // sample the outputs between clk edges, once the first reset has been released
  always @(negedge clk) begin
    if (armed) begin
      for (int d = 0; d < 4; d++) begin
        expect_known($sformatf("deg%0d_tx_valid", d + 1), 32'(tx_valid[d]), 1);
        if (tx_valid[d] === 1'b1) begin
          expect_known($sformatf("deg%0d_tx_data", d + 1), 32'(tx_data[d]), 16);
        end
      end
      expect_known("host_in_tready", 32'(host_in_tready), 1);
      expect_known("host_out_tvalid", 32'(host_out_tvalid), 1);
      expect_known("host_out_tlast", 32'(host_out_tlast), 1);
      if (host_out_tvalid === 1'b1) begin
        expect_known("host_out_tdata", host_out_tdata, 32);
        expect_known("host_out_tkeep", 32'(host_out_tkeep), 4);
        expect_known("host_out_tid", 32'(host_out_tid), 6);
      end
      expect_known("axil_awready", 32'(axil_awready), 1);
      expect_known("axil_wready", 32'(axil_wready), 1);
      expect_known("axil_arready", 32'(axil_arready), 1);
      expect_known("axil_bvalid", 32'(axil_bvalid), 1);
      if (axil_bvalid === 1'b1) begin
        expect_known("axil_bresp", 32'(axil_bresp), 2);
      end
      expect_known("axil_rvalid", 32'(axil_rvalid), 1);
      if (axil_rvalid === 1'b1) begin
        expect_known("axil_rresp", 32'(axil_rresp), 2);
        expect_known("axil_rdata", axil_rdata, 32);
      end
      expect_known("irq", 32'(irq), 1);
      expect_known("clk_axi_out", 32'(clk_axi_out), 1);
      expect_known("tdo", 32'(tdo), 1);
    end
  end

  // Read one register over AXI4-Lite. The channels are driven and sampled on the falling edge
  // of clk_axi_out, and the free-running clk times out an access that never answers.
  task automatic axi_read(input logic [15:0] address, output logic [1:0] resp, output logic [31:0] data,
                          output bit answered);
    read_answered = 1'b0;
    read_resp = 2'bxx;
    read_data = 'x;
    fork
      begin
        @(negedge clk_axi_out);
        axil_araddr  = address;
        axil_arvalid = 1'b1;
        #1;
        while (axil_arready !== 1'b1) begin
          @(negedge clk_axi_out);
        end
        @(negedge clk_axi_out);
        axil_arvalid = 1'b0;
        while (axil_rvalid !== 1'b1) begin
          @(negedge clk_axi_out);
        end
        read_resp = axil_rresp;
        read_data = axil_rdata;
        read_answered = 1'b1;
        @(negedge clk_axi_out);
      end
      begin
        repeat (ANSWER_CYCLES) @(posedge clk);
      end
    join_any
    disable fork;
    axil_arvalid = 1'b0;
    resp = read_resp;
    data = read_data;
    answered = read_answered;
  endtask

  // one TAP cycle: drive on the falling edge of tck, sample tdo on the rising edge
  task automatic tap_cycle(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
  endtask

  // Shift IDCODE out from Run-Test/Idle, which the TAP reaches from Test-Logic-Reset
  task automatic tap_read_idcode(output logic [31:0] idcode);
    logic bit_out;
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 31, 1'b0, bit_out);
      idcode[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  // open and close one step of the sequence
  task automatic begin_step(input string name);
    step = name;
    unknowns = 0;
    problems = 0;
    $display("reset_x: %s: %s", NAME, name);
  endtask

  task automatic end_step();
    if (unknowns == 0 && problems == 0) begin
      passed++;
      $display("reset_x: %s: passed: %s", NAME, step);
    end else begin
      failed++;
      $display("reset_x: %s: FAILED: %s (%0d unknown outputs, %0d other faults)", NAME, step, unknowns,
               problems);
    end
  endtask

  task automatic problem(input string message);
    problems++;
    $display("reset_x: %s: %s", NAME, message);
  endtask

  // read a register and check its response and, for OKAY, its value
  task automatic check_read(input logic [15:0] address, input logic [1:0] want_resp, input logic [31:0] want_data,
                            input bit any_data);
    logic [1:0]  resp;
    logic [31:0] data;
    bit          answered;
    axi_read(address, resp, data, answered);
    if (!answered) begin
      problem($sformatf("read of 0x%04h had no answer in %0d clk cycles", address, ANSWER_CYCLES));
    end else if (resp !== want_resp || (!any_data && data !== want_data)) begin
      problem($sformatf("read of 0x%04h gave %b 0x%08h, expected %b 0x%08h", address, resp, data, want_resp,
                        want_data));
    end else begin
      $display("reset_x: %s: read 0x%04h: response %b data 0x%08h", NAME, address, resp, data);
    end
  endtask

  task automatic check_idcode();
    logic [31:0] idcode;
    tap_read_idcode(idcode);
    if (idcode !== IDCODE_VALUE) begin
      problem($sformatf("IDCODE read 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE));
    end else begin
      $display("reset_x: %s: IDCODE 0x%08h", NAME, idcode);
    end
  endtask

  // pulse one reset pin for its minimum length, with the clocks running
  task automatic pulse_core_reset(ref logic pin);
    @(negedge clk);
    pin = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    pin = 1'b1;
  endtask

  initial begin
    passed   = 0;
    failed   = 0;
    finished = 1'b0;
    armed    = 1'b0;
    step     = "power-up";

    // every input known, the state unknown, every reset asserted
    rx_data         = '0;
    rx_valid        = '0;
    tx_ready        = '1;
    host_in_tdata   = '0;
    host_in_tkeep   = '0;
    host_in_tlast   = 1'b0;
    host_in_tdest   = '0;
    host_in_tvalid  = 1'b0;
    host_out_tready = 1'b1;
    axil_awaddr     = '0;
    axil_awvalid    = 1'b0;
    axil_wdata      = '0;
    axil_wstrb      = '0;
    axil_wvalid     = 1'b0;
    axil_bready     = 1'b1;
    axil_araddr     = '0;
    axil_arvalid    = 1'b0;
    axil_rready     = 1'b1;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    tms             = 1'b1;
    tdi             = 1'b0;
    rst_n           = 1'b0;
    rst_axi_n       = 1'b0;
    trst_n          = 1'b0;

    // hold each reset for exactly its minimum from time zero
    fork
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
      end
    join

    if (!AXI_FIRST) begin
      begin_step("rst_n, rst_axi_n and trst_n released together after their minimum from X");
      rst_n     = 1'b1;
      rst_axi_n = 1'b1;
      armed     = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);
      check_read(16'h0000, RESP_OKAY, ID_VALUE, 1'b0);
      check_read(16'h0004, RESP_OKAY, '0, 1'b0);
      check_read(16'h0010, RESP_OKAY, '0, 1'b0);
      check_read(16'h1000, RESP_OKAY, '0, 1'b1);
      check_idcode();
      end_step();

      begin_step("rst_n alone for its minimum");
      pulse_core_reset(rst_n);
      repeat (SETTLE_CYCLES) @(posedge clk);
      check_read(16'h0000, RESP_OKAY, ID_VALUE, 1'b0);
      check_read(16'h4000, RESP_OKAY, '0, 1'b1);
      end_step();

      begin_step("rst_axi_n alone for its minimum");
      pulse_core_reset(rst_axi_n);
      repeat (SETTLE_CYCLES) @(posedge clk);
      check_read(16'h0000, RESP_OKAY, ID_VALUE, 1'b0);
      end_step();

      begin_step("trst_n alone for its minimum");
      @(negedge tck);
      trst_n = 1'b0;
      repeat (TAP_RESET_CYCLES) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      check_idcode();
      check_read(16'h0000, RESP_OKAY, ID_VALUE, 1'b0);
      end_step();
    end else begin
      // The AXI domain leaves reset alone, so its clock must start from the free-running clk
      // while the core stays in reset, and a register access must end with SLVERR.
      begin_step("rst_axi_n released alone after its minimum from X, rst_n held");
      rst_axi_n = 1'b1;
      armed     = 1'b1;
      check_read(16'h0000, RESP_SLVERR, '0, 1'b0);
      check_read(16'h1000, RESP_SLVERR, '0, 1'b0);
      repeat (SETTLE_CYCLES) @(posedge clk);
      check_read(16'h0000, RESP_SLVERR, '0, 1'b0);
      end_step();

      begin_step("rst_n released later");
      @(negedge clk);
      rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);
      check_read(16'h0000, RESP_OKAY, ID_VALUE, 1'b0);
      check_read(16'h0004, RESP_OKAY, '0, 1'b0);
      check_read(16'h2000, RESP_OKAY, '0, 1'b1);
      check_idcode();
      end_step();
    end

    finished = 1'b1;
  end

endmodule
