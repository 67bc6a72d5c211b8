// Pointsman-OSC top

module pointsman_osc (
  input  logic [15:0] deg1_rx_data,
  input  logic        deg1_rx_valid,
  output logic [15:0] deg1_tx_data,
  output logic        deg1_tx_valid,
  input  logic        deg1_tx_ready,

  input  logic [15:0] deg2_rx_data,
  input  logic        deg2_rx_valid,
  output logic [15:0] deg2_tx_data,
  output logic        deg2_tx_valid,
  input  logic        deg2_tx_ready,

  input  logic [15:0] deg3_rx_data,
  input  logic        deg3_rx_valid,
  output logic [15:0] deg3_tx_data,
  output logic        deg3_tx_valid,
  input  logic        deg3_tx_ready,

  input  logic [15:0] deg4_rx_data,
  input  logic        deg4_rx_valid,
  output logic [15:0] deg4_tx_data,
  output logic        deg4_tx_valid,
  input  logic        deg4_tx_ready,

  input  logic [31:0] host_in_tdata,
  input  logic [3:0]  host_in_tkeep,
  input  logic        host_in_tlast,
  input  logic [5:0]  host_in_tdest,
  input  logic        host_in_tvalid,
  output logic        host_in_tready,

  output logic [31:0] host_out_tdata,
  output logic [3:0]  host_out_tkeep,
  output logic        host_out_tlast,
  output logic [5:0]  host_out_tid,
  output logic        host_out_tvalid,
  input  logic        host_out_tready,

  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,
  output logic        clk_axi_out,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_axi_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  // clocks and resets
  logic             clk_divided;
  logic             clk_axi;
  logic             core_rst_n;
  logic             axi_rst_n;
  logic             core_block;
  logic             axi_block;
  logic             divider_run;
  logic             axi_launch;
  logic [3:0]       partition_rst_n;
  logic [3:0]       partition_hold;
  logic             switch_rst_n;
  logic             switch_hold;
  logic             bist_rst_n;
  logic             bist_stop;
  logic             partition_ready;
  logic             switch_ready;

  // register crossing
  logic             req_toggle;
  logic             req_write;
  logic             req_strobe;
  logic [15:2]      req_addr;
  logic [31:0]      req_wdata;
  logic             rsp_toggle;
  logic [1:0]       rsp_resp;
  logic [31:0]      rsp_rdata;

  // register targets
  logic             top_req;
  logic             top_write;
  logic [2:0]       top_addr;
  logic [31:0]      top_wdata;
  logic             top_ack;
  logic [31:0]      top_rdata;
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

  // memory BIST
  logic             bist_start;
  logic             bist_clear_level;
  logic             bist_hold;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic             bist_pattern;
  logic             bist_clear;
  logic [15:0]      bist_fail_in;
  logic [3:0][2:0]  degree_bist_fail;
  logic [3:0]       switch_bist_fail;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_done_pulse;
  logic [15:0]      bist_fail;

  // cells between the partitions and the switch
  logic [3:0]       rxq_valid;
  logic [3:0]       rxq_ready;
  logic [3:0][31:0] rxq_data;
  logic [3:0][2:0]  rxq_channel;
  logic [3:0]       rxq_first;
  logic [3:0]       rxq_final;
  logic [3:0]       rxq_error;
  logic [3:0][6:0]  rxq_bytes;
  logic [3:0]       rxq_last;
  logic [3:0]       txq_valid;
  logic [3:0][31:0] txq_data;
  logic [3:0][2:0]  txq_channel;
  logic [3:0]       txq_first;
  logic [3:0]       txq_final;
  logic [3:0][6:0]  txq_bytes;
  logic [3:0]       txq_last;
  logic [3:0]       txq_release;
  logic [3:0][2:0]  txq_release_channel;
  logic [3:0][6:0]  txq_open;

  // partition misc
  logic [3:0]       degree_irq;
  logic             switch_drop;
  // the last link of each chain waits for stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0][7:0]  chain;
  /* verilator lint_on UNUSEDSIGNAL */

  // generate clk_axi
  reset_ctrl u_reset_ctrl (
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

  clock_divider u_clock_divider (
    .clk     (clk),
    .run     (divider_run),
    .clk_div (clk_divided)
  );

  clock_mux u_clock_mux (
    .clk_func  (clk_divided),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_axi)
  );

  assign clk_axi_out = clk_axi;

  // register access
  axil_slave u_axil_slave (
    .clk          (clk_axi),
    .rst_n        (axi_rst_n),
    .core_block   (core_block),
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
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_strobe   (req_strobe),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_toggle   (rsp_toggle),
    .rsp_resp     (rsp_resp),
    .rsp_rdata    (rsp_rdata)
  );

  reg_bus u_reg_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_block       (axi_block),
    .axi_launch      (axi_launch),
    .partition_ready (partition_ready),
    .switch_ready    (switch_ready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_strobe      (req_strobe),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_toggle      (rsp_toggle),
    .rsp_resp        (rsp_resp),
    .rsp_rdata       (rsp_rdata),
    .top_req         (top_req),
    .top_write       (top_write),
    .top_addr        (top_addr),
    .top_wdata       (top_wdata),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata),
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

  top_regs u_top_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_axi         (clk_axi),
    .axi_rst_n       (axi_rst_n),
    .axi_launch      (axi_launch),
    .top_req         (top_req),
    .top_write       (top_write),
    .top_addr        (top_addr),
    .top_wdata       (top_wdata),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_done_pulse (bist_done_pulse),
    .bist_fail       (bist_fail),
    .switch_drop     (switch_drop),
    .degree_irq      (degree_irq),
    .irq             (irq)
  );

  // memory BIST and TAP
  jtag_tap u_jtag_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_clear (bist_clear_level),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  assign bist_fail_in = {switch_bist_fail, degree_bist_fail[3], degree_bist_fail[2], degree_bist_fail[1], degree_bist_fail[0]};

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .start_level  (bist_start),
    .clear_level  (bist_clear_level),
    .stop         (bist_stop),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail_in (bist_fail_in),
    .busy         (bist_busy),
    .done         (bist_done),
    .done_pulse   (bist_done_pulse),
    .fail         (bist_fail)
  );

  // thread the scan chains through the partitions
  assign chain[0] = scan_in;

  // The chains are stitched after synthesis, so the RTL drives the outputs low.
  assign scan_out = 8'h00;

  // degree 1
  osc_degree u_degree1 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (chain[0]),
    .scan_out            (chain[1]),
    .rx_data             (deg1_rx_data),
    .rx_valid            (deg1_rx_valid),
    .tx_data             (deg1_tx_data),
    .tx_valid            (deg1_tx_valid),
    .tx_ready            (deg1_tx_ready),
    .rxq_valid           (rxq_valid[0]),
    .rxq_ready           (rxq_ready[0]),
    .rxq_data            (rxq_data[0]),
    .rxq_channel         (rxq_channel[0]),
    .rxq_first           (rxq_first[0]),
    .rxq_final           (rxq_final[0]),
    .rxq_error           (rxq_error[0]),
    .rxq_bytes           (rxq_bytes[0]),
    .rxq_last            (rxq_last[0]),
    .txq_valid           (txq_valid[0]),
    .txq_data            (txq_data[0]),
    .txq_channel         (txq_channel[0]),
    .txq_first           (txq_first[0]),
    .txq_final           (txq_final[0]),
    .txq_bytes           (txq_bytes[0]),
    .txq_last            (txq_last[0]),
    .txq_release         (txq_release[0]),
    .txq_release_channel (txq_release_channel[0]),
    .txq_open            (txq_open[0]),
    .cfg_req             (cfg_req[0]),
    .cfg_write           (cfg_write[0]),
    .cfg_addr            (cfg_addr[0]),
    .cfg_wdata           (cfg_wdata[0]),
    .cfg_ack             (cfg_ack[0]),
    .cfg_rdata           (cfg_rdata[0]),
    .cfg_err             (cfg_err[0]),
    .bist_hold           (partition_hold[0]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (degree_bist_fail[0]),
    .irq                 (degree_irq[0])
  );

  // degree 2
  osc_degree u_degree2 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (chain[1]),
    .scan_out            (chain[2]),
    .rx_data             (deg2_rx_data),
    .rx_valid            (deg2_rx_valid),
    .tx_data             (deg2_tx_data),
    .tx_valid            (deg2_tx_valid),
    .tx_ready            (deg2_tx_ready),
    .rxq_valid           (rxq_valid[1]),
    .rxq_ready           (rxq_ready[1]),
    .rxq_data            (rxq_data[1]),
    .rxq_channel         (rxq_channel[1]),
    .rxq_first           (rxq_first[1]),
    .rxq_final           (rxq_final[1]),
    .rxq_error           (rxq_error[1]),
    .rxq_bytes           (rxq_bytes[1]),
    .rxq_last            (rxq_last[1]),
    .txq_valid           (txq_valid[1]),
    .txq_data            (txq_data[1]),
    .txq_channel         (txq_channel[1]),
    .txq_first           (txq_first[1]),
    .txq_final           (txq_final[1]),
    .txq_bytes           (txq_bytes[1]),
    .txq_last            (txq_last[1]),
    .txq_release         (txq_release[1]),
    .txq_release_channel (txq_release_channel[1]),
    .txq_open            (txq_open[1]),
    .cfg_req             (cfg_req[1]),
    .cfg_write           (cfg_write[1]),
    .cfg_addr            (cfg_addr[1]),
    .cfg_wdata           (cfg_wdata[1]),
    .cfg_ack             (cfg_ack[1]),
    .cfg_rdata           (cfg_rdata[1]),
    .cfg_err             (cfg_err[1]),
    .bist_hold           (partition_hold[1]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (degree_bist_fail[1]),
    .irq                 (degree_irq[1])
  );

  // degree 3
  osc_degree u_degree3 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (chain[2]),
    .scan_out            (chain[3]),
    .rx_data             (deg3_rx_data),
    .rx_valid            (deg3_rx_valid),
    .tx_data             (deg3_tx_data),
    .tx_valid            (deg3_tx_valid),
    .tx_ready            (deg3_tx_ready),
    .rxq_valid           (rxq_valid[2]),
    .rxq_ready           (rxq_ready[2]),
    .rxq_data            (rxq_data[2]),
    .rxq_channel         (rxq_channel[2]),
    .rxq_first           (rxq_first[2]),
    .rxq_final           (rxq_final[2]),
    .rxq_error           (rxq_error[2]),
    .rxq_bytes           (rxq_bytes[2]),
    .rxq_last            (rxq_last[2]),
    .txq_valid           (txq_valid[2]),
    .txq_data            (txq_data[2]),
    .txq_channel         (txq_channel[2]),
    .txq_first           (txq_first[2]),
    .txq_final           (txq_final[2]),
    .txq_bytes           (txq_bytes[2]),
    .txq_last            (txq_last[2]),
    .txq_release         (txq_release[2]),
    .txq_release_channel (txq_release_channel[2]),
    .txq_open            (txq_open[2]),
    .cfg_req             (cfg_req[2]),
    .cfg_write           (cfg_write[2]),
    .cfg_addr            (cfg_addr[2]),
    .cfg_wdata           (cfg_wdata[2]),
    .cfg_ack             (cfg_ack[2]),
    .cfg_rdata           (cfg_rdata[2]),
    .cfg_err             (cfg_err[2]),
    .bist_hold           (partition_hold[2]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (degree_bist_fail[2]),
    .irq                 (degree_irq[2])
  );

  // degree 4
  osc_degree u_degree4 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (chain[3]),
    .scan_out            (chain[4]),
    .rx_data             (deg4_rx_data),
    .rx_valid            (deg4_rx_valid),
    .tx_data             (deg4_tx_data),
    .tx_valid            (deg4_tx_valid),
    .tx_ready            (deg4_tx_ready),
    .rxq_valid           (rxq_valid[3]),
    .rxq_ready           (rxq_ready[3]),
    .rxq_data            (rxq_data[3]),
    .rxq_channel         (rxq_channel[3]),
    .rxq_first           (rxq_first[3]),
    .rxq_final           (rxq_final[3]),
    .rxq_error           (rxq_error[3]),
    .rxq_bytes           (rxq_bytes[3]),
    .rxq_last            (rxq_last[3]),
    .txq_valid           (txq_valid[3]),
    .txq_data            (txq_data[3]),
    .txq_channel         (txq_channel[3]),
    .txq_first           (txq_first[3]),
    .txq_final           (txq_final[3]),
    .txq_bytes           (txq_bytes[3]),
    .txq_last            (txq_last[3]),
    .txq_release         (txq_release[3]),
    .txq_release_channel (txq_release_channel[3]),
    .txq_open            (txq_open[3]),
    .cfg_req             (cfg_req[3]),
    .cfg_write           (cfg_write[3]),
    .cfg_addr            (cfg_addr[3]),
    .cfg_wdata           (cfg_wdata[3]),
    .cfg_ack             (cfg_ack[3]),
    .cfg_rdata           (cfg_rdata[3]),
    .cfg_err             (cfg_err[3]),
    .bist_hold           (partition_hold[3]),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (degree_bist_fail[3]),
    .irq                 (degree_irq[3])
  );

  // management switch
  osc_switch u_switch (
    .clk                 (clk),
    .rst_n               (switch_rst_n),
    .bist_hold           (switch_hold),
    .test_mode           (test_mode),
    .rxq_valid           (rxq_valid),
    .rxq_data            (rxq_data),
    .rxq_channel         (rxq_channel),
    .rxq_first           (rxq_first),
    .rxq_final           (rxq_final),
    .rxq_error           (rxq_error),
    .rxq_bytes           (rxq_bytes),
    .rxq_last            (rxq_last),
    .rxq_ready           (rxq_ready),
    .txq_valid           (txq_valid),
    .txq_data            (txq_data),
    .txq_channel         (txq_channel),
    .txq_first           (txq_first),
    .txq_final           (txq_final),
    .txq_bytes           (txq_bytes),
    .txq_last            (txq_last),
    .txq_release         (txq_release),
    .txq_release_channel (txq_release_channel),
    .txq_open            (txq_open),
    .host_in_tdata       (host_in_tdata),
    .host_in_tkeep       (host_in_tkeep),
    .host_in_tlast       (host_in_tlast),
    .host_in_tdest       (host_in_tdest),
    .host_in_tvalid      (host_in_tvalid),
    .host_in_tready      (host_in_tready),
    .host_out_tdata      (host_out_tdata),
    .host_out_tkeep      (host_out_tkeep),
    .host_out_tlast      (host_out_tlast),
    .host_out_tid        (host_out_tid),
    .host_out_tvalid     (host_out_tvalid),
    .host_out_tready     (host_out_tready),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_err             (reg_err),
    .switch_drop         (switch_drop),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_pattern        (bist_pattern),
    .bist_clear          (bist_clear),
    .bist_fail           (switch_bist_fail)
  );

endmodule
