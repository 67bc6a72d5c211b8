// Register path harness

module top_harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_axi_n,
  input  logic             test_mode,

  input  logic [15:0]      axil_awaddr,
  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  output logic [1:0]       axil_bresp,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  input  logic [15:0]      axil_araddr,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic             irq,
  output logic             clk_axi_out,

  output logic             reg_req,
  output logic             reg_write,
  output logic [9:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_err,
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_err,

  input  logic             bist_hold,
  input  logic [3:0]       degree_irq,
  input  logic             switch_drop
);

  logic        clk_divided;
  logic        clk_axi;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        core_block;
  logic        axi_block;
  logic        divider_run;
  logic        axi_launch;
  logic [3:0]  partition_rst_n;
  logic [3:0]  partition_hold;
  logic        switch_rst_n;
  logic        partition_ready;
  logic        switch_ready;
  logic        req_toggle;
  logic        req_write;
  logic        req_strobe;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_toggle;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;
  logic        top_req;
  logic        top_write;
  logic [2:0]  top_addr;
  logic [31:0] top_wdata;
  logic        top_ack;
  logic [31:0] top_rdata;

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
    .switch_hold     (),
    .bist_rst_n      (),
    .bist_stop       (),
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
    .bist_busy       (1'b0),
    .bist_done       (1'b1),
    .bist_done_pulse (1'b0),
    .bist_fail       (16'h0000),
    .switch_drop     (switch_drop),
    .degree_irq      (degree_irq),
    .irq             (irq)
  );

endmodule
