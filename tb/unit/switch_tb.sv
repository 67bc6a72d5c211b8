// Switch unit testbench

`timescale 1ns / 1ps

module switch_tb;

  localparam int CHANNELS = osc_pkg::CHANNELS;
  localparam int RING = osc_pkg::TX_CREDIT_LIMIT;

  // With every payload channel open, the spares of PAYLOAD_CHANNELS 5 give each channel one
  localparam int SPARES_EACH = (osc_pkg::TX_SPARE_CELLS < 2 * (RING - osc_pkg::TX_RING_CELLS)) ? 1
                             : RING - osc_pkg::TX_RING_CELLS;
  localparam int OPEN_DEPTH  = (osc_pkg::PAYLOAD_CHANNELS > 1) ? osc_pkg::TX_RING_CELLS + SPARES_EACH : RING;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;

  logic [3:0]         rxq_valid;
  logic [3:0][31:0]   rxq_data;
  logic [3:0][2:0]    rxq_channel;
  logic [3:0]         rxq_first;
  logic [3:0]         rxq_final;
  logic [3:0]         rxq_error;
  logic [3:0][6:0]    rxq_bytes;
  logic [3:0]         rxq_last;
  logic [3:0]         rxq_ready;
  logic [3:0]         txq_valid;
  logic [3:0][31:0]   txq_data;
  logic [3:0][2:0]    txq_channel;
  logic [3:0]         txq_first;
  logic [3:0]         txq_final;
  logic [3:0][6:0]    txq_bytes;
  logic [3:0]         txq_last;
  logic [3:0]         txq_release;
  logic [3:0][2:0]    txq_release_channel;
  logic [3:0][6:0]    txq_open;
  logic [31:0]        host_in_tdata;
  logic [3:0]         host_in_tkeep;
  logic               host_in_tlast;
  logic [5:0]         host_in_tdest;
  logic               host_in_tvalid;
  logic               host_in_tready;
  logic [31:0]        host_out_tdata;
  logic [3:0]         host_out_tkeep;
  logic               host_out_tlast;
  logic [5:0]         host_out_tid;
  logic               host_out_tvalid;
  logic               host_out_tready;
  logic               reg_req;
  logic               reg_write;
  logic [9:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;
  logic               reg_err;
  logic               switch_drop;
  logic [3:0]         bist_fail;

  osc_switch dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_hold           (1'b0),
    .test_mode           (1'b0),
    .rxq_valid           (rxq_valid),
    .rxq_data            (rxq_data),
    .rxq_channel         (rxq_channel),
    .rxq_first           (rxq_first),
    .rxq_final           (rxq_final),
    .rxq_error           (rxq_error),
    .rxq_bytes           (rxq_bytes),
    .rxq_last            (rxq_last),
    .rxq_ready           (rxq_ready),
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
    .host_in_tdata       (host_in_tdata),
    .host_in_tkeep       (host_in_tkeep),
    .host_in_tlast       (host_in_tlast),
    .host_in_tdest       (host_in_tdest),
    .host_in_tvalid      (host_in_tvalid),
    .host_in_tready      (host_in_tready),
    .host_out_tdata      (host_out_tdata),
    .host_out_tkeep      (host_out_tkeep),
    .host_out_tlast      (host_out_tlast),
    .host_out_tid        (host_out_tid),
    .host_out_tvalid     (host_out_tvalid),
    .host_out_tready     (host_out_tready),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_err             (reg_err),
    .switch_drop         (switch_drop),
    .bist_en             (1'b0),
    .bist_men            (1'b0),
    .bist_wen            (1'b0),
    .bist_ren            (1'b0),
    .bist_addr           (8'd0),
    .bist_pattern        (1'b0),
    .bist_clear          (1'b0),
    .bist_fail           (bist_fail)
  );

  always #3.125 clk = ~clk;

  // results
  int passed = 0;
  int failed = 0;
  int break_check = 0;
  int check_number = 0;

  // Report one check. With +break=N the expectation of check N is turned
  // round, to show that the check can fail.
  function automatic void check(input bit condition, input string name);
    bit result;
    check_number++;
    result = (check_number == break_check) ? !condition : condition;
    if (result) begin
      passed++;
      $display("  check %0d PASS  %s", check_number, name);
    end else begin
      failed++;
      $display("  check %0d FAIL  %s", check_number, name);
    end
  endfunction

  // frame book-keeping
  typedef struct {
    int unsigned id;
    int          source_port;
    int          source_channel;
    int          bytes;
    int          abort_cell;
  } frame_t;

  int unsigned next_id = 1;
  int          expected_destination [int unsigned];
  int          expected_bytes       [int unsigned];
  int          expected_tid         [int unsigned];
  int          expected_source      [int unsigned];
  int          sent_count;
  int          sent_by_source [5];
  int          delivered_count;
  int          delivered_by_source [5];
  int          mismatch_count;
  int          unknown_count;
  int          rx_ring_drops;
  int          ring_overruns;
  int          broken_cells;
  int          tready_low_cycles;
  int          host_in_beats;
  int          bytes_out [5];

  function automatic byte frame_byte(input int unsigned id, input int index);
    if (index < 4) begin
      return byte'(id >> (8 * (3 - index)));
    end
    return byte'(id * 7 + index);
  endfunction

  // forwarding table as the bench set it
  int fwd_table [28];

  // expect a frame at its destination
  function automatic void expect_frame(input int unsigned id, input int source_port, input int source_channel,
                                       input int bytes, input int destination);
    expected_destination[id] = destination;
    expected_bytes[id]       = bytes;
    expected_tid[id]         = source_port * 8 + source_channel;
    expected_source[id]      = source_port;
  endfunction

  // check a frame that came out
  function automatic void deliver(input int port, input int channel, input byte data[$], input int tid);
    int unsigned id;
    if (data.size() < 4) begin
      unknown_count++;
      return;
    end
    id = {data[0], data[1], data[2], data[3]};
    if (!expected_destination.exists(id)) begin
      unknown_count++;
      $display("  unexpected frame %0d at port %0d channel %0d", id, port, channel);
      return;
    end
    if (expected_destination[id] != port * 8 + channel || expected_bytes[id] != data.size()
        || (port == 4 && expected_tid[id] != tid)) begin
      mismatch_count++;
      $display("  frame %0d arrived at %0d.%0d with %0d bytes tid %0d, expected %0d bytes at %0d tid %0d",
               id, port, channel, data.size(), tid, expected_bytes[id], expected_destination[id], expected_tid[id]);
    end else begin
      for (int i = 0; i < data.size(); i++) begin
        if (data[i] != frame_byte(id, i)) begin
          mismatch_count++;
          $display("  frame %0d byte %0d differs", id, i);
          break;
        end
      end
    end
    delivered_count++;
    delivered_by_source[expected_source[id]]++;
    bytes_out[port] += data.size();
    expected_destination.delete(id);
  endfunction

  // receive side of each partition
  int unsigned line_fifo    [28][2048];
  int          line_head    [28];
  int          line_tail    [28];
  int          line_sent    [4][7];
  bit          line_active  [4][7];
  int unsigned line_frame   [4][7];
  int          frame_length [int unsigned];
  int          frame_abort  [int unsigned];
  int          line_weight  [4][7];
  int          line_pointer [4];
  int          ring_count   [4][7];
  bit          ring_dropping [4][7];
  typedef struct {
    int          channel;
    bit          first;
    bit          final_cell;
    bit          error;
    int          bytes;
    int unsigned id;
    int          offset;
  } cell_t;
  cell_t       rx_cells [4][4096];
  int          rx_head  [4];
  int          rx_tail  [4];
  int          rx_beat  [4];
  bit          rx_enable = 1'b1;

  // Deliver two bytes a cycle on each degree's line, shared in round robin
  // by the channels that have a frame under way, and hand each cell to the
  // receive ring as it fills.
  task automatic line_step(input int d);
    int channel;
    channel = -1;
    for (int k = 0; k < 7; k++) begin
      int c;
      c = (line_pointer[d] + k) % 7;
      if (!line_active[d][c] && line_head[7*d+c] != line_tail[7*d+c]) begin
        line_frame[d][c]  = line_fifo[7*d+c][line_head[7*d+c]];
        line_head[7*d+c]++;
        line_active[d][c] = 1'b1;
        line_sent[d][c]   = 0;
      end
      if (line_active[d][c] && line_weight[d][c] > 0 && channel < 0) begin
        channel = c;
      end
    end
    if (channel < 0) begin
      return;
    end
    line_pointer[d] = (channel + 1) % 7;
    begin
      int     sent_before;
      int     sent_after;
      int     total;
      int     bytes;
      int     abort_cell;
      int unsigned id;
      id         = line_frame[d][channel];
      bytes      = frame_length[id];
      abort_cell = frame_abort[id];
      total      = bytes + 5;
      sent_before = line_sent[d][channel];
      sent_after  = sent_before + 2;
      line_sent[d][channel] = sent_after;
      for (int cell_index = 0; cell_index < 3; cell_index++) begin
        int cell_edge;
        cell_edge = (cell_index + 1) * 64;
        if (cell_edge >= bytes) begin
          cell_edge = total;
        end
        if (sent_before < cell_edge && sent_after >= cell_edge && cell_index * 64 < bytes) begin
          cell_t item;
          bit    is_final;
          is_final        = (cell_index + 1) * 64 >= bytes;
          item.channel    = channel;
          item.first      = cell_index == 0;
          item.final_cell = is_final;
          item.error      = 1'b0;
          item.id         = id;
          item.offset     = cell_index * 64;
          item.bytes      = is_final ? bytes - cell_index * 64 : 64;
          if (abort_cell == cell_index) begin
            item.final_cell = 1'b1;
            item.error      = 1'b1;
            item.bytes      = 0;
          end
          if (ring_dropping[d][channel]) begin
            if (item.final_cell) begin
              ring_dropping[d][channel] = 1'b0;
            end
          end else if (ring_count[d][channel] >= 4) begin
            rx_ring_drops++;
            ring_dropping[d][channel] = !item.final_cell;
            if (!item.first) begin
              item.final_cell = 1'b1;
              item.error      = 1'b1;
              item.bytes      = 0;
              begin
                rx_cells[d][rx_tail[d] % 4096] = item;
                rx_tail[d]++;
              end
              ring_count[d][channel]++;
            end
          end else if (abort_cell >= 0 && cell_index > abort_cell) begin
          end else begin
            begin
                rx_cells[d][rx_tail[d] % 4096] = item;
                rx_tail[d]++;
              end
            ring_count[d][channel]++;
          end
        end
      end
      if (sent_after >= total) begin
        line_active[d][channel] = 1'b0;
      end
    end
  endtask

  // send cells on rxq_
  task automatic rxq_step(input int d);
    if (rxq_valid[d] && rxq_ready[d]) begin
      cell_t item;
      item = rx_cells[d][rx_head[d] % 4096];
      if (rxq_last[d]) begin
        rx_head[d]++;
        ring_count[d][item.channel]--;
        rx_beat[d] = 0;
      end else begin
        rx_beat[d]++;
      end
    end
    if (rx_head[d] != rx_tail[d] && rx_enable) begin
      cell_t       item;
      int          beats;
      logic [31:0] word;
      item  = rx_cells[d][rx_head[d] % 4096];
      beats = (item.bytes + 3) / 4;
      if (beats == 0) begin
        beats = 1;
      end
      for (int i = 0; i < 4; i++) begin
        word[31-8*i -: 8] = frame_byte(item.id, item.offset + 4 * rx_beat[d] + i);
      end
      rxq_valid[d]   <= 1'b1;
      rxq_data[d]    <= word;
      rxq_channel[d] <= 3'(item.channel);
      rxq_first[d]   <= item.first;
      rxq_final[d]   <= item.final_cell;
      rxq_error[d]   <= item.error;
      rxq_bytes[d]   <= 7'(item.bytes);
      rxq_last[d]    <= rx_beat[d] == beats - 1;
    end else begin
      rxq_valid[d] <= 1'b0;
    end
  endtask

  // transmit side of each partition
  int         ring_fill    [4][7];
  int         ring_peak    [4][7];
  int         ring_bytes   [4][7][RING];
  bit         ring_final   [4][7][RING];
  bit         ring_done    [4][7][RING];
  int         ring_drained [4][7][RING];
  int         ring_got     [4][7][RING];
  byte        ring_data    [4][7][RING][64];
  byte        tx_frame     [28][256];
  int         tx_frame_length [28];
  bit         tx_in_cell   [4];
  int         tx_drain_weight [4][7];
  int         tx_pointer   [4];
  int         tx_release_fifo [4][64];
  int         tx_release_head [4];
  int         tx_release_tail [4];
  int         tx_flag_wait [4];

  // Cell starts per degree. Each cell owes two cycles a beat, and a cell
  // may start only while less than 6 cycles are owed.
  longint     cycle_count;
  longint     last_start [4];
  longint     start_owed [4];
  int         start_spacing_faults;
  int         start_spacing_total;
  int         closing_channel = -1;

  task automatic txq_step(input int d);
    // watch the spacing of cell starts
    if (txq_valid[d] && !tx_in_cell[d]) begin
      if (last_start[d] >= 0) begin
        start_owed[d] = start_owed[d] - (cycle_count - last_start[d]);
        if (start_owed[d] < 0) start_owed[d] = 0;
        if (start_owed[d] >= 6) begin
          start_spacing_faults++;
          start_spacing_total++;
        end
      end
      start_owed[d] = start_owed[d] + 2 * ((txq_bytes[d] + 3) / 4);
      last_start[d] = cycle_count;
      if (d == 1 && txq_channel[d] == 3'(closing_channel) && txq_first[d] && !txq_final[d]) begin
        txq_open[1][closing_channel] <= 1'b0;
        closing_channel = -1;
      end
    end

    // take beats into the channel's ring
    if (tx_in_cell[d] && !txq_valid[d]) begin
      broken_cells++;
      tx_in_cell[d] = 1'b0;
    end
    if (txq_valid[d]) begin
      int c;
      int slot;
      c = txq_channel[d];
      if (!tx_in_cell[d]) begin
        int held;
        held = 0;
        for (int k = 0; k < 7; k++) held += ring_fill[d][k];
        if (held >= osc_pkg::TX_POOL_CELLS) begin
          ring_overruns++;
          $display("  pool overrun on degree %0d channel %0d", d + 1, c);
        end
        if (ring_fill[d][c] >= RING) begin
          ring_overruns++;
          $display("  ring overrun on degree %0d channel %0d", d + 1, c);
          ring_fill[d][c] = RING - 1;
        end
        slot = ring_fill[d][c];
        ring_bytes[d][c][slot]   = txq_bytes[d];
        ring_final[d][c][slot]   = txq_final[d];
        ring_done[d][c][slot]    = 1'b0;
        ring_drained[d][c][slot] = 0;
        ring_got[d][c][slot]     = 0;
        ring_fill[d][c]++;
        if (ring_fill[d][c] > ring_peak[d][c]) ring_peak[d][c] = ring_fill[d][c];
        tx_in_cell[d] = 1'b1;
      end
      slot = ring_fill[d][c] - 1;
      for (int i = 0; i < 4; i++) begin
        if (ring_got[d][c][slot] < ring_bytes[d][c][slot] && ring_got[d][c][slot] < 64) begin
          ring_data[d][c][slot][ring_got[d][c][slot]] = txq_data[d][31-8*i -: 8];
          ring_got[d][c][slot]++;
        end
      end
      if (txq_last[d]) begin
        ring_done[d][c][slot] = 1'b1;
        tx_in_cell[d] = 1'b0;
      end
    end

    // drain two bytes a cycle over the channels in round robin
    if (tx_flag_wait[d] > 0) begin
      tx_flag_wait[d]--;
    end else begin
      for (int k = 0; k < 7; k++) begin
        int c;
        c = (tx_pointer[d] + k) % 7;
        if (ring_fill[d][c] > 0 && ring_done[d][c][0] && tx_drain_weight[d][c] > 0
            && ($urandom_range(tx_drain_weight[d][c] - 1) == 0)) begin
          tx_pointer[d] = (c + 1) % 7;
          ring_drained[d][c][0] += 2;
          if (ring_drained[d][c][0] >= ring_bytes[d][c][0]) begin
            for (int i = 0; i < ring_got[d][c][0]; i++) begin
              tx_frame[7*d+c][tx_frame_length[7*d+c] % 256] = ring_data[d][c][0][i];
              tx_frame_length[7*d+c]++;
            end
            if (ring_final[d][c][0]) begin
              byte data[$];
              for (int i = 0; i < tx_frame_length[7*d+c]; i++) begin
                data.push_back(tx_frame[7*d+c][i % 256]);
              end
              deliver(d, c, data, 0);
              tx_frame_length[7*d+c] = 0;
              tx_flag_wait[d] = 3;
            end
            for (int s = 1; s < RING; s++) begin
              ring_bytes[d][c][s-1]   = ring_bytes[d][c][s];
              ring_final[d][c][s-1]   = ring_final[d][c][s];
              ring_done[d][c][s-1]    = ring_done[d][c][s];
              ring_drained[d][c][s-1] = ring_drained[d][c][s];
              ring_got[d][c][s-1]     = ring_got[d][c][s];
              ring_data[d][c][s-1]    = ring_data[d][c][s];
            end
            ring_fill[d][c]--;
            begin
              tx_release_fifo[d][tx_release_tail[d] % 64] = c;
              tx_release_tail[d]++;
            end
          end
          break;
        end
      end
    end

    // One release pulse a cycle. Between pulses the channel reads 0, because a payload channel
    // named without a pulse takes back that channel's credits from two payload channels on.
    if (tx_release_head[d] != tx_release_tail[d]) begin
      txq_release[d]         <= 1'b1;
      txq_release_channel[d] <= 3'(tx_release_fifo[d][tx_release_head[d] % 64]);
      tx_release_head[d]++;
    end else begin
      txq_release[d]         <= 1'b0;
      txq_release_channel[d] <= 3'd0;
    end
  endtask

  // host streams
  frame_t host_queue[$];
  int     host_beat;
  bit     host_tready_enable = 1'b1;
  byte    host_frame[$];
  int     host_keep_errors;

  task automatic host_in_step();
    if (host_in_tvalid && host_in_tready) begin
      host_in_beats++;
      if (host_in_tlast) begin
        void'(host_queue.pop_front());
        host_beat = 0;
      end else begin
        host_beat++;
      end
    end
    if (host_in_tvalid && !host_in_tready && rst_n) begin
      tready_low_cycles++;
    end
    if (host_queue.size() > 0) begin
      frame_t      frame;
      int          beats;
      logic [31:0] word;
      logic [3:0]  keep;
      frame = host_queue[0];
      beats = (frame.bytes + 3) / 4;
      keep  = 4'b1111;
      if (host_beat == beats - 1 && frame.bytes % 4 != 0) begin
        keep = 4'b1111 << (4 - frame.bytes % 4);
      end
      for (int i = 0; i < 4; i++) begin
        word[31-8*i -: 8] = frame_byte(frame.id, 4 * host_beat + i);
      end
      host_in_tvalid <= 1'b1;
      host_in_tdata  <= word;
      host_in_tkeep  <= keep;
      host_in_tlast  <= host_beat == beats - 1;
      host_in_tdest  <= 6'(frame.source_channel);
    end else begin
      host_in_tvalid <= 1'b0;
    end
  endtask

  task automatic host_out_step();
    if (host_out_tvalid && host_out_tready) begin
      int count;
      count = 4;
      if (host_out_tlast) begin
        case (host_out_tkeep)
          4'b1000: count = 1;
          4'b1100: count = 2;
          4'b1110: count = 3;
          4'b1111: count = 4;
          default: host_keep_errors++;
        endcase
      end else if (host_out_tkeep != 4'b1111) begin
        host_keep_errors++;
      end
      for (int i = 0; i < count; i++) begin
        host_frame.push_back(host_out_tdata[31-8*i -: 8]);
      end
      if (host_out_tlast) begin
        deliver(4, 0, host_frame, host_out_tid);
        host_frame = {};
      end
    end
    host_out_tready <= host_tready_enable;
  endtask

  // invariants watched every cycle
  bit   watch_free_list = 1'b0;
  int   free_list_faults;
  int   host_limit_faults;
  int   queue0_limit_faults;
  int   max_host_count;

  always @(posedge clk) begin
    cycle_count++;
    if (rst_n) begin
      for (int d = 0; d < 4; d++) begin
        line_step(d);
        rxq_step(d);
        txq_step(d);
      end
      host_in_step();
      host_out_step();
      if (watch_free_list && dut.u_queue_manager.free_map == '0 && dut.u_queue_manager.spare_count == 3'd0
          && dut.u_queue_manager.queue_valid == '0) begin
        free_list_faults++;
      end
      if (dut.u_queue_manager.queue_count[28] > dut.u_regs.queue_limit[28]) begin
        host_limit_faults++;
      end
      if (dut.u_queue_manager.queue_count[28] > max_host_count) begin
        max_host_count = dut.u_queue_manager.queue_count[28];
      end
      if (dut.u_queue_manager.queue_count[0] > dut.u_regs.queue_limit[0]) begin
        queue0_limit_faults++;
      end
    end
  end

  // register access
  task automatic reg_access(input bit write, input int offset, input int unsigned data, output int unsigned value,
                            output bit error);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= 10'(offset / 4);
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack) begin
      @(posedge clk);
    end
    value = reg_rdata;
    error = reg_err;
  endtask

  task automatic reg_write_word(input int offset, input int unsigned data);
    int unsigned value;
    bit          error;
    reg_access(1'b1, offset, data, value, error);
  endtask

  task automatic reg_read_word(input int offset, output int unsigned value);
    bit error;
    reg_access(1'b0, offset, 0, value, error);
  endtask

  // set a forwarding entry
  task automatic set_fwd(input int port, input int channel, input int destination_port, input int destination_channel);
    fwd_table[7 * port + channel] = destination_port * 8 + destination_channel;
    reg_write_word(32'h200 + 4 * (7 * port + channel), 32'h8000 | (destination_port << 8) | destination_channel);
  endtask

  // queue a degree frame
  task automatic degree_frame(input int port, input int channel, input int bytes, input int abort_cell,
                              input bit expect_it);
    frame_t frame;
    frame.id             = next_id++;
    frame.source_port    = port;
    frame.source_channel = channel;
    frame.bytes          = bytes;
    frame.abort_cell     = abort_cell;
    frame_length[frame.id] = bytes;
    frame_abort[frame.id]  = abort_cell;
    line_fifo[7*port+channel][line_tail[7*port+channel]] = frame.id;
    line_tail[7*port+channel]++;
    sent_count++;
    sent_by_source[port]++;
    if (expect_it) begin
      expect_frame(frame.id, port, channel, bytes, fwd_table[7 * port + channel]);
    end
  endtask

  // queue a host frame
  task automatic host_frame_send(input int destination_port, input int destination_channel, input int bytes,
                                 input bit expect_it);
    frame_t frame;
    frame.id             = next_id++;
    frame.source_port    = 4;
    frame.source_channel = destination_port * 8 + destination_channel;
    frame.bytes          = bytes;
    frame.abort_cell     = -1;
    host_queue.push_back(frame);
    sent_count++;
    sent_by_source[4]++;
    if (expect_it) begin
      expect_frame(frame.id, 4, 0, bytes, (destination_port == 4) ? 32 : destination_port * 8 + destination_channel);
    end
  endtask

  // start a test from reset
  task automatic start_test(input string name);
    $display("test %s", name);
    rst_n = 1'b0;
    rxq_valid           = '0;
    txq_release         = '0;
    txq_release_channel = '0;
    txq_open            = {4{7'h7F}};
    host_in_tvalid      = 1'b0;
    host_out_tready     = 1'b0;
    reg_req             = 1'b0;
    reg_write           = 1'b0;
    reg_addr            = '0;
    reg_wdata           = '0;
    host_tready_enable  = 1'b1;
    watch_free_list     = 1'b0;
    rx_enable           = 1'b1;
    expected_destination.delete();
    expected_bytes.delete();
    expected_tid.delete();
    expected_source.delete();
    host_queue.delete();
    host_frame = {};
    host_beat  = 0;
    for (int d = 0; d < 4; d++) begin
      rx_head[d] = 0;
      rx_tail[d] = 0;
      rx_beat[d]    = 0;
      tx_in_cell[d] = 1'b0;
      tx_pointer[d] = 0;
      line_pointer[d] = 0;
      tx_flag_wait[d] = 0;
      tx_release_head[d] = 0;
      tx_release_tail[d] = 0;
      last_start[d] = -1;
      start_owed[d] = 0;
      for (int c = 0; c < 7; c++) begin
        line_head[7*d+c] = 0;
        line_tail[7*d+c] = 0;
        line_active[d][c]     = 1'b0;
        line_weight[d][c]     = 1;
        ring_count[d][c]      = 0;
        ring_dropping[d][c]   = 1'b0;
        ring_fill[d][c]       = 0;
        ring_peak[d][c]       = 0;
        tx_frame_length[7*d+c] = 0;
        tx_drain_weight[d][c] = 1;
      end
    end
    for (int i = 0; i < 28; i++) begin
      fwd_table[i] = -1;
    end
    for (int p = 0; p < 5; p++) begin
      sent_by_source[p]      = 0;
      delivered_by_source[p] = 0;
      bytes_out[p]           = 0;
    end
    sent_count        = 0;
    delivered_count   = 0;
    mismatch_count    = 0;
    unknown_count     = 0;
    rx_ring_drops     = 0;
    ring_overruns     = 0;
    broken_cells      = 0;
    tready_low_cycles = 0;
    host_in_beats     = 0;
    host_keep_errors  = 0;
    free_list_faults  = 0;
    host_limit_faults = 0;
    queue0_limit_faults = 0;
    max_host_count    = 0;
    start_spacing_faults = 0;
    closing_channel   = -1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // wait until every source is empty and the switch has drained
  task automatic drain(input int limit);
    int idle;
    idle = 0;
    for (int t = 0; t < limit && idle < 400; t++) begin
      bit busy;
      busy = host_queue.size() > 0 || host_out_tvalid;
      for (int d = 0; d < 4; d++) begin
        busy |= rx_head[d] != rx_tail[d] || txq_valid[d];
        for (int c = 0; c < 7; c++) begin
          busy |= line_head[7*d+c] != line_tail[7*d+c] || line_active[d][c] || ring_fill[d][c] > 0;
        end
      end
      busy |= dut.u_queue_manager.queue_valid != '0;
      idle = busy ? 0 : idle + 1;
      @(posedge clk);
    end
  endtask

  // read the drop counters
  task automatic read_drops(output int unsigned no_route, output int unsigned no_cells,
                            output int unsigned queue_limit, output int unsigned bad,
                            output int unsigned closed);
    reg_read_word(32'h018, no_route);
    reg_read_word(32'h01C, no_cells);
    reg_read_word(32'h020, queue_limit);
    reg_read_word(32'h024, bad);
    reg_read_word(32'h028, closed);
  endtask

  // check that every cell came back
  task automatic check_cells_back(input string name);
    int unsigned free_cells;
    bit          counts_zero;
    reg_read_word(32'h014, free_cells);
    counts_zero = 1'b1;
    for (int q = 0; q < 29; q++) begin
      int unsigned count;
      reg_read_word(32'h180 + 4 * q, count);
      counts_zero &= count == 0;
    end
    $display("  free cells %0d", free_cells);
    check(free_cells == 128 && counts_zero, {name, ": free cells back to 128 and every queue count 0"});
  endtask

  // frames come out where the table and tdest send them
  task automatic test_forwarding();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int          no_route_expected;
    start_test("forwarding");
    // Cell starts are paced by their length, at most one in 8 cycles a
    // degree, so short frames can outrun a DCC queue of 8 cells. Give the
    // DCC queues room for the test.
    for (int p = 0; p < 4; p++) begin
      reg_write_word(32'h100 + 4 * (7 * p), 16);
      reg_write_word(32'h100 + 4 * (7 * p + 1), 16);
    end
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (c == CHANNELS - 1 && p == 1) begin
          set_fwd(p, c, 4, 0);
        end else if (!(c == CHANNELS - 1 && p == 3)) begin
          set_fwd(p, c, (p + 1 + c) % 4, (c + 1) % CHANNELS);
        end
      end
    end
    no_route_expected = 0;
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          int bytes;
          bytes = 4 + $urandom_range(124);
          degree_frame(p, c, bytes, -1, !(c == CHANNELS - 1 && p == 3));
          if (c == CHANNELS - 1 && p == 3) begin
            no_route_expected++;
          end
        end
      end
      for (int p = 0; p < 5; p++) begin
        host_frame_send(p, (p == 4) ? 3 : n % CHANNELS, 4 + $urandom_range(124), 1'b1);
      end
      host_frame_send(5, 0, 20, 1'b0);
      host_frame_send(2, CHANNELS, 20, 1'b0);
      no_route_expected += 2;
    end
    drain(40000);
    $display("  sent %0d, delivered %0d, mismatched %0d, unknown %0d", sent_count, delivered_count, mismatch_count,
             unknown_count);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  drops: no route %0d, no cells %0d, queue limit %0d, bad %0d, closed %0d", no_route, no_cells, over_limit,
             bad, closed);
    check(delivered_count == sent_count - no_route_expected && mismatch_count == 0 && unknown_count == 0
          && host_keep_errors == 0, "forwarding: every routed frame arrives whole at its FWD or tdest destination with its tid");
    check(no_route == no_route_expected && no_cells == 0 && over_limit == 0 && bad == 0 && closed == 0,
          "forwarding: disabled entries and missing destinations counted in DROP_NO_ROUTE only");
    check_cells_back("forwarding");
  endtask

  // every port at full rate with 64-byte frames
  task automatic test_full_rate();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int          cycles;
    int          start_beats;
    start_test("full rate");
    for (int p = 0; p < 4; p++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        set_fwd(p, c, (p + 1) % 4, c);
      end
    end
    for (int n = 0; n < 480 / (CHANNELS - 2); n++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 2; c < CHANNELS; c++) begin
          degree_frame(p, c, 64, -1, 1'b1);
        end
      end
    end
    for (int n = 0; n < 1000; n++) begin
      host_frame_send(4, 0, 64, 1'b1);
    end
    cycles = 0;
    while (host_queue.size() > 0) begin
      @(posedge clk);
      cycles++;
    end
    start_beats = host_in_beats;
    drain(40000);
    $display("  host in: %0d beats in %0d cycles, tready low in %0d cycles", start_beats, cycles, tready_low_cycles);
    $display("  degree bytes out: %0d %0d %0d %0d, host %0d", bytes_out[0], bytes_out[1], bytes_out[2], bytes_out[3],
             bytes_out[4]);
    $display("  sent %0d, delivered %0d, receive ring drops %0d", sent_count, delivered_count, rx_ring_drops);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    check(delivered_count == sent_count && mismatch_count == 0 && rx_ring_drops == 0
          && no_route + no_cells + over_limit + bad + closed == 0,
          "full rate: 4 degrees at line rate and the host at 32 bits a cycle lose no frame");
    check(tready_low_cycles == 0 && cycles <= 16000 + 64,
          "full rate: host_in_tready stays high and the host sustains a beat every cycle");
    check(start_spacing_faults == 0, "K6: cell starts to one degree owe less than 6 cycles at two cycles a beat");
    check_cells_back("full rate");
  endtask

  // open frames on every channel of two degrees cannot starve the buffer
  task automatic test_open_frames();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int          drops;
    start_test("open frames (R1)");
    for (int c = 0; c < CHANNELS; c++) begin
      set_fwd(0, c, 2, c);
      set_fwd(1, c, 3, c);
    end
    for (int d = 2; d < 4; d++) begin
      for (int c = 0; c < 7; c++) begin
        tx_drain_weight[d][c] = 6;
      end
    end
    watch_free_list = 1'b1;
    for (int n = 0; n < 40; n++) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          degree_frame(p, c, 128, -1, 1'b1);
        end
      end
    end
    for (int n = 0; n < 200; n++) begin
      host_frame_send(4, 0, 128, 1'b1);
    end
    drain(200000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    drops = no_route + no_cells + over_limit + bad + closed;
    $display("  sent %0d, delivered %0d, switch drops %0d (limit %0d, cells %0d), receive ring drops %0d",
             sent_count, delivered_count, drops, over_limit, no_cells, rx_ring_drops);
    check(free_list_faults == 0, "R1: the free list is never empty while every egress queue is empty");
    check(sent_count == delivered_count + drops + rx_ring_drops && mismatch_count == 0,
          "R1: every frame is delivered or counted as dropped");
    check_cells_back("R1");
  endtask

  // a flooded DCC queue leaves the other flows alone
  task automatic test_flooded_queue();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    start_test("flooded queue (R2)");
    for (int c = 2; c < CHANNELS; c++) begin
      set_fwd(2, c, 3, c);
    end
    tx_drain_weight[0][0] = 0;
    for (int n = 0; n < 320 / (CHANNELS - 2); n++) begin
      for (int c = 2; c < CHANNELS; c++) begin
        degree_frame(2, c, 64, -1, 1'b1);
      end
    end
    for (int n = 0; n < 150; n++) begin
      host_frame_send(0, 0, 64, 1'b1);
    end
    while (host_queue.size() > 0 || rx_head[2] != rx_tail[2] || line_head[7 * 2 + CHANNELS - 1] != line_tail[7 * 2 + CHANNELS - 1]) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  degree 3 to 4: %0d of %0d delivered; host: %0d of %0d delivered, DROP_QUEUE_LIMIT %0d, tready low %0d",
             delivered_by_source[2], sent_by_source[2], delivered_by_source[4], sent_by_source[4], over_limit,
             tready_low_cycles);
    check(delivered_by_source[2] == sent_by_source[2] && rx_ring_drops == 0 && mismatch_count == 0,
          "R2: no loss from degree 3 to degree 4 while the host floods degree 1 channel 0");
    tx_drain_weight[0][0] = 1;
    drain(40000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  after draining: host %0d delivered, DROP_QUEUE_LIMIT %0d", delivered_by_source[4], over_limit);
    check(tready_low_cycles == 0 && queue0_limit_faults == 0 && over_limit > 0
          && delivered_by_source[4] + over_limit == sent_by_source[4] && no_cells == 0,
          "R2: the host is never held off and its excess frames are counted in DROP_QUEUE_LIMIT");
    check_cells_back("R2");
  endtask

  // the host queue limit counts open frames
  task automatic test_host_limit();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int          drops;
    start_test("host limit (C3)");
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        set_fwd(p, c, 4, 0);
      end
    end
    host_tready_enable = 1'b0;
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          degree_frame(p, c, 100, -1, 1'b1);
        end
      end
    end
    repeat (1600) @(posedge clk);
    $display("  host queue count peaked at %0d with host_out_tready low", max_host_count);
    host_tready_enable = 1'b1;
    drain(40000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    drops = no_route + no_cells + over_limit + bad + closed;
    $display("  sent %0d, delivered %0d, drops %0d", sent_count, delivered_count, drops);
    check(host_limit_faults == 0 && max_host_count <= 64,
          "C3: the host queue never exceeds QUEUE_LIMIT counting open frames");
    check(sent_count == delivered_count + drops + rx_ring_drops && over_limit > 0 && mismatch_count == 0,
          "C3: frames over the limit are dropped and counted, the rest arrive");
    check_cells_back("C3");
  endtask

  // the credits fill the transmit ring and never overrun it
  task automatic test_ring();
    start_test("transmit ring (C4)");
    $display("  %0d cells a ring", RING);
    set_fwd(0, 2, 1, 2);
    for (int c = 0; c < 7; c++) begin
      line_weight[0][c] = (c == 2) ? 1 : 0;
      tx_drain_weight[1][c] = (c == 2) ? 1 : 0;
    end
    for (int n = 0; n < 10; n++) begin
      degree_frame(0, 2, 65, -1, 1'b1);
      degree_frame(0, 2, 64, -1, 1'b1);
    end
    drain(40000);
    $display("  sent %0d, delivered %0d, overruns %0d, broken cells %0d", sent_count, delivered_count, ring_overruns,
             broken_cells);
    check(ring_overruns == 0 && broken_cells == 0,
          "C4: 65- then 64-byte frames never overrun the ring and every cell is unbroken");
    check(delivered_count == sent_count && mismatch_count == 0, "C4: every frame arrives");
    check_cells_back("C4");

    // drain slowly, so that the switch spends every credit
    tx_drain_weight[1][2] = 16;
    ring_peak[1][2] = 0;
    for (int n = 0; n < 3 * RING; n++) begin
      degree_frame(0, 2, 64, -1, 1'b1);
    end
    drain(60000);
    $display("  slow drain: ring peak %0d cells of %0d, overruns %0d", ring_peak[1][2], OPEN_DEPTH, ring_overruns);
    check(ring_peak[1][2] == OPEN_DEPTH && ring_overruns == 0 && broken_cells == 0,
          "C4: a slow ring fills to exactly its depth and no further");
    check(delivered_count == sent_count && mismatch_count == 0, "C4: every frame of the slow drain arrives");
    check_cells_back("C4 slow drain");
  endtask

  // bad and aborted frames give their cells back
  task automatic test_bad_frames();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int          bad_expected;
    start_test("bad frames");
    for (int c = 0; c < CHANNELS; c++) begin
      set_fwd(0, c, 1, c);
      set_fwd(2, c, 3, c);
    end
    bad_expected = 0;
    for (int n = 0; n < 20; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        degree_frame(0, c, 120, 1, 1'b0);
        degree_frame(2, c, 100, -1, 1'b1);
        bad_expected++;
      end
      host_frame_send(1, CHANNELS - 1, 150, 1'b0);
      host_frame_send(1, CHANNELS - 1, 64, 1'b1);
      bad_expected++;
    end
    drain(60000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  sent %0d, delivered %0d, DROP_BAD %0d (expected %0d), DROP_QUEUE_LIMIT %0d", sent_count, delivered_count,
             bad, bad_expected, over_limit);
    check(bad == bad_expected && delivered_count + over_limit + no_cells == sent_count - bad_expected && mismatch_count == 0
          && unknown_count == 0, "bad frames: aborted and oversized frames are counted in DROP_BAD and go no further");
    check_cells_back("bad frames");
  endtask

  // frames to closed channels are discarded and counted
  task automatic test_closed_channel();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    start_test("closed channel");
    set_fwd(0, CHANNELS - 1, 1, CHANNELS - 1);
    set_fwd(0, 1, 1, 1);
    txq_open[1] = ~(7'd1 << (CHANNELS - 1));
    for (int n = 0; n < 10; n++) begin
      degree_frame(0, CHANNELS - 1, 90, -1, 1'b0);
      degree_frame(0, 1, 90, -1, 1'b1);
    end
    drain(40000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    check(closed == 10 && delivered_count == 10 && mismatch_count == 0,
          "closed channel: frames for a channel without a transmit slot are counted in DROP_EGRESS_CLOSED");
    check_cells_back("closed channel");

    // close the channel while a two-cell frame is under way
    start_test("channel closed mid-frame");
    set_fwd(0, CHANNELS - 1, 1, CHANNELS - 1);
    for (int n = 0; n < 6; n++) begin
      degree_frame(0, CHANNELS - 1, 100, -1, 1'b1);
    end
    closing_channel = CHANNELS - 1;
    drain(40000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  sent %0d, delivered %0d, DROP_EGRESS_CLOSED %0d, mismatched %0d", sent_count, delivered_count, closed,
             mismatch_count);
    check(closing_channel < 0 && delivered_count >= 1 && delivered_count + closed == sent_count && mismatch_count == 0,
          "closed channel: a frame started before its channel closed is sent whole and not counted as discarded");
    check_cells_back("channel closed mid-frame");
  endtask

  // host frames that are dropped never hold the stream or leak into the next frame
  task automatic test_host_drops();
    int unsigned no_route;
    int unsigned no_cells;
    int unsigned over_limit;
    int unsigned bad;
    int unsigned closed;
    int unsigned count;
    start_test("host drops");
    host_frame_send(4, 0, 2, 1'b0);
    host_frame_send(4, 0, 3, 1'b0);
    host_frame_send(4, 0, 4, 1'b1);
    host_frame_send(4, 0, 129, 1'b0);
    drain(4000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    check(bad == 3 && delivered_count == 1 && unknown_count == 0 && mismatch_count == 0,
          "host drops: frames of 2, 3 and 129 bytes are counted in DROP_BAD and a 4-byte frame arrives");
    reg_write_word(32'h024, 0);

    // single-beat frames wait for their admission, so count stalls from here
    tready_low_cycles = 0;
    reg_write_word(32'h100 + 4 * 28, 6);
    host_tready_enable = 1'b0;
    for (int n = 0; n < 12; n++) begin
      host_frame_send(4, 0, 64, n < 5);
    end
    for (int t = 0; t < 2000 && host_queue.size() > 0; t++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    reg_read_word(32'h180 + 4 * 28, count);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    $display("  host queue count %0d, DROP_QUEUE_LIMIT %0d, tready low %0d", count, over_limit, tready_low_cycles);
    check(host_queue.size() == 0 && tready_low_cycles == 0 && count == 5 && over_limit == 7,
          "host drops: a full host queue drops and counts host frames without holding host_in_tready low");
    host_tready_enable = 1'b1;
    drain(4000);
    reg_write_word(32'h100 + 4 * 28, 64);
    reg_write_word(32'h020, 0);

    for (int p = 0; p < 8; p++) begin
      for (int c = (p < 4) ? CHANNELS : 0; c < 8; c++) begin
        if (p != 4) begin
          host_frame_send(p, c, 8, 1'b0);
        end
      end
    end
    host_frame_send(4, 0, 64, 1'b1);
    host_frame_send(4, 0, 13, 1'b1);
    drain(8000);
    read_drops(no_route, no_cells, over_limit, bad, closed);
    check(delivered_count == 8 && mismatch_count == 0 && unknown_count == 0
          && no_route == 4 * (8 - CHANNELS) + 3 * 8 && over_limit == 0,
          "host drops: frames to missing destinations are counted and the next host frame arrives intact");
    check_cells_back("host drops");
  endtask

  initial begin
    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end
    test_forwarding();
    test_full_rate();
    test_open_frames();
    test_flooded_queue();
    test_host_limit();
    test_ring();
    test_bad_frames();
    test_closed_channel();
    test_host_drops();
    check(start_spacing_total == 0, "K6: cell starts to one degree owe less than 6 cycles in every test");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
