// Degree partition

module osc_degree
  import osc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  output logic        rxq_valid,
  input  logic        rxq_ready,
  output logic [31:0] rxq_data,
  output logic [2:0]  rxq_channel,
  output logic        rxq_first,
  output logic        rxq_final,
  output logic        rxq_error,
  output logic [6:0]  rxq_bytes,
  output logic        rxq_last,

  input  logic        txq_valid,
  input  logic [31:0] txq_data,
  input  logic [2:0]  txq_channel,
  input  logic        txq_first,
  input  logic        txq_final,
  input  logic [6:0]  txq_bytes,
  input  logic        txq_last,
  output logic        txq_release,
  output logic [2:0]  txq_release_channel,
  output logic [6:0]  txq_open,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  output logic        irq
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic hold_port;
  logic datapath_run;
  logic datapath_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_port    <= 1'b1;
      datapath_run <= 1'b0;
    end else begin
      hold_port    <= bist_hold;
      datapath_run <= ~hold_port;
    end
  end

  // Scan drives the datapath reset from the pin, like the synchronizer bypass
  assign datapath_rst_n = test_mode ? core_rst_n : datapath_run;

  // BIST command, port register and one more stage
  logic       bist_en_port;
  logic       bist_men_port;
  logic       bist_wen_port;
  logic       bist_ren_port;
  logic [7:0] bist_addr_port;
  logic       bist_pattern_port;
  logic       bist_clear_port;
  logic       bist_en_ram;
  logic       bist_men_ram;
  logic       bist_wen_ram;
  logic       bist_ren_ram;
  logic [7:0] bist_addr_ram;
  logic       bist_pattern_ram;
  logic       bist_clear_ram;
  logic [2:0] bist_fail_ram;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en_port    <= 1'b0;
      bist_men_port   <= 1'b0;
      bist_wen_port   <= 1'b0;
      bist_ren_port   <= 1'b0;
      bist_clear_port <= 1'b0;
      bist_en_ram     <= 1'b0;
      bist_men_ram    <= 1'b0;
      bist_wen_ram    <= 1'b0;
      bist_ren_ram    <= 1'b0;
      bist_clear_ram  <= 1'b0;
      bist_fail       <= 3'd0;
    end else begin
      bist_en_port    <= bist_en;
      bist_men_port   <= bist_men;
      bist_wen_port   <= bist_wen;
      bist_ren_port   <= bist_ren;
      bist_clear_port <= bist_clear;
      bist_en_ram     <= bist_en_port;
      bist_men_ram    <= bist_men_port;
      bist_wen_ram    <= bist_wen_port;
      bist_ren_ram    <= bist_ren_port;
      bist_clear_ram  <= bist_clear_port;
      bist_fail       <= bist_fail_ram;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_port    <= bist_addr;
    bist_pattern_port <= bist_pattern;
    bist_addr_ram     <= bist_addr_port;
    bist_pattern_ram  <= bist_pattern_port;
  end

  // Receive path
  logic         line_valid;
  logic [15:0]  line_data;
  logic [3:0]   line_row;
  logic [11:0]  line_column;
  logic         line_sync;
  logic         line_in_frame;
  logic         in_frame;
  logic [3:0]   bit_offset;
  logic         lof_event;
  logic         lock_event;
  logic         a2_stamp;
  logic         stream_valid;
  logic [2:0]   stream_channel;
  logic         stream_byte;
  logic [15:0]  stream_data;
  logic         stream_line_up;
  logic         rx_mark;
  logic         b1_error;
  logic         b2_valid;
  logic [5:0]   b2_error_bytes;
  logic         rx_cal_swap;
  logic [191:0] rx_cal_active;
  logic [6:0]   rx_frame_good;
  logic [6:0][1:0] rx_frame_bad;
  logic [6:0]   rx_frame_drop;

  logic [CHANNELS-1:0][1:0]  frame_count;
  logic [CHANNELS-1:0][15:0] frame_data;
  logic [CHANNELS-1:0]       frame_first;
  logic [CHANNELS-1:0]       frame_close;
  logic [CHANNELS-1:0]       frame_good;
  logic [CHANNELS-1:0]       frame_inner;

  logic        ram0_men;
  logic        ram0_wen;
  logic        ram0_ren;
  logic [7:0]  ram0_addr;
  logic [31:0] ram0_din;
  logic [31:0] ram0_dout;
  logic        ram1_men;
  logic        ram1_wen;
  logic        ram1_ren;
  logic [7:0]  ram1_addr;
  logic [31:0] ram1_din;
  logic [31:0] ram1_dout;

  rx_framer u_rx_framer (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_row      (line_row),
    .line_column   (line_column),
    .line_sync     (line_sync),
    .line_in_frame (line_in_frame),
    .in_frame      (in_frame),
    .bit_offset    (bit_offset),
    .lof_event     (lof_event),
    .lock_event    (lock_event),
    .a2_stamp      (a2_stamp)
  );

  rx_overhead u_rx_overhead (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .line_valid     (line_valid),
    .line_data      (line_data),
    .line_row       (line_row),
    .line_column    (line_column),
    .line_sync      (line_sync),
    .line_in_frame  (line_in_frame),
    .rx_cal_active  (rx_cal_active),
    .stream_valid   (stream_valid),
    .stream_channel (stream_channel),
    .stream_byte    (stream_byte),
    .stream_data    (stream_data),
    .stream_line_up (stream_line_up),
    .rx_mark        (rx_mark),
    .b1_error       (b1_error),
    .b2_valid       (b2_valid),
    .b2_error_bytes (b2_error_bytes),
    .rx_cal_swap    (rx_cal_swap)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hdlc_rx
    hdlc_rx #(
      .CHANNEL (c)
    ) u_hdlc_rx (
      .clk            (clk),
      .rst_n          (datapath_rst_n),
      .stream_valid   (stream_valid),
      .stream_channel (stream_channel),
      .stream_byte    (stream_byte),
      .stream_data    (stream_data),
      .stream_line_up (stream_line_up),
      .rx_cal_active  (rx_cal_active),
      .frame_count    (frame_count[c]),
      .frame_data     (frame_data[c]),
      .frame_first    (frame_first[c]),
      .frame_close    (frame_close[c]),
      .frame_good     (frame_good[c]),
      .frame_inner    (frame_inner[c])
    );
  end

  rx_buffer u_rx_buffer (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .frame_count   (frame_count),
    .frame_data    (frame_data),
    .frame_first   (frame_first),
    .frame_close   (frame_close),
    .frame_good    (frame_good),
    .frame_inner   (frame_inner),
    .ram0_men      (ram0_men),
    .ram0_wen      (ram0_wen),
    .ram0_ren      (ram0_ren),
    .ram0_addr     (ram0_addr),
    .ram0_din      (ram0_din),
    .ram0_dout     (ram0_dout),
    .ram1_men      (ram1_men),
    .ram1_wen      (ram1_wen),
    .ram1_ren      (ram1_ren),
    .ram1_addr     (ram1_addr),
    .ram1_din      (ram1_din),
    .ram1_dout     (ram1_dout),
    .rxq_valid     (rxq_valid),
    .rxq_ready     (rxq_ready),
    .rxq_data      (rxq_data),
    .rxq_channel   (rxq_channel),
    .rxq_first     (rxq_first),
    .rxq_final     (rxq_final),
    .rxq_error     (rxq_error),
    .rxq_bytes     (rxq_bytes),
    .rxq_last      (rxq_last),
    .rx_frame_good (rx_frame_good),
    .rx_frame_bad  (rx_frame_bad),
    .rx_frame_drop (rx_frame_drop)
  );

  // Transmit path
  logic                    ram_men;
  logic                    ram_wen;
  logic                    ram_ren;
  logic [TX_CELL_BITS+3:0] ram_addr;
  logic [31:0]             ram_din;
  logic [31:0]             ram_dout;
  logic [191:0]            tx_cal_active;
  logic [5:0]              tx_cal_index;
  logic                    tx_cal_swap;
  logic                    mark_request;
  logic                    mark_sent;
  logic                    tx_stamp;
  logic [6:0]              tx_frame_sent;
  logic [6:0]              tx_frame_flushed;
  logic [CHANNELS-1:0]     beat_valid;
  logic [31:0]             beat_data [CHANNELS];
  logic [2:0]              beat_bytes [CHANNELS];
  logic [CHANNELS-1:0]     beat_last;
  logic [CHANNELS-1:0]     beat_take;
  logic [CHANNELS-1:0]     channel_flush;
  logic [CHANNELS-1:0]     slot_take;
  logic [15:0]             slot_data [CHANNELS];
  logic [CHANNELS-1:0]     frame_sent;
  logic [CHANNELS-1:0]     frame_aborted;
  logic [CHANNELS-1:0]     frame_closing;
  logic [1:0]              frames_unsent [CHANNELS];

  tx_buffer u_tx_buffer (
    .clk                 (clk),
    .rst_n               (datapath_rst_n),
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
    .tx_cal_active       (tx_cal_active),
    .tx_cal_index        (tx_cal_index),
    .ram_men             (ram_men),
    .ram_wen             (ram_wen),
    .ram_ren             (ram_ren),
    .ram_addr            (ram_addr),
    .ram_din             (ram_din),
    .ram_dout            (ram_dout),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_bytes          (beat_bytes),
    .beat_last           (beat_last),
    .beat_take           (beat_take),
    .frame_aborted       (frame_aborted),
    .frame_closing       (frame_closing),
    .frames_unsent       (frames_unsent),
    .channel_flush       (channel_flush),
    .tx_frame_flushed    (tx_frame_flushed)
  );

  // DCC channels get byte slots, payload channels word slots
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hdlc_tx
    hdlc_tx #(
      .SLOT_BITS ((c < 2) ? 8 : 16)
    ) u_hdlc_tx (
      .clk           (clk),
      .rst_n         (datapath_rst_n),
      .flush         (channel_flush[c]),
      .beat_valid    (beat_valid[c]),
      .beat_data     (beat_data[c]),
      .beat_bytes    (beat_bytes[c]),
      .beat_last     (beat_last[c]),
      .beat_take     (beat_take[c]),
      .slot_take     (slot_take[c]),
      .slot_data     (slot_data[c]),
      .frame_sent    (frame_sent[c]),
      .frame_aborted (frame_aborted[c]),
      .frame_closing (frame_closing[c]),
      .frames_unsent (frames_unsent[c])
    );
  end

  assign tx_frame_sent = 7'(frame_sent);

  tx_framer u_tx_framer (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_cal_active (tx_cal_active),
    .tx_cal_swap   (tx_cal_swap),
    .mark_request  (mark_request),
    .mark_sent     (mark_sent),
    .tx_stamp      (tx_stamp),
    .slot_take     (slot_take),
    .slot_data     (slot_data),
    .tx_cal_index  (tx_cal_index)
  );

  // Span timer
  logic [47:0] rx_mark_time;
  logic [47:0] tx_mark_time;

  span_timer u_span_timer (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .a2_stamp     (a2_stamp),
    .rx_mark      (rx_mark),
    .tx_stamp     (tx_stamp),
    .rx_mark_time (rx_mark_time),
    .tx_mark_time (tx_mark_time)
  );

  // Registers, reset with the datapath so that a memory test returns them to their reset values
  degree_regs u_degree_regs (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_err          (cfg_err),
    .irq              (irq),
    .in_frame         (in_frame),
    .bit_offset       (bit_offset),
    .lof_event        (lof_event),
    .lock_event       (lock_event),
    .b1_error         (b1_error),
    .b2_valid         (b2_valid),
    .b2_error_bytes   (b2_error_bytes),
    .rx_mark          (rx_mark),
    .rx_frame_good    (rx_frame_good),
    .rx_frame_bad     (rx_frame_bad),
    .rx_frame_drop    (rx_frame_drop),
    .rx_cal_swap      (rx_cal_swap),
    .rx_cal_active    (rx_cal_active),
    .tx_cal_swap      (tx_cal_swap),
    .tx_cal_active    (tx_cal_active),
    .mark_request     (mark_request),
    .mark_sent        (mark_sent),
    .tx_frame_sent    (tx_frame_sent),
    .tx_frame_flushed (tx_frame_flushed),
    .rx_mark_time     (rx_mark_time),
    .tx_mark_time     (tx_mark_time)
  );

  // Packet memories
  sram_256x32 u_rx_ram0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (ram0_men),
    .wen          (ram0_wen),
    .ren          (ram0_ren),
    .addr         (ram0_addr),
    .din          (ram0_din),
    .dout         (ram0_dout),
    .bist_en      (bist_en_ram),
    .bist_men     (bist_men_ram),
    .bist_wen     (bist_wen_ram),
    .bist_ren     (bist_ren_ram),
    .bist_addr    (bist_addr_ram),
    .bist_pattern (bist_pattern_ram),
    .bist_clear   (bist_clear_ram),
    .bist_fail    (bist_fail_ram[0])
  );

  sram_256x32 u_rx_ram1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (ram1_men),
    .wen          (ram1_wen),
    .ren          (ram1_ren),
    .addr         (ram1_addr),
    .din          (ram1_din),
    .dout         (ram1_dout),
    .bist_en      (bist_en_ram),
    .bist_men     (bist_men_ram),
    .bist_wen     (bist_wen_ram),
    .bist_ren     (bist_ren_ram),
    .bist_addr    (bist_addr_ram),
    .bist_pattern (bist_pattern_ram),
    .bist_clear   (bist_clear_ram),
    .bist_fail    (bist_fail_ram[1])
  );

  logic        tx_ram0_men;
  logic [31:0] tx_ram0_dout;
  logic        tx_ram0_fail;

  sram_256x32 u_tx_ram (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .men          (tx_ram0_men),
    .wen          (ram_wen),
    .ren          (ram_ren),
    .addr         (ram_addr[7:0]),
    .din          (ram_din),
    .dout         (tx_ram0_dout),
    .bist_en      (bist_en_ram),
    .bist_men     (bist_men_ram),
    .bist_wen     (bist_wen_ram),
    .bist_ren     (bist_ren_ram),
    .bist_addr    (bist_addr_ram),
    .bist_pattern (bist_pattern_ram),
    .bist_clear   (bist_clear_ram),
    .bist_fail    (tx_ram0_fail)
  );

  // The top bit of the cell number picks the transmit SRAM, and one flag covers both
  if (TX_RAMS == 2) begin : g_tx_ram1
    logic        tx_ram1_fail;
    logic [31:0] tx_ram1_dout;
    logic [1:0]  read_bank;

    assign tx_ram0_men = ram_men & ~ram_addr[8];

    sram_256x32 u_tx_ram1 (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .men          (ram_men & ram_addr[8]),
      .wen          (ram_wen),
      .ren          (ram_ren),
      .addr         (ram_addr[7:0]),
      .din          (ram_din),
      .dout         (tx_ram1_dout),
      .bist_en      (bist_en_ram),
      .bist_men     (bist_men_ram),
      .bist_wen     (bist_wen_ram),
      .bist_ren     (bist_ren_ram),
      .bist_addr    (bist_addr_ram),
      .bist_pattern (bist_pattern_ram),
      .bist_clear   (bist_clear_ram),
      .bist_fail    (tx_ram1_fail)
    );

    // follow the bank to the wrapper's read register
    always_ff @(posedge clk) begin
      read_bank <= {read_bank[0], ram_addr[8]};
    end

    assign ram_dout         = read_bank[1] ? tx_ram1_dout : tx_ram0_dout;
    assign bist_fail_ram[2] = tx_ram0_fail | tx_ram1_fail;
  end else begin : g_tx_ram0
    assign tx_ram0_men      = ram_men;
    assign ram_dout         = tx_ram0_dout;
    assign bist_fail_ram[2] = tx_ram0_fail;
  end

endmodule
