// Partition registers

module degree_regs
  import osc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_err,
  output logic         irq,

  input  logic         in_frame,
  input  logic [3:0]   bit_offset,
  input  logic         lof_event,
  input  logic         lock_event,
  input  logic         b1_error,
  input  logic         b2_valid,
  input  logic [5:0]   b2_error_bytes,
  input  logic         rx_mark,
  input  logic [6:0]   rx_frame_good,
  input  logic [6:0][1:0] rx_frame_bad,
  input  logic [6:0]   rx_frame_drop,
  input  logic         rx_cal_swap,
  output logic [191:0] rx_cal_active,

  input  logic         tx_cal_swap,
  output logic [191:0] tx_cal_active,
  output logic         mark_request,
  input  logic         mark_sent,
  input  logic [6:0]   tx_frame_sent,
  input  logic [6:0]   tx_frame_flushed,

  input  logic [47:0]  rx_mark_time,
  input  logic [47:0]  tx_mark_time
);

  // word addresses
  localparam logic [9:0] DEG_ID      = 10'h000;
  localparam logic [9:0] DEG_CTRL    = 10'h001;
  localparam logic [9:0] RX_STATUS   = 10'h002;
  localparam logic [9:0] IRQ_STATUS  = 10'h003;
  localparam logic [9:0] IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] CAL_CTRL    = 10'h005;
  localparam logic [9:0] B1_ERRORS   = 10'h006;
  localparam logic [9:0] B2_ERRORS   = 10'h007;
  localparam logic [9:0] LOF_EVENTS  = 10'h008;
  localparam logic [9:0] RX_MARK_LO  = 10'h009;
  localparam logic [9:0] RX_MARK_HI  = 10'h00A;
  localparam logic [9:0] TX_MARK_LO  = 10'h00B;
  localparam logic [9:0] TX_MARK_HI  = 10'h00C;

  // channel counter groups at word 0x10 + 8g + c
  localparam int GROUPS = 5;
  localparam int RX_FRAMES_GROUP  = 0;
  localparam int RX_BAD_GROUP     = 1;
  localparam int RX_DROPS_GROUP   = 2;
  localparam int TX_FRAMES_GROUP  = 3;
  localparam int TX_FLUSHED_GROUP = 4;

  // Port registers
  logic        request;
  logic        write;
  logic [9:0]  addr;
  logic [7:0]  wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    addr  <= cfg_addr;
    wdata <= cfg_wdata[7:0];
  end

  // Decode the address
  logic       write_hit;
  logic       read_hit;
  logic       counter_space;
  logic [2:0] counter_group;
  logic [2:0] counter_channel;
  logic       rx_cal_space;
  logic       tx_cal_space;
  logic       mapped;

  always_comb begin
    counter_space   = (addr >= 10'h010) && (addr < 10'h038) && (addr[2:0] != 3'd7);
    counter_group   = 3'((addr - 10'h010) >> 3);
    counter_channel = addr[2:0];
    rx_cal_space    = (addr >= 10'h040) && (addr < 10'h080);
    tx_cal_space    = (addr >= 10'h080) && (addr < 10'h0C0);
    mapped          = (addr <= TX_MARK_HI) || counter_space || rx_cal_space || tx_cal_space;
    write_hit       = request & write & mapped;
    read_hit        = request & ~write & mapped;
  end

  // Counters
  logic [31:0] b1_errors;
  logic [31:0] b2_errors;
  logic [31:0] lof_events;
  logic [31:0] channel_count [GROUPS][CHANNELS];
  logic [6:0][1:0] channel_event [GROUPS];

  // RX_BAD can add two in a cycle, the other channel counters one
  always_comb begin
    for (int c = 0; c < 7; c++) begin
      channel_event[RX_FRAMES_GROUP][c]  = 2'(rx_frame_good[c]);
      channel_event[RX_BAD_GROUP][c]     = rx_frame_bad[c];
      channel_event[RX_DROPS_GROUP][c]   = 2'(rx_frame_drop[c]);
      channel_event[TX_FRAMES_GROUP][c]  = 2'(tx_frame_sent[c]);
      channel_event[TX_FLUSHED_GROUP][c] = 2'(tx_frame_flushed[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_errors  <= 32'd0;
      b2_errors  <= 32'd0;
      lof_events <= 32'd0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          channel_count[g][c] <= 32'd0;
        end
      end
    end else begin
      b1_errors  <= count_next(b1_errors, 6'(b1_error), write_hit && addr == B1_ERRORS);
      b2_errors  <= count_next(b2_errors, b2_valid ? b2_error_bytes : 6'd0, write_hit && addr == B2_ERRORS);
      lof_events <= count_next(lof_events, 6'(lof_event), write_hit && addr == LOF_EVENTS);
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          channel_count[g][c] <= count_next(channel_count[g][c], 6'(channel_event[g][c]),
                                            write_hit && counter_space && counter_group == 3'(g)
                                            && counter_channel == 3'(c));
        end
      end
    end
  end

  // Interrupt status, a hardware set wins over the clear
  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_set;

  always_comb begin
    irq_set[0] = lof_event;
    irq_set[1] = lock_event;
    irq_set[2] = b1_error;
    irq_set[3] = b2_valid & (b2_error_bytes != 6'd0);
    irq_set[4] = rx_mark;
    irq_set[5] = mark_sent;
    irq_set[6] = |rx_frame_bad;
    irq_set[7] = |rx_frame_drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
    end else begin
      if (write_hit && addr == IRQ_STATUS) begin
        irq_status <= (irq_status & ~wdata[7:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (write_hit && addr == IRQ_ENABLE) begin
        irq_enable <= wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Mark request, a new request wins over the one being sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_request <= 1'b0;
    end else if (write_hit && addr == DEG_CTRL && wdata[0]) begin
      mark_request <= 1'b1;
    end else if (mark_sent) begin
      mark_request <= 1'b0;
    end
  end

  // Calendars
  logic [191:0] rx_cal_pending;
  logic [191:0] tx_cal_pending;
  logic         rx_commit;
  logic         tx_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cal_pending <= '0;
      tx_cal_pending <= '0;
    end else if (write_hit) begin
      for (int k = 0; k < CALENDAR_ENTRIES; k++) begin
        if (addr[5:0] == 6'(k)) begin
          if (rx_cal_space) begin
            rx_cal_pending[3 * k +: 3] <= wdata[2:0];
          end
          if (tx_cal_space) begin
            tx_cal_pending[3 * k +: 3] <= wdata[2:0];
          end
        end
      end
    end
  end

  // A commit written in the cycle of a frame start waits for the next frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_commit     <= 1'b0;
      tx_commit     <= 1'b0;
      rx_cal_active <= '0;
      tx_cal_active <= '0;
    end else begin
      if (rx_cal_swap && rx_commit) begin
        rx_cal_active <= rx_cal_pending;
        rx_commit     <= 1'b0;
      end
      if (tx_cal_swap && tx_commit) begin
        tx_cal_active <= tx_cal_pending;
        tx_commit     <= 1'b0;
      end
      if (write_hit && addr == CAL_CTRL) begin
        if (wdata[0]) rx_commit <= 1'b1;
        if (wdata[1]) tx_commit <= 1'b1;
      end
    end
  end

  // Keep the high half of a stamp from the read of its low half
  logic [15:0] rx_mark_high;
  logic [15:0] tx_mark_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_mark_high <= 16'd0;
      tx_mark_high <= 16'd0;
    end else begin
      if (read_hit && addr == RX_MARK_LO) rx_mark_high <= rx_mark_time[47:32];
      if (read_hit && addr == TX_MARK_LO) tx_mark_high <= tx_mark_time[47:32];
    end
  end

  // Select the read data
  logic [31:0] read_value;
  logic [31:0] counter_value;

  always_comb begin
    counter_value = 32'd0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (counter_group == 3'(g) && counter_channel == 3'(c)) begin
          counter_value = channel_count[g][c];
        end
      end
    end
    read_value = 32'd0;
    case (addr)
      DEG_ID:     read_value = {16'd0, 8'(CHANNELS), 8'(PAYLOAD_CHANNELS)};
      DEG_CTRL:   read_value = {31'd0, mark_request};
      RX_STATUS:  read_value = {24'd0, bit_offset, 3'd0, in_frame};
      IRQ_STATUS: read_value = {24'd0, irq_status};
      IRQ_ENABLE: read_value = {24'd0, irq_enable};
      CAL_CTRL:   read_value = {30'd0, tx_commit, rx_commit};
      B1_ERRORS:  read_value = b1_errors;
      B2_ERRORS:  read_value = b2_errors;
      LOF_EVENTS: read_value = lof_events;
      RX_MARK_LO: read_value = rx_mark_time[31:0];
      RX_MARK_HI: read_value = {16'd0, rx_mark_high};
      TX_MARK_LO: read_value = tx_mark_time[31:0];
      TX_MARK_HI: read_value = {16'd0, tx_mark_high};
      default: begin
        if (counter_space) begin
          read_value = counter_value;
        end else if (rx_cal_space) begin
          read_value = {29'd0, rx_cal_pending[3 * addr[5:0] +: 3]};
        end else if (tx_cal_space) begin
          read_value = {29'd0, tx_cal_pending[3 * addr[5:0] +: 3]};
        end
      end
    endcase
  end

  // Answer the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= request;
      cfg_err   <= request & ~mapped;
      cfg_rdata <= (request && !write && mapped) ? read_value : 32'd0;
    end
  end

  // Saturating counter step, where a clear still keeps the event of its own cycle
  function automatic logic [31:0] count_next(input logic [31:0] value, input logic [5:0] amount,
                                             input logic clear);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(amount);
    if (clear) begin
      return 32'(amount);
    end else if (sum[32]) begin
      return 32'hFFFF_FFFF;
    end else begin
      return sum[31:0];
    end
  endfunction

endmodule
