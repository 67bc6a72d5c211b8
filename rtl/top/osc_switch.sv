// Five-port management switch

module osc_switch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bist_hold,
  input  logic               test_mode,

  input  logic [3:0]         rxq_valid,
  input  logic [3:0][31:0]   rxq_data,
  input  logic [3:0][2:0]    rxq_channel,
  input  logic [3:0]         rxq_first,
  input  logic [3:0]         rxq_final,
  input  logic [3:0]         rxq_error,
  input  logic [3:0][6:0]    rxq_bytes,
  input  logic [3:0]         rxq_last,
  output logic [3:0]         rxq_ready,

  output logic [3:0]         txq_valid,
  output logic [3:0][31:0]   txq_data,
  output logic [3:0][2:0]    txq_channel,
  output logic [3:0]         txq_first,
  output logic [3:0]         txq_final,
  output logic [3:0][6:0]    txq_bytes,
  output logic [3:0]         txq_last,
  input  logic [3:0]         txq_release,
  input  logic [3:0][2:0]    txq_release_channel,
  input  logic [3:0][6:0]    txq_open,

  input  logic [31:0]        host_in_tdata,
  input  logic [3:0]         host_in_tkeep,
  input  logic               host_in_tlast,
  input  logic [5:0]         host_in_tdest,
  input  logic               host_in_tvalid,
  output logic               host_in_tready,

  output logic [31:0]        host_out_tdata,
  output logic [3:0]         host_out_tkeep,
  output logic               host_out_tlast,
  output logic [5:0]         host_out_tid,
  output logic               host_out_tvalid,
  input  logic               host_out_tready,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [9:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               reg_err,
  output logic               switch_drop,

  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic               bist_pattern,
  input  logic               bist_clear,
  output logic [3:0]         bist_fail
);

  // bank scheduler clients
  logic [3:0]         phase;
  logic [9:0]         window_request;
  logic [9:0][7:0]    window_address;
  logic [9:0][3:0]    window_mask;
  logic [4:0][255:0]  window_data;
  logic [9:0]         window_grant;
  logic [3:0]         ram_men;
  logic [3:0]         ram_wen;
  logic [3:0]         ram_ren;
  logic [3:0][7:0]    ram_addr;
  logic [3:0][63:0]   ram_din;
  logic [3:0][63:0]   ram_dout;
  logic [3:0]         read_valid;
  logic [3:0][3:0]    read_client;
  logic [3:0]         read_valid_q;
  logic [3:0][3:0]    read_client_q;
  logic [3:0][63:0]   read_data_q;

  // queue manager requests
  logic [4:0]         request_valid;
  logic [4:0][1:0]    request_type;
  logic [4:0][4:0]    request_queue;
  logic [4:0]         request_route;
  logic [4:0][6:0]    request_first_cell;
  logic [4:0][6:0]    request_last_cell;
  logic [4:0]         request_two;
  logic [4:0]         request_good;
  logic [4:0][5:0]    request_bytes;
  logic [4:0][5:0]    request_source;
  logic [4:0]         request_accept;
  logic [4:0]         response_valid;
  logic               response_admitted;
  logic [6:0]         response_cell;
  logic [4:0]         trim_valid;
  logic [4:0][4:0]    trim_queue;
  logic [4:0]         pop_valid;
  logic [4:0][4:0]    pop_queue;
  logic [4:0]         pop_accept;
  logic [4:0]         pop_done;
  logic [4:0]         free_valid;
  logic [4:0][6:0]    free_cell;
  logic [4:0][4:0]    free_queue;
  logic [28:0]        queue_valid;
  logic [28:0][6:0]   head_cell;
  logic [28:0][5:0]   head_bytes;
  logic [28:0]        head_final;
  logic [5:0]         host_head_source;

  // registers
  logic [28:0][7:0]   queue_limit;
  logic [28:0][7:0]   queue_count;
  logic [7:0]         free_cells;
  logic               host_room;
  logic [27:0]        fwd_enable;
  logic [27:0][2:0]   fwd_port;
  logic [27:0][2:0]   fwd_channel;
  logic               drop_no_route;
  logic               drop_no_cells;
  logic               drop_queue_limit;
  logic               drop_bad;
  logic [3:0]         drop_closed;
  logic               host_in_frame;
  logic               host_out_frame;

  // BIST command stages
  logic               bist_en_1;
  logic               bist_men_1;
  logic               bist_wen_1;
  logic               bist_ren_1;
  logic [7:0]         bist_addr_1;
  logic               bist_pattern_1;
  logic               bist_clear_1;
  logic [3:0]         bist_en_2;
  logic [3:0]         bist_men_2;
  logic [3:0]         bist_wen_2;
  logic [3:0]         bist_ren_2;
  logic [3:0][7:0]    bist_addr_2;
  logic [3:0]         bist_pattern_2;
  logic [3:0]         bist_clear_2;

  // datapath reset
  logic               hold_port;
  logic               datapath_run;
  logic               datapath_rst_n;

  // Hold the datapath in reset during a memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_port    <= 1'b1;
      datapath_run <= 1'b0;
    end else begin
      hold_port    <= bist_hold;
      datapath_run <= ~hold_port;
    end
  end

  // Scan drives the datapath reset from the pin, like the synchronizer bypass
  assign datapath_rst_n = test_mode ? rst_n : datapath_run;

  // degree ports
  for (genvar d = 0; d < 4; d++) begin : g_degree
    switch_ingress #(
      .PORT (3'(d))
    ) u_ingress (
      .clk                (clk),
      .rst_n              (datapath_rst_n),
      .rxq_valid          (rxq_valid[d]),
      .rxq_data           (rxq_data[d]),
      .rxq_channel        (rxq_channel[d]),
      .rxq_first          (rxq_first[d]),
      .rxq_final          (rxq_final[d]),
      .rxq_error          (rxq_error[d]),
      .rxq_bytes          (rxq_bytes[d]),
      .rxq_last           (rxq_last[d]),
      .rxq_ready          (rxq_ready[d]),
      .fwd_enable         (fwd_enable[7*d +: 7]),
      .fwd_port           (fwd_port[7*d +: 7]),
      .fwd_channel        (fwd_channel[7*d +: 7]),
      .request_valid      (request_valid[d]),
      .request_type       (request_type[d]),
      .request_queue      (request_queue[d]),
      .request_route      (request_route[d]),
      .request_first_cell (request_first_cell[d]),
      .request_last_cell  (request_last_cell[d]),
      .request_two        (request_two[d]),
      .request_good       (request_good[d]),
      .request_bytes      (request_bytes[d]),
      .request_source     (request_source[d]),
      .request_accept     (request_accept[d]),
      .response_valid     (response_valid[d]),
      .response_admitted  (response_admitted),
      .response_cell      (response_cell),
      .trim_valid         (trim_valid[d]),
      .trim_queue         (trim_queue[d]),
      .window_request     (window_request[d]),
      .window_address     (window_address[d]),
      .window_mask        (window_mask[d]),
      .window_data        (window_data[d]),
      .window_grant       (window_grant[d])
    );

    switch_egress #(
      .PORT (2'(d))
    ) u_egress (
      .clk                 (clk),
      .rst_n               (datapath_rst_n),
      .phase               (phase[2:0]),
      .queue_valid         (queue_valid[7*d +: 7]),
      .head_cell           (head_cell[7*d +: 7]),
      .head_bytes          (head_bytes[7*d +: 7]),
      .head_final          (head_final[7*d +: 7]),
      .pop_valid           (pop_valid[d]),
      .pop_queue           (pop_queue[d]),
      .pop_accept          (pop_accept[d]),
      .pop_done            (pop_done[d]),
      .free_valid          (free_valid[d]),
      .free_cell           (free_cell[d]),
      .free_queue          (free_queue[d]),
      .drop_closed         (drop_closed[d]),
      .window_request      (window_request[5+d]),
      .window_address      (window_address[5+d]),
      .window_mask         (window_mask[5+d]),
      .window_grant        (window_grant[5+d]),
      .read_valid          (read_valid_q),
      .read_client         (read_client_q),
      .read_data           (read_data_q),
      .txq_valid           (txq_valid[d]),
      .txq_data            (txq_data[d]),
      .txq_channel         (txq_channel[d]),
      .txq_first           (txq_first[d]),
      .txq_final           (txq_final[d]),
      .txq_bytes           (txq_bytes[d]),
      .txq_last            (txq_last[d]),
      .txq_release         (txq_release[d]),
      .txq_release_channel (txq_release_channel[d]),
      .txq_open            (txq_open[d])
    );
  end

  // host ports
  host_in_port u_host_in (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .host_in_tdata      (host_in_tdata),
    .host_in_tkeep      (host_in_tkeep),
    .host_in_tlast      (host_in_tlast),
    .host_in_tdest      (host_in_tdest),
    .host_in_tvalid     (host_in_tvalid),
    .host_in_tready     (host_in_tready),
    .frame_received     (host_in_frame),
    .host_room          (host_room),
    .request_valid      (request_valid[4]),
    .request_type       (request_type[4]),
    .request_queue      (request_queue[4]),
    .request_route      (request_route[4]),
    .request_first_cell (request_first_cell[4]),
    .request_last_cell  (request_last_cell[4]),
    .request_two        (request_two[4]),
    .request_good       (request_good[4]),
    .request_bytes      (request_bytes[4]),
    .request_source     (request_source[4]),
    .request_accept     (request_accept[4]),
    .response_valid     (response_valid[4]),
    .response_admitted  (response_admitted),
    .response_cell      (response_cell),
    .trim_valid         (trim_valid[4]),
    .trim_queue         (trim_queue[4]),
    .window_request     (window_request[4]),
    .window_address     (window_address[4]),
    .window_mask        (window_mask[4]),
    .window_data        (window_data[4]),
    .window_grant       (window_grant[4])
  );

  host_out_port u_host_out (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .phase           (phase),
    .queue_valid     (queue_valid[28]),
    .head_cell       (head_cell[28]),
    .head_bytes      (head_bytes[28]),
    .head_final      (head_final[28]),
    .head_source     (host_head_source),
    .pop_valid       (pop_valid[4]),
    .pop_queue       (pop_queue[4]),
    .pop_accept      (pop_accept[4]),
    .pop_done        (pop_done[4]),
    .free_valid      (free_valid[4]),
    .free_cell       (free_cell[4]),
    .free_queue      (free_queue[4]),
    .window_request  (window_request[9]),
    .window_address  (window_address[9]),
    .window_mask     (window_mask[9]),
    .window_grant    (window_grant[9]),
    .read_valid      (read_valid_q),
    .read_client     (read_client_q),
    .read_data       (read_data_q),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tid    (host_out_tid),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .frame_sent      (host_out_frame)
  );

  queue_manager u_queue_manager (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .ingress_valid      (request_valid),
    .ingress_type       (request_type),
    .ingress_queue      (request_queue),
    .ingress_route      (request_route),
    .ingress_first_cell (request_first_cell),
    .ingress_last_cell  (request_last_cell),
    .ingress_two        (request_two),
    .ingress_good       (request_good),
    .ingress_bytes      (request_bytes),
    .ingress_source     (request_source),
    .ingress_accept     (request_accept),
    .response_valid     (response_valid),
    .response_admitted  (response_admitted),
    .response_cell      (response_cell),
    .trim_valid         (trim_valid),
    .trim_queue         (trim_queue),
    .pop_valid          (pop_valid),
    .pop_queue          (pop_queue),
    .pop_accept         (pop_accept),
    .pop_done           (pop_done),
    .free_valid         (free_valid),
    .free_cell          (free_cell),
    .free_queue         (free_queue),
    .queue_valid        (queue_valid),
    .head_cell          (head_cell),
    .head_bytes         (head_bytes),
    .head_final         (head_final),
    .host_head_source   (host_head_source),
    .queue_limit        (queue_limit),
    .queue_count        (queue_count),
    .free_cells         (free_cells),
    .host_room          (host_room),
    .drop_no_route      (drop_no_route),
    .drop_no_cells      (drop_no_cells),
    .drop_queue_limit   (drop_queue_limit),
    .drop_bad           (drop_bad)
  );

  switch_regs u_regs (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .queue_limit      (queue_limit),
    .queue_count      (queue_count),
    .free_cells       (free_cells),
    .fwd_enable       (fwd_enable),
    .fwd_port         (fwd_port),
    .fwd_channel      (fwd_channel),
    .drop_no_route    (drop_no_route),
    .drop_no_cells    (drop_no_cells),
    .drop_queue_limit (drop_queue_limit),
    .drop_bad         (drop_bad),
    .drop_closed      (drop_closed),
    .host_in_frame    (host_in_frame),
    .host_out_frame   (host_out_frame),
    .switch_drop      (switch_drop)
  );

  switch_bank_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .phase       (phase),
    .request     (window_request),
    .address     (window_address),
    .mask        (window_mask),
    .write_data  (window_data),
    .grant       (window_grant),
    .ram_men     (ram_men),
    .ram_wen     (ram_wen),
    .ram_ren     (ram_ren),
    .ram_addr    (ram_addr),
    .ram_din     (ram_din),
    .read_valid  (read_valid),
    .read_client (read_client)
  );

  // Stage the read data once between the buffer SRAMs and the egresses,
  // because bank 0 and the easternmost egress are a band length apart.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      read_valid_q  <= 4'd0;
      read_client_q <= '0;
    end else begin
      read_valid_q  <= read_valid;
      read_client_q <= read_client;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= ram_dout;
  end

  // stage the BIST command, the last stage once per wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_1    <= 1'b0;
      bist_men_1   <= 1'b0;
      bist_wen_1   <= 1'b0;
      bist_ren_1   <= 1'b0;
      bist_clear_1 <= 1'b0;
      bist_en_2    <= '0;
      bist_men_2   <= '0;
      bist_wen_2   <= '0;
      bist_ren_2   <= '0;
      bist_clear_2 <= '0;
    end else begin
      bist_en_1    <= bist_en;
      bist_men_1   <= bist_men;
      bist_wen_1   <= bist_wen;
      bist_ren_1   <= bist_ren;
      bist_clear_1 <= bist_clear;
      bist_en_2    <= {4{bist_en_1}};
      bist_men_2   <= {4{bist_men_1}};
      bist_wen_2   <= {4{bist_wen_1}};
      bist_ren_2   <= {4{bist_ren_1}};
      bist_clear_2 <= {4{bist_clear_1}};
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_1    <= bist_addr;
    bist_pattern_1 <= bist_pattern;
    bist_addr_2    <= {4{bist_addr_1}};
    bist_pattern_2 <= {4{bist_pattern_1}};
  end

  // The wrappers take the core reset, never the datapath reset, so that a
  // test's fail flags survive the hold that the test itself raises.
  sram_256x64 u_buf_ram0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (ram_men[0]),
    .wen          (ram_wen[0]),
    .ren          (ram_ren[0]),
    .addr         (ram_addr[0]),
    .din          (ram_din[0]),
    .dout         (ram_dout[0]),
    .bist_en      (bist_en_2[0]),
    .bist_men     (bist_men_2[0]),
    .bist_wen     (bist_wen_2[0]),
    .bist_ren     (bist_ren_2[0]),
    .bist_addr    (bist_addr_2[0]),
    .bist_pattern (bist_pattern_2[0]),
    .bist_clear   (bist_clear_2[0]),
    .bist_fail    (bist_fail[0])
  );

  sram_256x64 u_buf_ram1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (ram_men[1]),
    .wen          (ram_wen[1]),
    .ren          (ram_ren[1]),
    .addr         (ram_addr[1]),
    .din          (ram_din[1]),
    .dout         (ram_dout[1]),
    .bist_en      (bist_en_2[1]),
    .bist_men     (bist_men_2[1]),
    .bist_wen     (bist_wen_2[1]),
    .bist_ren     (bist_ren_2[1]),
    .bist_addr    (bist_addr_2[1]),
    .bist_pattern (bist_pattern_2[1]),
    .bist_clear   (bist_clear_2[1]),
    .bist_fail    (bist_fail[1])
  );

  sram_256x64 u_buf_ram2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (ram_men[2]),
    .wen          (ram_wen[2]),
    .ren          (ram_ren[2]),
    .addr         (ram_addr[2]),
    .din          (ram_din[2]),
    .dout         (ram_dout[2]),
    .bist_en      (bist_en_2[2]),
    .bist_men     (bist_men_2[2]),
    .bist_wen     (bist_wen_2[2]),
    .bist_ren     (bist_ren_2[2]),
    .bist_addr    (bist_addr_2[2]),
    .bist_pattern (bist_pattern_2[2]),
    .bist_clear   (bist_clear_2[2]),
    .bist_fail    (bist_fail[2])
  );

  sram_256x64 u_buf_ram3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (ram_men[3]),
    .wen          (ram_wen[3]),
    .ren          (ram_ren[3]),
    .addr         (ram_addr[3]),
    .din          (ram_din[3]),
    .dout         (ram_dout[3]),
    .bist_en      (bist_en_2[3]),
    .bist_men     (bist_men_2[3]),
    .bist_wen     (bist_wen_2[3]),
    .bist_ren     (bist_ren_2[3]),
    .bist_addr    (bist_addr_2[3]),
    .bist_pattern (bist_pattern_2[3]),
    .bist_clear   (bist_clear_2[3]),
    .bist_fail    (bist_fail[3])
  );

endmodule
