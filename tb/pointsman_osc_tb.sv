// Pointsman-OSC top-level testbench

`timescale 1ns/1ps

module pointsman_osc_tb;

  import hdlc_model_pkg::*;
  import line_model_pkg::*;
  import switch_model_pkg::*;
  import osc_bench_pkg::*;

  localparam int DEGREES = 4;
  localparam int PAYLOAD = osc_pkg::PAYLOAD_CHANNELS;
  localparam int CHANNELS = PAYLOAD + 2;
  localparam int HOST = 4;

  // top registers
  localparam int REG_ID = 'h000;
  localparam int REG_STATUS = 'h004;
  localparam int REG_IRQ_STATUS = 'h008;
  localparam int REG_IRQ_ENABLE = 'h00C;
  localparam int REG_BIST_FAIL = 'h010;
  localparam int REG_FREE_CELLS = 'h014;
  localparam int REG_DROP_NO_ROUTE = 'h018;
  localparam int REG_DROP_NO_CELLS = 'h01C;
  localparam int REG_DROP_QUEUE_LIMIT = 'h020;
  localparam int REG_DROP_BAD = 'h024;
  localparam int REG_DROP_EGRESS_CLOSED = 'h028;
  localparam int REG_HOST_IN_FRAMES = 'h030;
  localparam int REG_HOST_OUT_FRAMES = 'h034;
  localparam int REG_QUEUE_LIMIT = 'h100;
  localparam int REG_QUEUE_COUNT = 'h180;
  localparam int REG_FWD = 'h200;

  // partition registers
  localparam int DEG_ID = 'h000;
  localparam int DEG_CTRL = 'h004;
  localparam int DEG_RX_STATUS = 'h008;
  localparam int DEG_IRQ_STATUS = 'h00C;
  localparam int DEG_IRQ_ENABLE = 'h010;
  localparam int DEG_CAL_CTRL = 'h014;
  localparam int DEG_B1_ERRORS = 'h018;
  localparam int DEG_B2_ERRORS = 'h01C;
  localparam int DEG_LOF_EVENTS = 'h020;
  localparam int DEG_RX_MARK_LO = 'h024;
  localparam int DEG_RX_MARK_HI = 'h028;
  localparam int DEG_TX_MARK_LO = 'h02C;
  localparam int DEG_TX_MARK_HI = 'h030;
  localparam int DEG_RX_FRAMES = 'h040;
  localparam int DEG_RX_BAD = 'h060;
  localparam int DEG_RX_DROPS = 'h080;
  localparam int DEG_TX_FRAMES = 'h0A0;
  localparam int DEG_TX_FLUSHED = 'h0C0;
  localparam int DEG_RX_CAL = 'h100;
  localparam int DEG_TX_CAL = 'h200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Latest arrival of a payload frame that shares its egress with two busy channels. Round robin
  // brings it in about 230 cycles, and a row's overhead columns can add 72.
  localparam int ROUND_ROBIN_CYCLES = 320;

  // clocks and resets
  real  period_ns = 6.25;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // line ports
  logic [15:0] rx_data[DEGREES];
  logic        rx_valid[DEGREES];
  logic [15:0] tx_data[DEGREES];
  logic        tx_valid[DEGREES];
  logic        tx_ready[DEGREES];

  // host streams
  logic [31:0] host_in_tdata = '0;
  logic [3:0]  host_in_tkeep = '0;
  logic        host_in_tlast = 1'b0;
  logic [5:0]  host_in_tdest = '0;
  logic        host_in_tvalid = 1'b0;
  logic        host_in_tready;
  logic [31:0] host_out_tdata;
  logic [3:0]  host_out_tkeep;
  logic        host_out_tlast;
  logic [5:0]  host_out_tid;
  logic        host_out_tvalid;
  logic        host_out_tready = 1'b1;

  // AXI4-Lite
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        irq;
  logic        clk_axi_out;

  pointsman_osc dut (
    .deg1_rx_data    (rx_data[0]),
    .deg1_rx_valid   (rx_valid[0]),
    .deg1_tx_data    (tx_data[0]),
    .deg1_tx_valid   (tx_valid[0]),
    .deg1_tx_ready   (tx_ready[0]),
    .deg2_rx_data    (rx_data[1]),
    .deg2_rx_valid   (rx_valid[1]),
    .deg2_tx_data    (tx_data[1]),
    .deg2_tx_valid   (tx_valid[1]),
    .deg2_tx_ready   (tx_ready[1]),
    .deg3_rx_data    (rx_data[2]),
    .deg3_rx_valid   (rx_valid[2]),
    .deg3_tx_data    (tx_data[2]),
    .deg3_tx_valid   (tx_valid[2]),
    .deg3_tx_ready   (tx_ready[2]),
    .deg4_rx_data    (rx_data[3]),
    .deg4_rx_valid   (rx_valid[3]),
    .deg4_tx_data    (tx_data[3]),
    .deg4_tx_valid   (tx_valid[3]),
    .deg4_tx_ready   (tx_ready[3]),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tdest   (host_in_tdest),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tid    (host_out_tid),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .irq             (irq),
    .clk_axi_out     (clk_axi_out),
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axi_n       (rst_axi_n),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo)
  );

  // bench state
  string       test_name = "workload";
  int          seed = 1;
  int          run_index = 0;
  longint      cycle = 0;
  int          errors = 0;
  int          printed_errors = 0;
  logic [31:0] start_probe;

  line_tx      ltx[DEGREES];
  line_rx      lrx[DEGREES];
  switch_model sw;
  scoreboard   sb;

  bit          line_on[DEGREES];
  int          rx_gap_percent[DEGREES];
  int          tx_ready_gap_percent[DEGREES];
  int          tx_ready_gap_period[DEGREES];
  bit          tx_ready_hold[DEGREES];
  int          offsets[DEGREES];
  bit          gen_on[DEGREES][7];
  int          gen_bytes[DEGREES][7];
  bit          gen_ones[DEGREES][7];
  longint      rx_words[DEGREES];
  longint      tx_words[DEGREES];
  longint      tx_idle_run[DEGREES];
  int          tx_bad[DEGREES];
  int          tx_bad_reported = 0;
  bit          tx_bad_allowed = 0;
  int          tx_max_gap[DEGREES];
  bit          track_gaps = 0;
  int          gap_min_bytes = 64;
  longint      rx_a2_cycle[DEGREES];
  longint      rx_mark_a2_cycle[DEGREES];
  longint      tx_a2_cycle[DEGREES];
  longint      tx_mark_a2_cycle[DEGREES];
  longint      tx_frame_start_cycle[DEGREES];
  int          tx_marks_seen[DEGREES];

  host_item    host_queue[$];
  host_item    host_current;
  int          host_beat = 0;
  int          host_idle = 0;
  bit          host_paced = 0;
  longint      host_start_cycle = -8;
  bit          host_loop_on = 0;
  int          host_loop_bytes = 64;
  longint      host_in_beats = 0;
  longint      host_in_frames_sent = 0;
  longint      host_in_stall_cycles = 0;
  bit          count_host_stalls = 0;
  longint      host_out_beats = 0;
  longint      host_out_frames = 0;
  int          host_out_ready_percent = 100;
  bit          host_out_hold = 0;
  byte unsigned host_out_bytes[$];
  int          host_out_tid_first = 0;
  bit          host_out_in_frame = 0;
  int          expected_no_route = 0;
  longint      line_delivered[DEGREES];
  longint      host_done_cycle[int];
  int          line_frames_seen[DEGREES][7];

  // data words per payload slot on both lines of every degree; a transmit line carries what the
  // previous degree's receive line brings in, and the host's frames to it
  bit          meters_on = 0;
  slot_meter   tx_meter[DEGREES][7];
  slot_meter   rx_meter[DEGREES][7];
  longint      tx_surplus_flags[DEGREES][7];
  longint      host_frames_to[DEGREES][7];
  longint      frames_settled[DEGREES][7];
  bit          wait_at_switch = 0;
  bit          waiting_sampled = 0;

  // cycles in which the bench's lines took a committed calendar
  longint      rx_commit_cycle[DEGREES];
  longint      tx_commit_cycle[DEGREES];

  // raw words driven on every receive line at once, in place of the line model
  bit          raw_line = 0;
  longint      raw_first_cycle = 0;
  logic [15:0] raw_words[$];

  // short frames cut on channel 2 of each degree by the loss of its last receive slot
  int          slot_cut_lengths[DEGREES] = '{1, 6, 8, 13};
  bit          slot_cut_armed[DEGREES];
  bit          slot_cut_placed[DEGREES];
  bit          slot_cut_landed[DEGREES];
  longint      slot_cut_frame[DEGREES];
  int          slot_cut_word[DEGREES];
  int          slot_cut_flags[DEGREES];
  int          slot_cut_residue[DEGREES];
  bit          slot_cut_bits[DEGREES][$];

  // cycles in which each degree starts and stops transmitting
  longint      reset_pin_cycle = 0;
  longint      tx_rise[DEGREES];
  longint      tx_fall[DEGREES];
  logic        tx_valid_before[DEGREES];

  always @(negedge clk) begin
    for (int d = 0; d < DEGREES; d++) begin
      if (tx_valid[d] === 1'b1 && tx_valid_before[d] !== 1'b1) tx_rise[d] = cycle;
      if (tx_valid[d] !== 1'b1 && tx_valid_before[d] === 1'b1) tx_fall[d] = cycle;
      tx_valid_before[d] = tx_valid[d];
    end
  end

  // The core reset reaches the last register of its chain 6 clk edges after the pin is
  // sampled low (two synchronizer stages, the AXI block, the core reset register, the top
  // register and the datapath reset register), so ports may still transfer up to that edge.
  localparam int CORE_RESET_EDGES = 6;
  int          core_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) core_reset_edges <= 0;
    else if (core_reset_edges < 1000) core_reset_edges <= core_reset_edges + 1;
  end

  // The outputs show the start state until the first core reset is inside, so no monitor
  // judges them before then.
  bit          reset_applied = 0;

  // progress and errors
  function void fail(string text);
    errors++;
    if (printed_errors < 100) $display("ERROR [cycle %0d] %s", cycle, text);
    printed_errors++;
  endfunction

  task automatic note(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endtask

  // core clock and TAP clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #25 tck = ~tck;

  // clk_axi_out pulse widths
  realtime axi_rise = 0;
  realtime axi_fall = 0;
  realtime axi_min_high = 1.0e9;
  realtime axi_min_low = 1.0e9;

  always @(posedge clk_axi_out) begin
    if (reset_applied) begin
      axi_rise = $realtime;
      if (axi_fall > 0 && axi_rise - axi_fall < axi_min_low) axi_min_low = axi_rise - axi_fall;
    end
  end

  always @(negedge clk_axi_out) begin
    if (reset_applied) begin
      axi_fall = $realtime;
      if (axi_rise > 0 && axi_fall - axi_rise < axi_min_high) axi_min_high = axi_fall - axi_rise;
    end
  end

  // frame generators keep each enabled channel one frame ahead
  function automatic void feed_generators();
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (gen_on[d][c] && ltx[d].chan[c].queued() < 2) begin
          int bytes;
          bytes = gen_bytes[d][c];
          void'(send_line_frame(d, c, bytes, gen_ones[d][c], 1, c < 2));
        end
      end
    end
    if (host_loop_on && host_queue.size() < 2) begin
      void'(send_host_frame(8 * HOST, host_loop_bytes, 1, 0));
    end
  endfunction

  // frame into a degree's receive line, with its expected destination
  function automatic hdlc_frame send_line_frame(int degree, int channel, int bytes, bit ones, int flags_after = 1,
                                                bit optional = 0);
    hdlc_frame frame;
    int tag;
    int qid;
    frame = new();
    tag = ones ? -1 : sb.new_tag();
    fill_frame(frame.data, tag, bytes, ones);
    frame.flags_after = flags_after;
    frame.tag = tag;
    ltx[degree].chan[channel].push(frame);
    qid = sw.route(degree, channel, 0);
    if (qid >= 0) begin
      int port;
      int dst_channel;
      sw.queue_target(qid, port, dst_channel);
      sb.expect_frame(tag, degree, channel, port, dst_channel, frame.data, cycle, optional);
    end
    return frame;
  endfunction

  // frame into the host input stream
  function automatic host_item send_host_frame(int tdest, int bytes, bit ones, int idle_before = 0, bit optional = 0);
    host_item item;
    int qid;
    item = new();
    item.tag = ones ? -1 : sb.new_tag();
    fill_frame(item.data, item.tag, bytes, ones);
    item.tdest = tdest;
    item.idle_before = idle_before;
    host_queue.push_back(item);
    qid = sw.route(HOST, 0, tdest);
    if (qid < 0) expected_no_route++;
    if (qid >= 0 && bytes >= MIN_DATA_OCTETS && bytes <= MAX_FRAME_BYTES) begin
      int port;
      int dst_channel;
      sw.queue_target(qid, port, dst_channel);
      sb.expect_frame(item.tag, HOST, 0, port, dst_channel, item.data, cycle, optional);
    end
    return item;
  endfunction

  // collect frames that a degree sent on its line
  function automatic void collect_line_frames(int d);
    hdlc_rx_frame frame;
    for (int c = 0; c < 7; c++) begin
      forever begin
        frame = lrx[d].chan[c].take();
        if (frame == null) break;
        if (frame.status != FRAME_GOOD) begin
          if (!tx_bad_allowed) begin
            tx_bad[d]++;
            // report the first few, then count them
            if (tx_bad[d] <= 3) begin
              fail($sformatf("degree %0d sent a bad frame (%s, %0d octets) on channel %0d", d + 1,
                             status_name(frame.status), frame.data.size(), c));
              tx_bad_reported++;
            end
          end
          continue;
        end
        line_delivered[d]++;
        line_frames_seen[d][c]++;
        // a second flag between frames that wait is an idle word, which the slot meter misses
        if (meters_on && c >= 2 && c < CHANNELS && tx_meter[d][c].measuring && tx_meter[d][c].waiting &&
            frame.flags_before > 1) begin
          tx_surplus_flags[d][c] += frame.flags_before - 1;
        end
        if (track_gaps && frame.data.size() >= gap_min_bytes) begin
          int tag;
          longint gap_start;
          tag = tag_of(frame.data);
          gap_start = cycle - longint'((frame.data.size() + 4 + frame.flags_before) * 0.53) - 10;
          // only a frame that waited in the switch while the gap ran shows a stall
          if (tag >= 0 && host_done_cycle.exists(tag) && host_done_cycle[tag] < gap_start - 30 &&
              frame.flags_before > tx_max_gap[d]) begin
            tx_max_gap[d] = frame.flags_before;
          end
        end
        sb.receive(d, c, frame.data, -1, cycle);
      end
    end
  endfunction

  // per-cycle line, host and generator work on the falling edge
  always @(negedge clk) begin
    cycle++;
    if (core_reset_edges >= CORE_RESET_EDGES) reset_applied = 1;
    for (int d = 0; d < DEGREES; d++) begin
      // transmit line of the block
      if (tx_ready_hold[d]) tx_ready[d] = 1'b0;
      else if (tx_ready_gap_percent[d] > 0) tx_ready[d] = ($urandom_range(0, 99) >= tx_ready_gap_percent[d]);
      else if (tx_ready_gap_period[d] > 0) tx_ready[d] = (cycle % tx_ready_gap_period[d] != 0);
      else tx_ready[d] = 1'b1;
      if (tx_valid[d] === 1'b1 && tx_ready[d] && reset_applied) begin
        bit commit_pending;
        tx_words[d]++;
        tx_idle_run[d] = 0;
        if (meters_on && !waiting_sampled) set_waiting(d);
        commit_pending = lrx[d].commit;
        lrx[d].put_word(tx_data[d]);
        if (commit_pending && !lrx[d].commit) tx_commit_cycle[d] = cycle;
        if (lrx[d].ev_frame_start) tx_frame_start_cycle[d] = cycle;
        if (lrx[d].ev_last_a2) tx_a2_cycle[d] = cycle;
        if (lrx[d].ev_marked) begin
          tx_mark_a2_cycle[d] = tx_a2_cycle[d];
          tx_marks_seen[d]++;
        end
        collect_line_frames(d);
      end else if (tx_valid[d] !== 1'b1) begin
        tx_idle_run[d]++;
        // a restarted transmitter starts a new frame, so hunt again
        if (tx_idle_run[d] == 8) begin
          lrx[d].unlock();
        end
      end

      // receive line of the block
      if (raw_line) begin
        longint index;
        index = cycle - raw_first_cycle;
        rx_data[d] = (index >= 0 && index < raw_words.size()) ? raw_words[index] : 16'h0000;
        rx_valid[d] = 1'b1;
      end else if (line_on[d] && (rx_gap_percent[d] == 0 || $urandom_range(0, 99) >= rx_gap_percent[d])) begin
        bit commit_pending;
        if (slot_cut_armed[d] || slot_cut_placed[d]) place_slot_cut(d);
        commit_pending = ltx[d].commit;
        rx_data[d] = ltx[d].next_word();
        if (commit_pending && !ltx[d].commit) rx_commit_cycle[d] = cycle;
        rx_valid[d] = 1'b1;
        rx_words[d]++;
        if (ltx[d].ev_last_a2) begin
          rx_a2_cycle[d] = cycle;
          if (ltx[d].mark_frame) rx_mark_a2_cycle[d] = cycle;
        end
      end else begin
        rx_valid[d] = 1'b0;
      end
    end

    // host input stream
    if (host_current == null && host_queue.size() > 0) begin
      host_current = host_queue.pop_front();
      host_beat = 0;
      host_idle = host_current.idle_before;
    end
    if (host_current != null && host_idle > 0) begin
      host_idle--;
      host_in_tvalid = 1'b0;
    end else if (host_current != null && host_beat == host_current.pause_at && host_current.pause_cycles > 0) begin
      host_current.pause_cycles--;
      host_in_tvalid = 1'b0;
    end else if (host_current != null && host_paced && host_beat == 0 && cycle - host_start_cycle < 4) begin
      // the host starts at most one frame every 4 cycles
      host_in_tvalid = 1'b0;
    end else if (host_current != null) begin
      int beats;
      logic [31:0] word;
      logic [3:0] keep;
      beats = (host_current.data.size() + 3) / 4;
      word = '0;
      keep = '0;
      for (int i = 0; i < 4; i++) begin
        if (4 * host_beat + i < host_current.data.size()) begin
          word[31 - 8 * i -: 8] = host_current.data[4 * host_beat + i];
          keep[3 - i] = 1'b1;
        end
      end
      host_in_tdata = word;
      host_in_tkeep = keep;
      host_in_tlast = (host_beat == beats - 1);
      host_in_tdest = 6'(host_current.tdest);
      host_in_tvalid = 1'b1;
      if (host_in_tready === 1'b1) begin
        if (host_beat == 0) host_start_cycle = cycle;
        host_in_beats++;
        host_beat++;
        if (host_beat == beats) begin
          host_in_frames_sent++;
          if (host_current.tdest / 8 < DEGREES && host_current.tdest % 8 < 7 &&
              host_current.data.size() >= MIN_DATA_OCTETS && host_current.data.size() <= MAX_FRAME_BYTES) begin
            host_frames_to[host_current.tdest / 8][host_current.tdest % 8]++;
          end
          if (host_current.tag >= 0) host_done_cycle[host_current.tag] = cycle;
          host_current = null;
        end
      end else if (count_host_stalls) begin
        host_in_stall_cycles++;
      end
    end else begin
      host_in_tvalid = 1'b0;
      host_in_tlast = 1'b0;
    end

    // host output stream
    if (host_out_hold) host_out_tready = 1'b0;
    else if (host_out_ready_percent < 100) host_out_tready = ($urandom_range(0, 99) < host_out_ready_percent);
    else host_out_tready = 1'b1;

    // drop a frame cut off by a core reset, and every frame still inside the block
    if (core_reset_edges == CORE_RESET_EDGES) begin
      host_out_bytes.delete();
      host_out_in_frame = 0;
      sb.flush_waiting();
    end

    // a beat taken at the last edge before the reset is inside still counts
    if (host_out_tvalid === 1'b1 && host_out_tready && reset_applied && core_reset_edges < CORE_RESET_EDGES) begin
      host_out_beats++;
      if (!host_out_in_frame) host_out_tid_first = host_out_tid;
      else if (host_out_tid != 6'(host_out_tid_first)) fail("host_out_tid changed inside a frame");
      host_out_in_frame = 1;
      for (int i = 0; i < 4; i++) begin
        if (host_out_tkeep[3 - i]) host_out_bytes.push_back(host_out_tdata[31 - 8 * i -: 8]);
      end
      if (!host_out_tlast && host_out_tkeep != 4'hF) fail($sformatf("partial tkeep %h before tlast on host_out", host_out_tkeep));
      if (host_out_tlast) begin
        host_out_frames++;
        sb.receive(HOST, 0, host_out_bytes, host_out_tid_first, cycle);
        host_out_bytes.delete();
        host_out_in_frame = 0;
      end
    end

    if (cycle % 8 == 0) feed_generators();
  end

  // wait for core cycles
  task automatic cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master, driven on the falling clk edge in the high phase of clk_axi
  bit axi_dead = 0;

  task automatic axi_edge();
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (clk_axi_out !== 1'b1 && guard < 400);
    if (guard >= 400) axi_dead = 1;
  endtask

  task automatic axi_write(input int addr, input logic [31:0] data, output logic [1:0] resp,
                           input int order = 0, input int hold_bready = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit b_seen;
    int waited;
    int guard;
    logic [1:0] first_resp;
    axi_edge();
    axil_awaddr = 16'(addr);
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = (order != 2);
    axil_wvalid = (order != 1);
    axil_bready = (hold_bready == 0);
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    b_seen = 0;
    waited = 0;
    guard = 0;
    resp = 2'bxx;
    while (!b_done) begin
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire = axil_wvalid && axil_wready === 1'b1;
      b_fire = axil_bready && axil_bvalid === 1'b1;
      if (b_fire) resp = axil_bresp;
      axi_edge();
      if (aw_fire) begin
        axil_awvalid = 1'b0;
        aw_done = 1;
        if (order == 1) axil_wvalid = 1'b1;
      end
      if (w_fire) begin
        axil_wvalid = 1'b0;
        w_done = 1;
        if (order == 2) axil_awvalid = 1'b1;
      end
      if (b_fire) begin
        axil_bready = 1'b0;
        b_done = 1;
      end
      if (!b_done && axil_bvalid === 1'b1) begin
        if (!(aw_done && w_done)) fail($sformatf("bvalid before AW and W of the write to %04h", addr));
        if (b_seen && axil_bresp !== first_resp) fail($sformatf("bresp changed while bready was low (write %04h)", addr));
        if (!b_seen) first_resp = axil_bresp;
        b_seen = 1;
        if (!axil_bready) begin
          waited++;
          if (waited >= hold_bready) axil_bready = 1'b1;
        end
      end else if (!b_done && b_seen) begin
        fail($sformatf("bvalid fell before bready (write %04h)", addr));
      end
      guard++;
      if (rst_axi_n !== 1'b1) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        resp = 2'bzz;
        return;
      end
      if (guard > 300 || axi_dead) begin
        fail($sformatf("AXI write to %04h did not complete", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
  endtask

  task automatic axi_read(input int addr, output logic [31:0] data, output logic [1:0] resp,
                          input int hold_rready = 0);
    bit ar_done;
    bit r_done;
    bit r_seen;
    int waited;
    int guard;
    logic [31:0] first_data;
    axi_edge();
    axil_araddr = 16'(addr);
    axil_arvalid = 1'b1;
    axil_rready = (hold_rready == 0);
    ar_done = 0;
    r_done = 0;
    r_seen = 0;
    waited = 0;
    guard = 0;
    data = 'x;
    resp = 2'bxx;
    while (!r_done) begin
      bit ar_fire;
      bit r_fire;
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      r_fire = axil_rready && axil_rvalid === 1'b1;
      if (r_fire) begin
        data = axil_rdata;
        resp = axil_rresp;
      end
      axi_edge();
      if (ar_fire) begin
        axil_arvalid = 1'b0;
        ar_done = 1;
      end
      if (r_fire) begin
        axil_rready = 1'b0;
        r_done = 1;
      end
      if (!r_done && axil_rvalid === 1'b1) begin
        if (!ar_done) fail($sformatf("rvalid before AR of the read of %04h", addr));
        if (r_seen && axil_rdata !== first_data) fail($sformatf("rdata changed while rready was low (read %04h)", addr));
        if (!r_seen) first_data = axil_rdata;
        r_seen = 1;
        if (!axil_rready) begin
          waited++;
          if (waited >= hold_rready) axil_rready = 1'b1;
        end
      end
      guard++;
      if (rst_axi_n !== 1'b1) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        resp = 2'bzz;
        return;
      end
      if (guard > 300 || axi_dead) begin
        fail($sformatf("AXI read of %04h did not complete", addr));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(int addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("write %08h to %04h answered %b", data, addr, resp));
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %04h answered %b", addr, resp));
  endtask

  task automatic expect_reg(int addr, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", what, addr, value & mask, expected & mask));
    end
  endtask

  // poll a register until it reads a value, for events that take line frames to arrive
  task automatic wait_reg(int addr, logic [31:0] expected, longint limit, string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    reg_read(addr, value);
    while (value !== expected && cycle - start < limit) begin
      cycles(500);
      reg_read(addr, value);
    end
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  function automatic int deg_reg(int degree, int offset);
    return 'h1000 * (degree + 1) + offset;
  endfunction

  // ---------------------------------------------------------------------------
  // TAP, driven on the falling tck edge and sampled on the rising one
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle_reset();
    bit unused;
    repeat (6) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift(bit ir, logic [63:0] data_in, int length, output logic [63:0] data_out);
    bit value;
    tap_step(1, 0, value);
    if (ir) tap_step(1, 0, value);
    tap_step(0, 0, value);
    tap_step(0, 0, value);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_step(1, 0, value);
    tap_step(0, 0, value);
  endtask

  // ---------------------------------------------------------------------------
  // configuration through the register port
  task automatic set_fwd(int src_port, int src_channel, int dst_port, int dst_channel, bit enable = 1);
    logic [31:0] value;
    value = {16'd0, enable, 4'd0, 3'(dst_port), 5'd0, 3'(dst_channel)};
    reg_write(REG_FWD + 4 * (7 * src_port + src_channel), value);
    sw.fwd[7 * src_port + src_channel] = value;
  endtask

  task automatic set_queue_limit(int qid, int limit);
    reg_write(REG_QUEUE_LIMIT + 4 * qid, limit);
    sw.limit[qid] = limit;
  endtask

  // channel that a calendar value names, as the block reads it
  function automatic int cal_channel(int value);
    return (value >= 2 && value <= PAYLOAD + 1) ? value : -1;
  endfunction

  // write a degree's pending calendar; entries already equal are skipped
  int cal_written[DEGREES][2][CALENDAR];

  task automatic write_calendar(int degree, bit transmit, int entries[CALENDAR]);
    for (int k = 0; k < CALENDAR; k++) begin
      if (cal_written[degree][transmit][k] != entries[k]) begin
        reg_write(deg_reg(degree, (transmit ? DEG_TX_CAL : DEG_RX_CAL) + 4 * k), entries[k]);
        cal_written[degree][transmit][k] = entries[k];
      end
    end
  endtask

  // commit the receive calendar: the bench line follows it at once, the block at its next frame start
  task automatic commit_rx_calendar(int degree, bit now = 0);
    while (!now && !(ltx[degree].row >= 1 && ltx[degree].row <= 6)) cycles(16);
    for (int k = 0; k < CALENDAR; k++) ltx[degree].cal_pending[k] = cal_channel(cal_written[degree][0][k]);
    ltx[degree].commit = 1;
    reg_write(deg_reg(degree, DEG_CAL_CTRL), 32'h1);
  endtask

  // commit the transmit calendar away from a frame start, so that the monitor swaps with the block
  task automatic commit_tx_calendar(int degree);
    int guard;
    guard = 0;
    while (!(lrx[degree].locked && lrx[degree].row >= 1 && lrx[degree].row <= 6) && guard < 3 * FRAME_WORDS) begin
      cycles(16);
      guard += 16;
    end
    if (guard >= 3 * FRAME_WORDS) fail($sformatf("no frame from degree %0d to commit its transmit calendar against", degree + 1));
    for (int k = 0; k < CALENDAR; k++) lrx[degree].cal_pending[k] = cal_channel(cal_written[degree][1][k]);
    lrx[degree].commit = 1;
    reg_write(deg_reg(degree, DEG_CAL_CTRL), 32'h2);
  endtask

  // spread the payload words over the payload channels
  task automatic calendar_spread(int degree, bit transmit, int first = 2, int count = PAYLOAD);
    int entries[CALENDAR];
    for (int k = 0; k < CALENDAR; k++) entries[k] = first + k % count;
    write_calendar(degree, transmit, entries);
  endtask

  task automatic calendar_single(int degree, bit transmit, int channel);
    int entries[CALENDAR];
    for (int k = 0; k < CALENDAR; k++) entries[k] = channel;
    write_calendar(degree, transmit, entries);
  endtask

  // wait until the block is in frame on the given degrees with the receive calendar active
  task automatic wait_in_frame(bit mask[DEGREES], int frames_allowed = 5);
    longint start;
    bit done;
    logic [31:0] value;
    start = cycle;
    done = 0;
    while (!done) begin
      done = 1;
      for (int d = 0; d < DEGREES; d++) begin
        if (!mask[d]) continue;
        reg_read(deg_reg(d, DEG_RX_STATUS), value);
        if (!value[0]) done = 0;
        reg_read(deg_reg(d, DEG_CAL_CTRL), value);
        if (value[0]) done = 0;
      end
      if (!done) begin
        if (cycle - start > longint'(frames_allowed) * FRAME_WORDS) begin
          fail("the block did not come into frame");
          return;
        end
        cycles(500);
      end
    end
    note($sformatf("in frame after %0d cycles", cycle - start));
  endtask

  // wait until both calendars of a degree read as committed
  task automatic wait_committed(int degree);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      reg_read(deg_reg(degree, DEG_CAL_CTRL), value);
      if (value[1:0] != 0) cycles(500);
      if (cycle - start > 3 * FRAME_WORDS) begin
        fail($sformatf("degree %0d calendar commit never completed", degree + 1));
        return;
      end
    end while (value[1:0] != 0);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  task automatic reset_all(int length = 20);
    reset_pin_cycle = cycle;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    trst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    trst_n = 1'b1;
    cycles(4);
  endtask

  // bench models after a reset of the core: lines restart, calendars and table return to reset values
  task automatic restart_models();
    sw.reset();
    sb.flush_waiting();
    host_queue.delete();
    host_current = null;
    host_out_bytes.delete();
    host_out_in_frame = 0;
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 7; c++) begin
        ltx[d].chan[c].clear();
        gen_on[d][c] = 0;
      end
      for (int k = 0; k < CALENDAR; k++) begin
        cal_written[d][0][k] = 0;
        cal_written[d][1][k] = 0;
        lrx[d].cal[k] = -1;
        lrx[d].cal_pending[k] = -1;
        ltx[d].cal[k] = -1;
      end
      lrx[d].commit = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // counters
  task automatic read_drops(output int total, output int by_cause[5]);
    logic [31:0] value;
    int addresses[5] = '{REG_DROP_NO_ROUTE, REG_DROP_NO_CELLS, REG_DROP_QUEUE_LIMIT, REG_DROP_BAD, REG_DROP_EGRESS_CLOSED};
    total = 0;
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      by_cause[i] = value;
      total += value;
    end
  endtask

  task automatic print_drops();
    int total;
    int by_cause[5];
    read_drops(total, by_cause);
    note($sformatf("drops: no_route %0d no_cells %0d queue_limit %0d bad %0d egress_closed %0d",
                   by_cause[0], by_cause[1], by_cause[2], by_cause[3], by_cause[4]));
  endtask

  // free cells back to 128 and every queue empty once traffic has drained
  task automatic check_drained(string when, int dcc_degree = -1);
    logic [31:0] value;
    int held;
    held = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (q < 28 && q % 7 >= CHANNELS) continue;
      reg_read(REG_QUEUE_COUNT + 4 * q, value);
      // slow DCC queues of one degree may still hold frames
      if (q / 7 == dcc_degree && q % 7 < 2) held += value[7:0];
      else if (value[7:0] != 0) fail($sformatf("QUEUE_COUNT[%0d] reads %0d %s", q, value[7:0], when));
    end
    expect_reg(REG_FREE_CELLS, 128 - held, {"FREE_CELLS ", when}, 32'hFF);
  endtask

  // wait for the scoreboard to empty or a time limit
  task automatic drain(longint limit, longint sent_before);
    longint start;
    int optional_missing;
    start = cycle;
    while (cycle - start < limit) begin
      if (sb.missing(sent_before, 0, optional_missing) == 0 && sb.ones_missing() == 0 && host_queue.size() == 0 &&
          host_current == null) break;
      cycles(200);
    end
  endtask

  task automatic check_delivery(longint sent_before, string what);
    int optional_missing;
    int missing;
    missing = sb.missing(sent_before, 1, optional_missing);
    if (missing > 0) fail($sformatf("%0d frames %s were not delivered", missing, what));
    if (sb.ones_missing() > 0) fail($sformatf("%0d all-ones frames %s were not delivered", sb.ones_missing(), what));
  endtask

  // The four partitions share one reset register, so they must start transmitting in the same cycle.
  task automatic check_tx_start(string what);
    int guard;
    bit started;
    guard = 0;
    do begin
      started = 1;
      for (int d = 0; d < DEGREES; d++) if (tx_valid[d] !== 1'b1 || tx_rise[d] <= reset_pin_cycle + 4) started = 0;
      if (!started) cycles(1);
      guard++;
    end while (!started && guard < 200);
    if (!started) begin
      fail($sformatf("a degree has not started transmitting 200 cycles after %s", what));
      return;
    end
    for (int d = 1; d < DEGREES; d++) begin
      if (tx_rise[d] != tx_rise[0]) begin
        fail($sformatf("after %s degree %0d starts transmitting at cycle %0d, degree 1 at cycle %0d", what, d + 1,
                       tx_rise[d], tx_rise[0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // common start: reset, lines running, degree lines at this run's offsets
  task automatic start_run();
    for (int d = 0; d < DEGREES; d++) begin
      offsets[d] = (4 * d + run_index) % 16;
      ltx[d].offset = offsets[d];
    end
    reset_all();
    sram_model_pkg::rules_on = 1;
    for (int d = 0; d < DEGREES; d++) line_on[d] = 1;
    check_tx_start("the first reset");
    note($sformatf("reset done, line bit offsets %0d %0d %0d %0d", offsets[0], offsets[1], offsets[2], offsets[3]));
  endtask

  task automatic check_offsets(bit mask[DEGREES]);
    logic [31:0] value;
    for (int d = 0; d < DEGREES; d++) begin
      if (!mask[d]) continue;
      reg_read(deg_reg(d, DEG_RX_STATUS), value);
      if (value[7:4] != ltx[d].offset) begin
        fail($sformatf("degree %0d reports bit offset %0d, the line runs at offset %0d", d + 1, value[7:4], ltx[d].offset));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // data words per payload slot

  // give every payload channel a meter on both lines
  function automatic void attach_meters();
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        tx_meter[d][c] = new();
        rx_meter[d][c] = new();
        lrx[d].meter[c] = tx_meter[d][c];
        ltx[d].meter[c] = rx_meter[d][c];
      end
    end
    meters_on = 1;
  endfunction

  // Frames for a transmit channel that have entered the block. A host frame enters with its last
  // beat on the host input. A line frame enters with its closing flag on the receive line, or,
  // with wait_at_switch, once its final cell has reached the switch, so that a frame lost on
  // receive never waits.
  function automatic longint frames_entered(int d, int c);
    int source;
    source = (d + DEGREES - 1) % DEGREES;
    if (wait_at_switch) return host_frames_to[d][c] + frames_at_switch[source][c];
    return host_frames_to[d][c] + rx_meter[source][c].frames_closed;
  endfunction

  // Frames wait for a transmit channel while two or more of its frames have entered the block
  // and not left it, so that one waits beside the one on the line.
  function automatic void set_waiting(int d);
    for (int c = 2; c < CHANNELS; c++) begin
      longint entered;
      entered = frames_entered(d, c) - frames_settled[d][c];
      tx_meter[d][c].waiting = (entered - tx_meter[d][c].frames_closed >= 2);
    end
  endfunction

  // after a drain, take every frame that entered as gone, so that a lost frame does not wait on
  function automatic void settle_waiting();
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        frames_settled[d][c] = frames_entered(d, c) - tx_meter[d][c].frames_closed;
      end
    end
  endfunction

  function automatic void meter_window(bit open);
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        if (open) begin
          tx_meter[d][c].restart();
          rx_meter[d][c].restart();
          tx_surplus_flags[d][c] = 0;
        end
        tx_meter[d][c].measuring = open;
        rx_meter[d][c].measuring = open;
      end
    end
  endfunction

  // every switch drop counter and the receive and transmit counters of every channel that can drop
  task automatic read_loss_counters(output longint total, output string text);
    logic [31:0] value;
    int addresses[5] = '{REG_DROP_NO_ROUTE, REG_DROP_NO_CELLS, REG_DROP_QUEUE_LIMIT, REG_DROP_BAD, REG_DROP_EGRESS_CLOSED};
    string names[5] = '{"DROP_NO_ROUTE", "DROP_NO_CELLS", "DROP_QUEUE_LIMIT", "DROP_BAD", "DROP_EGRESS_CLOSED"};
    total = 0;
    text = "";
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      total += value;
      if (value != 0) text = {text, $sformatf(" %s %0d", names[i], value)};
    end
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        reg_read(deg_reg(d, DEG_RX_DROPS + 4 * c), value);
        total += value;
        if (value != 0) text = {text, $sformatf(" deg%0d RX_DROPS[%0d] %0d", d + 1, c, value)};
        reg_read(deg_reg(d, DEG_RX_BAD + 4 * c), value);
        total += value;
        if (value != 0) text = {text, $sformatf(" deg%0d RX_BAD[%0d] %0d", d + 1, c, value)};
        reg_read(deg_reg(d, DEG_TX_FLUSHED + 4 * c), value);
        total += value;
        if (value != 0) text = {text, $sformatf(" deg%0d TX_FLUSHED[%0d] %0d", d + 1, c, value)};
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: every degree at line rate both ways, every channel busy, the switch at full rate

  // All-ones DCC frames still on their way, in both directions. A 64-byte frame takes about 9
  // line frames on the line DCC and 27 on the section DCC, far longer than the run, so these are
  // left out of the delivery check. The keys are those that the scoreboard forms.
  function automatic int dcc_ones_waiting();
    int count;
    count = 0;
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        string keys[2];
        keys[0] = $sformatf("%0d.%0d.64.-1.-1", d, c);
        keys[1] = $sformatf("%0d.0.64.%0d.%0d", HOST, d, c);
        foreach (keys[k]) if (sb.ones_waiting.exists(keys[k])) count += sb.ones_waiting[keys[k]];
      end
    end
    return count;
  endfunction

  task automatic test_workload();
    bit all[DEGREES] = '{1, 1, 1, 1};
    longint window_start;
    longint window_cycles;
    longint peak_cycles;
    realtime peak_start;
    realtime peak_end;
    longint rx_start[DEGREES];
    longint tx_start[DEGREES];
    longint host_in_start;
    longint host_out_start;
    longint host_in_frames_start;
    longint host_out_frames_start;
    longint host_in_window;
    longint host_out_window;
    longint host_in_frames;
    longint host_out_frames_window;
    longint dcc_rx_least[DEGREES][2];
    longint dcc_tx_least[DEGREES][2];
    longint drain_start;
    int optional_missing;
    int missing;
    int ones_left;
    longint losses;
    string loss_text;
    string peak_fault;
    real figure;

    // +peak_fault=line, dcc, host_in, host_out or payload takes the window off its peak, so that
    // its check fails
    peak_fault = "";
    if ($value$plusargs("peak_fault=%s", peak_fault)) note($sformatf("fault %s in the peak window", peak_fault));

    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      calendar_spread(d, 0);
      calendar_spread(d, 1);
      commit_rx_calendar(d);
    end
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) set_fwd(d, c, (d + 1) % DEGREES, c);
      set_fwd(d, 0, HOST, 0);
      set_fwd(d, 1, HOST, 0);
    end
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    wait_in_frame(all);
    check_offsets(all);
    attach_meters();

    // line-rate traffic on every channel, DCCs included
    note("traffic on");
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        gen_on[d][c] = (c >= 2 || peak_fault != "dcc");
        gen_bytes[d][c] = 64;
        gen_ones[d][c] = 1;
      end
    end
    cycles(400);

    // Once line frames reach the switch, put four more frames into every payload queue from the
    // host, and three into every DCC, which it cannot finish before the run ends. Queued before
    // the lines ran, these would leave before the first line frame arrived, and each transmit
    // channel would then run on frames that arrive just in time.
    note("four frames to every payload queue and three to every DCC from the host");
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) repeat (4) void'(send_host_frame(8 * d + c, 64, 1));
      if (peak_fault != "dcc") for (int c = 0; c < 2; c++) repeat (3) void'(send_host_frame(8 * d + c, 64, 1));
    end
    while (host_queue.size() > 0 || host_current != null) cycles(8);

    // the host loop at full rate joins, then warm up
    host_loop_bytes = 64;
    host_loop_on = 1;
    if (peak_fault == "host_out") host_out_ready_percent = 50;
    if (peak_fault == "line") tx_ready_gap_period[0] = 50;
    cycles(2000);
    if (peak_fault == "payload") gen_on[0][2] = 0;

    // Open the peak window. It lasts a whole number of rows, so that it holds the overhead
    // columns of every line in their share.
    window_start = cycle;
    peak_start = $realtime;
    meter_window(1);
    for (int d = 0; d < DEGREES; d++) begin
      rx_start[d] = rx_words[d];
      tx_start[d] = tx_words[d];
      for (int c = 0; c < 2; c++) begin
        dcc_rx_least[d][c] = 1000;
        dcc_tx_least[d][c] = 1000;
      end
    end
    host_in_start = host_in_beats;
    host_out_start = host_out_beats;
    host_in_frames_start = host_in_frames_sent;
    host_out_frames_start = host_out_frames;
    peak_cycles = $test$plusargs("long") ? FRAME_WORDS : 4 * ROW_WORDS;
    note($sformatf("peak window of %0d cycles open", peak_cycles));

    // track the frames waiting for every DCC in every cycle of the window
    repeat (peak_cycles) begin
      for (int d = 0; d < DEGREES; d++) begin
        for (int c = 0; c < 2; c++) begin
          longint waiting;
          waiting = ltx[d].chan[c].queued();
          if (waiting < dcc_rx_least[d][c]) dcc_rx_least[d][c] = waiting;
          waiting = host_frames_to[d][c] - line_frames_seen[d][c];
          if (waiting < dcc_tx_least[d][c]) dcc_tx_least[d][c] = waiting;
        end
      end
      if (peak_fault == "host_in" && host_current != null) begin
        if (host_current.pause_at < 0) begin
          host_current.pause_at = 8;
          host_current.pause_cycles = 8;
        end
      end
      cycles(1);
    end

    // close the window
    meter_window(0);
    window_cycles = cycle - window_start;
    peak_end = $realtime;
    host_in_window = host_in_beats - host_in_start;
    host_out_window = host_out_beats - host_out_start;
    host_in_frames = host_in_frames_sent - host_in_frames_start;
    host_out_frames_window = host_out_frames - host_out_frames_start;
    note($sformatf("peak window closed, %0d cycles from %0.3f ns to %0.3f ns", window_cycles, peak_start, peak_end));

    // Every line carries a word in every cycle of the window, both ways.
    for (int d = 0; d < DEGREES; d++) begin
      note($sformatf("degree %0d: %0.4f words per cycle in, %0.4f out", d + 1,
                     real'(rx_words[d] - rx_start[d]) / real'(window_cycles),
                     real'(tx_words[d] - tx_start[d]) / real'(window_cycles)));
      if (rx_words[d] - rx_start[d] != window_cycles || tx_words[d] - tx_start[d] != window_cycles) begin
        fail($sformatf("degree %0d missed line words in the peak window (%0d in, %0d out, %0d cycles)", d + 1,
                       rx_words[d] - rx_start[d], tx_words[d] - tx_start[d], window_cycles));
      end
    end

    // A DCC frame waits in every cycle of the window. On receive it waits behind the one on the
    // line, on transmit two have entered the block and not left it.
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        note($sformatf("degree %0d DCC %0d: at least %0d frames waiting on receive, %0d in the block on transmit",
                       d + 1, c, dcc_rx_least[d][c], dcc_tx_least[d][c]));
        if (dcc_rx_least[d][c] < 1) fail($sformatf("degree %0d DCC %0d ran out of receive frames in the peak window", d + 1, c));
        if (dcc_tx_least[d][c] < 2) fail($sformatf("degree %0d DCC %0d ran out of transmit frames in the peak window", d + 1, c));
      end
    end

    // The host loop offers a beat in every cycle that host_in_tready allows. Its ingress may fall
    // one frame and 3 beats short of one beat a cycle, and its egress may hold two frames in flight.
    note($sformatf("host: %0.4f beats per cycle in, %0.4f out, %0d frames in, %0d out", real'(host_in_window) / real'(window_cycles),
                   real'(host_out_window) / real'(window_cycles), host_in_frames, host_out_frames_window));
    if (host_in_window + 16 + 3 < window_cycles) begin
      fail($sformatf("the host input carried %0d beats in the %0d cycles of the peak window", host_in_window, window_cycles));
    end
    if (host_out_frames_window + 2 < host_in_frames) begin
      fail($sformatf("the host output sent %0d frames for %0d in in the peak window", host_out_frames_window, host_in_frames));
    end

    // the window's times, inside the peak by less than a nanosecond
    $display("FIGURE peak_start_ns %0d", longint'($ceil(peak_start)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(peak_end)));

    // Stop the sources and drain. Every frame but the DCCs' must arrive, and no counter of a lost
    // frame may move.
    for (int d = 0; d < DEGREES; d++) for (int c = 0; c < 7; c++) gen_on[d][c] = 0;
    host_loop_on = 0;
    drain_start = cycle;
    do begin
      cycles(200);
      missing = sb.missing(drain_start, 0, optional_missing);
      ones_left = sb.ones_missing() - dcc_ones_waiting();
    end while ((missing != 0 || ones_left != 0 || host_queue.size() != 0 || host_current != null) &&
               cycle - drain_start < 6000);
    missing = sb.missing(drain_start, 1, optional_missing);
    if (missing > 0) fail($sformatf("%0d frames in the workload were not delivered", missing));
    if (ones_left > 0) fail($sformatf("%0d all-ones frames in the workload were not delivered", ones_left));
    note($sformatf("drained in %0d cycles, %0d DCC frames still on their way", cycle - drain_start, dcc_ones_waiting()));
    read_loss_counters(losses, loss_text);
    if (losses != 0) fail($sformatf("frames were lost in the workload:%s", loss_text));
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        if (tx_meter[d][c].aborts != 0) fail($sformatf("degree %0d channel %0d sent %0d aborts", d + 1, c, tx_meter[d][c].aborts));
      end
    end

    // Data words per payload slot, the worst channel of either direction. A flag takes half a
    // slot, so every surplus flag on a transmit line costs half a data word. One flag per channel
    // is allowed for the frame that the window cuts. Frames must wait in every transmit slot of
    // the window.
    figure = 10.0;
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        slot_meter tx;
        slot_meter rx;
        longint surplus;
        real tx_figure;
        tx = tx_meter[d][c];
        rx = rx_meter[d][c];
        surplus = (tx_surplus_flags[d][c] > 1) ? tx_surplus_flags[d][c] - 1 : 0;
        tx_figure = (tx.slots_counted == 0) ? 0.0
                  : (real'(tx.data_counted) - real'(surplus) / 2.0) / real'(tx.slots_counted);
        note($sformatf("degree %0d channel %0d: transmit %0.4f (%0d data words in %0d slots with frames waiting, of %0d, %0d surplus flags), receive %0.4f (%0d in %0d)",
                       d + 1, c, tx_figure, tx.data_counted, tx.slots_counted, tx.slots_seen, tx_surplus_flags[d][c],
                       rx.figure(), rx.data_counted, rx.slots_counted));
        if (tx.slots_counted == 0 || rx.slots_counted == 0) fail($sformatf("degree %0d channel %0d has no slot to measure", d + 1, c));
        if (tx.slots_counted != tx.slots_seen) begin
          fail($sformatf("degree %0d channel %0d had frames waiting in %0d of its %0d transmit slots in the peak window",
                         d + 1, c, tx.slots_counted, tx.slots_seen));
        end
        if (tx_figure < figure) figure = tx_figure;
        if (rx.figure() < figure) figure = rx.figure();
      end
    end
    if (errors != 0 || sb.errors != 0) figure = 0.0;
    $display("FIGURE line_words_per_cycle %0.4f", figure);
    if (figure < 1.0) fail($sformatf("the workload carries %0.4f data words per payload slot, 1.0 required", figure));
  endtask

  // ---------------------------------------------------------------------------
  // framing: offsets, lock, B1 and B2, frame mark and span timer, loss and regain of lock;
  // also the receive side of R3, which needs the loss of frame that this run makes anyway
  task automatic wait_line_position(int degree, longint frame, int row);
    while (ltx[degree].frames < frame || (ltx[degree].frames == frame && ltx[degree].row < row)) cycles(16);
  endtask

  task automatic test_framing();
    bit all[DEGREES] = '{1, 1, 1, 1};
    bit lost[DEGREES] = '{0, 1, 0, 1};
    int entries[CALENDAR];
    int single[CALENDAR];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint rx_stamp;
    longint tx_stamp;
    longint measured;
    longint expected;
    longint guard;
    int new_offset;
    hdlc_frame frame;

    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      if (d == 2) begin
        // the last payload channel owns only entry 63, so one frame on it stays open across a frame start
        for (int k = 0; k < CALENDAR; k++) entries[k] = (k == CALENDAR - 1) ? PAYLOAD + 1 : (PAYLOAD > 1 ? 2 + k % (PAYLOAD - 1) : 0);
        write_calendar(d, 0, entries);
      end else if (d == 3) begin
        // channel 2 owns one entry in the middle of the calendar
        for (int k = 0; k < CALENDAR; k++) single[k] = (k == 40) ? 2 : (PAYLOAD > 1 ? 3 + k % (PAYLOAD - 1) : 0);
        write_calendar(d, 0, single);
      end else begin
        calendar_spread(d, 0);
      end
      calendar_spread(d, 1);
      reg_write(deg_reg(d, DEG_IRQ_ENABLE), 32'hFF);
    end
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) set_fwd(d, c, (d + 1) % DEGREES, c);
      set_fwd(d, 0, HOST, 0);
      set_fwd(d, 1, HOST, 0);
    end
    reg_write(REG_IRQ_ENABLE, 32'hF0);
    for (int d = 0; d < DEGREES; d++) commit_rx_calendar(d);
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);

    // in frame one frame after the pattern is first found
    wait_line_position(0, 1, 2);
    for (int d = 0; d < DEGREES; d++) begin
      reg_read(deg_reg(d, DEG_RX_STATUS), value);
      if (!value[0]) fail($sformatf("degree %0d not in frame one frame after its first pattern", d + 1));
    end
    check_offsets(all);
    for (int d = 0; d < DEGREES; d++) begin
      reg_read(deg_reg(d, DEG_IRQ_STATUS), value);
      if (!value[1]) fail($sformatf("degree %0d IRQ_STATUS.lock gained not set (%02h)", d + 1, value[7:0]));
      reg_write(deg_reg(d, DEG_IRQ_STATUS), value);
    end

    // degree 2 gets four frames with a wrong pattern, degree 4 slips to a new bit offset
    note("bad patterns on degree 2, bit slip on degree 4");
    ltx[1].bad_pattern_frames = 4;
    new_offset = (ltx[3].offset + 7) % 16;
    ltx[3].offset = new_offset;
    wait_in_frame(all);

    // traffic, open frames on every channel of degree 2, errors and marks on degrees 1 and 3
    note("traffic, B1 and B2 errors, marks");
    for (int c = 0; c < CHANNELS; c++) begin
      gen_on[1][c] = 1;
      gen_bytes[1][c] = 128;
      gen_ones[1][c] = 0;
    end
    for (int c = 2; c < CHANNELS; c++) begin
      for (int n = 0; n < 3; n++) void'(send_line_frame(0, c, 4 + $urandom_range(0, 124), 0));
      if (c < PAYLOAD + 1) void'(send_line_frame(2, c, 4 + $urandom_range(0, 124), 0));
    end
    void'(send_line_frame(0, 0, 4, 0));
    void'(send_line_frame(0, 1, 4, 0));
    void'(send_host_frame(8 * 0 + 0, 4, 0));
    void'(send_host_frame(8 * 0 + 1, 4, 0));
    ltx[0].b1_flip = 8'h21;
    ltx[2].b2_flip[0] = 8'h01;
    ltx[2].b2_flip[17] = 8'h80;
    ltx[2].b2_flip[47] = 8'h18;
    ltx[2].mark_next = 1;
    // stall the marked degree on a fixed pattern, so the random data of the run stays as it was
    tx_ready_gap_period[2] = 33;
    reg_write(deg_reg(2, DEG_CTRL), 32'h1);
    reg_read(deg_reg(2, DEG_CTRL), value);
    if (!value[0]) fail("DEG_CTRL.MARK_REQ reads 0 before the marked frame is sent");

    // a long frame on degree 3's last payload channel, whose only entry goes away at the next frame start
    wait_line_position(2, 2, 7);
    while (ltx[2].word < 1000) cycles(8);
    frame = new();
    fill_frame(frame.data, sb.new_tag(), 128, 0);
    ltx[2].chan[PAYLOAD + 1].push(frame);
    entries[CALENDAR - 1] = 0;
    write_calendar(2, 0, entries);
    commit_rx_calendar(2, 1);

    // out of frame on degrees 2 and 4
    guard = cycle;
    do begin
      cycles(1000);
      reg_read(deg_reg(1, DEG_RX_STATUS), value);
    end while (value[0] && cycle - guard < 5 * FRAME_WORDS);
    if (value[0]) fail("degree 2 still in frame after four frames with a wrong pattern");
    note("degree 2 out of frame");
    for (int c = 0; c < CHANNELS; c++) gen_on[1][c] = 0;
    sb.make_optional();
    cycles(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(deg_reg(1, DEG_RX_BAD + 4 * c), value);
      if (value == 0) fail($sformatf("degree 2 RX_BAD[%0d] is 0, its open frame was not closed at loss of frame", c));
    end
    expect_reg(deg_reg(2, DEG_RX_BAD + 4 * (PAYLOAD + 1)), 1, "degree 3 RX_BAD of the channel that lost its slot");
    expect_reg(deg_reg(0, DEG_B1_ERRORS), 1, "degree 1 B1_ERRORS after one corrupted B1");
    expect_reg(deg_reg(0, DEG_B2_ERRORS), 0, "degree 1 B2_ERRORS after a B1 error");
    expect_reg(deg_reg(2, DEG_B1_ERRORS), 0, "degree 3 B1_ERRORS after B2 errors");
    expect_reg(deg_reg(2, DEG_B2_ERRORS), 3, "degree 3 B2_ERRORS after three corrupted BIP-8 bytes");
    reg_read(deg_reg(0, DEG_IRQ_STATUS), value);
    if (!value[2]) fail("degree 1 IRQ_STATUS.b1_error not set");
    if (irq !== 1'b1) fail("irq low with degree interrupts pending and enabled");

    // span timer: both stamps from one counter
    reg_read(deg_reg(2, DEG_CTRL), value);
    if (value[0]) fail("DEG_CTRL.MARK_REQ still reads 1 after the marked frame was sent");
    if (tx_marks_seen[2] != 1) fail($sformatf("degree 3 sent %0d marked frames, expected 1", tx_marks_seen[2]));
    reg_read(deg_reg(2, DEG_IRQ_STATUS), value);
    if (value[5:3] != 3'b111) fail($sformatf("degree 3 IRQ_STATUS %02h, expected b2_error, rx_mark and tx_mark", value[7:0]));
    reg_read(deg_reg(2, DEG_RX_MARK_LO), low);
    reg_read(deg_reg(2, DEG_RX_MARK_HI), high);
    rx_stamp = {high[15:0], low};
    reg_read(deg_reg(2, DEG_TX_MARK_LO), low);
    reg_read(deg_reg(2, DEG_TX_MARK_HI), high);
    tx_stamp = {high[15:0], low};
    measured = rx_stamp - tx_stamp;
    expected = (rx_mark_a2_cycle[2] + 4) - tx_mark_a2_cycle[2];
    note($sformatf("span timer: RX stamp %0d, TX stamp %0d, difference %0d, expected %0d", rx_stamp, tx_stamp, measured, expected));
    if (measured != expected) begin
      fail($sformatf("RX mark stamped %0d cycles after its last A2 word reached the port register, the specification fixes 3",
                     3 + measured - expected));
    end
    if (tx_stamp > tx_mark_a2_cycle[2] || tx_stamp + 60 < tx_mark_a2_cycle[2]) begin
      fail($sformatf("TX stamp %0d does not follow a counter started at the datapath reset (stamp cycle %0d)",
                     tx_stamp, tx_mark_a2_cycle[2]));
    end

    // regain lock, degree 4 at its new offset
    wait_in_frame(lost, 4);
    check_offsets(lost);
    for (int d = 0; d < DEGREES; d++) begin
      expect_reg(deg_reg(d, DEG_LOF_EVENTS), lost[d], $sformatf("degree %0d LOF_EVENTS", d + 1));
    end
    reg_read(deg_reg(3, DEG_IRQ_STATUS), value);
    if (value[1:0] != 2'b11) fail($sformatf("degree 4 IRQ_STATUS lof and lock %02b, expected 11", value[1:0]));

    // counters clear on write
    reg_write(deg_reg(2, DEG_B2_ERRORS), 0);
    expect_reg(deg_reg(2, DEG_B2_ERRORS), 0, "B2_ERRORS after clear");
    reg_write(deg_reg(3, DEG_LOF_EVENTS), 32'h1234);
    expect_reg(deg_reg(3, DEG_LOF_EVENTS), 0, "LOF_EVENTS after clear");

    // traffic after the new lock, then everything drains
    for (int c = 2; c < CHANNELS; c++) begin
      void'(send_line_frame(1, c, 100, 0));
      void'(send_line_frame(3, c, 90, 0));
    end
    drain(FRAME_WORDS / 2, cycle);
    check_delivery(cycle, "through the framing run");
    expect_reg(deg_reg(3, DEG_RX_FRAMES + 4 * 2), 1, "degree 4 RX_FRAMES[2] with a single receive calendar entry");
    for (int n = 0; n < 4; n++) void'(send_host_frame(8 * n + CHANNELS + n % (8 - CHANNELS), 64, 0));
    cycles(500);
    expect_reg(REG_DROP_NO_ROUTE, 4, "DROP_NO_ROUTE after host frames to missing channels");
    print_drops();
    check_drained("after loss of frame, a removed slot and frames to missing channels");
    for (int d = 0; d < DEGREES; d++) begin
      if (lrx[d].b1_errors || lrx[d].b2_errors || lrx[d].overhead_errors || lrx[d].pattern_errors || lrx[d].idle_errors) begin
        fail($sformatf("degree %0d transmit line: B1 %0d B2 %0d overhead %0d pattern %0d idle-slot %0d errors", d + 1,
                       lrx[d].b1_errors, lrx[d].b2_errors, lrx[d].overhead_errors, lrx[d].pattern_errors, lrx[d].idle_errors));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // hdlc: receive faults and stuffing corners on degree 1, transmit corners on degree 2
  int expect_rx_good[7];
  int expect_rx_bad[7];

  function automatic void queue_fault_frame(int degree, int channel, int kind);
    hdlc_frame frame;
    int tag;
    frame = new();
    tag = sb.new_tag();
    case (kind)
      0: fill_frame(frame.data, tag, 4 + $urandom_range(0, 124), 0);
      1: fill_frame(frame.data, -1, 64, 1);
      2: fill_frame(frame.data, -1, 128, 1);
      3: begin
        fill_frame(frame.data, tag, 8 + $urandom_range(0, 100), 0);
        for (int i = 4; i < frame.data.size(); i++) frame.data[i] = (i % 3 == 0) ? 8'h7F : ((i % 3 == 1) ? 8'hFE : 8'hFF);
      end
      4: begin
        fill_frame(frame.data, tag, 30, 0);
        frame.abort_at = 5 + $urandom_range(0, 20);
      end
      5: begin
        fill_frame(frame.data, tag, 20 + $urandom_range(0, 36), 0);
        frame.bad_fcs = 1;
      end
      6: fill_frame(frame.data, -1, 1 + $urandom_range(0, 2), 0);
      7: fill_frame(frame.data, tag, 129 + $urandom_range(0, 6), 0);
      8: begin
        fill_frame(frame.data, tag, 12 + $urandom_range(0, 40), 0);
        frame.extra_bits = 1 + $urandom_range(0, 6);
      end
      9: begin
        fill_frame(frame.data, tag, 4, 0);
        frame.flags_after = 1;
      end
      11: begin
        fill_frame(frame.data, tag, 80 + $urandom_range(0, 48), 0);
        frame.bad_fcs = 1;
      end
      12: begin
        fill_frame(frame.data, tag, 128, 0);
        frame.abort_at = 70 + $urandom_range(0, 50);
      end
      default: begin
        fill_frame(frame.data, tag, 128, 0);
        frame.flags_after = 2 + $urandom_range(0, 2);
      end
    endcase
    if (kind == 6) frame.data[0] = 8'h11;
    ltx[degree].chan[channel].push(frame);
    if (frame.expect_good()) begin
      int qid;
      int port;
      int dst_channel;
      expect_rx_good[channel]++;
      qid = sw.route(degree, channel, 0);
      if (qid >= 0) begin
        sw.queue_target(qid, port, dst_channel);
        sb.expect_frame(all_ones(frame.data) ? -1 : tag, degree, channel, port, dst_channel, frame.data, cycle);
      end
    end else begin
      expect_rx_bad[channel]++;
    end
  endfunction

  // A zero ends an abort's ones run, and no frame opens until the next flag. Each copy sends a
  // flag, an abort, that zero and then a whole frame with its FCS but no opening flag, so the block
  // must count nothing. The abort lengths put the zero once on each bit of a 16-bit payload word.
  task automatic queue_unflagged_frames(int degree, int channel);
    hdlc_model_pkg::hdlc_tx line;
    bit          frame[$];
    int          position;
    int          ones;

    line = ltx[degree].chan[channel];
    if (line.queued() != 0) fail($sformatf("degree %0d channel %0d not idle for the unflagged frames", degree + 1, channel));
    position = line.bits.size();
    for (int copy = 0; copy < 16; copy++) begin
      byte unsigned data[$];
      int run;

      // flag and abort, long enough to put the zero on this copy's bit
      line.bits.push_back(1'b0);
      repeat (6) line.bits.push_back(1'b1);
      line.bits.push_back(1'b0);
      position += 8;
      run = 8 + ((copy - position - 8) % 16 + 16) % 16;
      repeat (run) line.bits.push_back(1'b1);
      line.bits.push_back(1'b0);
      position += run + 1;

      // the frame's data and FCS, stuffed
      fill_frame(data, sb.new_tag(), 4, 0);
      frame_bits(data, frame);
      ones = 0;
      foreach (frame[i]) begin
        line.bits.push_back(frame[i]);
        position++;
        ones = frame[i] ? ones + 1 : 0;
        if (ones == 5) begin
          line.bits.push_back(1'b0);
          position++;
          ones = 0;
        end
      end
    end

    // close with a flag, so the next queued frame follows at once
    line.bits.push_back(1'b0);
    repeat (6) line.bits.push_back(1'b1);
    line.bits.push_back(1'b0);
    line.after_flag = 1;
  endtask

  // Put the cut's bits on channel 2 so that they end with its last slot of the line frame. At the
  // next frame start every bit must have gone out and no idle flag been added.
  function automatic void place_slot_cut(int d);
    hdlc_model_pkg::hdlc_tx line;
    line = ltx[d].chan[2];
    if (slot_cut_placed[d] && ltx[d].row == 0 && ltx[d].word == 0) begin
      slot_cut_placed[d] = 0;
      slot_cut_landed[d] = line.bits.size() == 0 && line.flags_sent == slot_cut_flags[d];
      if (!slot_cut_landed[d]) begin
        fail($sformatf("degree %0d: the cut's bits did not end with channel 2's last slot (%0d bits left, %0d idle flags added)",
                       d + 1, line.bits.size(), line.flags_sent - slot_cut_flags[d]));
      end
    end
    if (slot_cut_armed[d] && ltx[d].frames == slot_cut_frame[d] && ltx[d].word >= TOH_WORDS &&
        ltx[d].payload_word == slot_cut_word[d]) begin
      if (line.bits.size() != slot_cut_residue[d] || line.busy() || !line.after_flag) begin
        fail($sformatf("degree %0d: channel 2 is not idle where the cut's bits start", d + 1));
      end
      foreach (slot_cut_bits[d][i]) line.bits.push_back(slot_cut_bits[d][i]);
      slot_cut_flags[d] = line.flags_sent;
      slot_cut_armed[d] = 0;
      slot_cut_placed[d] = 1;
    end
  endfunction

  // Build ones, flags and the first bits of a 4-octet frame to follow the idle flag's bits that
  // channel 2 still holds. Seven or more ones after a flag are an abort and open no frame, and
  // they make the length a whole number of slots. No run of five ones lies in the first 16 data
  // bits, so nothing is stuffed. Returns the number of slots.
  function automatic int build_slot_cut(int d, int bits);
    byte unsigned data[4];
    bit ok;
    int ones;
    int pad;
    int flags;
    do begin
      foreach (data[i]) data[i] = byte'($urandom);
      data[0][0] = bits[0];
      ok = 1;
      ones = 0;
      for (int b = 0; b < 16; b++) begin
        ones = data[b / 8][b % 8] ? ones + 1 : 0;
        if (ones >= 5) ok = 0;
      end
    end while (!ok);
    slot_cut_residue[d] = ltx[d].chan[2].bits.size();
    pad = (8 - (slot_cut_residue[d] + bits) % 8) % 8;
    if (pad >= 1 && pad <= 6) pad += 8;
    flags = ((slot_cut_residue[d] + pad + 32 + bits) % 16 == 0) ? 4 : 5;
    slot_cut_bits[d].delete();
    repeat (pad) slot_cut_bits[d].push_back(1'b1);
    repeat (flags) begin
      slot_cut_bits[d].push_back(1'b0);
      repeat (6) slot_cut_bits[d].push_back(1'b1);
      slot_cut_bits[d].push_back(1'b0);
    end
    for (int b = 0; b < bits; b++) slot_cut_bits[d].push_back(data[b / 8][b % 8]);
    return (slot_cut_residue[d] + slot_cut_bits[d].size()) / 16;
  endfunction

  // arm a cut that ends with channel 2's last slots of the line frame now running
  function automatic void arm_slot_cut(int d, int bits);
    int slots;
    int found;
    slots = build_slot_cut(d, bits);
    slot_cut_word[d] = -1;
    found = 0;
    for (int k = FRAME_WORDS - ROWS * TOH_WORDS - 1; k >= 0 && slot_cut_word[d] < 0; k--) begin
      if (ltx[d].cal[k % CALENDAR] == 2) begin
        found++;
        if (found == slots) slot_cut_word[d] = k;
      end
    end
    if (slot_cut_word[d] < 0) fail($sformatf("degree %0d: channel 2 has too few slots for the cut", d + 1));
    slot_cut_frame[d] = ltx[d].frames;
    slot_cut_landed[d] = 0;
    slot_cut_armed[d] = 1;
  endfunction

  // A frame of a few bits is open on channel 2 of every degree when the channel loses its last
  // receive slot. Each must be closed as bad and counted once.
  task automatic cut_short_frames();
    bit all[DEGREES] = '{1, 1, 1, 1};
    int entries[CALENDAR];
    logic [31:0] earlier[DEGREES][7];
    logic [31:0] later[DEGREES][7];

    wait_in_frame(all);
    for (int d = 0; d < DEGREES; d++) begin
      if (ltx[d].chan[2].busy() || ltx[d].chan[2].bits.size() >= 8) fail($sformatf("degree %0d: channel 2 is not idle", d + 1));
      for (int k = 0; k < CALENDAR; k++) entries[k] = (cal_written[d][0][k] == 2) ? 0 : cal_written[d][0][k];
      write_calendar(d, 0, entries);
      for (int c = 0; c < CHANNELS; c++) reg_read(deg_reg(d, DEG_RX_BAD + 4 * c), earlier[d][c]);
    end

    // commit in rows 2 to 6, so that the change takes effect at the next frame start on both ends
    for (int d = 0; d < DEGREES; d++) begin
      while (!(ltx[d].row >= 2 && ltx[d].row <= 6)) cycles(16);
      note($sformatf("degree %0d loses channel 2 with a %0d-bit frame open", d + 1, slot_cut_lengths[d]));
      arm_slot_cut(d, slot_cut_lengths[d]);
      commit_rx_calendar(d, 1);
    end
    for (int d = 0; d < DEGREES; d++) wait_committed(d);
    cycles(100);

    // exactly one bad frame on channel 2 of each degree
    for (int d = 0; d < DEGREES; d++) begin
      string bits_text;
      bits_text = "";
      for (int i = slot_cut_bits[d].size() - slot_cut_lengths[d]; i < slot_cut_bits[d].size(); i++) begin
        bits_text = {bits_text, slot_cut_bits[d][i] ? "1" : "0"};
      end
      for (int c = 0; c < CHANNELS; c++) reg_read(deg_reg(d, DEG_RX_BAD + 4 * c), later[d][c]);
      note($sformatf("degree %0d: %0d-bit frame (%s) cut, RX_BAD[2] %0d -> %0d", d + 1, slot_cut_lengths[d], bits_text,
                     earlier[d][2], later[d][2]));
      if (!slot_cut_landed[d]) fail($sformatf("degree %0d: the cut's bits never reached the line", d + 1));
      for (int c = 0; c < CHANNELS; c++) begin
        if (later[d][c] - earlier[d][c] != (c == 2 ? 1 : 0)) begin
          fail($sformatf("degree %0d RX_BAD[%0d] moved by %0d at a cut of a %0d-bit frame on channel 2, expected %0d",
                         d + 1, c, later[d][c] - earlier[d][c], slot_cut_lengths[d], c == 2 ? 1 : 0));
        end
      end
    end
  endtask

  task automatic test_hdlc();
    bit first[DEGREES] = '{1, 0, 0, 0};
    logic [31:0] value;
    int channel;
    int bytes;
    int to_channel2 = 0;
    host_item item;
    expect_item waiting;

    start_run();
    calendar_spread(0, 0);
    commit_rx_calendar(0);
    for (int d = 1; d < DEGREES; d++) begin
      calendar_spread(d, 0);
      commit_rx_calendar(d);
    end
    calendar_spread(1, 1);
    for (int c = 0; c < CHANNELS; c++) set_fwd(0, c, HOST, 0);
    commit_tx_calendar(1);
    rx_gap_percent[0] = 10;
    tx_ready_gap_percent[1] = 3;
    host_out_ready_percent = 80;
    wait_in_frame(first);

    // frames behind an abort with no flag, and a line DCC frame with bits after its FCS
    note("frames without an opening flag on channel 2 and a line DCC frame of 67 bits into degree 1");
    queue_unflagged_frames(0, 2);
    begin
      hdlc_frame frame;
      frame = new();
      fill_frame(frame.data, sb.new_tag(), 4, 0);
      frame.extra_bits = 3;
      ltx[0].chan[1].push(frame);
    end

    // receive side: every fault kind on every payload channel, and small frames on the line DCC
    note("fault frames into degree 1, corner frames out of degree 2");
    for (int c = 2; c < CHANNELS; c++) begin
      for (int n = 0; n < 26; n++) queue_fault_frame(0, c, n % 13);
    end

    // Runs of bad frames one flag apart on channel 2, each followed by a good frame. The last run
    // repeats the 6 bits 011111, which take 15 bits with their stuffed zero and closing flag, so
    // over its 16 frames the five ones start once on each bit of a payload word.
    note("bad frames of 1 to 8 data bits one flag apart on channel 2 of degree 1");
    for (int run = 0; run < 4; run++) begin
      for (int n = 0; n < (run < 3 ? 40 : 16); n++) begin
        hdlc_frame frame;
        frame = new();
        frame.data.push_back(run < 3 ? byte'($urandom) : 8'h3E);
        if (run == 0) frame.cut_bits = 1;
        else if (run < 3) frame.cut_bits = $urandom_range(1, run == 1 ? 4 : 8);
        else frame.cut_bits = 6;
        ltx[0].chan[2].push(frame);
        expect_rx_bad[2]++;
      end
      queue_fault_frame(0, 2, 0);
    end

    // transmit side: lengths, all-ones and ones runs over word boundaries out of degree 2
    for (int n = 0; n < 40; n++) begin
      // pace the host so that no payload queue reaches its limit
      while (n - line_delivered[1] >= 6 * PAYLOAD) cycles(20);
      channel = 2 + n % PAYLOAD;
      if (channel == 2) to_channel2++;
      bytes = (n % 5 == 0) ? 128 : ((n % 5 == 1) ? 4 : 4 + $urandom_range(0, 124));
      item = send_host_frame(8 * 1 + channel, bytes, n % 4 == 3);
      if (n % 7 == 2 && item.tag >= 0) begin
        for (int i = 4; i < item.data.size(); i++) item.data[i] = (i % 2) ? 8'hF8 : 8'h1F;
        waiting = sb.by_tag[item.tag];
        waiting.data = item.data;
      end
    end
    void'(send_host_frame(8 * 1 + 1, 4, 0, 0, 1));
    drain(FRAME_WORDS, cycle);
    check_delivery(cycle, "through the HDLC run");

    for (int c = 2; c < CHANNELS; c++) begin
      expect_reg(deg_reg(0, DEG_RX_FRAMES + 4 * c), expect_rx_good[c], $sformatf("degree 1 RX_FRAMES[%0d]", c));
      expect_reg(deg_reg(0, DEG_RX_BAD + 4 * c), expect_rx_bad[c], $sformatf("degree 1 RX_BAD[%0d]", c));
      expect_reg(deg_reg(0, DEG_RX_DROPS + 4 * c), 0, $sformatf("degree 1 RX_DROPS[%0d]", c));
    end
    reg_read(deg_reg(1, DEG_TX_FRAMES + 4 * 2), value);
    if (value != to_channel2) fail($sformatf("degree 2 TX_FRAMES[2] reads %0d, %0d frames were sent", value, to_channel2));

    // the line DCC frame that is not a whole number of octets is bad
    wait_reg(deg_reg(0, DEG_RX_BAD + 4), 1, 2 * FRAME_WORDS, "degree 1 RX_BAD[1] after a frame of 67 bits");
    expect_reg(deg_reg(0, DEG_RX_FRAMES + 4), 0, "degree 1 RX_FRAMES[1] after a frame of 67 bits");

    // The receive line of degree 1 skipped a word in about one cycle in ten. No parity byte was
    // corrupted, so neither BIP count may move.
    expect_reg(deg_reg(0, DEG_B1_ERRORS), 0, "degree 1 B1_ERRORS with gaps in its receive line");
    expect_reg(deg_reg(0, DEG_B2_ERRORS), 0, "degree 1 B2_ERRORS with gaps in its receive line");
    reg_read(deg_reg(0, DEG_IRQ_STATUS), value);
    if (!value[6]) fail("degree 1 IRQ_STATUS.rx_bad not set after bad frames");
    // oversized frames and long frames that fail late have sent their first cells, so the switch drops them too
    expect_reg(REG_DROP_BAD, 6 * PAYLOAD, "DROP_BAD after oversized frames and late FCS errors and aborts");

    cut_short_frames();
  endtask

  // ---------------------------------------------------------------------------
  // switch: forwarding, tdest and tid, queue limits with open frames, R1 and R2
  task automatic test_switch();
    bit ingress[DEGREES] = '{1, 1, 1, 0};
    logic [31:0] value;
    int entries[CALENDAR];
    int optional_missing;
    int total;
    int by_cause[5];
    int lost_to_host;
    longint phase_start;
    verdict_e verdict;

    start_run();
    // degree 1 receive: channel 2 on one entry in 64, so a long frame stays open
    for (int k = 0; k < CALENDAR; k++) entries[k] = (k == 0) ? 2 : (PAYLOAD > 1 ? 3 + k % (PAYLOAD - 1) : 0);
    write_calendar(0, 0, entries);
    commit_rx_calendar(0);
    for (int d = 1; d < DEGREES; d++) begin
      calendar_spread(d, 0);
      commit_rx_calendar(d);
    end
    for (int d = 0; d < DEGREES; d++) calendar_spread(d, 1);
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);

    // forwarding table: degree 1 and 2 cross, degree 3 to degree 4, degree 1 channel 2 to the host
    for (int c = 0; c < CHANNELS; c++) begin
      set_fwd(0, c, 1, c);
      set_fwd(1, c, 0, c);
      set_fwd(2, c, 3, c);
    end
    set_fwd(0, 2, HOST, 0);
    set_fwd(1, 3, 2, 5);
    set_fwd(2, 1, HOST, 0);
    wait_in_frame(ingress);
    expected_no_route = 0;

    // host to every destination that exists, then to the ones that do not
    note("host frames to every destination");
    for (int port = 0; port <= HOST; port++) begin
      for (int channel = 1; channel < (port == HOST ? 2 : CHANNELS); channel++) begin
        void'(send_host_frame(8 * port + channel, port == HOST ? 64 : 4 + 4 * channel, 0, 0, channel == 1));
      end
    end
    void'(send_line_frame(1, 3, 77, 0));
    void'(send_line_frame(2, 1, 4, 0, 1, 1));
    for (int c = 3; c < CHANNELS; c++) void'(send_line_frame(0, c, 50, 0));
    drain(FRAME_WORDS, cycle);
    check_delivery(cycle, "to every destination");
    for (int port = 0; port < 8; port++) begin
      for (int channel = (port < 4 ? CHANNELS : 0); channel < 8; channel++) begin
        if (port != HOST) void'(send_host_frame(8 * port + channel, 8, 0));
      end
    end
    void'(send_host_frame(8 * HOST, 64, 0));
    note($sformatf("%0d frames sent to destinations that do not exist", expected_no_route));
    drain(2000, cycle);
    check_delivery(cycle, "after frames to missing destinations");
    print_drops();
    expect_reg(REG_DROP_NO_ROUTE, expected_no_route, "DROP_NO_ROUTE after frames to missing destinations");
    reg_write(REG_DROP_NO_ROUTE, 0);

    // open degree frame holds two cells of the host limit
    note("queue limit with an open frame");
    set_queue_limit(HOST_QUEUE, 6);
    host_out_hold = 1;
    void'(send_line_frame(0, 2, 128, 0));
    phase_start = cycle;
    do begin
      reg_read(REG_QUEUE_COUNT + 4 * HOST_QUEUE, value);
      if (value[7:0] != 2) cycles(100);
    end while (value[7:0] != 2 && cycle - phase_start < FRAME_WORDS);
    if (value[7:0] != 2) fail($sformatf("QUEUE_COUNT[28] reads %0d while a frame to it is open, expected 2", value[7:0]));
    void'(sw.admit(0, 2, 0));
    for (int n = 0; n < 5; n++) begin
      host_item item;
      item = send_host_frame(8 * HOST, 64, 0);
      verdict = sw.admit(HOST, 0, 8 * HOST, item.tag);
      if (verdict == ADMIT) void'(sw.close(HOST, 0, 64, 1));
      else sb.by_tag[item.tag].optional = 1;
      while (host_queue.size() > 0 || host_current != null) cycles(4);
      cycles(40);
    end
    expect_reg(REG_QUEUE_COUNT + 4 * HOST_QUEUE, sw.count[HOST_QUEUE], "QUEUE_COUNT[28] with an open frame and three queued");
    expect_reg(REG_DROP_QUEUE_LIMIT, sw.drops[DROP_QUEUE_LIMIT], "DROP_QUEUE_LIMIT with an open frame counted");
    expect_reg(REG_FREE_CELLS, sw.free_cells, "FREE_CELLS with an open frame and three queued", 32'hFF);
    cycles(FRAME_WORDS / 3);
    host_out_hold = 0;
    drain(4000, cycle);
    check_delivery(cycle, "under the queue limit");
    set_queue_limit(HOST_QUEUE, 64);
    check_drained("after the queue limit test");

    // R1 and R2: two degrees cross-connected with 128-byte frames on every channel, host flood to degree 1's DCC,
    // degree 3 to degree 4 at line rate
    note("R1 and R2 traffic");
    reg_write(REG_DROP_QUEUE_LIMIT, 0);
    set_fwd(0, 2, 1, 2);
    set_fwd(1, 3, 0, 3);
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        gen_on[d][c] = 1;
        gen_bytes[d][c] = 128;
        gen_ones[d][c] = 0;
      end
    end
    for (int c = 2; c < CHANNELS; c++) begin
      gen_on[2][c] = 1;
      gen_bytes[2][c] = 64;
      gen_ones[2][c] = 1;
    end
    count_host_stalls = 1;
    for (int n = 0; n < 30; n++) void'(send_host_frame(8 * 0 + 0, 64, 0, 0, 1));
    phase_start = cycle;
    while (cycle - phase_start < 4000) begin
      logic [31:0] free;
      int queued;
      queued = 0;
      reg_read(REG_FREE_CELLS, free);
      for (int q = 0; q < QUEUES; q++) begin
        if (q < 28 && q % 7 >= CHANNELS) continue;
        reg_read(REG_QUEUE_COUNT + 4 * q, value);
        queued += value[7:0];
      end
      if (free[7:0] == 0 && queued == 0) fail("free list empty while every egress queue is empty");
      if (host_queue.size() == 0 && host_current == null && cycle - phase_start > 3000) begin
        if (host_in_stall_cycles > 0) begin
          fail($sformatf("host_in_tready low for %0d cycles while cells could be reserved", host_in_stall_cycles));
        end
        count_host_stalls = 0;
      end
    end

    // host output stalled for 10 us with frames for the host
    note("host_out_tready low for 10 us");
    host_loop_on = 1;
    host_out_hold = 1;
    cycles(1600);
    host_out_hold = 0;
    cycles(2000);
    host_loop_on = 0;
    for (int d = 0; d < 3; d++) for (int c = 0; c < 7; c++) gen_on[d][c] = 0;
    drain(FRAME_WORDS, cycle);

    // every frame that did not arrive is counted; degree 3 to 4 loses none
    begin
      int missing;
      int lost_to_degree4;
      missing = sb.missing(cycle, 1, optional_missing);
      if (missing > 0) fail($sformatf("%0d frames on flows with room were lost", missing));
      lost_to_degree4 = 0;
      for (int c = 2; c < CHANNELS; c++) lost_to_degree4 += sb.ones_missing_to(3, c);
      if (lost_to_degree4 > 0) fail($sformatf("%0d frames from degree 3 to degree 4 were lost", lost_to_degree4));
      lost_to_host = sb.ones_missing_to(HOST, 0);
    end
    read_drops(total, by_cause);
    note($sformatf("drops: no_route %0d no_cells %0d queue_limit %0d bad %0d egress_closed %0d; optional frames lost %0d",
                   by_cause[0], by_cause[1], by_cause[2], by_cause[3], by_cause[4], optional_missing));

    // Loop frames meet the host queue at its limit while host_out_tready is low, so they may be dropped.
    // The DCC flood loses at least 30 - 7 - TX_RING_CELLS of its 30 frames (7 fit the queue and one
    // a cell the transmit ring).
    note($sformatf("%0d host loop frames lost behind the stalled host output", lost_to_host));
    if (total < lost_to_host + 23 - osc_pkg::TX_RING_CELLS)
      fail($sformatf("%0d drops counted, %0d host loop frames and at least %0d flood frames lost",
                     total, lost_to_host, 23 - osc_pkg::TX_RING_CELLS));
    if (by_cause[2] < 22) fail($sformatf("DROP_QUEUE_LIMIT %0d after flooding an 8-cell DCC queue with 30 frames", by_cause[2]));
  endtask

  // ---------------------------------------------------------------------------
  // leak: frames that end without a normal delivery give all their cells back (R3, host and egress side)
  task automatic test_leak();
    longint phase_start;
    host_item item;
    logic [31:0] value;
    int total;
    int by_cause[5];
    int missing;
    int optional_missing;
    int expected_drops;

    start_run();
    expected_no_route = 0;
    expected_drops = 0;

    // host frames below 4 and above 128 bytes are admitted, then dropped as bad
    note("runts and oversized host frames, frames to closed channels");
    void'(send_host_frame(8 * HOST, 2, 0));
    void'(send_host_frame(8 * HOST, 3, 0));
    void'(send_host_frame(8 * HOST, 129, 0));
    void'(send_host_frame(8 * HOST, 200, 0));
    expected_drops += 4;

    // payload channels have no transmit slot after reset, so their frames are discarded at egress
    for (int d = 0; d < DEGREES; d++) void'(send_host_frame(8 * d + 2 + d % PAYLOAD, 64 + d, 0, 0, 1));
    expected_drops += DEGREES;
    cycles(1500);
    expect_reg(REG_DROP_BAD, 4, "DROP_BAD after host frames below 4 and above 128 bytes");
    expect_reg(REG_DROP_EGRESS_CLOSED, DEGREES, "DROP_EGRESS_CLOSED after frames to channels with no slot");
    check_drained("after dropped host frames");

    // a host frame held open keeps its reservation until its last beat
    note("host frame held open");
    item = send_host_frame(8 * HOST, 100, 0);
    item.pause_at = 3;
    item.pause_cycles = 1500;
    cycles(500);
    expect_reg(REG_QUEUE_COUNT + 4 * HOST_QUEUE, 2, "QUEUE_COUNT[28] while a host frame is open");
    expect_reg(REG_FREE_CELLS, 126, "FREE_CELLS while a host frame is open");
    drain(3000, cycle);

    // host output stalled against a small limit
    note("host output stalled with a limit of 6 cells");
    set_queue_limit(HOST_QUEUE, 6);
    host_out_hold = 1;
    for (int n = 0; n < 12; n++) void'(send_host_frame(8 * HOST, 64, 0, 0, 1));
    phase_start = cycle;
    while ((host_queue.size() > 0 || host_current != null) && cycle - phase_start < 4000) cycles(16);
    if (host_queue.size() > 0 || host_current != null) begin
      fail("host_in_tready stayed low while frames for a full queue could be dropped");
      host_queue.delete();
      host_current = null;
    end
    cycles(100);
    expect_reg(REG_QUEUE_COUNT + 4 * HOST_QUEUE, 5, "QUEUE_COUNT[28] with its limit reached");
    expect_reg(REG_DROP_QUEUE_LIMIT, 7, "DROP_QUEUE_LIMIT with a limit of 6 and 64-byte frames");
    expected_drops += 7;
    host_out_hold = 0;
    drain(3000, cycle);
    set_queue_limit(HOST_QUEUE, 64);

    // frames to channels and ports that do not exist
    note("frames to missing destinations");
    for (int n = 0; n < 4; n++) void'(send_host_frame(8 * n + CHANNELS + n % (8 - CHANNELS), 64, 0));
    for (int port = 5; port < 8; port++) void'(send_host_frame(8 * port + 2, 20, 0));
    void'(send_host_frame(8 * HOST, 40, 0));
    expected_drops += expected_no_route;
    drain(2000, cycle);
    expect_reg(REG_DROP_NO_ROUTE, expected_no_route, "DROP_NO_ROUTE after frames to missing destinations");

    // every frame that did not arrive is counted, and every cell is back
    read_drops(total, by_cause);
    missing = sb.missing(cycle, 1, optional_missing);
    if (missing > 0) fail($sformatf("%0d frames with room were lost", missing));
    if (optional_missing + expected_no_route + 4 != total || total != expected_drops) begin
      fail($sformatf("%0d frames lost, %0d drops counted, %0d expected", optional_missing + expected_no_route + 4, total,
                     expected_drops));
    end
    expect_reg(REG_HOST_IN_FRAMES, host_in_frames_sent, "HOST_IN_FRAMES");
    expect_reg(REG_HOST_OUT_FRAMES, host_out_frames, "HOST_OUT_FRAMES");
    check_drained("after the leak run");
  endtask

  // ---------------------------------------------------------------------------
  // txpool: one channel owns the calendar, random sizes, DCC frames queued beside it (R8)
  task automatic test_txpool();
    int sizes[4] = '{8, 40, 64, 128};
    int sent[2];
    int targets[2] = '{0, 3};
    int entries[CALENDAR];
    logic [31:0] value;
    logic [31:0] flushed;
    logic [31:0] discarded;
    logic [31:0] sent_before;
    logic [31:0] sent_after;
    logic [31:0] egress_before;
    longint phase_start;
    longint frame_start;
    int optional_missing;
    int missing;

    // channel 2 owns every transmit entry of degrees 1 and 4
    start_run();
    calendar_single(0, 1, 2);
    calendar_single(3, 1, 2);
    commit_tx_calendar(0);
    commit_tx_calendar(3);
    wait_committed(0);
    wait_committed(3);

    // slow DCC frames queued first, then a payload stream that must not wait for them
    note("DCC frames queued, payload channel at full rate");
    for (int n = 0; n < 3; n++) void'(send_host_frame(8 * 0 + 0, 64, 0, 0, 1));
    for (int n = 0; n < 2; n++) void'(send_host_frame(8 * 0 + 1, 64, 0, 0, 1));
    track_gaps = 1;
    gap_min_bytes = 64;
    tx_max_gap[0] = 0;
    tx_max_gap[3] = 0;
    sent[0] = 0;
    sent[1] = 0;
    phase_start = cycle;
    while (cycle - phase_start < FRAME_WORDS / 3) begin
      for (int t = 0; t < 2; t++) begin
        // keep a few frames waiting in the switch for each degree
        if (sent[t] - line_delivered[targets[t]] < 6 && host_queue.size() < 4) begin
          int bytes;
          bytes = sizes[$urandom_range(0, 3)];
          if (sent[t] % 25 == 7) begin
            void'(send_host_frame(8 * targets[t] + 2, 65, 0));
            bytes = 64;
            sent[t]++;
          end
          void'(send_host_frame(8 * targets[t] + 2, bytes, 0));
          sent[t]++;
        end
      end
      cycles(30);
    end
    track_gaps = 0;
    drain(4000, cycle);
    missing = sb.missing(cycle, 1, optional_missing);
    if (missing > 0) fail($sformatf("%0d frames to the payload channels were lost", missing));
    note($sformatf("largest flag gap before a queued frame of 64 bytes or more: degree 1 %0d, degree 4 %0d flags",
                   tx_max_gap[0], tx_max_gap[3]));
    for (int t = 0; t < 2; t++) begin
      // refill latency leaves a few flags between frames; a frame stuck behind a DCC frame would leave thousands
      if (tx_max_gap[targets[t]] > 200) fail($sformatf("degree %0d sent %0d flags between queued frames", targets[t] + 1,
                                                       tx_max_gap[targets[t]]));
      reg_read(deg_reg(targets[t], DEG_TX_FRAMES + 8), value);
      if (value != sent[t]) fail($sformatf("degree %0d TX_FRAMES[2] reads %0d, %0d frames were sent", targets[t] + 1, value, sent[t]));
    end

    // channel 2 of degree 1 loses every slot at the next frame start, with frames still queued for it
    note("transmit slots removed under traffic");
    print_drops();
    reg_read(REG_DROP_EGRESS_CLOSED, egress_before);
    reg_read(deg_reg(0, DEG_TX_FRAMES + 8), sent_before);
    for (int k = 0; k < CALENDAR; k++) entries[k] = 0;
    write_calendar(0, 1, entries);
    commit_tx_calendar(0);
    reg_read(deg_reg(0, DEG_CAL_CTRL), value);
    if (!value[1]) fail("CAL_CTRL.tx_commit reads 0 before the frame start");
    frame_start = tx_frame_start_cycle[0];
    while (!(lrx[0].row == 8 && lrx[0].col > 2 * 1700)) cycles(8);
    for (int n = 0; n < 12; n++) void'(send_host_frame(8 * 0 + 2, 128, 0, 0, 1));

    // the commit lands at the transmit frame start
    do begin
      reg_read(deg_reg(0, DEG_CAL_CTRL), value);
    end while (value[1] && cycle - frame_start < 2 * FRAME_WORDS);
    if (value[1]) fail("CAL_CTRL.tx_commit never cleared");
    cycles(100);
    if (tx_frame_start_cycle[0] == frame_start) fail("CAL_CTRL.tx_commit cleared with no transmit frame start");
    else if (cycle - tx_frame_start_cycle[0] > 300) fail("CAL_CTRL.tx_commit cleared long after the transmit frame start");
    drain(3000, cycle);

    // every frame was sent, flushed or discarded, and the credits came back
    reg_read(deg_reg(0, DEG_TX_FLUSHED + 8), flushed);
    reg_read(REG_DROP_EGRESS_CLOSED, discarded);
    reg_read(deg_reg(0, DEG_TX_FRAMES + 8), sent_after);
    discarded -= egress_before;
    note($sformatf("channel 2: %0d sent, %0d flushed, %0d discarded at egress", sent_after - sent_before, flushed, discarded));
    if (sent_after - sent_before + flushed + discarded != 12) begin
      fail($sformatf("channel 2 frames: %0d sent, %0d flushed, %0d discarded, 12 queued", sent_after - sent_before,
                     flushed, discarded));
    end
    if (flushed + discarded == 0) fail("no frame was waiting when the slots went away");
    if (lrx[0].b1_errors || lrx[3].b1_errors || lrx[0].b2_errors || lrx[3].b2_errors) fail("B1 or B2 errors on the transmit lines");
    if (lrx[0].idle_errors || lrx[3].idle_errors) fail("unassigned slots did not carry 0x7E7E");
    check_drained("after the transmit pool run", 0);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each alone in traffic, together, at minimum length, in each cycle of a crossing
  longint host_out_while_reset = 0;
  longint tx_valid_while_reset = 0;
  longint host_in_ready_while_reset = 0;
  longint axi_ready_while_reset = 0;
  bit     watch_core_reset = 0;
  bit     watch_axi_reset = 0;

  always @(negedge clk) begin
    if (watch_core_reset && core_reset_edges >= CORE_RESET_EDGES) begin
      if (host_out_tvalid === 1'b1) host_out_while_reset++;
      if (host_in_tready === 1'b1) host_in_ready_while_reset++;
      for (int d = 0; d < DEGREES; d++) if (tx_valid[d] === 1'b1) tx_valid_while_reset++;
    end
    if (watch_axi_reset && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)) axi_ready_while_reset++;
  end

  // hold reset pins low for a length, watching that their ports accept nothing once the reset is inside
  task automatic pulse_reset(bit core, bit axi, bit tap, int length = 16);
    if (core) reset_pin_cycle = cycle;
    if (core) rst_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    if (tap) trst_n = 1'b0;

    // abandon the host input frame, and let the output run until the reset is inside
    if (core) begin
      host_queue.delete();
      host_current = null;
    end
    watch_core_reset = core;
    fork
      begin
        cycles(10);
        watch_axi_reset = axi;
        cycles(length - 10);
      end
      begin
        if (tap) repeat (2) @(posedge tck);
      end
    join
    watch_core_reset = 0;
    watch_axi_reset = 0;
    if (core) rst_n = 1'b1;
    if (axi) rst_axi_n = 1'b1;
    if (tap) trst_n = 1'b1;
  endtask

  // the first access starts on the first clk_axi edge after the release and must complete
  task automatic access_after_reset(string what);
    logic [31:0] value;
    logic [1:0] resp;
    int tries;
    axi_read(deg_reg(0, DEG_ID), value, resp);
    if (resp !== OKAY && resp !== SLVERR) fail($sformatf("first access after %s answered %b", what, resp));
    tries = 0;
    do begin
      axi_read(REG_ID, value, resp);
      tries++;
    end while (resp !== OKAY && tries < 10);
    if (resp !== OKAY || value !== 32'h4F530100) fail($sformatf("ID after %s reads %08h (%b)", what, value, resp));
    tries = 0;
    do begin
      axi_read(deg_reg(1, DEG_ID), value, resp);
      tries++;
    end while (resp !== OKAY && tries < 10);
    if (resp !== OKAY) fail($sformatf("degree 2 still answers %b well after %s", resp, what));
  endtask

  task automatic host_loop_check(string what);
    longint mark;
    mark = cycle;
    for (int n = 0; n < 4; n++) void'(send_host_frame(8 * HOST, 16 + 8 * n, 0));
    drain(4000, cycle);
    check_delivery(cycle, what);
  endtask

  // A frame pattern ends on every receive line at once, a few cycles either side of the end of a core
  // reset. Words taken in reset are ignored, so whether the hunt finds it depends only on where it ends,
  // and every degree must report the same bit offset.
  localparam int HUNT_SHIFT = 5;

  task automatic hunt_across_reset();
    logic [63:0] pattern_bits;
    logic [31:0] value;
    logic [1:0] resp;
    int expected;
    string found;

    pattern_bits = {48'hF6F6F6_282828, 16'h0000} >> HUNT_SHIFT;
    expected = (HUNT_SHIFT + 8) % 16;
    raw_words.delete();
    for (int w = 0; w < 4; w++) raw_words.push_back(pattern_bits[63 - 16 * w -: 16]);
    raw_first_cycle = cycle + 1_000_000;
    raw_line = 1;
    cycles(8);
    found = "";
    for (int lag = -4; lag <= 24; lag++) begin
      int seen[DEGREES];
      int tries;

      // place the pattern's last word lag cycles after the release of rst_n
      raw_first_cycle = cycle + 16 + lag - 3;
      pulse_reset(1, 0, 0);
      restart_models();
      check_tx_start($sformatf("a core reset with the pattern at lag %0d", lag));
      cycles(lag > 0 ? lag + 40 : 40);

      // read every degree's offset
      for (int d = 0; d < DEGREES; d++) begin
        tries = 0;
        do begin
          axi_read(deg_reg(d, DEG_RX_STATUS), value, resp);
          tries++;
        end while (resp !== OKAY && tries < 10);
        if (resp !== OKAY) fail($sformatf("degree %0d RX_STATUS answers %b after a core reset", d + 1, resp));
        seen[d] = value[7:4];
      end
      found = {found, seen[0] != 0 ? "1" : "0"};
      for (int d = 0; d < DEGREES; d++) begin
        if (seen[d] != seen[0]) begin
          fail($sformatf("pattern ending %0d cycles after the reset: degree %0d reports offset %0d, degree 1 offset %0d",
                         lag, d + 1, seen[d], seen[0]));
        end
        if (lag < 0 && seen[d] != 0) begin
          fail($sformatf("degree %0d found a pattern that ended %0d cycles before the end of the reset", d + 1, -lag));
        end
        if (lag >= 24 && seen[d] != expected) begin
          fail($sformatf("degree %0d reports offset %0d for a pattern %0d cycles after the reset, expected %0d",
                         d + 1, seen[d], lag, expected));
        end
      end
    end
    note($sformatf("pattern found at lags -4 to 24: %s", found));
    raw_line = 0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] resp;
    logic [63:0] id;

    note($sformatf("start state probe %08h", start_probe));
    start_run();
    tap_idle_reset();
    host_loop_check("after the first reset");

    // core reset alone under host traffic
    note("rst_n alone");
    host_loop_on = 1;
    cycles(300);
    host_loop_on = 0;
    fork
      pulse_reset(1, 0, 0, 120);
      begin
        cycles(12);
        axi_read(REG_FREE_CELLS, value, resp);
        if (resp !== SLVERR) fail($sformatf("FREE_CELLS read during core reset answered %b, expected SLVERR", resp));
        axi_read(REG_ID, value, resp);
        if (resp !== SLVERR) fail($sformatf("ID read during core reset answered %b, expected SLVERR", resp));
        axi_read(deg_reg(2, DEG_ID), value, resp);
        if (resp !== SLVERR) fail($sformatf("partition read during core reset answered %b, expected SLVERR", resp));
      end
    join
    restart_models();
    access_after_reset("a long rst_n");
    host_loop_on = 1;
    cycles(300);
    host_loop_on = 0;
    pulse_reset(1, 0, 0);
    restart_models();
    access_after_reset("rst_n");
    cycles(40);
    host_loop_check("after rst_n");

    // AXI reset alone: host traffic must not lose a frame
    note("rst_axi_n alone");
    for (int n = 0; n < 20; n++) void'(send_host_frame(8 * HOST, 64, 0));
    cycles(50);
    pulse_reset(0, 1, 0);
    access_after_reset("rst_axi_n");
    drain(4000, cycle);
    check_delivery(cycle, "across an AXI reset");

    // TAP reset alone
    note("trst_n alone");
    for (int n = 0; n < 20; n++) void'(send_host_frame(8 * HOST, 64, 0));
    cycles(50);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    tap_idle_reset();
    tap_shift(0, 64'h0, 32, id);
    if (id[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE after trst_n reads %08h", id[31:0]));
    drain(4000, cycle);
    check_delivery(cycle, "across a TAP reset");

    // all together at minimum length
    note("all resets together");
    for (int n = 0; n < 20; n++) void'(send_host_frame(8 * HOST, 64, 0));
    cycles(30);
    pulse_reset(1, 1, 1);
    restart_models();
    access_after_reset("all resets");
    tap_idle_reset();
    tap_shift(0, 64'h0, 32, id);
    if (id[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE after all resets reads %08h", id[31:0]));
    host_loop_check("after all resets");

    // each reset in each cycle of an access crossing to the core
    note("resets in each cycle of a crossing");
    for (int phase = 0; phase < 24; phase++) begin
      bit axi_side;
      axi_side = phase % 2;
      fork
        begin
          axi_read(deg_reg(phase % 4, DEG_ID), value, resp);
          if (!axi_side && resp !== OKAY && resp !== SLVERR) fail($sformatf("read cut by rst_n at phase %0d answered %b", phase, resp));
        end
        begin
          cycles(1 + phase / 2);
          pulse_reset(!axi_side, axi_side, 0);
        end
      join
      if (!axi_side) restart_models();
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      access_after_reset($sformatf("a reset at crossing phase %0d", phase));
    end
    host_loop_check("after the crossing sweep");

    note("frame pattern across the end of a core reset");
    hunt_across_reset();

    if (host_out_while_reset > 0) fail($sformatf("host_out_tvalid high in %0d cycles of core reset", host_out_while_reset));
    if (tx_valid_while_reset > 0) fail($sformatf("tx_valid high in %0d degree-cycles of core reset", tx_valid_while_reset));
    if (axi_ready_while_reset > 0) fail($sformatf("an AXI ready high in %0d cycles of AXI reset", axi_ready_while_reset));
    if (host_in_ready_while_reset > 0) fail($sformatf("host_in_tready high in %0d cycles of core reset", host_in_ready_while_reset));
    note($sformatf("clk_axi_out shortest high %0.3f ns, low %0.3f ns", axi_min_high, axi_min_low));
    if (axi_min_high < period_ns * 0.99 || axi_min_low < period_ns * 0.99) fail("runt pulse on clk_axi_out");

    reset_release_latency();
  endtask

  // ---------------------------------------------------------------------------
  // regs: AXI4-Lite protocol and both register maps
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] resp;
    logic [1:0] read_resp;
    int unmapped_top[6] = '{'h02C, 'h038, 'h0FFC, 'h174, 'h1F4, 'h270};
    int unmapped_any[3] = '{'h5000, 'h8000, 'hFFFC};

    start_run();

    // top reset values
    note("reset values");
    expect_reg(REG_ID, 32'h4F530100, "ID");
    expect_reg(REG_STATUS, 0, "STATUS", 32'h7);
    expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS", 32'h3);
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL");
    expect_reg(REG_FREE_CELLS, 128, "FREE_CELLS");
    for (int a = REG_DROP_NO_ROUTE; a <= REG_HOST_OUT_FRAMES; a += 4) if (a != 'h02C) expect_reg(a, 0, "counter");
    for (int q = 0; q < QUEUES; q++) begin
      expect_reg(REG_QUEUE_LIMIT + 4 * q, q == HOST_QUEUE ? 64 : (q % 7 < 2 ? 8 : 32), $sformatf("QUEUE_LIMIT[%0d]", q));
      expect_reg(REG_QUEUE_COUNT + 4 * q, 0, $sformatf("QUEUE_COUNT[%0d]", q));
    end
    for (int i = 0; i < 28; i++) expect_reg(REG_FWD + 4 * i, 0, $sformatf("FWD[%0d]", i));

    // partition reset values
    for (int d = 0; d < DEGREES; d++) begin
      expect_reg(deg_reg(d, DEG_ID), {16'd0, 8'(CHANNELS), 8'(PAYLOAD)}, $sformatf("degree %0d DEG_ID", d + 1), 32'hFFFF);
      expect_reg(deg_reg(d, DEG_CTRL), 0, "DEG_CTRL", 32'h1);
      expect_reg(deg_reg(d, DEG_IRQ_ENABLE), 0, "degree IRQ_ENABLE");
      expect_reg(deg_reg(d, DEG_CAL_CTRL), 0, "CAL_CTRL", 32'h3);
      for (int a = DEG_B1_ERRORS; a <= DEG_TX_MARK_HI; a += 4) expect_reg(deg_reg(d, a), 0, $sformatf("degree %0d register %03h", d + 1, a));
      for (int c = 0; c < 7; c++) begin
        expect_reg(deg_reg(d, DEG_RX_FRAMES + 4 * c), 0, "RX_FRAMES");
        expect_reg(deg_reg(d, DEG_TX_FRAMES + 4 * c), 0, "TX_FRAMES");
      end
    end
    for (int k = 0; k < CALENDAR; k += 9) begin
      expect_reg(deg_reg(k % 4, DEG_RX_CAL + 4 * k), 0, "RX_CAL", 32'h7);
      expect_reg(deg_reg(k % 4, DEG_TX_CAL + 4 * k), 0, "TX_CAL", 32'h7);
    end

    // read-write registers and read-only ones
    note("read-write, read-only, write-one-to-clear");
    for (int q = 0; q < QUEUES; q += 5) begin
      set_queue_limit(q, 3 + q);
      expect_reg(REG_QUEUE_LIMIT + 4 * q, 3 + q, "QUEUE_LIMIT after write", 32'hFF);
    end
    set_fwd(1, 4, 3, 5);
    expect_reg(REG_FWD + 4 * (7 * 1 + 4), 32'h8305, "FWD[11] after write", 32'h870F);
    reg_write(REG_IRQ_ENABLE, 32'hF3);
    expect_reg(REG_IRQ_ENABLE, 32'hF3, "IRQ_ENABLE after write");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hF3, "IRQ_ENABLE after writing all ones");
    reg_write(REG_IRQ_ENABLE, 32'hF3);
    reg_write(deg_reg(2, DEG_IRQ_ENABLE), 32'hA5);
    expect_reg(deg_reg(2, DEG_IRQ_ENABLE), 32'hA5, "degree 3 IRQ_ENABLE after write", 32'hFF);
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h4F530100, "ID after a write");
    reg_write(REG_FREE_CELLS, 32'h0);
    expect_reg(REG_FREE_CELLS, 128, "FREE_CELLS after a write");
    reg_write(deg_reg(0, DEG_ID), 32'h0);
    expect_reg(deg_reg(0, DEG_ID), {16'd0, 8'(CHANNELS), 8'(PAYLOAD)}, "DEG_ID after a write");
    reg_write(REG_FWD + 4 * 20, 32'hFFFF_FFFF);
    expect_reg(REG_FWD + 4 * 20, 32'h0000_8707, "FWD[20] after writing all ones");
    reg_write(REG_FWD + 4 * 20, 32'h0);
    reg_write(REG_QUEUE_LIMIT + 4 * 28, 32'h1FF);
    expect_reg(REG_QUEUE_LIMIT + 4 * 28, 32'hFF, "QUEUE_LIMIT[28] after writing 0x1FF");
    set_queue_limit(HOST_QUEUE, 64);
    reg_write(deg_reg(3, DEG_IRQ_ENABLE), 32'hFFFF_FFFF);
    expect_reg(deg_reg(3, DEG_IRQ_ENABLE), 32'hFF, "degree 4 IRQ_ENABLE after writing all ones");
    reg_write(deg_reg(3, DEG_IRQ_ENABLE), 32'h0);
    reg_write(deg_reg(3, DEG_CTRL), 32'h0);
    expect_reg(deg_reg(3, DEG_CTRL), 0, "DEG_CTRL after writing 0");
    reg_write(deg_reg(0, DEG_RX_CAL + 4 * 5), 32'h3);
    expect_reg(deg_reg(0, DEG_RX_CAL + 4 * 5), 3, "RX_CAL[5] pending after write", 32'h7);

    // counter cleared while it counts every few cycles
    note("counter clear under increments");
    set_queue_limit(HOST_QUEUE, 64);
    host_loop_bytes = 4;
    host_loop_on = 1;
    cycles(400);
    for (int n = 0; n < 6; n++) begin
      reg_write(REG_HOST_IN_FRAMES, 0);
      reg_read(REG_HOST_IN_FRAMES, value);
      if (value == 0 || value > 40) fail($sformatf("HOST_IN_FRAMES reads %0d right after a clear under traffic", value));
      cycles(3 + n);
    end
    host_loop_on = 0;
    drain(3000, cycle);
    reg_write(REG_HOST_IN_FRAMES, 0);
    expect_reg(REG_HOST_IN_FRAMES, 0, "HOST_IN_FRAMES cleared without traffic");
    host_loop_bytes = 64;

    // switch_drop: W1C, irq follows status and enable
    set_fwd(1, 4, 3, 5, 0);
    void'(send_host_frame(8 * 7, 8, 0));
    cycles(200);
    expect_reg(REG_DROP_NO_ROUTE, 1, "DROP_NO_ROUTE after a frame to port 7");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[1]) fail("IRQ_STATUS.switch_drop not set after a drop");
    if (irq !== 1'b1) fail("irq low with switch_drop pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[1]) fail("IRQ_STATUS.switch_drop cleared by writing another bit");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_read(REG_IRQ_STATUS, value);
    if (value[1]) fail("IRQ_STATUS.switch_drop not cleared by writing 1");
    reg_write(deg_reg(2, DEG_IRQ_ENABLE), 0);
    cycles(20);
    if (irq !== 1'b0) fail("irq high with nothing pending");

    // decode errors
    note("DECERR and SLVERR");
    foreach (unmapped_top[i]) begin
      axi_read(unmapped_top[i], value, resp);
      if (resp !== DECERR) fail($sformatf("read of unmapped %04h answered %b", unmapped_top[i], resp));
    end
    foreach (unmapped_any[i]) begin
      axi_read(unmapped_any[i], value, resp);
      if (resp !== DECERR) fail($sformatf("read of unmapped %04h answered %b", unmapped_any[i], resp));
      axi_write(unmapped_any[i], 32'h1, resp);
      if (resp !== DECERR) fail($sformatf("write to unmapped %04h answered %b", unmapped_any[i], resp));
    end
    axi_read(deg_reg(1, 'h034), value, resp);
    if (resp !== DECERR) fail($sformatf("read of unmapped degree offset 034 answered %b", resp));
    axi_read(deg_reg(1, 'h300), value, resp);
    if (resp !== DECERR) fail($sformatf("read of unmapped degree offset 300 answered %b", resp));
    axi_read(deg_reg(1, DEG_RX_FRAMES + 4 * 6), value, resp);
    if (resp !== OKAY || value !== 0) fail($sformatf("RX_FRAMES[6] of a missing channel reads %08h (%b)", value, resp));

    // AXI channel orders and back-pressure
    note("AXI orders and back-pressure");
    axi_write(REG_QUEUE_LIMIT + 4 * 3, 32'd11, resp, 1);
    if (resp !== OKAY) fail("AW-before-W write failed");
    axi_write(REG_QUEUE_LIMIT + 4 * 4, 32'd12, resp, 2);
    if (resp !== OKAY) fail("W-before-AW write failed");
    axi_write(REG_QUEUE_LIMIT + 4 * 6, 32'd13, resp, 0, 5);
    if (resp !== OKAY) fail("write with B back-pressure failed");
    axi_read(REG_QUEUE_LIMIT + 4 * 3, value, resp, 6);
    if (resp !== OKAY || value[7:0] != 11) fail($sformatf("read with R back-pressure gave %0d (%b)", value[7:0], resp));
    expect_reg(REG_QUEUE_LIMIT + 4 * 4, 12, "QUEUE_LIMIT[4] written W first", 32'hFF);
    expect_reg(REG_QUEUE_LIMIT + 4 * 6, 13, "QUEUE_LIMIT[6] written with B held", 32'hFF);
    fork
      axi_write(REG_QUEUE_LIMIT + 4 * 8, 32'd21, resp);
      axi_read(REG_QUEUE_LIMIT + 4 * 8, read_value, read_resp);
    join
    if (read_value[7:0] != 21) fail($sformatf("read beside a write to the same register gave %0d, the write goes first", read_value[7:0]));
    fork
      axi_write(deg_reg(3, DEG_IRQ_ENABLE), 32'h5A, resp, 2);
      axi_read(deg_reg(3, DEG_IRQ_ENABLE), read_value, read_resp, 3);
    join
    // the read may go first while the write still waits for its address
    if (read_value[7:0] != 8'h5A && read_value[7:0] != 8'h00) fail($sformatf("degree read beside a W-first write gave %02h", read_value[7:0]));

    // SLVERR while the core is in reset and the AXI side is not
    rst_n = 1'b0;
    cycles(20);
    axi_read(deg_reg(0, DEG_ID), value, resp);
    if (resp !== SLVERR) fail($sformatf("partition read during core reset answered %b", resp));
    axi_write(REG_FWD, 32'h8000, resp);
    if (resp !== SLVERR) fail($sformatf("switch register write during core reset answered %b", resp));
    rst_n = 1'b1;
    cycles(10);
    restart_models();
    expect_reg(REG_FWD, 0, "FWD[0] after a write during reset");
  endtask

  // ---------------------------------------------------------------------------
  // tap_bist: IDCODE, BYPASS, BIST mid-frame with traffic, TAP reset mid-test (R4)
  task automatic bist_command(bit start, bit clear);
    logic [63:0] unused;
    tap_shift(1, 64'h8, 4, unused);
    tap_shift(0, {62'd0, clear, start}, 2, unused);
  endtask

  task automatic bist_status(output logic [17:0] status);
    logic [63:0] data;
    tap_shift(1, 64'h9, 4, data);
    tap_shift(0, 64'h0, 18, data);
    status = data[17:0];
  endtask

  // March C- over 256 words, 10 accesses a word, once for each of the two backgrounds
  localparam longint BIST_ACCESSES = 2 * 10 * 256;
  localparam longint BIST_OVERHEAD = 100;

  bit     watch_bist = 0;
  longint first_tx_valid[DEGREES];
  longint first_forbidden_accept = 0;

  always @(negedge clk) begin
    if (watch_bist) begin
      for (int d = 0; d < DEGREES; d++) if (tx_valid[d] === 1'b1 && first_tx_valid[d] == 0) first_tx_valid[d] = cycle;
      if (host_in_tvalid && host_in_tready === 1'b1 && first_forbidden_accept == 0) first_forbidden_accept = cycle;
    end
  end

  task automatic test_tap_bist();
    longint bist_end;
    logic [63:0] data;
    logic [17:0] status;
    logic [31:0] value;
    logic [1:0] resp;
    longint start;

    start_run();
    tap_idle_reset();

    // IDCODE after a TAP reset, IR capture, BYPASS
    note("IDCODE and BYPASS");
    tap_shift(0, 64'h0, 32, data);
    if (data[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE reads %08h", data[31:0]));
    tap_shift(1, 64'hF, 4, data);
    if (data[3:0] !== 4'b0001) fail($sformatf("IR capture reads %04b", data[3:0]));
    tap_shift(0, 64'h0000_0000_B5A5_F00D, 40, data);
    if (data[0] !== 1'b0 || data[39:1] !== 39'h00_B5A5_F00D) fail($sformatf("BYPASS shifted %010h", data[39:0]));
    tap_shift(1, 64'h1, 4, data);
    tap_shift(0, 64'h0, 32, data);
    if (data[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE after IR write reads %08h", data[31:0]));
    tap_shift(1, 64'h5, 4, data);
    tap_shift(0, 64'h3, 2, data);
    if (data[1:0] !== 2'b10) fail("an unused instruction does not select BYPASS");

    // host traffic and line frames running, then BIST from the TAP in mid-frame
    host_loop_on = 1;
    for (int n = 0; n < 30; n++) void'(send_host_frame(8 * HOST, 64 + n, 0));
    while (lrx[0].row < 3) cycles(16);
    note("BIST started mid-frame");
    tx_bad_allowed = 1;
    bist_command(1, 0);
    start = cycle;
    cycles(30);

    // restart the host stream at a frame boundary and offer one frame, which must wait for the end of the test
    host_loop_on = 0;
    host_queue.delete();
    host_current = null;
    host_out_bytes.delete();
    host_out_in_frame = 0;
    sb.flush_waiting();
    void'(send_host_frame(8 * HOST, 64, 0, 0, 1));
    first_forbidden_accept = 0;
    for (int d = 0; d < DEGREES; d++) first_tx_valid[d] = 0;
    watch_bist = 1;
    axi_read(deg_reg(0, DEG_ID), value, resp);
    if (resp !== SLVERR) fail($sformatf("partition read during BIST answered %b", resp));
    axi_read(REG_FREE_CELLS, value, resp);
    if (resp !== SLVERR) fail($sformatf("switch register read during BIST answered %b", resp));
    axi_read(REG_STATUS, value, resp);
    if (resp !== OKAY || value[0] !== 1'b1) fail($sformatf("STATUS during BIST reads %08h (%b)", value, resp));
    do begin
      axi_read(REG_STATUS, value, resp);
    end while (value[0] && cycle - start < 40000);
    watch_bist = 0;
    bist_end = cycle;
    bist_status(status);
    note($sformatf("BIST finished after about %0d cycles, status %05h", cycle - start, status));
    if (status[1:0] !== 2'b10) fail($sformatf("BIST status busy/done %02b at the end", status[1:0]));
    if (status[17:2] !== 0) fail($sformatf("BIST fail flags %04h", status[17:2]));
    // the status read that shows the end takes up to about 60 cycles
    for (int d = 0; d < DEGREES; d++) begin
      if (first_tx_valid[d] != 0 && first_tx_valid[d] < bist_end - 60) begin
        fail($sformatf("degree %0d tx_valid high at cycle %0d during BIST", d + 1, first_tx_valid[d]));
      end
    end
    if (first_forbidden_accept != 0 && first_forbidden_accept < bist_end - 60) begin
      fail($sformatf("host_in accepted a beat at cycle %0d during BIST", first_forbidden_accept));
    end
    check_tx_start("the memory test");
    for (int d = 0; d < DEGREES; d++) begin
      longint hold;
      hold = tx_rise[d] - tx_fall[d];
      if (d == 0) note($sformatf("transmit held for %0d cycles", hold));
      if (hold < BIST_ACCESSES || hold > BIST_ACCESSES + BIST_OVERHEAD) begin
        fail($sformatf("degree %0d held for %0d cycles by the memory test, the March takes %0d accesses and the entry and exit at most %0d cycles",
                       d + 1, hold, BIST_ACCESSES, BIST_OVERHEAD));
      end
    end
    expect_reg(REG_STATUS, 32'h2, "STATUS after BIST", 32'h7);
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL after BIST");
    bist_command(0, 0);

    // the datapath comes back clean: no stale frame, fresh traffic delivered
    note("traffic after BIST");
    restart_models();
    cycles(200);
    check_drained("after BIST");
    for (int n = 0; n < 20; n++) void'(send_host_frame(8 * HOST, 40 + n, 0));
    drain(8000, cycle);
    check_delivery(cycle, "after BIST");

    // TAP reset in the middle of a second test
    note("TAP reset mid-test");
    bist_command(1, 1);
    cycles(1500);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    cycles(100);
    reg_read(REG_STATUS, value);
    if (value[0]) fail("STATUS.bist_busy still set after a TAP reset mid-test");
    tap_idle_reset();
    tap_shift(0, 64'h0, 32, data);
    if (data[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE after TAP reset reads %08h", data[31:0]));
    restart_models();
    cycles(200);
    for (int n = 0; n < 16; n++) void'(send_host_frame(8 * HOST, 64, 0));
    drain(8000, cycle);
    check_delivery(cycle, "after a TAP reset mid-test");
    check_drained("after a TAP reset mid-test");

    bist_fault_report();
  endtask

  // ---------------------------------------------------------------------------
  // dcc: both DCC channels of every degree in both directions, B1 and B2 errors on every degree,
  // counter clears, and the transmit credits of the DCC channels
  int dcc_b2_columns[DEGREES][$] = '{'{1, 24}, '{0, 30, 47}, '{2, 13, 25, 46}, '{45}};
  byte unsigned dcc_b1_masks[DEGREES] = '{8'h81, 8'h10, 8'h02, 8'h40};

  task automatic wait_tags(int tags[$], longint limit, string what);
    longint start;
    bit done;
    start = cycle;
    do begin
      done = 1;
      foreach (tags[i]) if (!sb.by_tag[tags[i]].received) done = 0;
      if (!done) cycles(200);
    end while (!done && cycle - start < limit);
    if (!done) fail($sformatf("%s did not arrive within %0d cycles", what, limit));
  endtask

  // frames beyond the ring wait in the switch, because each credit stands for one cell of the ring
  task automatic check_credit_wait(int channel, int frames);
    logic [31:0] value;
    for (int d = 0; d < DEGREES; d++) begin
      reg_read(REG_QUEUE_COUNT + 4 * (7 * d + channel), value);
      if (value[7:0] < frames - osc_pkg::TX_RING_CELLS - 2 || value[7:0] > frames) begin
        fail($sformatf("degree %0d channel %0d: QUEUE_COUNT reads %0d with %0d one-cell frames sent and a ring of %0d cells",
                       d + 1, channel, value[7:0], frames, osc_pkg::TX_RING_CELLS));
      end
    end
  endtask

  task automatic test_dcc();
    bit all[DEGREES] = '{1, 1, 1, 1};
    int host_tags[$];
    int line_tags[$];
    int ch1_tags[$];
    int extra = 8;
    logic [31:0] value;
    host_item item;
    hdlc_frame frame;

    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      set_fwd(d, 0, HOST, 0);
      set_fwd(d, 1, HOST, 0);
      set_queue_limit(7 * d, 32);
      set_queue_limit(7 * d + 1, 32);
      reg_write(deg_reg(d, DEG_IRQ_ENABLE), 32'h0C);
    end
    reg_write(REG_IRQ_ENABLE, 32'hF0);

    // odd and even lengths to every DCC channel, then more section DCC frames than its ring holds
    note("frames from the host to both DCC channels of every degree");
    for (int d = 0; d < DEGREES; d++) begin
      item = send_host_frame(8 * d, 5, 0);
      host_tags.push_back(item.tag);
      item = send_host_frame(8 * d + 1, 5, 0);
      host_tags.push_back(item.tag);
      ch1_tags.push_back(item.tag);
      item = send_host_frame(8 * d + 1, 6, 0);
      host_tags.push_back(item.tag);
      ch1_tags.push_back(item.tag);
    end
    for (int n = 0; n < extra; n++) begin
      for (int d = 0; d < DEGREES; d++) void'(send_host_frame(8 * d, 5 + n % 2, 0, 0, 1));
    end
    cycles(1500);
    check_credit_wait(0, extra + 1);

    // frames from the line once the block has seen flags on both channels
    wait_in_frame(all);
    wait_line_position(0, 1, 3);
    note("frames from every line on both DCC channels, degree 4 on the line DCC alone");
    for (int d = 0; d < DEGREES - 1; d++) begin
      frame = send_line_frame(d, 0, 5, 0);
      line_tags.push_back(frame.tag);
    end
    wait_line_position(0, 1, 6);
    for (int d = 0; d < DEGREES; d++) begin
      frame = send_line_frame(d, 1, 5, 0);
      line_tags.push_back(frame.tag);
      frame = send_line_frame(d, 1, 6, 0);
      line_tags.push_back(frame.tag);
    end

    // corrupt B1 and some B2 bytes of one frame on every line
    wait_line_position(0, 2, 6);
    note("B1 and B2 errors on every line");
    for (int d = 0; d < DEGREES; d++) begin
      ltx[d].b1_flip = dcc_b1_masks[d];
      foreach (dcc_b2_columns[d][i]) ltx[d].b2_flip[dcc_b2_columns[d][i]] = 8'h01 << (i % 8);
    end
    wait_line_position(0, 4, 0);
    for (int d = 0; d < DEGREES; d++) begin
      int b2_count;
      b2_count = dcc_b2_columns[d].size();
      expect_reg(deg_reg(d, DEG_B1_ERRORS), 1, $sformatf("degree %0d B1_ERRORS after one corrupted B1", d + 1));
      expect_reg(deg_reg(d, DEG_B2_ERRORS), b2_count, $sformatf("degree %0d B2_ERRORS after %0d corrupted B2 bytes", d + 1, b2_count));
      reg_read(deg_reg(d, DEG_IRQ_STATUS), value);
      if (value[3:2] != 2'b11 || value[0]) fail($sformatf("degree %0d IRQ_STATUS %02h, expected b1_error and b2_error without lof", d + 1, value[7:0]));
      reg_read(REG_IRQ_STATUS, value);
      if (!value[4 + d]) fail($sformatf("top IRQ_STATUS %02h does not show degree %0d", value[7:0], d + 1));
    end
    if (irq !== 1'b1) fail("irq low with B1 and B2 interrupts pending and enabled");

    // each counter clears on a write to its own address only
    note("counter clears on every degree");
    for (int d = 0; d < DEGREES; d++) begin
      int b2_count;
      b2_count = dcc_b2_columns[d].size();
      reg_write(deg_reg(d, DEG_IRQ_STATUS), 32'h0C);
      reg_write(deg_reg(d, DEG_LOF_EVENTS), 32'h0);
      expect_reg(deg_reg(d, DEG_B1_ERRORS), 1, $sformatf("degree %0d B1_ERRORS after writes elsewhere", d + 1));
      expect_reg(deg_reg(d, DEG_B2_ERRORS), b2_count, $sformatf("degree %0d B2_ERRORS after writes elsewhere", d + 1));
      reg_write(deg_reg(d, DEG_B1_ERRORS), 32'hFFFF_FFFF);
      expect_reg(deg_reg(d, DEG_B1_ERRORS), 0, $sformatf("degree %0d B1_ERRORS after its clear", d + 1));
      expect_reg(deg_reg(d, DEG_B2_ERRORS), b2_count, $sformatf("degree %0d B2_ERRORS after the clear of B1_ERRORS", d + 1));
      reg_write(deg_reg(d, DEG_B2_ERRORS), 32'h5);
      expect_reg(deg_reg(d, DEG_B2_ERRORS), 0, $sformatf("degree %0d B2_ERRORS after its clear", d + 1));
      expect_reg(deg_reg(d, DEG_LOF_EVENTS), 0, $sformatf("degree %0d LOF_EVENTS", d + 1));
      expect_reg(deg_reg(d, DEG_IRQ_STATUS), 0, $sformatf("degree %0d IRQ_STATUS after its clear", d + 1), 32'h0D);
    end
    cycles(40);
    if (irq !== 1'b0) fail("irq high after every degree interrupt was cleared");

    // the line DCC frames from the host are out; queue more of them than the ring holds
    wait_tags(ch1_tags, 2 * FRAME_WORDS, "line DCC frames from the host");
    for (int d = 0; d < DEGREES; d++) expect_reg(deg_reg(d, DEG_TX_FRAMES + 4), 2, $sformatf("degree %0d TX_FRAMES[1]", d + 1));
    // the first of them must still arrive, because it is the third cell through each ring
    for (int n = 0; n < extra; n++) begin
      for (int d = 0; d < DEGREES; d++) begin
        item = send_host_frame(8 * d + 1, 4 + n % 3, 0, 0, n > 0);
        if (n == 0) host_tags.push_back(item.tag);
      end
    end
    cycles(1500);
    check_credit_wait(1, extra);

    // every frame of the first batches arrives whole
    wait_tags(host_tags, 3 * FRAME_WORDS, "DCC frames from the host");
    wait_tags(line_tags, 4 * FRAME_WORDS, "DCC frames from the lines");
    check_delivery(cycle, "on the DCC channels");
    print_drops();
    for (int a = REG_DROP_NO_ROUTE; a <= REG_DROP_EGRESS_CLOSED; a += 4) expect_reg(a, 0, "switch drop counter after the DCC frames");
    for (int d = 0; d < DEGREES; d++) begin
      expect_reg(deg_reg(d, DEG_RX_FRAMES), d < DEGREES - 1, $sformatf("degree %0d RX_FRAMES[0]", d + 1));
      expect_reg(deg_reg(d, DEG_RX_FRAMES + 4), 2, $sformatf("degree %0d RX_FRAMES[1]", d + 1));
      for (int c = 0; c < 2; c++) begin
        expect_reg(deg_reg(d, DEG_RX_BAD + 4 * c), 0, $sformatf("degree %0d RX_BAD[%0d]", d + 1, c));
        expect_reg(deg_reg(d, DEG_RX_DROPS + 4 * c), 0, $sformatf("degree %0d RX_DROPS[%0d]", d + 1, c));
        expect_reg(deg_reg(d, DEG_TX_FLUSHED + 4 * c), 0, $sformatf("degree %0d TX_FLUSHED[%0d]", d + 1, c));
        reg_read(deg_reg(d, DEG_TX_FRAMES + 4 * c), value);
        // the engine counts a frame when it has composed its closing flag, which may not have left yet
        if (value < line_frames_seen[d][c] || value > line_frames_seen[d][c] + 1) begin
          fail($sformatf("degree %0d TX_FRAMES[%0d] reads %0d, %0d frames seen on the line", d + 1, c, value,
                         line_frames_seen[d][c]));
        end
      end
      reg_write(deg_reg(d, DEG_RX_FRAMES + 4), 32'h0);
      expect_reg(deg_reg(d, DEG_RX_FRAMES + 4), 0, $sformatf("degree %0d RX_FRAMES[1] after its clear", d + 1));
      expect_reg(deg_reg(d, DEG_RX_FRAMES), d < DEGREES - 1, $sformatf("degree %0d RX_FRAMES[0] after the clear of RX_FRAMES[1]", d + 1));
      if (lrx[d].b1_errors || lrx[d].b2_errors || lrx[d].overhead_errors || lrx[d].pattern_errors) begin
        fail($sformatf("degree %0d transmit line: B1 %0d B2 %0d overhead %0d pattern %0d errors", d + 1,
                       lrx[d].b1_errors, lrx[d].b2_errors, lrx[d].overhead_errors, lrx[d].pattern_errors));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // flood: short frames back to back on every line and the host, far beyond what the egress can send;
  // every frame is delivered whole or counted by exactly one drop counter
  task automatic test_flood();
    bit all[DEGREES] = '{1, 1, 1, 1};
    int sizes[8] = '{4, 4, 5, 7, 8, 12, 33, 64};
    int pushed;
    int matched_before;
    int drops_before;
    int drops_after;
    int by_cause[5];
    int rx_drops;
    int host_tdest;
    logic [31:0] frames_good;
    longint start;
    logic [31:0] value;
    hdlc_frame frame;

    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      calendar_single(d, 0, 2);
      commit_rx_calendar(d);
      calendar_single(d, 1, 2);
    end
    set_fwd(0, 2, HOST, 0);
    set_fwd(1, 2, HOST, 0);
    set_fwd(2, 2, 3, 2);
    set_fwd(3, 2, 0, 2);
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    wait_in_frame(all);
    wait_committed(0);
    host_tdest = 8 * 2 + 2;

    // single-cell frames only, so that a frame dropped by a partition never reaches the switch
    note("flood of short frames");
    read_drops(drops_before, by_cause);
    matched_before = sb.matched;
    pushed = 0;
    start = cycle;
    while (cycle - start < 8000) begin
      for (int d = 0; d < DEGREES; d++) begin
        while (ltx[d].chan[2].queued() < 3) begin
          int tag;
          frame = new();
          tag = sb.new_tag();
          fill_frame(frame.data, tag, sizes[$urandom_range(0, 7)], 0);
          frame.tag = tag;
          ltx[d].chan[2].push(frame);
          begin
            int qid;
            int port;
            int dst_channel;
            qid = sw.route(d, 2, 0);
            sw.queue_target(qid, port, dst_channel);
            sb.expect_frame(tag, d, 2, port, dst_channel, frame.data, cycle, 1);
          end
          pushed++;
        end
      end
      if (host_queue.size() < 3) begin
        void'(send_host_frame(host_tdest, sizes[$urandom_range(0, 7)], 0, 0, 1));
        pushed++;
      end
      cycles(2);
    end

    // let the lines and the host finish, then the switch drain
    note("flood stopped, draining");
    while (host_queue.size() > 0 || host_current != null) cycles(8);
    for (int d = 0; d < DEGREES; d++) while (ltx[d].chan[2].queued() > 0) cycles(8);
    start = cycle;
    do begin
      cycles(500);
      reg_read(REG_FREE_CELLS, value);
    end while (value[7:0] != 128 && cycle - start < 20000);
    cycles(500);
    check_drained("after the flood");

    // account for every frame
    read_drops(drops_after, by_cause);
    rx_drops = 0;
    for (int d = 0; d < DEGREES; d++) begin
      reg_read(deg_reg(d, DEG_RX_DROPS + 8), value);
      rx_drops += value;
      reg_read(deg_reg(d, DEG_RX_FRAMES + 8), frames_good);
      note($sformatf("degree %0d: %0d frames taken, %0d dropped for a full ring", d + 1, frames_good, value));
      expect_reg(deg_reg(d, DEG_RX_BAD + 8), 0, $sformatf("degree %0d RX_BAD[2] after the flood", d + 1));
      expect_reg(deg_reg(d, DEG_TX_FLUSHED + 8), 0, $sformatf("degree %0d TX_FLUSHED[2] after the flood", d + 1));
    end
    note($sformatf("%0d frames sent, %0d delivered, %0d dropped in the partitions, %0d in the switch (no_route %0d no_cells %0d queue_limit %0d bad %0d egress_closed %0d)",
                   pushed, sb.matched - matched_before, rx_drops, drops_after - drops_before,
                   by_cause[0], by_cause[1], by_cause[2], by_cause[3], by_cause[4]));
    if (pushed != sb.matched - matched_before + rx_drops + drops_after - drops_before) begin
      fail($sformatf("%0d frames sent, but %0d delivered and %0d counted as dropped", pushed, sb.matched - matched_before,
                     rx_drops + drops_after - drops_before));
    end
    if (sb.matched - matched_before == 0) fail("no frame came through the flood");

    // time a payload frame beside two busy DCC channels, on the drained switch
    check_round_robin();
  endtask

  // Three lines bring frames at once for the three channels of degree 3. The two data
  // communications channels hold credits for five cells each, and frames for them keep coming,
  // so an egress that favoured them would start the payload frame only after about ten cells.
  // Round robin lets at most one cell of each other channel go first.
  task automatic check_round_robin();
    hdlc_frame frame;
    longint start;
    longint latency;
    int tag;

    note("frames for all three channels of degree 3 at once");
    set_fwd(0, 2, 2, 0);
    set_fwd(1, 2, 2, 1);
    set_fwd(3, 2, 2, 2);
    start = cycle;
    // the data communications channels send these long after the run ends
    for (int n = 0; n < osc_pkg::TX_RING_CELLS + 1; n++) begin
      void'(send_line_frame(0, 2, 64, 0, 1, 1));
      void'(send_line_frame(1, 2, 64, 0, 1, 1));
    end
    frame = send_line_frame(3, 2, 64, 0);
    tag = frame.tag;
    while (!sb.by_tag[tag].received && cycle - start < 3000) cycles(2);
    latency = cycle - start;
    if (!sb.by_tag[tag].received) begin
      fail("the payload frame to degree 3 did not arrive beside frames for its other channels");
      return;
    end
    note($sformatf("payload frame on the line of degree 3 %0d cycles after it entered degree 4", latency));
    if (latency > ROUND_ROBIN_CYCLES) begin
      fail($sformatf("the payload frame to degree 3 took %0d cycles beside frames for its other channels, at most %0d allowed",
                     latency, ROUND_ROBIN_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset release: each reset alone at its minimum length, and the cycle in which its ports work again
  localparam int CORE_RELEASE_TX_CYCLES = 13;
  localparam int CORE_RELEASE_HOST_CYCLES = 11;
  localparam int AXI_RELEASE_CYCLES = 8;

  task automatic reset_release_latency();
    longint tx_first[DEGREES];
    longint host_first;
    longint axi_first;
    longint waited;
    logic [63:0] id;
    bit unused;

    // core reset alone: every degree transmits, and the host input takes beats, a fixed time after release
    note("release latency of rst_n");
    drain(4000, cycle);
    pulse_reset(1, 0, 0);
    restart_models();
    for (int d = 0; d < DEGREES; d++) tx_first[d] = -1;
    host_first = -1;
    waited = 0;
    while (waited < 200 && (host_first < 0 || tx_first[0] < 0 || tx_first[1] < 0 || tx_first[2] < 0 || tx_first[3] < 0)) begin
      cycles(1);
      waited++;
      for (int d = 0; d < DEGREES; d++) if (tx_first[d] < 0 && tx_valid[d] === 1'b1) tx_first[d] = waited;
      if (host_first < 0 && host_in_tready === 1'b1) host_first = waited;
    end
    note($sformatf("tx_valid rises %0d %0d %0d %0d cycles and host_in_tready %0d cycles after rst_n", tx_first[0],
                   tx_first[1], tx_first[2], tx_first[3], host_first));
    for (int d = 0; d < DEGREES; d++) begin
      if (tx_first[d] != CORE_RELEASE_TX_CYCLES) begin
        fail($sformatf("degree %0d tx_valid rises %0d cycles after rst_n, the specification gives %0d", d + 1, tx_first[d],
                       CORE_RELEASE_TX_CYCLES));
      end
    end
    if (host_first != CORE_RELEASE_HOST_CYCLES) begin
      fail($sformatf("host_in_tready rises %0d cycles after rst_n, the specification gives %0d", host_first,
                     CORE_RELEASE_HOST_CYCLES));
    end
    access_after_reset("the release of rst_n");

    // AXI reset alone: the slave's ready signals rise a fixed time after release
    note("release latency of rst_axi_n");
    pulse_reset(0, 1, 0);
    axi_first = -1;
    waited = 0;
    while (waited < 200 && axi_first < 0) begin
      cycles(1);
      waited++;
      if (axil_awready === 1'b1 && axil_wready === 1'b1 && axil_arready === 1'b1) axi_first = waited;
    end
    note($sformatf("AXI4-Lite ready signals rise %0d cycles after rst_axi_n", axi_first));
    if (axi_first != AXI_RELEASE_CYCLES) begin
      fail($sformatf("AXI4-Lite ready signals rise %0d cycles after rst_axi_n, the specification gives %0d", axi_first,
                     AXI_RELEASE_CYCLES));
    end
    access_after_reset("the release of rst_axi_n");

    // TAP reset alone: the first tck edge after release leaves Test-Logic-Reset with IDCODE selected
    note("release of trst_n");
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(0, 0, unused);
    tap_shift(0, 64'h0, 32, id);
    if (id[31:0] !== 32'h005C_0001) fail($sformatf("IDCODE at the first tck edges after trst_n reads %08h", id[31:0]));
  endtask

  // ---------------------------------------------------------------------------
  // memory BIST fault report: a passing test, then a stuck-at bit in one SRAM at a time
  string bist_sram_names[16] = '{"u_degree1.u_rx_ram0", "u_degree1.u_rx_ram1", "u_degree1.u_tx_ram",
                                 "u_degree2.u_rx_ram0", "u_degree2.u_rx_ram1", "u_degree2.u_tx_ram",
                                 "u_degree3.u_rx_ram0", "u_degree3.u_rx_ram1", "u_degree3.u_tx_ram",
                                 "u_degree4.u_rx_ram0", "u_degree4.u_rx_ram1", "u_degree4.u_tx_ram",
                                 "u_switch.u_buf_ram0", "u_switch.u_buf_ram1", "u_switch.u_buf_ram2",
                                 "u_switch.u_buf_ram3"};

  // faulty SRAM (index in BIST_FAIL), word, bit and stuck value of each faulty test
  int bist_fault_sram[6] = '{0, 1, 2, 8, 12, 15};
  int bist_fault_word[6] = '{0, 77, 255, 128, 3, 200};
  int bist_fault_bit[6] = '{0, 31, 9, 17, 63, 40};
  bit bist_fault_value[6] = '{1, 0, 1, 0, 1, 0};

  task automatic bist_run_flags(string what, output logic [15:0] tap_flags, output logic [15:0] axi_flags);
    logic [17:0] status;
    logic [31:0] value;
    logic [1:0] resp;
    longint start;
    bist_command(0, 0);
    bist_command(1, 1);
    start = cycle;
    cycles(40);
    do begin
      axi_read(REG_STATUS, value, resp);
      if (value[0]) cycles(200);
    end while (value[0] && cycle - start < 12000);
    bist_status(status);
    if (status[1:0] !== 2'b10) fail($sformatf("%s: BIST status busy/done %02b at the end", what, status[1:0]));
    tap_flags = status[17:2];
    reg_read(REG_BIST_FAIL, value);
    axi_flags = value[15:0];
    bist_command(0, 0);
  endtask

  function automatic string bist_flag_list(logic [15:0] flags);
    string text;
    text = "";
    for (int i = 0; i < 16; i++) if (flags[i] !== 1'b0) text = {text, " ", bist_sram_names[i]};
    return text == "" ? " none" : text;
  endfunction

  task automatic bist_fault_report();
    logic [15:0] tap_flags;
    logic [15:0] axi_flags;
    logic [15:0] expected;
    string block;
    string memory;
    int dot;

    note("memory BIST fault report");
    sram_model_pkg::set_fault("", "", 0, 0, 0);
    bist_run_flags("fault-free test", tap_flags, axi_flags);
    $display("BIST fault-free test: flags TAP %04h AXI %04h", tap_flags, axi_flags);
    for (int i = 0; i < 16; i++) $display("BIST   %-22s %s", bist_sram_names[i], tap_flags[i] === 1'b0 ? "pass" : "FAIL");
    if (tap_flags !== 16'h0 || axi_flags !== 16'h0) fail($sformatf("fault-free BIST flags TAP %04h AXI %04h", tap_flags, axi_flags));

    foreach (bist_fault_sram[n]) begin
      dot = 0;
      while (bist_sram_names[bist_fault_sram[n]][dot] != ".") dot++;
      block = bist_sram_names[bist_fault_sram[n]].substr(0, dot - 1);
      memory = bist_sram_names[bist_fault_sram[n]].substr(dot + 1, bist_sram_names[bist_fault_sram[n]].len() - 1);
      sram_model_pkg::set_fault(block, memory, bist_fault_word[n], bist_fault_bit[n], bist_fault_value[n]);
      expected = 16'h1 << bist_fault_sram[n];
      bist_run_flags(bist_sram_names[bist_fault_sram[n]], tap_flags, axi_flags);
      $display("BIST stuck-at-%0d in %s word %0d bit %0d: flags TAP %04h AXI %04h, failing:%s", bist_fault_value[n],
               bist_sram_names[bist_fault_sram[n]], bist_fault_word[n], bist_fault_bit[n], tap_flags, axi_flags,
               bist_flag_list(tap_flags));
      if (tap_flags !== expected) begin
        fail($sformatf("fault in %s: TAP fail flags %04h, expected %04h", bist_sram_names[bist_fault_sram[n]], tap_flags,
                       expected));
      end
      if (axi_flags !== expected) begin
        fail($sformatf("fault in %s: BIST_FAIL reads %04h, expected %04h", bist_sram_names[bist_fault_sram[n]], axi_flags,
                       expected));
      end
    end

    // A fault in every memory at once must raise all 16 flags, so that no flag's path through
    // the TAP's synchronizers or the register is stuck low.
    sram_model_pkg::set_fault("u_", "_ram", 17, 3, 1);
    bist_run_flags("every memory", tap_flags, axi_flags);
    $display("BIST stuck-at-1 in every memory, word 17 bit 3: flags TAP %04h AXI %04h", tap_flags, axi_flags);
    if (tap_flags !== 16'hFFFF) fail($sformatf("faults in every memory: TAP fail flags %04h, expected ffff", tap_flags));
    if (axi_flags !== 16'hFFFF) fail($sformatf("faults in every memory: BIST_FAIL reads %04h, expected ffff", axi_flags));
    sram_model_pkg::set_fault("", "", 0, 0, 0);

    // the flags clear, and the datapath works again
    bist_command(0, 1);
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL after a clear");
    restart_models();
    cycles(200);
    for (int n = 0; n < 8; n++) void'(send_host_frame(8 * HOST, 40 + n, 0));
    drain(8000, cycle);
    check_delivery(cycle, "after the fault report");
  endtask

  // ---------------------------------------------------------------------------
  // dcc_long: line DCC frames of two cells, good and bad, aborts on the section DCC, and DCC frames
  // out of a degree whose line stalls

  // cut frame kinds: aborts after these bits, a lone one before the abort, flags after 1 to 7 bits
  int cut_abort_bits[11] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 24};
  localparam int CUT_KINDS = 19;

  task automatic queue_bad_line_frame(int degree, int channel, int bytes, int abort_at, bit bad_fcs);
    hdlc_frame frame;
    frame = new();
    fill_frame(frame.data, sb.new_tag(), bytes, 0);
    frame.abort_at = abort_at;
    frame.bad_fcs = bad_fcs;
    ltx[degree].chan[channel].push(frame);
  endtask

  // Frame cut after a few data bits, closed by an abort or by its flag. It returns whether the
  // frame was open, which is when a data bit is not part of the abort.
  function automatic bit queue_cut_frame(int degree, int channel, int kind);
    hdlc_frame frame;
    int count;
    frame = new();
    fill_frame(frame.data, -1, 4, 0);
    count = kind < 11 ? cut_abort_bits[kind] : (kind == 11 ? 1 : kind - 11);
    if (kind == 11) frame.data[0][0] = 1'b1;
    else if (count > 0) frame.data[(count - 1) / 8][(count - 1) % 8] = 1'b0;
    if (kind < 12) frame.abort_bits = count;
    else frame.cut_bits = count;
    ltx[degree].chan[channel].push(frame);
    return kind != 0 && kind != 11;
  endfunction

  function automatic string cut_name(int kind);
    if (kind == 11) return "one+abort";
    if (kind > 11) return $sformatf("%0db+flag", kind - 11);
    return $sformatf("%0db+abort", cut_abort_bits[kind]);
  endfunction

  task automatic test_dcc_long();
    bit all[DEGREES] = '{1, 1, 1, 1};
    int long_bytes[DEGREES] = '{68, 66, 100, 65};
    int rx_good[DEGREES][2] = '{'{1, 2}, '{1, 1}, '{1, 0}, '{2, 2}};
    int rx_bad[DEGREES][2] = '{'{1, 0}, '{1, 1}, '{1, 1}, '{0, 0}};
    string cut_list[DEGREES][2];
    int tags[$];
    int drop_bad;
    host_item item;
    hdlc_frame frame;
    logic [31:0] value;

    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      set_fwd(d, 0, HOST, 0);
      set_fwd(d, 1, HOST, 0);
      set_queue_limit(7 * d, 32);
      set_queue_limit(7 * d + 1, 32);
    end

    // frames out of degree 1, whose line takes a word in about seven cycles of eight
    note("host frames to both DCC channels of degree 1, its line stalling");
    tx_ready_gap_percent[0] = 12;
    for (int n = 0; n < 2; n++) begin
      item = send_host_frame(0, 4 + n, 0);
      tags.push_back(item.tag);
    end
    item = send_host_frame(1, 66, 0);
    tags.push_back(item.tag);

    // The block opens a frame only after a flag that it has seen in frame, so the frames go out
    // after the DCC rows of the first frame in which every degree is in frame.
    wait_in_frame(all);
    wait_line_position(0, 1, 8);

    // the other bytes of row 2 carry ones, which the section DCC must not take
    for (int d = 0; d < DEGREES; d++) ltx[d].row2_other = 8'hFF;
    note("two-cell frames on every line DCC, aborts on the section DCC, ones beside D1 to D3");

    // Spread the cut frames over the degrees, so that each kind meets both DCCs on different degrees.
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      for (int c = 0; c < 2; c++) begin
        int d;
        d = (kind + c) % DEGREES;
        if (queue_cut_frame(d, c, kind)) rx_bad[d][c]++;
        cut_list[d][c] = {cut_list[d][c], $sformatf(" %s", cut_name(kind))};
      end
    end
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        note($sformatf("degree %0d %s DCC cut frames:%s, RX_BAD[%0d] must read %0d", d + 1, c == 0 ? "section" : "line",
                       cut_list[d][c], c, rx_bad[d][c]));
      end
    end

    for (int d = 0; d < DEGREES; d++) begin
      // a short frame first on three degrees, so that the long frame closes after a good one and
      // the error cells of degrees 2 and 3 land in ring slots of both parities
      if (d != 2) begin
        frame = send_line_frame(d, 1, 5, 0);
        tags.push_back(frame.tag);
      end
      case (d)
        1: queue_bad_line_frame(d, 1, long_bytes[d], -1, 1);
        2: queue_bad_line_frame(d, 1, long_bytes[d], 75, 0);
        default: begin
          frame = send_line_frame(d, 1, long_bytes[d], 0);
          tags.push_back(frame.tag);
        end
      endcase
      if (d < 3) queue_bad_line_frame(d, 0, 6, d + 2, 0);
      frame = send_line_frame(d, 0, 4 + d, 0);
      tags.push_back(frame.tag);
      if (d == 3) begin
        frame = send_line_frame(d, 0, 5, 0);
        tags.push_back(frame.tag);
      end
    end

    // every good frame arrives whole; the bad ones are counted and dropped
    wait_tags(tags, 12 * FRAME_WORDS, "DCC frames of the long run");
    tx_ready_gap_percent[0] = 0;
    check_delivery(cycle, "on the DCC channels of the long run");
    reg_read(REG_DROP_BAD, value);
    drop_bad = value;
    note($sformatf("DROP_BAD %0d after two two-cell frames that failed after their first cell", drop_bad));
    if (drop_bad != 2) fail($sformatf("DROP_BAD reads %0d, two line DCC frames failed after their first cell", drop_bad));
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        expect_reg(deg_reg(d, DEG_RX_FRAMES + 4 * c), rx_good[d][c], $sformatf("degree %0d RX_FRAMES[%0d]", d + 1, c));
        expect_reg(deg_reg(d, DEG_RX_BAD + 4 * c), rx_bad[d][c], $sformatf("degree %0d RX_BAD[%0d]", d + 1, c));
        expect_reg(deg_reg(d, DEG_RX_DROPS + 4 * c), 0, $sformatf("degree %0d RX_DROPS[%0d]", d + 1, c));
      end
    end
    expect_reg(deg_reg(0, DEG_TX_FRAMES), 2, "degree 1 TX_FRAMES[0]");
    expect_reg(deg_reg(0, DEG_TX_FRAMES + 4), 1, "degree 1 TX_FRAMES[1]");
    expect_reg(deg_reg(0, DEG_TX_FLUSHED), 0, "degree 1 TX_FLUSHED[0]");
    check_drained("after the long DCC run");
  endtask

  // ---------------------------------------------------------------------------
  // flush and all-ones DCC frames, run after the dcc run's own checks: a payload frame flushed when
  // its channel loses every transmit slot, and all-ones frames of 1 to 8 octets and longer on both
  // DCC channels of every degree

  // Second transmit monitors fed with the same words, so the bench can reset one channel's
  // receiver at a calendar change without touching the monitors that the scoreboard reads.
  line_rx      probe[DEGREES];
  bit          probe_on = 0;

  always @(negedge clk) begin
    if (probe_on) begin
      for (int d = 0; d < DEGREES; d++) begin
        if (tx_valid[d] === 1'b1 && tx_ready[d] === 1'b1) probe[d].put_word(tx_data[d]);
      end
    end
  end

  typedef enum int {
    FLUSH_IDLE,
    FLUSH_ARMED,
    FLUSH_CLOSED,
    FLUSH_REOPEN,
    FLUSH_WATCH
  } flush_state_e;

  flush_state_e flush_state[DEGREES] = '{default: FLUSH_IDLE};
  int           flush_open_octets[DEGREES];
  int           flush_open_bits[DEGREES];
  byte unsigned flush_open_data[DEGREES][$];
  longint       flush_cycle[DEGREES];
  longint       reopen_cycle[DEGREES];
  hdlc_rx_frame flush_remnant[DEGREES][$];
  byte unsigned flush_partial[DEGREES][$];
  int           flush_flags_at_reopen[DEGREES];
  int           flush_aborts_at_reopen[DEGREES];
  bit           flush_feed_on[DEGREES];
  int           flush_fed[DEGREES];
  int           flush_fed_tags[DEGREES][$];

  // Swap the channel's receivers at the frame start where the commit lands. At the flush the
  // open frame is recorded and dropped, as the far end closes it. At the reopen the probe acts
  // as if a flag had just passed, so any bit other than a flag opens a frame that it records.
  always @(posedge clk) begin
    for (int d = 0; d < DEGREES; d++) begin
      case (flush_state[d])
        FLUSH_ARMED: begin
          if (!probe[d].commit && !lrx[d].commit) begin
            flush_cycle[d] = cycle;
            flush_open_octets[d] = probe[d].chan[2].open ? probe[d].chan[2].octets.size() : 0;
            flush_open_bits[d] = probe[d].chan[2].open ? probe[d].chan[2].nbits : 0;
            flush_open_data[d] = probe[d].chan[2].octets;
            probe[d].chan[2].clear();
            lrx[d].chan[2].clear();
            flush_state[d] = FLUSH_CLOSED;
          end
        end
        FLUSH_REOPEN: begin
          if (!probe[d].commit && !lrx[d].commit) begin
            reopen_cycle[d] = cycle;
            probe[d].chan[2].clear();
            probe[d].chan[2].frames.delete();
            probe[d].chan[2].open = 1;
            lrx[d].chan[2].clear();
            flush_flags_at_reopen[d] = probe[d].chan[2].flags_seen;
            flush_aborts_at_reopen[d] = probe[d].chan[2].aborts_seen;
            flush_partial[d].delete();
            flush_state[d] = FLUSH_WATCH;
          end
        end
        FLUSH_WATCH: begin
          hdlc_rx_frame frame;
          if (probe[d].chan[2].octets.size() > flush_partial[d].size()) flush_partial[d] = probe[d].chan[2].octets;
          forever begin
            frame = probe[d].chan[2].take();
            if (frame == null) break;
            frame.end_cycle = cycle;
            flush_remnant[d].push_back(frame);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // commit a transmit calendar in the block, its monitor and its probe alike
  task automatic commit_tx_probe(int degree);
    commit_tx_calendar(degree);
    for (int k = 0; k < CALENDAR; k++) probe[degree].cal_pending[k] = lrx[degree].cal_pending[k];
    probe[degree].commit = 1;
  endtask

  // bits of a frame's data and FCS in line order, before stuffing
  function automatic void frame_bits(byte unsigned data[$], ref bit bits[$]);
    logic [31:0] fcs;
    bits.delete();
    foreach (data[i]) for (int b = 0; b < 8; b++) bits.push_back(data[i][b]);
    fcs = fcs32(data);
    for (int i = 0; i < 32; i++) bits.push_back(fcs[i]);
  endfunction

  // bit position at which some octets continue a frame, or -1
  function automatic int find_in_frame(byte unsigned data[$], byte unsigned octets[$]);
    bit whole[$];
    bit part[$];
    frame_bits(data, whole);
    foreach (octets[i]) for (int b = 0; b < 8; b++) part.push_back(octets[i][b]);
    for (int start = 0; start + part.size() <= whole.size(); start++) begin
      bit same;
      same = 1;
      foreach (part[i]) begin
        if (whole[start + i] != part[i]) begin
          same = 0;
          break;
        end
      end
      if (same) return start;
    end
    return -1;
  endfunction

  function automatic string octet_text(byte unsigned octets[$], int count = 8);
    string text;
    text = "";
    for (int i = 0; i < octets.size() && i < count; i++) text = {text, $sformatf(" %02h", octets[i])};
    if (octets.size() > count) text = {text, " ..."};
    return text;
  endfunction

  // all-ones DCC frames from the host; the short list gives degree 4's section DCC the 5-octet frame
  function automatic void dcc_sizes(int degree, int channel, bit long_run, ref int sizes[$]);
    sizes = '{1, 2, 3};
    if (long_run) begin
      // every length from 4 to 8 on every channel, starting at a different length on each
      for (int n = 0; n < 5; n++) sizes.push_back(4 + (n + degree + 2 * channel) % 5);
      sizes.push_back(channel == 0 ? 12 : 16);
      if (channel == 1) begin
        sizes.push_back(33);
        sizes.push_back(64);
      end
      return;
    end
    case (2 * degree + channel)
      0: sizes.push_back(4);
      1: begin sizes.push_back(4); sizes.push_back(8); end
      2: sizes.push_back(6);
      3: begin sizes.push_back(5); sizes.push_back(7); end
      4: sizes.push_back(7);
      5: begin sizes.push_back(6); sizes.push_back(12); end
      6: sizes.push_back(5);
      default: begin sizes.push_back(5); sizes.push_back(16); end
    endcase
  endfunction

  task automatic send_dcc_ones(bit long_run, ref int dropped_runts, ref int frames);
    int sizes[$];
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        dcc_sizes(d, c, long_run, sizes);
        foreach (sizes[i]) begin
          void'(send_host_frame(8 * d + c, sizes[i], 1));
          if (sizes[i] < MIN_DATA_OCTETS) dropped_runts++;
          else frames++;
        end
      end
    end
  endtask

  task automatic report_dcc_missing();
    foreach (sb.ones_waiting[key]) begin
      int port;
      int channel;
      int bytes;
      if (sb.ones_waiting[key] == 0) continue;
      if ($sscanf(key, "%d.%d.%d", port, channel, bytes) != 3) continue;
      if (port < DEGREES && channel < 2) begin
        fail($sformatf("degree %0d %s DCC: %0d all-ones frame(s) of %0d octets never seen on the line", port + 1,
                       channel == 0 ? "section" : "line", sb.ones_waiting[key], bytes));
      end
    end
  endtask

  task automatic test_flush_dcc();
    int flush_degrees[$] = '{1, 3};
    int entries[CALENDAR];
    int dropped_runts = 0;
    int dcc_frames = 0;
    bit long_run;
    logic [31:0] value;
    logic [31:0] flushed[DEGREES];
    logic [31:0] sent[DEGREES];
    logic [31:0] discarded;
    longint start;
    int total_fed;
    int total_counted;
    int missing;
    int optional_missing;
    hdlc_frame long_frame;
    longint long_start;

    // fresh line monitors and counts, because the block is reset after the DCC checks
    long_run = $test$plusargs("long");
    for (int d = 0; d < DEGREES; d++) begin
      lrx[d] = new();
      for (int c = 0; c < 7; c++) line_frames_seen[d][c] = 0;
      probe[d] = new();
      flush_state[d] = FLUSH_IDLE;
      flush_fed[d] = 0;
      flush_feed_on[d] = 0;
      flush_fed_tags[d].delete();
    end
    start_run();
    restart_models();
    probe_on = 1;

    // all-ones frames queued for both DCC channels of every degree
    note($sformatf("all-ones frames to every DCC channel (%s list)", long_run ? "long" : "short"));
    for (int d = 0; d < DEGREES; d++) begin
      set_queue_limit(7 * d, 32);
      set_queue_limit(7 * d + 1, 32);
    end
    send_dcc_ones(long_run, dropped_runts, dcc_frames);

    // payload channel 2 owns every transmit entry of degrees 2 and 4
    foreach (flush_degrees[i]) calendar_single(flush_degrees[i], 1, 2);
    foreach (flush_degrees[i]) commit_tx_probe(flush_degrees[i]);
    foreach (flush_degrees[i]) wait_committed(flush_degrees[i]);

    // A two-cell frame into the line DCC of degree 3 takes about eight line frames, which the
    // all-ones frames below mostly cover. It has 66 bytes, because the two cells of a 65-byte
    // frame are queued in the same cycle. It goes after D4 to D6 of a frame in which degree 3
    // is in frame, because the block opens a frame only after a flag that it has seen in frame.
    wait_in_frame('{0, 0, 1, 0});
    long_start = ltx[2].frames + ((ltx[2].row >= 5) ? 1 : 0);
    wait_line_position(2, long_start, 6);
    set_fwd(2, 1, HOST, 0);
    long_frame = send_line_frame(2, 1, 66, 0, 1, 1);

    // keep 128-byte frames waiting in the switch for each of them
    foreach (flush_degrees[i]) flush_feed_on[flush_degrees[i]] = 1;
    fork
      begin
        while (flush_feed_on[1] || flush_feed_on[3]) begin
          foreach (flush_degrees[i]) begin
            int d;
            host_item item;
            d = flush_degrees[i];
            if (flush_feed_on[d] && flush_fed[d] - line_frames_seen[d][2] < 6 && host_queue.size() < 4) begin
              item = send_host_frame(8 * d + 2, 128, 0, 0, 1);
              flush_fed_tags[d].push_back(item.tag);
              flush_fed[d]++;
            end
          end
          cycles(20);
        end
      end
    join_none
    start = cycle;
    while ((line_frames_seen[1][2] < 3 || line_frames_seen[3][2] < 3) && cycle - start < 4000) cycles(50);
    if (line_frames_seen[1][2] < 3 || line_frames_seen[3][2] < 3) fail("payload frames did not reach the line before the flush");

    // every entry goes at the next transmit frame start, with a frame on the line
    note("transmit slots of channel 2 removed on degrees 2 and 4");
    for (int k = 0; k < CALENDAR; k++) entries[k] = 0;
    foreach (flush_degrees[i]) begin
      int d;
      d = flush_degrees[i];
      write_calendar(d, 1, entries);
      commit_tx_probe(d);
      flush_state[d] = FLUSH_ARMED;
    end
    start = cycle;
    while ((flush_state[1] != FLUSH_CLOSED || flush_state[3] != FLUSH_CLOSED) && cycle - start < 2 * FRAME_WORDS) cycles(16);
    foreach (flush_degrees[i]) begin
      int d;
      d = flush_degrees[i];
      if (flush_state[d] != FLUSH_CLOSED) begin
        fail($sformatf("degree %0d: the transmit calendar change never landed", d + 1));
        continue;
      end
      note($sformatf("degree %0d: slots gone at cycle %0d with %0d octets and %0d bits of a frame on the line (%s)",
                     d + 1, flush_cycle[d], flush_open_octets[d], flush_open_bits[d] % 8, octet_text(flush_open_data[d], 4)));
      if (flush_open_octets[d] < 4) fail($sformatf("degree %0d: no frame was open on channel 2 when its slots went", d + 1));
    end

    // frames that arrive after the change are discarded by the switch or the partition
    cycles(1500);
    foreach (flush_degrees[i]) flush_feed_on[flush_degrees[i]] = 0;
    while (host_queue.size() > 0 || host_current != null) cycles(8);
    cycles(3000);
    reg_read(REG_DROP_EGRESS_CLOSED, discarded);
    total_fed = 0;
    total_counted = discarded;
    foreach (flush_degrees[i]) begin
      int d;
      int open_tag;
      d = flush_degrees[i];
      reg_read(deg_reg(d, DEG_TX_FLUSHED + 8), flushed[d]);
      reg_read(deg_reg(d, DEG_TX_FRAMES + 8), sent[d]);
      note($sformatf("degree %0d channel 2: %0d frames fed, %0d sent whole (%0d seen), %0d flushed", d + 1, flush_fed[d],
                     sent[d], line_frames_seen[d][2], flushed[d]));
      total_fed += flush_fed[d];
      total_counted += sent[d] + flushed[d];
      if (sent[d] != line_frames_seen[d][2]) begin
        fail($sformatf("degree %0d TX_FRAMES[2] reads %0d, %0d frames were seen whole on the line", d + 1, sent[d],
                       line_frames_seen[d][2]));
      end
      if (flushed[d] == 0) fail($sformatf("degree %0d TX_FLUSHED[2] reads 0 after a frame was cut by the change", d + 1));
      expect_reg(REG_QUEUE_COUNT + 4 * (7 * d + 2), 0, $sformatf("degree %0d QUEUE_COUNT[%0d] after the flush", d + 1, 7 * d + 2));
      open_tag = tag_of(flush_open_data[d]);
      if (open_tag >= 0 && sb.by_tag.exists(open_tag) && sb.by_tag[open_tag].received) begin
        fail($sformatf("degree %0d: frame %0d, open at the change, was delivered", d + 1, open_tag));
      end
      // no frame fed before the reopen may arrive later
      foreach (flush_fed_tags[d][j]) begin
        if (!sb.by_tag[flush_fed_tags[d][j]].received) begin
          sb.by_tag[flush_fed_tags[d][j]].optional = 1;
          sb.by_tag[flush_fed_tags[d][j]].stale = 1;
        end
      end
    end
    note($sformatf("channel 2 of degrees 2 and 4: %0d frames fed, %0d sent, flushed or discarded (%0d at egress)",
                   total_fed, total_counted, discarded));
    if (total_fed != total_counted) begin
      fail($sformatf("%0d frames fed to the flushed channels, but TX_FRAMES, TX_FLUSHED and DROP_EGRESS_CLOSED add to %0d",
                     total_fed, total_counted));
    end

    // slots back at the next frame start; the channel must carry one abort and then flags alone
    // until a new frame
    note("transmit slots of channel 2 restored");
    foreach (flush_degrees[i]) begin
      int d;
      d = flush_degrees[i];
      calendar_single(d, 1, 2);
      commit_tx_probe(d);
      flush_state[d] = FLUSH_REOPEN;
    end
    start = cycle;
    while ((flush_state[1] != FLUSH_WATCH || flush_state[3] != FLUSH_WATCH) && cycle - start < 2 * FRAME_WORDS) cycles(16);
    cycles(3000);
    foreach (flush_degrees[i]) begin
      int d;
      int flags;
      int aborts;
      d = flush_degrees[i];
      if (flush_state[d] != FLUSH_WATCH) begin
        fail($sformatf("degree %0d: the calendar change that restores channel 2 never landed", d + 1));
        continue;
      end
      flags = probe[d].chan[2].flags_seen - flush_flags_at_reopen[d];
      aborts = probe[d].chan[2].aborts_seen - flush_aborts_at_reopen[d];
      note($sformatf("degree %0d: %0d abort(s) and %0d flags on channel 2 in the %0d cycles after its slots returned at cycle %0d",
                     d + 1, aborts, flags, cycle - reopen_cycle[d], reopen_cycle[d]));
      if (aborts != 1) fail($sformatf("degree %0d channel 2: %0d aborts after its slots returned, exactly 1 expected", d + 1, aborts));
      foreach (flush_remnant[d][j]) begin
        hdlc_rx_frame frame;
        int position;
        int tag;
        string origin;
        frame = flush_remnant[d][j];
        if (find_in_frame_any(d, frame.data, tag, position)) begin
          origin = $sformatf("data and FCS bits %0d on (octet %0d) of frame %0d%s", position, position / 8, tag,
                             tag == tag_of(flush_open_data[d]) ? ", the frame open at the change" : "");
        end else begin
          origin = "not found in any frame fed to the channel";
        end
        fail($sformatf("degree %0d channel 2: %0d octets ending as %s by cycle %0d after the slots returned at cycle %0d (%s; %s)",
                       d + 1, frame.data.size(), status_name(frame.status), frame.end_cycle, reopen_cycle[d],
                       octet_text(frame.data), origin));
      end
      if (flush_remnant[d].size() == 0 && probe[d].chan[2].nbits != 0) begin
        fail($sformatf("degree %0d channel 2: %0d bits that are not flags follow the return of its slots", d + 1,
                       probe[d].chan[2].nbits));
      end
      if (flags < 1000) fail($sformatf("degree %0d channel 2: only %0d flags after its slots returned", d + 1, flags));
      expect_reg(deg_reg(d, DEG_TX_FLUSHED + 8), flushed[d], $sformatf("degree %0d TX_FLUSHED[2] after the slots returned", d + 1));
      expect_reg(deg_reg(d, DEG_TX_FRAMES + 8), sent[d], $sformatf("degree %0d TX_FRAMES[2] after the slots returned", d + 1));
      flush_state[d] = FLUSH_IDLE;
    end

    // new frames after the return, more than the ring holds, so every credit must have come back
    note("new frames on channel 2 after the flush");
    foreach (flush_degrees[i]) begin
      for (int n = 0; n < 2 * osc_pkg::TX_RING_CELLS + 2; n++) void'(send_host_frame(8 * flush_degrees[i] + 2, 64 + 16 * (n % 5), 0));
    end
    start = cycle;
    while (sb.missing(cycle, 0, optional_missing) > 0 && cycle - start < 4000) cycles(200);
    missing = sb.missing(cycle, 1, optional_missing);
    if (missing > 0) fail($sformatf("%0d frames to channel 2 after the flush were not delivered", missing));
    foreach (flush_degrees[i]) begin
      int d;
      d = flush_degrees[i];
      expect_reg(deg_reg(d, DEG_TX_FRAMES + 8), sent[d] + 2 * osc_pkg::TX_RING_CELLS + 2,
                 $sformatf("degree %0d TX_FRAMES[2] after the new frames", d + 1));
      if (lrx[d].idle_errors) fail($sformatf("degree %0d: %0d unassigned payload bytes were not 0x7E", d + 1, lrx[d].idle_errors));
    end

    // every DCC frame of 4 octets or more once on the line, the shorter ones dropped by the switch
    start = cycle;
    while (cycle - start < (long_run ? 36 : 8) * FRAME_WORDS) begin
      int left;
      left = 0;
      for (int d = 0; d < DEGREES; d++) for (int c = 0; c < 2; c++) left += sb.ones_missing_to(d, c);
      if (left == 0) break;
      if ((cycle - start) % (2 * FRAME_WORDS) < 500) note($sformatf("%0d all-ones DCC frames still to come", left));
      cycles(500);
    end
    report_dcc_missing();
    note($sformatf("%0d all-ones DCC frames seen whole, %0d below 4 octets dropped", sb.matched_ones, dropped_runts));

    // the two-cell line DCC frame arrives whole
    start = cycle;
    while (!sb.by_tag[long_frame.tag].received && cycle - start < 4 * FRAME_WORDS) cycles(500);
    if (sb.by_tag[long_frame.tag].received) note($sformatf("66-byte line DCC frame from degree 3 delivered at cycle %0d", cycle));
    else fail("the 66-byte line DCC frame into degree 3 was not delivered");
    expect_reg(deg_reg(2, DEG_RX_FRAMES + 4), 1, "degree 3 RX_FRAMES[1] after one two-cell frame");
    expect_reg(deg_reg(2, DEG_RX_DROPS + 4), 0, "degree 3 RX_DROPS[1] after one two-cell frame");
    expect_reg(REG_DROP_BAD, dropped_runts, "DROP_BAD after all-ones host frames below 4 octets");
    expect_reg(REG_DROP_NO_ROUTE, 0, "DROP_NO_ROUTE after the flush and DCC run");
    expect_reg(REG_DROP_QUEUE_LIMIT, 0, "DROP_QUEUE_LIMIT after the flush and DCC run");
    expect_reg(REG_DROP_NO_CELLS, 0, "DROP_NO_CELLS after the flush and DCC run");
    cycles(200);
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 0; c < 2; c++) begin
        reg_read(deg_reg(d, DEG_TX_FRAMES + 4 * c), value);
        if (value != line_frames_seen[d][c]) begin
          fail($sformatf("degree %0d TX_FRAMES[%0d] reads %0d, %0d frames seen whole on the line", d + 1, c, value,
                         line_frames_seen[d][c]));
        end
        expect_reg(deg_reg(d, DEG_TX_FLUSHED + 4 * c), 0, $sformatf("degree %0d TX_FLUSHED[%0d]", d + 1, c));
        if (lrx[d].chan[c].count_bad != 0) fail($sformatf("degree %0d: %0d bad frames on DCC channel %0d", d + 1, lrx[d].chan[c].count_bad, c));
      end
      if (lrx[d].b1_errors || lrx[d].b2_errors || lrx[d].overhead_errors) begin
        fail($sformatf("degree %0d transmit line: B1 %0d B2 %0d overhead %0d errors", d + 1, lrx[d].b1_errors,
                       lrx[d].b2_errors, lrx[d].overhead_errors));
      end
    end
    check_drained("after the flush and DCC run");
    probe_on = 0;
  endtask

  // frame fed to a degree's channel 2 that some octets continue, and the bit where they start
  function automatic bit find_in_frame_any(int degree, byte unsigned octets[$], output int tag, output int position);
    tag = -1;
    position = -1;
    if (octets.size() == 0) return 0;
    foreach (sb.by_tag[key]) begin
      expect_item item;
      item = sb.by_tag[key];
      if (item.src_port != HOST || item.dst_port != degree || item.dst_channel != 2) continue;
      position = find_in_frame(item.data, octets);
      if (position >= 0) begin
        tag = key;
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // rate: payload channels at line rate in one calendar, transmit words that carry frames counted
  // apart from surplus idle flags

  bit          rate_on = 0;
  bit          rate_top_up = 0;
  longint      rate_payload_words[DEGREES];
  int          rate_last_column[DEGREES];
  longint      rate_last_words[DEGREES];

  // count the payload words that each degree's transmit line carried
  always @(posedge clk) begin
    for (int d = 0; d < DEGREES; d++) begin
      if (rate_on && tx_words[d] != rate_last_words[d] && lrx[d].locked && rate_last_column[d] >= TOH_BYTES) begin
        rate_payload_words[d]++;
      end
      rate_last_words[d] = tx_words[d];
      rate_last_column[d] = lrx[d].col;
    end
  end

  task automatic test_rate();
    bit all[DEGREES] = '{1, 1, 1, 1};
    string calendar = "spread";
    int frame_bytes = 64;
    int window = 8000;
    int used[$];
    int limit;
    int next_target;
    longint window_start;
    longint window_cycles;
    longint words_start[DEGREES];
    longint rx_start[DEGREES];
    int flags_start[DEGREES][7];
    int frames_start[DEGREES][7];
    real figure;
    logic [31:0] value;

    if ($value$plusargs("calendar=%s", calendar)) begin end
    if ($value$plusargs("frame_bytes=%d", frame_bytes)) begin end
    if ($value$plusargs("window=%d", window)) begin end
    if (calendar != "single" && calendar != "spread") fail($sformatf("unknown calendar %s", calendar));
    if (calendar == "single") used = '{2};
    else for (int c = 2; c < CHANNELS; c++) used.push_back(c);
    note($sformatf("PAYLOAD_CHANNELS %0d, calendar %s over %0d channel(s), %0d-byte all-ones frames", PAYLOAD, calendar,
                   used.size(), frame_bytes));

    // both calendars of every degree, each channel forwarded to the same channel of the next degree
    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      if (calendar == "single") begin
        calendar_single(d, 0, 2);
        calendar_single(d, 1, 2);
      end else begin
        calendar_spread(d, 0);
        calendar_spread(d, 1);
      end
      commit_rx_calendar(d);
    end
    // split the switch buffer over the queues in use, so that every queue keeps a backlog
    limit = 120 / (DEGREES * used.size());
    if (limit < 6) limit = 6;
    for (int d = 0; d < DEGREES; d++) begin
      foreach (used[i]) begin
        set_fwd(d, used[i], (d + 1) % DEGREES, used[i]);
        set_queue_limit(7 * d + used[i], limit);
      end
    end
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    wait_in_frame(all);
    for (int d = 0; d < DEGREES; d++) wait_committed(d);

    // line-rate frames on every receive line, and host frames to every transmit queue on top, so that
    // no transmit channel waits for its receive line
    note("traffic on");
    for (int d = 0; d < DEGREES; d++) begin
      foreach (used[i]) begin
        gen_on[d][used[i]] = 1;
        gen_bytes[d][used[i]] = frame_bytes;
        gen_ones[d][used[i]] = 1;
      end
    end
    rate_top_up = 1;
    next_target = 0;
    fork
      while (rate_top_up) begin
        if (host_queue.size() < 2) begin
          int target;
          target = next_target % (DEGREES * used.size());
          void'(send_host_frame(8 * (target / used.size()) + used[target % used.size()], frame_bytes, 1, 0, 1));
          next_target++;
        end
        cycles(4);
      end
    join_none
    cycles(6000);

    // measurement window
    window_start = cycle;
    rate_on = 1;
    for (int d = 0; d < DEGREES; d++) begin
      rate_payload_words[d] = 0;
      words_start[d] = tx_words[d];
      rx_start[d] = rx_words[d];
      foreach (used[i]) begin
        flags_start[d][used[i]] = lrx[d].chan[used[i]].flags_seen;
        frames_start[d][used[i]] = lrx[d].chan[used[i]].count_good + lrx[d].chan[used[i]].count_bad;
      end
    end
    cycles(window);
    rate_on = 0;
    window_cycles = cycle - window_start;

    // Idle flags beyond the one that closes each frame are words without data. One flag per
    // channel is allowed for the frame that the window cuts.
    figure = 10.0;
    for (int d = 0; d < DEGREES; d++) begin
      longint surplus;
      real fill;
      real tx_rate;
      real rx_rate;
      real rate;
      surplus = 0;
      foreach (used[i]) begin
        int flags;
        int frames;
        flags = lrx[d].chan[used[i]].flags_seen - flags_start[d][used[i]];
        frames = lrx[d].chan[used[i]].count_good + lrx[d].chan[used[i]].count_bad - frames_start[d][used[i]];
        if (flags - frames > 1) surplus += flags - frames - 1;
      end
      fill = 1.0 - real'(8 * surplus) / real'(16 * rate_payload_words[d]);
      tx_rate = real'(tx_words[d] - words_start[d]) / real'(window_cycles);
      rx_rate = real'(rx_words[d] - rx_start[d]) / real'(window_cycles);
      rate = tx_rate * fill;
      note($sformatf("degree %0d: %0.4f words per cycle in, %0.4f out, %0d payload words out with %0d surplus flags, %0.4f of them with frame data",
                     d + 1, rx_rate, tx_rate, rate_payload_words[d], surplus, fill));
      if (rate < figure) figure = rate;
      if (rx_rate < figure) figure = rx_rate;
    end

    // stop and drain; frames dropped at a full queue are counted by the switch
    rate_top_up = 0;
    for (int d = 0; d < DEGREES; d++) for (int c = 0; c < 7; c++) gen_on[d][c] = 0;
    window_start = cycle;
    do begin
      cycles(500);
      reg_read(REG_FREE_CELLS, value);
    end while (value[7:0] != 128 && cycle - window_start < 20000);
    cycles(500);
    print_drops();
    check_drained("after the rate run");
    sb.ones_waiting.delete();
    expect_reg(REG_DROP_NO_ROUTE, 0, "DROP_NO_ROUTE after the rate run");
    expect_reg(REG_DROP_BAD, 0, "DROP_BAD after the rate run");
    for (int d = 0; d < DEGREES; d++) begin
      foreach (used[i]) begin
        expect_reg(deg_reg(d, DEG_RX_BAD + 4 * used[i]), 0, $sformatf("degree %0d RX_BAD[%0d]", d + 1, used[i]));
        reg_read(deg_reg(d, DEG_RX_DROPS + 4 * used[i]), value);
        if (value != 0) begin
          fail($sformatf("degree %0d RX_DROPS[%0d] reads %0d: the receive side did not keep up", d + 1, used[i], value));
          figure = 0.0;
        end
        expect_reg(deg_reg(d, DEG_TX_FLUSHED + 4 * used[i]), 0, $sformatf("degree %0d TX_FLUSHED[%0d]", d + 1, used[i]));
      end
    end
    $display("FIGURE line_words_per_cycle %0.4f", figure);
    if (figure < 1.0) fail($sformatf("line_words_per_cycle %0.4f at PAYLOAD_CHANNELS %0d with the %s calendar, 1.0 required",
                                     figure, PAYLOAD, calendar));
  endtask

  // ---------------------------------------------------------------------------
  // throughput: data words per payload slot by frame length, every degree and the host at once
  bit          sweep_lines_on = 0;
  bit          sweep_feed_on = 0;
  int          sweep_bytes = 64;
  bit          sweep_ones = 1;
  int          sweep_host_bytes = 64;
  int          sweep_used[$];

  // The calendar changes of a flow's receive line and of its transmit line must take effect within
  // this many cycles of each other. The change moves at most 40 of the 64 entries, so the flow
  // then gains or loses at most 10 payload words, which the frames waiting at the switch cover.
  localparam int CHANGE_SKEW = 16;

  // keep every receive line and the host loop two frames ahead
  task automatic sweep_feeder();
    forever begin
      if (sweep_lines_on) begin
        for (int d = 0; d < DEGREES; d++) begin
          foreach (sweep_used[i]) begin
            while (ltx[d].chan[sweep_used[i]].queued() < 2) void'(send_line_frame(d, sweep_used[i], sweep_bytes, sweep_ones));
          end
        end
      end
      if (sweep_feed_on) begin
        while (sweep_host_bytes > 0 && host_queue.size() < 2) void'(send_host_frame(8 * HOST, sweep_host_bytes, 1));
      end
      cycles(1);
    end
  endtask

  // calendar entries of a named layout; the change layout gives channel 2 24 entries in phase 1
  function automatic void sweep_calendar(string name, int phase, output int entries[CALENDAR]);
    int share;
    share = 64;
    if (name == "split48") share = 48;
    if (name == "split32") share = 32;
    if (name == "split31") share = 31;
    for (int k = 0; k < CALENDAR; k++) begin
      bit mine;
      if (name == "single") begin
        entries[k] = 2;
      end else if (name == "equal" || (name == "change" && phase == 0)) begin
        entries[k] = 2 + k % PAYLOAD;
      end else if (name == "change") begin
        mine = ((k + 1) * 24 / 64) != (k * 24 / 64);
        entries[k] = mine ? 2 : (PAYLOAD > 1 ? 3 + (k % (PAYLOAD - 1)) : 0);
      end else begin
        mine = ((k + 1) * share / 64) != (k * share / 64);
        entries[k] = mine ? 2 : 3;
      end
    end
  endfunction

  // frame lengths from a list such as 4:16,60:70,128
  function automatic void parse_lengths(string text, ref int lengths[$]);
    int first;
    int value;
    bit range;
    first = 0;
    value = 0;
    range = 0;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = (i < text.len()) ? text.getc(i) : ",";
      if (character >= "0" && character <= "9") begin
        value = 10 * value + (character - "0");
      end else if (character == ":") begin
        first = value;
        value = 0;
        range = 1;
      end else begin
        if (!range) first = value;
        for (int n = first; n <= value; n++) lengths.push_back(n);
        value = 0;
        range = 0;
      end
    end
  endfunction

  task automatic test_throughput();
    bit all[DEGREES] = '{1, 1, 1, 1};
    string calendar = "single";
    string data = "ones";
    string length_text = "64";
    int lengths[$];
    int entries[CALENDAR];
    int phase;
    int prefill;
    int queue_limit;
    int window_option;
    real required;
    real worst_tx_all;
    real worst_rx_all;
    real worst_host_all;
    int failed_steps;
    longint losses_before;
    string loss_text;
    bit host_follow;

    if ($value$plusargs("calendar=%s", calendar)) begin end
    if ($value$plusargs("data=%s", data)) begin end
    if ($value$plusargs("lengths=%s", length_text)) begin end
    if (!$value$plusargs("required=%f", required)) required = 1.0;
    if (!$value$plusargs("prefill=%d", prefill)) prefill = 0;
    if (!$value$plusargs("queue_limit=%d", queue_limit)) queue_limit = 0;
    if (!$value$plusargs("window=%d", window_option)) window_option = 0;
    if ($value$plusargs("host_bytes=%d", sweep_host_bytes)) begin end
    host_follow = $test$plusargs("host_follow");
    if ($value$plusargs("host_out_ready=%d", host_out_ready_percent)) begin end
    parse_lengths(length_text, lengths);
    sweep_ones = (data == "ones");
    if (data != "ones" && data != "random") fail($sformatf("unknown data %s", data));
    if (calendar == "single") sweep_used = '{2};
    else if (calendar == "equal" || calendar == "change") for (int c = 2; c < CHANNELS; c++) sweep_used.push_back(c);
    else if (calendar == "split48" || calendar == "split32" || calendar == "split31") sweep_used = '{2, 3};
    else fail($sformatf("unknown calendar %s", calendar));
    if (sweep_used.size() > 0 && sweep_used[sweep_used.size() - 1] >= CHANNELS) begin
      fail($sformatf("calendar %s needs two payload channels, PAYLOAD_CHANNELS is %0d", calendar, PAYLOAD));
      return;
    end
    if (lengths.size() == 0) fail($sformatf("no frame length in %s", length_text));
    if (errors != 0) return;
    // a frame waits for its transmit channel only once the probe has seen it reach the switch
    if (!switch_probe_on) begin
      fail("no switch probe in this build, so no frame can be seen to wait at the switch");
      return;
    end
    wait_at_switch = 1;
    host_paced = 1;
    note($sformatf("PAYLOAD_CHANNELS %0d, calendar %s, %s data, %0d frame lengths from %0d to %0d, host loop of %s",
                   PAYLOAD, calendar, data, lengths.size(), lengths[0], lengths[lengths.size() - 1],
                   host_follow ? "each length" : $sformatf("%0d-byte frames", sweep_host_bytes)));
    if (host_out_ready_percent < 100) note($sformatf("host_out_tready high in %0d%% of cycles", host_out_ready_percent));

    // both calendars of every degree, each channel forwarded to the same channel of the next degree
    start_run();
    phase = 0;
    sweep_calendar(calendar, phase, entries);
    for (int d = 0; d < DEGREES; d++) begin
      write_calendar(d, 0, entries);
      write_calendar(d, 1, entries);
      commit_rx_calendar(d);
    end
    for (int d = 0; d < DEGREES; d++) begin
      foreach (sweep_used[i]) begin
        set_fwd(d, sweep_used[i], (d + 1) % DEGREES, sweep_used[i]);
        if (queue_limit > 0) set_queue_limit(7 * d + sweep_used[i], queue_limit);
      end
    end
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    wait_in_frame(all);
    for (int d = 0; d < DEGREES; d++) wait_committed(d);
    attach_meters();
    fork
      sweep_feeder();
    join_none
    read_loss_counters(losses_before, loss_text);

    worst_tx_all = 10.0;
    worst_rx_all = 10.0;
    worst_host_all = 10.0;
    failed_steps = 0;
    foreach (lengths[n]) begin
      int bytes;
      int cells;
      int flows;
      int waiting_frames;
      int min_share;
      int errors_start;
      int sb_errors_start;
      int bad_reported_start;
      int bad_start;
      int bad_sent;
      real stuffing;
      real frame_cycles;
      longint warm;
      longint window;
      longint losses;
      real worst_tx;
      real worst_rx;
      string cause;
      int optional_missing;
      int missing;
      int host_missing;
      longint moved;
      bit lost;
      bit host_lost;
      longint host_in_beats_start;
      longint host_in_frames_start;
      longint host_out_beats_start;
      longint host_out_frames_start;
      longint host_in_window;
      longint host_out_window;
      longint host_frames_in;
      longint host_frames_out;
      int host_beats;
      real host_spec;
      real host_in_figure;
      real host_out_figure;
      real host_figure;
      longint skew;
      longint window_start;
      longint window_cycles;

      bytes = lengths[n];
      sweep_bytes = bytes;
      if (host_follow) sweep_host_bytes = bytes;
      cells = (bytes + 63) / 64;
      flows = DEGREES * sweep_used.size();
      errors_start = errors;
      sb_errors_start = sb.errors;
      bad_reported_start = tx_bad_reported;
      bad_start = 0;
      for (int d = 0; d < DEGREES; d++) bad_start += tx_bad[d];

      // warm up and measure over about 30 frames of the slowest channel
      min_share = 64;
      foreach (sweep_used[i]) begin
        int share;
        share = 0;
        for (int k = 0; k < CALENDAR; k++) if (cal_written[0][1][k] == sweep_used[i]) share++;
        if (share < min_share) min_share = share;
      end
      stuffing = sweep_ones ? 1.2 : 1.02;
      frame_cycles = (real'(bytes + 4) * 8.0 * stuffing + 8.0) / 16.0 / (real'(min_share) / 64.0 * 0.966);
      warm = longint'(6.0 * frame_cycles);
      if (warm < 1500) warm = 1500;
      window = window_option > 0 ? window_option : longint'(30.0 * frame_cycles);
      if (window < 2500) window = 2500;
      if (window > 12000 && window_option == 0) window = 12000;

      // Start the receive lines and let their first frames reach the switch before the queues are
      // filled. Frames queued while the lines stand would leave before the first line frame
      // arrives, and the transmit lines would then run on frames that reach the switch just in time.
      sweep_lines_on = 1;
      cycles(longint'(4.0 * frame_cycles) + 200);

      // Fill every payload queue ahead of its receive line, as far as the cell buffer allows
      // beside the reservations of the open frames.
      waiting_frames = prefill;
      if (waiting_frames == 0) begin
        waiting_frames = (128 - 2 * (flows + 1) - 16) / (flows * cells);
        if (waiting_frames > 4) waiting_frames = 4;
        if (waiting_frames < 1) waiting_frames = 1;
      end
      for (int d = 0; d < DEGREES; d++) begin
        foreach (sweep_used[i]) repeat (waiting_frames) void'(send_host_frame(8 * d + sweep_used[i], bytes, sweep_ones));
      end
      while (host_queue.size() > 0 || host_current != null) cycles(8);
      if ($test$plusargs("phantom") && n == 0) begin
        byte unsigned phantom[$];
        int tag;
        tag = sb.new_tag();
        fill_frame(phantom, tag, bytes, 0);
        sb.expect_frame(tag, 0, sweep_used[0], 1, sweep_used[0], phantom, cycle);
        note("one frame expected that the bench never sends");
      end

      // the host loop joins the lines, then warm up
      sweep_feed_on = 1;
      cycles(warm);
      meter_window(1);
      host_in_beats_start = host_in_beats;
      host_in_frames_start = host_in_frames_sent;
      host_out_beats_start = host_out_beats;
      host_out_frames_start = host_out_frames;
      window_start = cycle;
      skew = 0;
      if (calendar == "change") begin
        // commit the other layout in both directions of every degree while frames flow
        phase = 1 - phase;
        sweep_calendar(calendar, phase, entries);
        for (int d = 0; d < DEGREES; d++) begin
          write_calendar(d, 0, entries);
          write_calendar(d, 1, entries);
        end
        // Commit every calendar in one line frame. Each flow stays balanced only if the change of
        // its receive line and that of its transmit line take effect together, which is checked.
        while (ltx[0].row != 1) cycles(16);
        for (int d = 0; d < DEGREES; d++) begin
          rx_commit_cycle[d] = -1;
          tx_commit_cycle[d] = -1;
        end
        if ($test$plusargs("late_tx_commit")) begin
          // bad input: the transmit lines change one line frame after the receive lines
          for (int d = 0; d < DEGREES; d++) commit_rx_calendar(d);
          for (int d = 0; d < DEGREES; d++) while (rx_commit_cycle[d] < 0) cycles(16);
          for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
        end else begin
          for (int d = 0; d < DEGREES; d++) begin
            commit_rx_calendar(d);
            commit_tx_calendar(d);
          end
        end
        for (int d = 0; d < DEGREES; d++) wait_committed(d);
        for (int d = 0; d < DEGREES; d++) begin
          longint apart;
          int next;
          next = (d + 1) % DEGREES;
          apart = tx_commit_cycle[next] - rx_commit_cycle[d];
          if (apart < 0) apart = -apart;
          if (rx_commit_cycle[d] < 0 || tx_commit_cycle[next] < 0) apart = FRAME_WORDS;
          if (apart > skew) skew = apart;
        end
        note($sformatf("calendar phase %0d committed on every degree, receive and transmit changes of a flow at most %0d cycles apart",
                       phase, skew));
      end
      cycles(window);
      meter_window(0);
      window_cycles = cycle - window_start;
      host_in_window = host_in_beats - host_in_beats_start;
      host_out_window = host_out_beats - host_out_beats_start;
      host_frames_in = host_in_frames_sent - host_in_frames_start;
      host_frames_out = host_out_frames - host_out_frames_start;
      sweep_feed_on = 0;
      sweep_lines_on = 0;

      // Drain, then every frame must have arrived and no loss counter may have moved. Host loop
      // frames that did not arrive are the host's loss, and every other loss is the receive side's.
      drain(10000, cycle);
      missing = sb.missing(cycle, 1, optional_missing) + sb.ones_missing();
      host_missing = sb.missing_to(HOST, cycle) + sb.ones_missing_to(HOST, 0);
      read_loss_counters(losses, loss_text);
      moved = losses - losses_before;
      cause = "";
      lost = missing > host_missing || moved > host_missing;
      host_lost = host_missing > 0;
      if (missing > host_missing) cause = $sformatf(" %0d frames not delivered", missing - host_missing);
      if (host_missing > 0) cause = {cause, $sformatf(" host: %0d frames not delivered", host_missing)};
      if (moved != 0) cause = {cause, " counters:", loss_text};
      losses_before = losses;
      sb.flush_waiting();
      sb.by_tag.delete();
      settle_waiting();

      // report every channel in both directions
      worst_tx = 10.0;
      worst_rx = 10.0;
      for (int d = 0; d < DEGREES; d++) begin
        foreach (sweep_used[i]) begin
          int c;
          slot_meter tx;
          slot_meter rx;
          real rx_figure;
          c = sweep_used[i];
          tx = tx_meter[d][c];
          rx = rx_meter[d][c];
          rx_figure = lost ? 0.0 : rx.figure();
          $display("RATE %0d %s %s tx deg%0d ch%0d %0.4f %0d %0d %0d", bytes, data, calendar, d + 1, c, tx.figure(),
                   tx.data_counted, tx.slots_counted, tx.slots_seen);
          $display("RATE %0d %s %s rx deg%0d ch%0d %0.4f %0d %0d %0d", bytes, data, calendar, d + 1, c, rx_figure,
                   rx.data_counted, rx.slots_counted, rx.slots_seen);
          if (tx.slots_counted == 0) cause = {cause, $sformatf(" deg%0d ch%0d no transmit slot with frames waiting", d + 1, c)};
          if (tx.aborts != 0) cause = {cause, $sformatf(" deg%0d ch%0d %0d aborts", d + 1, c, tx.aborts)};
          tx.aborts = 0;
          if (tx.figure() < worst_tx) worst_tx = tx.figure();
          if (rx_figure < worst_rx) worst_rx = rx_figure;
        end
      end
      if (worst_tx < required) cause = {cause, $sformatf(" transmit %0.4f below %0.4f", worst_tx, required)};
      if (worst_rx < required) cause = {cause, $sformatf(" receive %0.4f below %0.4f", worst_rx, required)};

      // The host loop offers a beat in every cycle that host_in_tready allows, and starts at most
      // one frame every 4 cycles, so a frame of b beats takes max(b, 4) cycles at the input rate.
      // The egress must carry every frame that came in, within the two that the loop can hold in
      // flight.
      host_figure = 0.0;
      if (sweep_host_bytes > 0) begin
        host_beats = (sweep_host_bytes + 3) / 4;
        host_spec = real'(host_beats) / real'(host_beats > 4 ? host_beats : 4);
        host_in_figure = real'(host_in_window) / (real'(window_cycles) * host_spec);
        host_out_figure = host_in_window == 0 ? 0.0 : real'(host_out_window) / real'(host_in_window);
        host_figure = host_lost ? 0.0 : (host_in_figure < host_out_figure ? host_in_figure : host_out_figure);
        if (host_figure > 1.0) host_figure = 1.0;
        $display("RATE_HOST %0d %s %s in %0.4f beats a cycle of %0.4f, out %0.4f, frames in %0d out %0d", bytes, data,
                 calendar, real'(host_in_window) / real'(window_cycles), host_spec,
                 real'(host_out_window) / real'(window_cycles), host_frames_in, host_frames_out);
        if (host_in_window + host_beats + 3 < longint'(real'(window_cycles) * host_spec)) begin
          cause = {cause, $sformatf(" host: ingress %0.4f of the input rate", host_in_figure)};
        end
        if (host_frames_out + 2 < host_frames_in) begin
          cause = {cause, $sformatf(" host: egress %0d frames for %0d in", host_frames_out, host_frames_in)};
        end
      end
      if (calendar == "change" && skew > CHANGE_SKEW) begin
        cause = {cause, $sformatf(" calendar changes of a flow %0d cycles apart, at most %0d allowed", skew, CHANGE_SKEW)};
      end
      // a bad frame on a transmit line is the transmit side's miss, and every other error the bench's
      bad_sent = -bad_start;
      for (int d = 0; d < DEGREES; d++) bad_sent += tx_bad[d];
      if (bad_sent != 0) cause = {cause, $sformatf(" %0d bad frames sent", bad_sent)};
      if (errors - errors_start != tx_bad_reported - bad_reported_start || sb.errors != sb_errors_start) begin
        cause = {cause, " bench errors"};
      end
      if (sweep_host_bytes > 0) begin
        $display("RATE_STEP %0d %s %s tx %0.4f rx %0.4f host %0.4f %s%s", bytes, data, calendar, worst_tx, worst_rx,
                 host_figure, cause == "" ? "PASS" : "FAIL", cause);
      end else begin
        $display("RATE_STEP %0d %s %s tx %0.4f rx %0.4f %s%s", bytes, data, calendar, worst_tx, worst_rx,
                 cause == "" ? "PASS" : "FAIL", cause);
      end
      if (cause != "") begin
        failed_steps++;
        fail($sformatf("%0d-byte %s frames, calendar %s:%s", bytes, data, calendar, cause));
      end
      if (worst_tx < worst_tx_all) worst_tx_all = worst_tx;
      if (worst_rx < worst_rx_all) worst_rx_all = worst_rx;
      if (sweep_host_bytes > 0 && host_figure < worst_host_all) worst_host_all = host_figure;
    end
    note($sformatf("%0d of %0d lengths failed, worst transmit %0.4f, worst receive %0.4f", failed_steps, lengths.size(),
                   worst_tx_all, worst_rx_all));
    if (worst_host_all < 10.0) note($sformatf("worst host loop %0.4f", worst_host_all));
    $display("FIGURE data_words_per_slot %0.4f", worst_tx_all < worst_rx_all ? worst_tx_all : worst_rx_all);
  endtask

  // ---------------------------------------------------------------------------
  // transmit calendar cuts: every payload entry of a degree's transmit calendar is removed and
  // restored while short frames wait for each payload channel

  bit           cut_feed_on = 0;
  int           cut_fed[DEGREES][7];
  int           cut_bad[DEGREES][7];
  int           cut_aborted[DEGREES][7];

  // commit a transmit calendar in the block, its monitor and its probe, without waiting for a row
  task automatic commit_tx_now(int degree);
    for (int k = 0; k < CALENDAR; k++) begin
      lrx[degree].cal_pending[k] = cal_channel(cal_written[degree][1][k]);
      probe[degree].cal_pending[k] = lrx[degree].cal_pending[k];
    end
    lrx[degree].commit = 1;
    probe[degree].commit = 1;
    reg_write(deg_reg(degree, DEG_CAL_CTRL), 32'h2);
  endtask

  task automatic wait_tx_swap(int degrees[$], string what);
    longint start;
    bit pending;
    start = cycle;
    do begin
      pending = 0;
      foreach (degrees[i]) if (lrx[degrees[i]].commit || probe[degrees[i]].commit) pending = 1;
      if (pending) cycles(1);
    end while (pending && cycle - start < 2 * FRAME_WORDS);
    if (pending) fail($sformatf("the transmit calendar change that %s never landed", what));
  endtask

  task automatic test_calendar_cut();
    int cut_degrees[$];
    int cut_degree = 2;
    int cuts = 4;
    int empty[CALENDAR];
    int aborts_before[DEGREES][7];
    int seen_before[DEGREES][7];
    int aborts_total[DEGREES];
    int fed_total;
    int counted_total;
    int by_cause[5];
    int drops;
    logic [31:0] sent[DEGREES][7];
    logic [31:0] flushed[DEGREES][7];
    longint start;

    // The host ingress takes about one short frame in 8 cycles, which keeps frames waiting for one
    // degree's line but not for two.
    void'($value$plusargs("cuts=%d", cuts));
    void'($value$plusargs("cut_degree=%d", cut_degree));
    cut_degrees = '{cut_degree - 1};
    for (int d = 0; d < DEGREES; d++) begin
      probe[d] = new();
      aborts_total[d] = 0;
      for (int c = 0; c < 7; c++) begin
        cut_fed[d][c] = 0;
        cut_bad[d][c] = 0;
        cut_aborted[d][c] = 0;
      end
    end
    start_run();
    restart_models();
    probe_on = 1;
    tx_bad_allowed = 1;
    for (int k = 0; k < CALENDAR; k++) empty[k] = 0;

    // payload entries in turn, and a backlog of 4- to 30-byte frames for every payload channel
    note($sformatf("degree %0d: transmit entries to the %0d payload channel(s) in turn, %0d cuts", cut_degree, PAYLOAD,
                   cuts));
    foreach (cut_degrees[i]) begin
      for (int c = 2; c < CHANNELS; c++) set_queue_limit(7 * cut_degrees[i] + c, 8);
      calendar_spread(cut_degrees[i], 1);
      commit_tx_probe(cut_degrees[i]);
    end
    foreach (cut_degrees[i]) wait_committed(cut_degrees[i]);
    wait_tx_swap(cut_degrees, "opens the payload channels");
    cut_feed_on = 1;
    fork
      begin
        int next;
        next = 0;
        while (cut_feed_on) begin
          if (host_queue.size() < 2) begin
            int d;
            int c;
            d = cut_degrees[next % cut_degrees.size()];
            c = 2 + (next / cut_degrees.size()) % PAYLOAD;
            void'(send_host_frame(8 * d + c, $urandom_range(4, 30), 0, 0, 1));
            cut_fed[d][c]++;
            next++;
          end
          cycles(1);
        end
      end
      begin
        while (probe_on) begin
          foreach (cut_degrees[i]) begin
            for (int c = 2; c < CHANNELS; c++) begin
              hdlc_rx_frame frame;
              forever begin
                frame = probe[cut_degrees[i]].chan[c].take();
                if (frame == null) break;
                if (frame.status == FRAME_ABORT) cut_aborted[cut_degrees[i]][c]++;
                else if (frame.status != FRAME_GOOD) cut_bad[cut_degrees[i]][c]++;
              end
            end
          end
          cycles(16);
        end
      end
    join_none
    cycles(3000);

    // Remove every payload entry in rows 2 to 6 and restore them 500 to 3,000 cycles after the
    // change lands. A counted frame must arrive whole, and each cut may leave one abort per channel.
    for (int n = 0; n < cuts; n++) begin
      int wait_cycles;
      int guard;
      int row;
      guard = 0;
      while (!(lrx[cut_degrees[0]].locked && lrx[cut_degrees[0]].row >= 2 && lrx[cut_degrees[0]].row <= 6) &&
             guard < 2 * FRAME_WORDS) begin
        cycles(16);
        guard += 16;
      end
      row = lrx[cut_degrees[0]].row;
      foreach (cut_degrees[i]) begin
        int d;
        d = cut_degrees[i];
        for (int c = 2; c < CHANNELS; c++) begin
          aborts_before[d][c] = probe[d].chan[c].aborts_seen;
          seen_before[d][c] = line_frames_seen[d][c];
        end
        write_calendar(d, 1, empty);
        commit_tx_now(d);
      end
      wait_tx_swap(cut_degrees, "removes the payload entries");
      wait_cycles = $urandom_range(500, 3000);
      note($sformatf("cut %0d of %0d: committed in row %0d, payload entries gone, restored in %0d cycles", n + 1, cuts,
                     row, wait_cycles));
      cycles(wait_cycles);
      foreach (cut_degrees[i]) begin
        calendar_spread(cut_degrees[i], 1);
        commit_tx_now(cut_degrees[i]);
      end
      wait_tx_swap(cut_degrees, "restores the payload entries");
      cycles(3000);
      foreach (cut_degrees[i]) begin
        int d;
        d = cut_degrees[i];
        for (int c = 2; c < CHANNELS; c++) begin
          int aborts;
          aborts = probe[d].chan[c].aborts_seen - aborts_before[d][c];
          aborts_total[d] += aborts;
          if (aborts > 1) begin
            fail($sformatf("degree %0d channel %0d: %0d aborts after cut %0d, at most one expected", d + 1, c, aborts, n + 1));
          end
          if (line_frames_seen[d][c] == seen_before[d][c]) begin
            fail($sformatf("degree %0d channel %0d: no frame arrived around cut %0d", d + 1, c, n + 1));
          end
        end
      end
    end

    // drain, then every frame fed is counted once as sent, flushed or dropped
    cut_feed_on = 0;
    while (host_queue.size() > 0 || host_current != null) cycles(8);
    cycles(3000);
    probe_on = 0;
    read_drops(drops, by_cause);
    fed_total = 0;
    counted_total = by_cause[2] + by_cause[4];
    foreach (cut_degrees[i]) begin
      int d;
      d = cut_degrees[i];
      if (aborts_total[d] == 0) fail($sformatf("degree %0d: no cut left an abort, so no frame was under way", d + 1));
      if (lrx[d].idle_errors) fail($sformatf("degree %0d: %0d unassigned payload bytes were not 0x7E", d + 1, lrx[d].idle_errors));
      for (int c = 2; c < CHANNELS; c++) begin
        reg_read(deg_reg(d, DEG_TX_FRAMES + 4 * c), sent[d][c]);
        reg_read(deg_reg(d, DEG_TX_FLUSHED + 4 * c), flushed[d][c]);
        note($sformatf("degree %0d channel %0d: %0d frames fed, TX_FRAMES %0d, %0d arrived whole, TX_FLUSHED %0d, %0d aborted, %0d other bad",
                       d + 1, c, cut_fed[d][c], sent[d][c], line_frames_seen[d][c], flushed[d][c], cut_aborted[d][c],
                       cut_bad[d][c]));
        fed_total += cut_fed[d][c];
        counted_total += sent[d][c] + flushed[d][c];
        if (sent[d][c] != line_frames_seen[d][c]) begin
          fail($sformatf("degree %0d TX_FRAMES[%0d] reads %0d, but %0d frames arrived whole", d + 1, c, sent[d][c],
                         line_frames_seen[d][c]));
        end
        if (cut_bad[d][c] != 0) fail($sformatf("degree %0d channel %0d: %0d bad frames other than aborts", d + 1, c, cut_bad[d][c]));
        if (probe[d].chan[c].aborts_seen > cuts) begin
          fail($sformatf("degree %0d channel %0d: %0d aborts in %0d cuts", d + 1, c, probe[d].chan[c].aborts_seen, cuts));
        end
      end
    end
    note($sformatf("%0d frames fed; TX_FRAMES, TX_FLUSHED, DROP_QUEUE_LIMIT (%0d) and DROP_EGRESS_CLOSED (%0d) add to %0d",
                   fed_total, by_cause[2], by_cause[4], counted_total));
    if (fed_total != counted_total) fail($sformatf("%0d frames fed, but the counters add to %0d", fed_total, counted_total));
    if (by_cause[0] + by_cause[1] + by_cause[3] != 0) fail("a drop counter other than the queue limit and closed egress moved");
    tx_bad_allowed = 0;
    check_drained("after the calendar cuts");
  endtask

  // ---------------------------------------------------------------------------
  // host_cells: a host frame waits for its two cells when the buffer is full, and only degree frames are
  // dropped for lack of cells
  localparam int HOST_CELLS_FRAMES = 80;

  // send a tagged frame on channel 2 of a random degree; it may be dropped for lack of cells
  task automatic send_degree_frame(ref int tags[$], input int max_bytes = 128);
    hdlc_frame frame;
    frame = send_line_frame($urandom_range(0, DEGREES - 1), 2, $urandom_range(4, max_bytes), 0, 1, 1);
    tags.push_back(frame.tag);
  endtask

  // wait until the bench lines have sent every frame on channel 2
  task automatic wait_channel2_sent(longint limit);
    longint start;
    bit busy;
    start = cycle;
    do begin
      busy = 0;
      for (int d = 0; d < DEGREES; d++) if (ltx[d].chan[2].queued() > 0) busy = 1;
      if (busy) cycles(16);
    end while (busy && cycle - start < limit);
    if (busy) fail("the receive lines did not send their channel 2 frames");
    cycles(200);
  endtask

  // channel 2 owns both calendars of every degree and is forwarded to the next degree
  task automatic channel2_ring();
    bit all_degrees[DEGREES] = '{1, 1, 1, 1};
    for (int d = 0; d < DEGREES; d++) begin
      calendar_single(d, 0, 2);
      commit_rx_calendar(d);
    end
    for (int d = 0; d < DEGREES; d++) calendar_single(d, 1, 2);
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    for (int d = 0; d < DEGREES; d++) set_fwd(d, 2, (d + 1) % DEGREES, 2);
    wait_in_frame(all_degrees);
    for (int d = 0; d < DEGREES; d++) wait_committed(d);
  endtask

  task automatic test_host_cells();
    int degree_tags[$];
    int first_degree_frames;
    int degree_arrived;
    int host_missing;
    int total;
    int by_cause[5];
    int hold_cycles;
    logic [31:0] value;
    longint start;

    start_run();
    channel2_ring();
    set_queue_limit(HOST_QUEUE, 255);

    // fill the buffer with two-cell host frames while the host output stands
    note($sformatf("%0d host frames of 65 to 128 bytes to the host with host_out_tready low", HOST_CELLS_FRAMES));
    host_out_hold = 1;
    for (int n = 0; n < HOST_CELLS_FRAMES; n++) void'(send_host_frame(8 * HOST, $urandom_range(65, 128), 0));
    start = cycle;
    do begin
      cycles(100);
      reg_read(REG_FREE_CELLS, value);
    end while (value[7:0] != 0 && cycle - start < 8000);
    if (value[7:0] != 0) fail($sformatf("FREE_CELLS reads %0d with host_out_tready low, the host frames must fill the buffer",
                                        value[7:0]));
    cycles(200);
    reg_read(REG_QUEUE_COUNT + 4 * HOST_QUEUE, value);
    note($sformatf("buffer full after %0d host frames, QUEUE_COUNT[28] %0d, host_in_tready %b", host_in_frames_sent,
                   value[7:0], host_in_tready));

    // degree frames meet the full buffer
    first_degree_frames = $urandom_range(2, 5);
    for (int n = 0; n < first_degree_frames; n++) send_degree_frame(degree_tags);
    wait_channel2_sent(4000);

    // release the host output, and send more degree frames while the host frames wait for cells
    hold_cycles = $urandom_range(100, 600);
    cycles(hold_cycles);
    note($sformatf("%0d degree frames sent into the full buffer, host_out_tready high %0d cycles later",
                   first_degree_frames, hold_cycles));
    host_out_hold = 0;
    for (int n = 0; n < 4; n++) begin
      cycles($urandom_range(0, 150));
      send_degree_frame(degree_tags);
    end
    drain(30000, cycle);
    start = cycle;
    do begin
      degree_arrived = 0;
      foreach (degree_tags[i]) if (sb.by_tag[degree_tags[i]].received) degree_arrived++;
      if (degree_arrived < degree_tags.size()) cycles(200);
    end while (degree_arrived < degree_tags.size() && cycle - start < 3000);

    // every host frame arrives in order, and DROP_NO_CELLS counts only the lost degree frames
    host_missing = sb.missing_to(HOST, cycle);
    note($sformatf("%0d of %0d host frames left on host_out, %0d of %0d degree frames arrived",
                   HOST_CELLS_FRAMES - host_missing, HOST_CELLS_FRAMES, degree_arrived, degree_tags.size()));
    if (host_missing > 0) begin
      fail($sformatf("%0d of %0d host frames were dropped, the host ingress must wait for cells", host_missing,
                     HOST_CELLS_FRAMES));
      check_delivery(cycle, "from the host");
    end
    read_drops(total, by_cause);
    note($sformatf("drops: no_route %0d no_cells %0d queue_limit %0d bad %0d egress_closed %0d",
                   by_cause[0], by_cause[1], by_cause[2], by_cause[3], by_cause[4]));
    if (by_cause[1] != degree_tags.size() - degree_arrived) begin
      fail($sformatf("DROP_NO_CELLS reads %0d, but %0d of %0d degree frames were lost and no host frame may be counted",
                     by_cause[1], degree_tags.size() - degree_arrived, degree_tags.size()));
    end
    if (total != by_cause[1]) fail($sformatf("%0d drops counted under other rules", total - by_cause[1]));
    expect_reg(REG_HOST_IN_FRAMES, HOST_CELLS_FRAMES, "HOST_IN_FRAMES");
    expect_reg(REG_HOST_OUT_FRAMES, HOST_CELLS_FRAMES - host_missing, "HOST_OUT_FRAMES");
    set_queue_limit(HOST_QUEUE, 64);
    check_drained("after the host frames have left");
    $display("FIGURE host_frames_delivered %0d", HOST_CELLS_FRAMES - host_missing);
  endtask

  // ---------------------------------------------------------------------------
  // bist_reset: a memory test returns every partition and switch register to its reset value
  task automatic test_bist_reset();
    bit all_degrees[DEGREES] = '{1, 1, 1, 1};
    logic [31:0] value;
    longint start;

    start_run();
    tap_idle_reset();
    for (int d = 0; d < DEGREES; d++) reg_write(deg_reg(d, DEG_IRQ_ENABLE), 32'hFF);
    channel2_ring();
    for (int d = 0; d < DEGREES; d++) set_queue_limit(7 * d + 2, $urandom_range(9, 31));

    // one frame on channel 2 of every degree
    note("one frame on channel 2 of every degree");
    for (int d = 0; d < DEGREES; d++) void'(send_line_frame(d, 2, $urandom_range(4, 128), 0));
    drain(6000, cycle);
    check_delivery(cycle, "on channel 2 before the memory test");
    for (int d = 0; d < DEGREES; d++) begin
      expect_reg(deg_reg(d, DEG_RX_FRAMES + 8), 1, $sformatf("degree %0d RX_FRAMES[2] before the memory test", d + 1));
      expect_reg(deg_reg(d, DEG_TX_FRAMES + 8), 1, $sformatf("degree %0d TX_FRAMES[2] before the memory test", d + 1));
    end

    // start the test from the TAP while more frames pass
    for (int d = 0; d < DEGREES; d++) void'(send_line_frame(d, 2, $urandom_range(4, 128), 0, 1, 1));
    cycles($urandom_range(0, 300));
    note("memory test started from the TAP");
    tx_bad_allowed = 1;
    bist_command(1, 0);
    start = cycle;
    do begin
      cycles(256);
      reg_read(REG_STATUS, value);
    end while (!value[1] && cycle - start < 12000);
    if (!value[1]) fail($sformatf("STATUS reads %08h, the memory test did not finish", value));
    note($sformatf("memory test done after about %0d cycles", cycle - start));
    bist_command(0, 0);
    restart_models();

    // Read the registers that events can set first, before the framers come back into frame.
    note("partition registers after the memory test");
    for (int d = 0; d < DEGREES; d++) begin
      string name;
      name = $sformatf("degree %0d", d + 1);
      expect_reg(deg_reg(d, DEG_IRQ_ENABLE), 0, {name, " IRQ_ENABLE after the memory test"});
      // in frame gained may be set again by now
      expect_reg(deg_reg(d, DEG_IRQ_STATUS), 0, {name, " IRQ_STATUS after the memory test"}, 32'hFD);
      expect_reg(deg_reg(d, DEG_CTRL), 0, {name, " DEG_CTRL after the memory test"});
      expect_reg(deg_reg(d, DEG_CAL_CTRL), 0, {name, " CAL_CTRL after the memory test"});
      for (int a = DEG_B1_ERRORS; a <= DEG_TX_MARK_HI; a += 4) begin
        expect_reg(deg_reg(d, a), 0, $sformatf("%s register %03h after the memory test", name, a));
      end
      for (int c = 0; c < 7; c++) begin
        expect_reg(deg_reg(d, DEG_RX_FRAMES + 4 * c), 0, $sformatf("%s RX_FRAMES[%0d] after the memory test", name, c));
        expect_reg(deg_reg(d, DEG_RX_BAD + 4 * c), 0, $sformatf("%s RX_BAD[%0d] after the memory test", name, c));
        expect_reg(deg_reg(d, DEG_RX_DROPS + 4 * c), 0, $sformatf("%s RX_DROPS[%0d] after the memory test", name, c));
        expect_reg(deg_reg(d, DEG_TX_FRAMES + 4 * c), 0, $sformatf("%s TX_FRAMES[%0d] after the memory test", name, c));
        expect_reg(deg_reg(d, DEG_TX_FLUSHED + 4 * c), 0, $sformatf("%s TX_FLUSHED[%0d] after the memory test", name, c));
      end
    end
    for (int d = 0; d < DEGREES; d++) begin
      int rx_set;
      int tx_set;
      logic [31:0] rx_first;
      logic [31:0] tx_first;
      rx_set = 0;
      tx_set = 0;
      for (int k = 0; k < CALENDAR; k++) begin
        reg_read(deg_reg(d, DEG_RX_CAL + 4 * k), value);
        if (value != 0) begin
          if (rx_set == 0) rx_first = value;
          rx_set++;
        end
        reg_read(deg_reg(d, DEG_TX_CAL + 4 * k), value);
        if (value != 0) begin
          if (tx_set == 0) tx_first = value;
          tx_set++;
        end
      end
      if (rx_set > 0) begin
        fail($sformatf("degree %0d has %0d RX_CAL entries other than 0 after the memory test (the first reads %0d)", d + 1,
                       rx_set, rx_first));
      end
      if (tx_set > 0) begin
        fail($sformatf("degree %0d has %0d TX_CAL entries other than 0 after the memory test (the first reads %0d)", d + 1,
                       tx_set, tx_first));
      end
    end

    // switch registers
    note("switch registers after the memory test");
    expect_reg(REG_FREE_CELLS, 128, "FREE_CELLS after the memory test");
    for (int a = REG_DROP_NO_ROUTE; a <= REG_HOST_OUT_FRAMES; a += 4) begin
      if (a != 'h02C) expect_reg(a, 0, $sformatf("switch counter %03h after the memory test", a));
    end
    for (int q = 0; q < QUEUES; q++) begin
      expect_reg(REG_QUEUE_LIMIT + 4 * q, q == HOST_QUEUE ? 64 : (q % 7 < 2 ? 8 : 32),
                 $sformatf("QUEUE_LIMIT[%0d] after the memory test", q));
      expect_reg(REG_QUEUE_COUNT + 4 * q, 0, $sformatf("QUEUE_COUNT[%0d] after the memory test", q));
    end
    for (int i = 0; i < 28; i++) expect_reg(REG_FWD + 4 * i, 0, $sformatf("FWD[%0d] after the memory test", i));

    // The active calendars cannot be read, so channel 2 must carry nothing in either direction. The bench lines
    // keep channel 2 on every entry, and the host sends a frame to channel 2 of every degree.
    note("channel 2 after the memory test");
    wait_in_frame(all_degrees);
    for (int d = 0; d < DEGREES; d++) begin
      for (int k = 0; k < CALENDAR; k++) ltx[d].cal_pending[k] = 2;
      ltx[d].commit = 1;
    end
    start = cycle;
    while ((ltx[0].commit || ltx[1].commit || ltx[2].commit || ltx[3].commit) && cycle - start < 2 * FRAME_WORDS) cycles(16);
    for (int d = 0; d < DEGREES; d++) begin
      void'(send_line_frame(d, 2, $urandom_range(4, 128), 0, 1, 1));
      void'(send_host_frame(8 * d + 2, $urandom_range(4, 128), 0, 0, 1));
    end
    wait_channel2_sent(4000);
    cycles(1000);
    for (int d = 0; d < DEGREES; d++) begin
      expect_reg(deg_reg(d, DEG_RX_FRAMES + 8), 0, $sformatf("degree %0d RX_FRAMES[2] with no receive slot after the memory test", d + 1));
      expect_reg(deg_reg(d, DEG_TX_FRAMES + 8), 0, $sformatf("degree %0d TX_FRAMES[2] with no transmit slot after the memory test", d + 1));
    end
    expect_reg(REG_DROP_EGRESS_CLOSED, DEGREES, "DROP_EGRESS_CLOSED after host frames to channels without a transmit slot");
  endtask

  // ---------------------------------------------------------------------------
  // host_ingress: one beat a cycle on host_in for frames of 13 bytes or more
  localparam int INGRESS_FRAMES = 60;

  bit     ingress_watch = 0;
  longint ingress_beats = 0;
  longint ingress_first = -1;
  longint ingress_last = -1;

  always @(posedge clk) begin
    if (ingress_watch && host_in_tvalid === 1'b1 && host_in_tready === 1'b1) begin
      if (ingress_first < 0) ingress_first = cycle;
      ingress_last = cycle;
      ingress_beats++;
    end
  end

  task automatic test_host_ingress();
    int lengths[$];
    int frames_sent;
    int total;
    int by_cause[5];
    real worst;

    start_run();
    lengths = {13, 17, 18, 19, 20, 21, 24, 128};
    lengths.push_back($urandom_range(14, 16));
    lengths.push_back($urandom_range(22, 32));
    lengths.push_back($urandom_range(33, 64));
    lengths.push_back($urandom_range(65, 127));
    lengths.sort();
    expected_no_route = 0;
    frames_sent = 0;
    worst = 1.0;

    // frames to port 7 have no route, so nothing behind the ingress holds them
    foreach (lengths[i]) begin
      int bytes;
      longint beats;
      longint span;
      longint start;
      real figure;
      bytes = lengths[i];
      beats = longint'(INGRESS_FRAMES) * ((bytes + 3) / 4);
      ingress_beats = 0;
      ingress_first = -1;
      ingress_last = -1;
      ingress_watch = 1;
      for (int n = 0; n < INGRESS_FRAMES; n++) void'(send_host_frame(8 * 7, bytes, 0));
      frames_sent += INGRESS_FRAMES;
      start = cycle;
      while ((host_queue.size() > 0 || host_current != null) && cycle - start < 20 * beats) cycles(1);
      cycles(2);
      ingress_watch = 0;
      if (host_queue.size() > 0 || host_current != null) begin
        fail($sformatf("host_in took %0d of %0d beats of %0d-byte frames in %0d cycles", ingress_beats, beats, bytes,
                       cycle - start));
        host_queue.delete();
        host_current = null;
        worst = 0.0;
        break;
      end
      span = ingress_last - ingress_first + 1;
      figure = real'(ingress_beats) / real'(span);
      $display("HOST_INGRESS %0d bytes: %0d beats in %0d cycles, %0.3f beats a cycle", bytes, ingress_beats, span, figure);
      if (ingress_beats != beats) fail($sformatf("host_in took %0d beats of %0d-byte frames, %0d sent", ingress_beats, bytes, beats));
      if (span != beats) begin
        fail($sformatf("host_in took %0d beats of %0d-byte frames in %0d cycles (%0.3f beats a cycle), one beat a cycle is required",
                       ingress_beats, bytes, span, figure));
      end
      if (figure < worst) worst = figure;
      cycles(20);
    end

    // every frame is taken and dropped for its missing route
    cycles(100);
    read_drops(total, by_cause);
    if (by_cause[0] != expected_no_route) fail($sformatf("DROP_NO_ROUTE reads %0d, %0d frames sent to port 7", by_cause[0], expected_no_route));
    if (total != by_cause[0]) fail($sformatf("%0d drops counted under other rules", total - by_cause[0]));
    expect_reg(REG_HOST_IN_FRAMES, frames_sent, "HOST_IN_FRAMES");
    check_drained("after the frames without a route");
    $display("FIGURE host_in_beats_per_cycle %0.3f", worst);
  endtask

  // ---------------------------------------------------------------------------
  // backlog: two receive lines feed each measured transmit line, so that its queues stay full, and
  // a payload slot counts while the switch holds a cell of a whole frame for its channel

  bit          backlog_lines_on = 0;
  bit          backlog_sampling = 0;
  bit          backlog_sampler_idle = 1;
  int          backlog_bytes = 64;
  int          backlog_sources[$];
  int          backlog_measured[$];
  int          backlog_reserved[DEGREES];
  longint      backlog_samples[DEGREES][7];
  longint      backlog_dry[DEGREES][7];

  // keep every payload channel of every source line two frames ahead
  task automatic backlog_feeder();
    forever begin
      if (backlog_lines_on) begin
        foreach (backlog_sources[i]) begin
          for (int c = 2; c < CHANNELS; c++) begin
            while (ltx[backlog_sources[i]].chan[c].queued() < 2) begin
              void'(send_line_frame(backlog_sources[i], c, backlog_bytes, 0, 1, 1));
            end
          end
        end
      end
      cycles(1);
    end
  endtask

  // Read QUEUE_COUNT of every measured queue in turn. The count includes 2 reserved cells for each
  // open frame, so a channel waits only while its count is above what its source lines can reserve.
  task automatic backlog_sampler();
    logic [31:0] value;
    backlog_sampler_idle = 0;
    while (backlog_sampling) begin
      foreach (backlog_measured[i]) begin
        int d;
        d = backlog_measured[i];
        for (int c = 2; c < CHANNELS; c++) begin
          bit waiting;
          reg_read(REG_QUEUE_COUNT + 4 * (7 * d + c), value);
          waiting = value[7:0] > backlog_reserved[d];
          tx_meter[d][c].waiting = waiting;
          if (tx_meter[d][c].measuring) begin
            backlog_samples[d][c]++;
            if (!waiting) backlog_dry[d][c]++;
          end
        end
      end
    end
    backlog_sampler_idle = 1;
  endtask

  // calendar by name: spread, runs, or 64 digits that name the channel of each entry
  function automatic bit backlog_calendar(string name, output int entries[CALENDAR]);
    int first;
    int run;
    if (name.len() == CALENDAR) begin
      for (int k = 0; k < CALENDAR; k++) begin
        entries[k] = name.getc(k) - "0";
        if (entries[k] < 2 || entries[k] >= CHANNELS) return 0;
      end
      return 1;
    end
    // The runs layout gives channel 2 one long run and every other channel 12 contiguous entries,
    // except at two channels, where it is 48 and 16.
    first = (PAYLOAD == 2) ? 48 : CALENDAR - 12 * (PAYLOAD - 1);
    run = (PAYLOAD > 1) ? (CALENDAR - first) / (PAYLOAD - 1) : CALENDAR;
    for (int k = 0; k < CALENDAR; k++) begin
      if (name == "spread") entries[k] = 2 + k % PAYLOAD;
      else if (name == "runs") entries[k] = (k < first) ? 2 : 3 + (k - first) / run;
      else return 0;
    end
    return 1;
  endfunction

  task automatic test_backlog();
    bit all[DEGREES] = '{1, 1, 1, 1};
    string calendar = "spread";
    string flows = "pairs";
    int entries[CALENDAR];
    int target[DEGREES];
    int queue_limit;
    int window = 9000;
    int min_share;
    int errors_start;
    int sb_errors_start;
    real frame_cycles;
    longint warm;
    longint tail;
    real worst;
    string cause;
    string loss_text;
    logic [31:0] value;

    if ($value$plusargs("calendar=%s", calendar)) begin end
    if ($value$plusargs("flows=%s", flows)) begin end
    if ($value$plusargs("frame_bytes=%d", backlog_bytes)) begin end
    if ($value$plusargs("window=%d", window)) begin end

    // Pairs: degrees 1 and 2 feed degree 3, degrees 3 and 4 feed degree 4. Shared: degrees 1 and 2
    // feed degree 1.
    if (flows == "pairs") begin
      target = '{2, 2, 3, 3};
      queue_limit = 12;
    end else if (flows == "shared") begin
      target = '{0, 0, -1, -1};
      queue_limit = 20;
    end else begin
      fail($sformatf("unknown flows %s", flows));
      return;
    end
    if ($value$plusargs("queue_limit=%d", queue_limit)) begin end
    if (!backlog_calendar(calendar, entries)) begin
      fail($sformatf("calendar %s is not spread, runs or 64 channel digits from 2 to %0d", calendar, CHANNELS - 1));
      return;
    end
    for (int d = 0; d < DEGREES; d++) begin
      backlog_reserved[d] = 0;
      if (target[d] >= 0) backlog_sources.push_back(d);
    end
    foreach (backlog_sources[i]) begin
      int d;
      d = target[backlog_sources[i]];
      if (backlog_reserved[d] == 0) backlog_measured.push_back(d);
      backlog_reserved[d] += 2;
    end
    note($sformatf("PAYLOAD_CHANNELS %0d, flows %s, calendar %s, %0d-byte random frames, queue limit %0d, window %0d",
                   PAYLOAD, flows, calendar, backlog_bytes, queue_limit, window));

    // same calendar both ways on every degree, each source channel forwarded to its measured degree
    start_run();
    for (int d = 0; d < DEGREES; d++) begin
      write_calendar(d, 0, entries);
      write_calendar(d, 1, entries);
      commit_rx_calendar(d);
    end
    foreach (backlog_sources[i]) begin
      for (int c = 2; c < CHANNELS; c++) set_fwd(backlog_sources[i], c, target[backlog_sources[i]], c);
    end
    foreach (backlog_measured[i]) begin
      for (int c = 2; c < CHANNELS; c++) set_queue_limit(7 * backlog_measured[i] + c, queue_limit);
    end
    for (int d = 0; d < DEGREES; d++) commit_tx_calendar(d);
    wait_in_frame(all);
    for (int d = 0; d < DEGREES; d++) wait_committed(d);

    // no slot counts until the first sample
    waiting_sampled = 1;
    attach_meters();
    for (int d = 0; d < DEGREES; d++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        tx_meter[d][c].waiting = 0;
        backlog_samples[d][c] = 0;
        backlog_dry[d][c] = 0;
      end
    end
    errors_start = errors;
    sb_errors_start = sb.errors;

    // Warm up until the slowest channel's ring and queue hold several frames from both of its lines,
    // and keep the lines running after the window until its last counted frame has closed.
    min_share = CALENDAR;
    for (int c = 2; c < CHANNELS; c++) begin
      int share;
      share = 0;
      for (int k = 0; k < CALENDAR; k++) if (entries[k] == c) share++;
      if (share > 0 && share < min_share) min_share = share;
    end
    frame_cycles = (real'(backlog_bytes + 4) * 8.0 * 1.02 + 8.0) / 16.0 / (real'(min_share) / 64.0 * 0.966);
    warm = longint'(8.0 * frame_cycles);
    if (warm < 3000) warm = 3000;
    tail = longint'(2.0 * frame_cycles) + 500;
    note($sformatf("traffic on, %0d cycles of warm-up, a frame of the slowest channel takes %0.0f cycles", warm,
                   frame_cycles));
    fork
      backlog_feeder();
    join_none
    backlog_lines_on = 1;
    backlog_sampling = 1;
    fork
      backlog_sampler();
    join_none
    cycles(warm);

    note("window open");
    meter_window(1);
    cycles(window);
    meter_window(0);
    note("window closed");
    cycles(tail);
    backlog_sampling = 0;
    while (!backlog_sampler_idle) cycles(1);
    backlog_lines_on = 0;

    // report every measured channel
    cause = "";
    worst = 10.0;
    foreach (backlog_measured[i]) begin
      int d;
      d = backlog_measured[i];
      for (int c = 2; c < CHANNELS; c++) begin
        slot_meter tx;
        real figure;
        logic [31:0] flushed;
        tx = tx_meter[d][c];
        reg_read(deg_reg(d, DEG_TX_FLUSHED + 4 * c), flushed);
        figure = tx.figure();
        $display("BACKLOG %s %s %0d deg%0d ch%0d %0.4f data %0d slots %0d of %0d surplus %0d samples %0d dry %0d aborts %0d flushed %0d",
                 flows, calendar, backlog_bytes, d + 1, c, figure, tx.data_counted, tx.slots_counted, tx.slots_seen,
                 tx_surplus_flags[d][c], backlog_samples[d][c], backlog_dry[d][c], tx.aborts, flushed);
        if (tx.slots_counted == 0) cause = {cause, $sformatf(" deg%0d ch%0d no slot with frames waiting", d + 1, c)};
        else if (figure < 1.0) cause = {cause, $sformatf(" deg%0d ch%0d %0.4f", d + 1, c, figure)};
        // Idle flags inside whole idle slots already lower the figure. One that shares its slot with
        // frame bits does not, so any beyond the one for the frame that the window cuts fails.
        if (tx_surplus_flags[d][c] > 1) cause = {cause, $sformatf(" deg%0d ch%0d %0d idle flags", d + 1, c, tx_surplus_flags[d][c])};
        if (tx.aborts != 0) cause = {cause, $sformatf(" deg%0d ch%0d %0d aborts on the line", d + 1, c, tx.aborts)};
        if (flushed != 0) cause = {cause, $sformatf(" deg%0d TX_FLUSHED[%0d] %0d", d + 1, c, flushed)};
        if (figure < worst) worst = figure;
      end
    end

    // Drops at admission are expected, because two lines feed each queue. A bad frame anywhere is not.
    loss_text = "";
    reg_read(REG_DROP_NO_ROUTE, value);
    if (value != 0) cause = {cause, $sformatf(" DROP_NO_ROUTE %0d", value)};
    reg_read(REG_DROP_BAD, value);
    if (value != 0) cause = {cause, $sformatf(" DROP_BAD %0d", value)};
    reg_read(REG_DROP_EGRESS_CLOSED, value);
    if (value != 0) cause = {cause, $sformatf(" DROP_EGRESS_CLOSED %0d", value)};
    reg_read(REG_DROP_QUEUE_LIMIT, value);
    loss_text = $sformatf("DROP_QUEUE_LIMIT %0d", value);
    reg_read(REG_DROP_NO_CELLS, value);
    loss_text = {loss_text, $sformatf(" DROP_NO_CELLS %0d", value)};
    foreach (backlog_sources[i]) begin
      int d;
      d = backlog_sources[i];
      for (int c = 2; c < CHANNELS; c++) begin
        reg_read(deg_reg(d, DEG_RX_BAD + 4 * c), value);
        if (value != 0) cause = {cause, $sformatf(" deg%0d RX_BAD[%0d] %0d", d + 1, c, value)};
        reg_read(deg_reg(d, DEG_RX_DROPS + 4 * c), value);
        if (value != 0) loss_text = {loss_text, $sformatf(" deg%0d RX_DROPS[%0d] %0d", d + 1, c, value)};
      end
    end
    note($sformatf("admission and receive drops: %s", loss_text));
    if (errors != errors_start || sb.errors != sb_errors_start) cause = {cause, " bench errors"};
    $display("BACKLOG_STEP %s %s %0d seed %0d worst %0.4f %s%s", flows, calendar, backlog_bytes, seed, worst,
             cause == "" ? "PASS" : "FAIL", cause);
    $display("FIGURE data_words_per_slot %0.4f", worst);
    if (cause != "") fail($sformatf("%0d-byte frames, flows %s, calendar %s:%s", backlog_bytes, flows, calendar, cause));
  endtask

  // ---------------------------------------------------------------------------
  // watchdog
  initial begin
    longint limit;
    if ($value$plusargs("test=%s", test_name)) begin end
    case (test_name)
      "framing":  limit = 200_000;
      "resets":   limit = 40_000;
      "regs":     limit = 40_000;
      "hdlc":     limit = 200_000;
      "leak":     limit = 40_000;
      "tap_bist": limit = 80_000;
      "dcc":      limit = $test$plusargs("long") ? 1_100_000 : 450_000;
      "dcc_long": limit = 400_000;
      "throughput": limit = 100_000_000;
      "calendar_cut": limit = 600_000;
      "bist_reset": limit = 200_000;
      default:    limit = 100_000;
    endcase
    if ($value$plusargs("watchdog_cycles=%d", limit)) begin end
    cycles(limit);
    $display("ERROR watchdog expired at cycle %0d in run %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // run selection
  string run_names[19] = '{"workload", "framing", "hdlc", "switch", "leak", "txpool", "resets", "regs", "tap_bist", "dcc",
                            "flood", "dcc_long", "rate", "throughput", "host_cells", "bist_reset", "host_ingress",
                            "backlog", "calendar_cut"};

  initial begin
    for (int d = 0; d < DEGREES; d++) begin
      ltx[d] = new();
      lrx[d] = new();
      line_on[d] = 0;
      rx_valid[d] = 1'b0;
      rx_data[d] = '0;
      tx_ready[d] = 1'b0;
      tx_ready_hold[d] = 0;
      rx_gap_percent[d] = 0;
      tx_ready_gap_percent[d] = 0;
      tx_ready_gap_period[d] = 0;
      rx_words[d] = 0;
      tx_words[d] = 0;
      tx_idle_run[d] = 0;
      tx_bad[d] = 0;
      tx_marks_seen[d] = 0;
      for (int c = 0; c < 7; c++) begin
        gen_on[d][c] = 0;
      end
      for (int k = 0; k < CALENDAR; k++) begin
        cal_written[d][0][k] = 0;
        cal_written[d][1][k] = 0;
      end
    end
    sw = new(CHANNELS);
    sb = new();
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    void'($urandom(seed));
    foreach (run_names[i]) if (run_names[i] == test_name) run_index = i;
    $display("bench: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Start the first reset a quarter period after time 0, before the first clk edge. The pins
    // start high, so the asynchronous resets of every model see a falling edge, as at power-on.
    #(period_ns / 4.0);

    case (test_name)
      "workload": test_workload();
      "framing":  test_framing();
      "hdlc":     test_hdlc();
      "switch":   test_switch();
      "leak":     test_leak();
      "txpool":   test_txpool();
      "resets":   test_resets();
      "regs":     test_regs();
      "tap_bist": test_tap_bist();
      "dcc": begin
        test_dcc();
        test_flush_dcc();
      end
      "flood":    test_flood();
      "dcc_long": test_dcc_long();
      "rate":     test_rate();
      "throughput": test_throughput();
      "host_cells": test_host_cells();
      "bist_reset": test_bist_reset();
      "host_ingress": test_host_ingress();
      "backlog":  test_backlog();
      "calendar_cut": test_calendar_cut();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase

    for (int d = 0; d < DEGREES; d++) begin
      if (tx_bad[d] > 3) fail($sformatf("degree %0d sent %0d bad frames in all", d + 1, tx_bad[d]));
    end
    errors += sb.errors;
    errors += sram_model_pkg::rule_errors;
    $display("bench: %s finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
