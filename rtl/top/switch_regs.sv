// Switch registers

module switch_regs (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [9:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_err,

  output logic [28:0][7:0]   queue_limit,
  input  logic [28:0][7:0]   queue_count,
  input  logic [7:0]         free_cells,
  output logic [27:0]        fwd_enable,
  output logic [27:0][2:0]   fwd_port,
  output logic [27:0][2:0]   fwd_channel,

  input  logic               drop_no_route,
  input  logic               drop_no_cells,
  input  logic               drop_queue_limit,
  input  logic               drop_bad,
  input  logic [3:0]         drop_closed,
  input  logic               host_in_frame,
  input  logic               host_out_frame,
  output logic               switch_drop
);

  // word addresses
  localparam logic [9:0] FREE_CELLS         = 10'h005;
  localparam logic [9:0] DROP_NO_ROUTE      = 10'h006;
  localparam logic [9:0] DROP_NO_CELLS      = 10'h007;
  localparam logic [9:0] DROP_QUEUE_LIMIT   = 10'h008;
  localparam logic [9:0] DROP_BAD           = 10'h009;
  localparam logic [9:0] DROP_EGRESS_CLOSED = 10'h00A;
  localparam logic [9:0] HOST_IN_FRAMES     = 10'h00C;
  localparam logic [9:0] HOST_OUT_FRAMES    = 10'h00D;
  localparam logic [9:0] QUEUE_LIMIT        = 10'h040;
  localparam logic [9:0] QUEUE_COUNT        = 10'h060;
  localparam logic [9:0] FWD                = 10'h080;

  logic              access;
  logic              write;
  logic [9:0]        address;
  logic [11:0]       wdata;
  logic [6:0][31:0]  counter;
  logic [6:0][2:0]   increment;
  logic [6:0]        clear;
  logic [31:0]       read_value;
  logic              unmapped;
  logic [4:0]        index;

  // hold the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access  <= 1'b0;
      write   <= 1'b0;
      address <= 10'd0;
      wdata   <= 12'd0;
    end else begin
      access <= reg_req;
      if (reg_req) begin
        write   <= reg_write;
        address <= reg_addr;
        wdata   <= {reg_wdata[15], reg_wdata[10:8], reg_wdata[7:0]};
      end
    end
  end

  assign index = address[4:0];

  // decode and read
  always_comb begin
    read_value = 32'd0;
    unmapped   = 1'b0;
    case (address)
      FREE_CELLS:         read_value = {24'd0, free_cells};
      DROP_NO_ROUTE:      read_value = counter[0];
      DROP_NO_CELLS:      read_value = counter[1];
      DROP_QUEUE_LIMIT:   read_value = counter[2];
      DROP_BAD:           read_value = counter[3];
      DROP_EGRESS_CLOSED: read_value = counter[4];
      HOST_IN_FRAMES:     read_value = counter[5];
      HOST_OUT_FRAMES:    read_value = counter[6];
      default: begin
        if (address[9:5] == QUEUE_LIMIT[9:5] && index < 5'd29) begin
          read_value = {24'd0, queue_limit[index]};
        end else if (address[9:5] == QUEUE_COUNT[9:5] && index < 5'd29) begin
          read_value = {24'd0, queue_count[index]};
        end else if (address[9:5] == FWD[9:5] && index < 5'd28) begin
          read_value = {16'd0, fwd_enable[index], 4'd0, fwd_port[index], 5'd0, fwd_channel[index]};
        end else begin
          unmapped = 1'b1;
        end
      end
    endcase
  end

  // answer one cycle after the request is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else begin
      reg_ack   <= access;
      reg_err   <= access && unmapped;
      reg_rdata <= (access && !write) ? read_value : 32'd0;
    end
  end

  // write limits and forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 29; q++) begin
        if (q == 28) begin
          queue_limit[q] <= 8'd64;
        end else if (q % 7 < 2) begin
          queue_limit[q] <= 8'd8;
        end else begin
          queue_limit[q] <= 8'd32;
        end
      end
      fwd_enable  <= '0;
      fwd_port    <= '0;
      fwd_channel <= '0;
    end else if (access && write) begin
      if (address[9:5] == QUEUE_LIMIT[9:5] && index < 5'd29) begin
        queue_limit[index] <= wdata[7:0];
      end
      if (address[9:5] == FWD[9:5] && index < 5'd28) begin
        fwd_enable[index]  <= wdata[11];
        fwd_port[index]    <= wdata[10:8];
        fwd_channel[index] <= wdata[2:0];
      end
    end
  end

  // count events
  assign increment[0] = 3'(drop_no_route);
  assign increment[1] = 3'(drop_no_cells);
  assign increment[2] = 3'(drop_queue_limit);
  assign increment[3] = 3'(drop_bad);
  assign increment[4] = 3'(drop_closed[0]) + 3'(drop_closed[1]) + 3'(drop_closed[2]) + 3'(drop_closed[3]);
  assign increment[5] = 3'(host_in_frame);
  assign increment[6] = 3'(host_out_frame);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      clear[k] = access && write && address == DROP_NO_ROUTE + 10'(k) + ((k >= 5) ? 10'd1 : 10'd0);
    end
  end

  // A clear and an increment in the same cycle leave the increment.
  logic [32:0] counter_sum [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      counter_sum[k] = (clear[k] ? 33'd0 : {1'b0, counter[k]}) + 33'(increment[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        counter[k] <= counter_sum[k][32] ? 32'hFFFF_FFFF : counter_sum[k][31:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_drop <= 1'b0;
    end else begin
      switch_drop <= drop_no_route || drop_no_cells || drop_queue_limit || drop_bad || |drop_closed;
    end
  end

endmodule
