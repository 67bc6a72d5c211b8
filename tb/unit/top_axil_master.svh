// AXI4-Lite bench master

  int unsigned back_pressure = 0;

  // Wait for the next clk_axi edge and step 1 ps past it, where every register has settled.
  task automatic axi_edge(output bit reset_seen);
    if (rst_axi_n) begin
      @(posedge clk_axi_out or negedge rst_axi_n);
    end
    #1;
    reset_seen = !rst_axi_n;
  endtask

  task automatic axi_idle();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready  = 1'b0;
    axil_rready  = 1'b0;
  endtask

  // Run one write, one read or both at once, with a delay in cycles before each address and data
  // beat and random back-pressure on B and R. The cycle of each response is returned.
  task automatic axi_access(
    input  bit          do_write,
    input  logic [15:0] waddr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  int          aw_delay,
    input  int          w_delay,
    input  bit          do_read,
    input  logic [15:0] raddr,
    input  int          ar_delay,
    output logic [1:0]  bresp,
    output logic [1:0]  rresp,
    output logic [31:0] rdata,
    output int          b_cycle,
    output int          r_cycle,
    output bit          aborted
  );
    int cycle;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit reset_seen;

    cycle   = 0;
    aw_done = !do_write;
    w_done  = !do_write;
    ar_done = !do_read;
    b_done  = !do_write;
    r_done  = !do_read;
    aw_fire = 1'b0;
    w_fire  = 1'b0;
    ar_fire = 1'b0;
    b_fire  = 1'b0;
    r_fire  = 1'b0;
    aborted = 1'b0;
    b_cycle = -1;
    r_cycle = -1;
    bresp   = 2'bxx;
    rresp   = 2'bxx;
    rdata   = 'x;

    while (!(aw_done && w_done && ar_done && b_done && r_done)) begin
      // retire the transfers of the edge just passed
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (ar_fire) ar_done = 1'b1;
      if (b_fire) begin
        b_done  = 1'b1;
        b_cycle = cycle;
      end
      if (r_fire) begin
        r_done  = 1'b1;
        r_cycle = cycle;
      end

      // drive this cycle
      axil_awvalid = !aw_done && cycle >= aw_delay;
      axil_awaddr  = waddr;
      axil_wvalid  = !w_done && cycle >= w_delay;
      axil_wdata   = wdata;
      axil_wstrb   = wstrb;
      axil_arvalid = !ar_done && cycle >= ar_delay;
      axil_araddr  = raddr;
      axil_bready  = !b_done && ($urandom_range(99) >= back_pressure);
      axil_rready  = !r_done && ($urandom_range(99) >= back_pressure);

      // note the transfers at the coming edge
      aw_fire = axil_awvalid && axil_awready;
      w_fire  = axil_wvalid && axil_wready;
      ar_fire = axil_arvalid && axil_arready;
      b_fire  = axil_bvalid && axil_bready;
      r_fire  = axil_rvalid && axil_rready;
      if (b_fire) bresp = axil_bresp;
      if (r_fire) begin
        rresp = axil_rresp;
        rdata = axil_rdata;
      end

      if (aw_done && w_done && ar_done && b_done && r_done) break;

      axi_edge(reset_seen);
      cycle++;
      if (reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (cycle > 1000) begin
        aborted = 1'b1;
        $display("  access stuck: write %0d read %0d at %0t", do_write, do_read, $time);
        break;
      end
    end
    axi_idle();
  endtask

  task automatic axi_read(
    input  logic [15:0] addr,
    output logic [1:0]  resp,
    output logic [31:0] data,
    output bit          aborted
  );
    logic [1:0] bresp;
    int b_cycle;
    int r_cycle;
    axi_access(1'b0, 16'h0, 32'h0, 4'h0, 0, 0, 1'b1, addr, 0, bresp, resp, data, b_cycle, r_cycle, aborted);
  endtask

  task automatic axi_write(
    input  logic [15:0] addr,
    input  logic [31:0] data,
    output logic [1:0]  resp,
    output bit          aborted
  );
    logic [1:0]  rresp;
    logic [31:0] rdata;
    int b_cycle;
    int r_cycle;
    axi_access(1'b1, addr, data, 4'hF, 0, 0, 1'b0, 16'h0, 0, resp, rresp, rdata, b_cycle, r_cycle, aborted);
  endtask
