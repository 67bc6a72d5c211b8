// Register targets for the unit benches

module top_target_model #(
  parameter int SILENT_PARTITION = -1
) (
  input  logic             clk,
  input  logic [3:0]       partition_rst_n,
  input  logic             switch_rst_n,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  input  logic [3:0]       cfg_req,
  input  logic [3:0]       cfg_write,
  input  logic [3:0][9:0]  cfg_addr,
  input  logic [3:0][31:0] cfg_wdata,
  output logic [3:0]       cfg_ack,
  output logic [3:0][31:0] cfg_rdata,
  output logic [3:0]       cfg_err
);

  // one scratch word in each target, at word 0x3F of a partition and word 0x40 of the switch
  logic [31:0] switch_scratch;
  logic [31:0] partition_scratch [4];
  int          switch_wait;
  int          partition_wait [4];
  int          partition_awake [4];
  logic [9:0]  partition_addr [4];
  logic        partition_write [4];
  logic [31:0] partition_wdata [4];
  int          requests [4];

  initial begin
    reg_ack = 1'b0;
    cfg_ack = '0;
    switch_wait = 0;
    switch_scratch = 32'h0;
    for (int d = 0; d < 4; d++) begin
      partition_wait[d] = 0;
      partition_awake[d] = 0;
      partition_scratch[d] = 32'h0;
      requests[d] = 0;
    end
  end

  // answer the switch window two cycles after a request
  always @(posedge clk) begin
    reg_ack <= 1'b0;
    if (!switch_rst_n) begin
      switch_wait <= 0;
      switch_scratch <= 32'h0;
    end else if (reg_req) begin
      switch_wait <= 2;
      reg_err <= (reg_addr == 10'd11);
      if (reg_addr == 10'd64) begin
        reg_rdata <= switch_scratch;
        if (reg_write) switch_scratch <= reg_wdata;
      end else begin
        reg_rdata <= {22'h0AB5A, reg_addr};
      end
    end else if (switch_wait > 0) begin
      switch_wait <= switch_wait - 1;
      if (switch_wait == 1) reg_ack <= 1'b1;
    end
  end

  // answer each partition after two to eight cycles, once out of reset
  for (genvar d = 0; d < 4; d++) begin : g_partition
    always @(posedge clk) begin
      cfg_ack[d] <= 1'b0;
      if (!partition_rst_n[d]) begin
        partition_awake[d] <= 0;
        partition_wait[d] <= 0;
        partition_scratch[d] <= 32'h0;
      end else begin
        if (partition_awake[d] < 8) partition_awake[d] <= partition_awake[d] + 1;
        if (cfg_req[d] && partition_awake[d] >= 3 && d != SILENT_PARTITION) begin
          requests[d] <= requests[d] + 1;
          partition_wait[d] <= 1 + $urandom_range(6);
          partition_addr[d] <= cfg_addr[d];
          partition_write[d] <= cfg_write[d];
          partition_wdata[d] <= cfg_wdata[d];
        end else if (partition_wait[d] > 0) begin
          partition_wait[d] <= partition_wait[d] - 1;
          if (partition_wait[d] == 1) begin
            cfg_ack[d] <= 1'b1;
            cfg_err[d] <= (partition_addr[d] == 10'h3FF);
            if (partition_addr[d] == 10'h03F) begin
              cfg_rdata[d] <= partition_scratch[d];
              if (partition_write[d]) partition_scratch[d] <= partition_wdata[d];
            end else begin
              cfg_rdata[d] <= {4'(d + 1), 18'h0, partition_addr[d]};
            end
          end
        end
      end
    end
  end

endmodule
