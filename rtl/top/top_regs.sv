// Top registers

module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_axi,
  input  logic        axi_rst_n,
  input  logic        axi_launch,

  input  logic        top_req,
  input  logic        top_write,
  input  logic [2:0]  top_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] top_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        top_ack,
  output logic [31:0] top_rdata,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_done_pulse,
  input  logic [15:0] bist_fail,
  input  logic        switch_drop,
  input  logic [3:0]  degree_irq,

  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4F53_0100;

  localparam logic [2:0] ADDR_ID         = 3'd0;
  localparam logic [2:0] ADDR_STATUS     = 3'd1;
  localparam logic [2:0] ADDR_IRQ_STATUS = 3'd2;
  localparam logic [2:0] ADDR_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] ADDR_BIST_FAIL  = 3'd4;

  logic       switch_drop_q;
  logic [3:0] degree_irq_q;
  logic [1:0] irq_status;
  logic [1:0] irq_enable_event;
  logic [3:0] irq_enable_degree;
  logic       irq_core;
  logic       write_status;
  logic       write_enable;

  // register the event inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_drop_q <= 1'b0;
      degree_irq_q  <= '0;
    end else begin
      switch_drop_q <= switch_drop;
      degree_irq_q  <= degree_irq;
    end
  end

  assign write_status = top_req & top_write & (top_addr == ADDR_IRQ_STATUS);
  assign write_enable = top_req & top_write & (top_addr == ADDR_IRQ_ENABLE);

  // clear on write one, with a hardware set in the same cycle winning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status[0] <= bist_done_pulse | (irq_status[0] & ~(write_status & top_wdata[0]));
      irq_status[1] <= switch_drop_q | (irq_status[1] & ~(write_status & top_wdata[1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_event  <= '0;
      irq_enable_degree <= '0;
    end else if (write_enable) begin
      irq_enable_event  <= top_wdata[1:0];
      irq_enable_degree <= top_wdata[7:4];
    end
  end

  // answer every request in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_ack   <= 1'b0;
      top_rdata <= '0;
    end else begin
      top_ack <= top_req;
      if (top_req) begin
        case (top_addr)
          ADDR_ID:         top_rdata <= ID_VALUE;
          ADDR_STATUS:     top_rdata <= {29'd0, |bist_fail, bist_done, bist_busy};
          ADDR_IRQ_STATUS: top_rdata <= {24'd0, degree_irq_q, 2'b00, irq_status};
          ADDR_IRQ_ENABLE: top_rdata <= {24'd0, irq_enable_degree, 2'b00, irq_enable_event};
          ADDR_BIST_FAIL:  top_rdata <= {16'd0, bist_fail};
          default:         top_rdata <= '0;
        endcase
      end
    end
  end

  // combine the interrupt sources, changing only where clk_axi falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else if (axi_launch) begin
      irq_core <= (|(irq_status & irq_enable_event)) | (|(degree_irq_q & irq_enable_degree));
    end
  end

  // The output leaves a clk_axi register. A register on clk can change one clk period before a
  // clk_axi_out edge, which leaves nothing of that period after the output delay.
  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core;
    end
  end

endmodule
