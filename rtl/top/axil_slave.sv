// AXI4-Lite slave

module axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_block,

  // byte lanes within a word are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic        req_strobe,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_toggle,
  input  logic [1:0]  rsp_resp,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strobe;
  logic        ar_full;
  logic [15:2] ar_addr;
  logic        busy;
  logic        busy_write;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        idle;
  logic        start_write;
  logic        start_read;
  logic        answered;
  logic        refuse_write;
  logic        refuse_read;
  logic        finish_write;
  logic        finish_read;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  // accept each channel into its own holding register
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take  = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;

  // start one access at a time, a complete write ahead of a read
  assign idle        = ~busy & ~axil_bvalid & ~axil_rvalid;
  assign start_write = idle & aw_full & w_full;
  assign start_read  = idle & ar_full & ~start_write;

  // finish on a matching response, or at once while the core is blocked
  assign answered     = busy & (core_block | (rsp_toggle == req_toggle));
  assign refuse_write = start_write & core_block;
  assign refuse_read  = start_read & core_block;
  assign finish_write = (answered & busy_write) | refuse_write;
  assign finish_read  = (answered & ~busy_write) | refuse_read;

  assign aw_full_next = (aw_full & ~start_write) | aw_take;
  assign w_full_next  = (w_full & ~start_write) | w_take;
  assign ar_full_next = (ar_full & ~start_read) | ar_take;

  // hold the address and data beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full      <= 1'b0;
      w_full       <= 1'b0;
      ar_full      <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      aw_full      <= aw_full_next;
      w_full       <= w_full_next;
      ar_full      <= ar_full_next;
      axil_awready <= ~aw_full_next;
      axil_wready  <= ~w_full_next;
      axil_arready <= ~ar_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= axil_awaddr[15:2];
    end
    if (w_take) begin
      w_data   <= axil_wdata;
      w_strobe <= |axil_wstrb;
    end
    if (ar_take) begin
      ar_addr <= axil_araddr[15:2];
    end
  end

  // send the request across by toggling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      busy       <= 1'b0;
      busy_write <= 1'b0;
    end else begin
      if (core_block) begin
        req_toggle <= 1'b0;
      end else if (start_write || start_read) begin
        req_toggle <= ~req_toggle;
      end

      if ((start_write || start_read) && !core_block) begin
        busy       <= 1'b1;
        busy_write <= start_write;
      end else if (answered) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      req_write  <= 1'b1;
      req_strobe <= w_strobe;
      req_addr   <= aw_addr;
      req_wdata  <= w_data;
    end else if (start_read) begin
      req_write  <= 1'b0;
      req_strobe <= 1'b0;
      req_addr   <= ar_addr;
    end
  end

  // return the write response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp  <= 2'b00;
    end else if (finish_write) begin
      axil_bvalid <= 1'b1;
      axil_bresp  <= core_block ? RESP_SLVERR : rsp_resp;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // return the read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rresp  <= 2'b00;
      axil_rdata  <= '0;
    end else if (finish_read) begin
      axil_rvalid <= 1'b1;
      axil_rresp  <= core_block ? RESP_SLVERR : rsp_resp;
      axil_rdata  <= core_block ? 32'h0000_0000 : rsp_rdata;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

endmodule
