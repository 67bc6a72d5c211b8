// Transmit rate testbench

module tx_rate_tb;
  import osc_pkg::*;

  localparam int LIST = 8192;
  localparam int WARM_FRAMES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // switch side
  logic        txq_valid;
  logic [31:0] txq_data;
  logic [2:0]  txq_channel;
  logic        txq_first;
  logic        txq_final;
  logic [6:0]  txq_bytes;
  logic        txq_last;
  logic        txq_release;
  logic [2:0]  txq_release_channel;
  logic [6:0]  txq_open;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_ready = 1'b1;
  logic [191:0] tx_cal_active = '0;
  logic [5:0]   tx_cal_index;
  logic        tx_cal_swap;
  logic        mark_request = 1'b0;
  logic        mark_sent;
  logic        tx_stamp;
  logic [6:0]  tx_frame_flushed;

  logic                    ram_men;
  logic                    ram_wen;
  logic                    ram_ren;
  logic [TX_CELL_BITS+3:0] ram_addr;
  logic [31:0]             ram_din;
  logic [31:0]             ram_dout;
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

  tx_buffer u_tx_buffer (.*, .rst_n(rst_n));

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hdlc_tx
    hdlc_tx #(.SLOT_BITS((c < 2) ? 8 : 16)) u_hdlc_tx (
      .clk           (clk),
      .rst_n         (rst_n),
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

  tx_framer u_tx_framer (.*);

  // pool SRAMs, picked by the top bit of the cell number as in the partition
  logic        tx_ram0_men;
  logic [31:0] tx_ram0_dout;

  sram_256x32 u_tx_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (tx_ram0_men),
    .wen          (ram_wen),
    .ren          (ram_ren),
    .addr         (ram_addr[7:0]),
    .din          (ram_din),
    .dout         (tx_ram0_dout),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    ()
  );

  if (TX_RAMS == 2) begin : g_tx_ram1
    logic [31:0] tx_ram1_dout;
    logic [1:0]  read_bank;

    assign tx_ram0_men = ram_men & ~ram_addr[8];

    sram_256x32 u_tx_ram1 (
      .clk          (clk),
      .rst_n        (rst_n),
      .men          (ram_men & ram_addr[8]),
      .wen          (ram_wen),
      .ren          (ram_ren),
      .addr         (ram_addr[7:0]),
      .din          (ram_din),
      .dout         (tx_ram1_dout),
      .bist_en      (1'b0),
      .bist_men     (1'b0),
      .bist_wen     (1'b0),
      .bist_ren     (1'b0),
      .bist_addr    (8'd0),
      .bist_pattern (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    ()
    );

    always_ff @(posedge clk) begin
      read_bank <= {read_bank[0], ram_addr[8]};
    end

    assign ram_dout = read_bank[1] ? tx_ram1_dout : tx_ram0_dout;
  end else begin : g_tx_ram0
    assign tx_ram0_men = ram_men;
    assign ram_dout    = tx_ram0_dout;
  end

  // Frames by number, queued per channel
  byte unsigned pool [$];
  int           frame_offset [$];
  int           frame_length [$];
  int           queued [CHANNELS][LIST];
  int           queued_head [CHANNELS];
  int           queued_tail [CHANNELS];
  int           expected [CHANNELS][LIST];
  int           expected_head [CHANNELS];
  int           expected_tail [CHANNELS];

  longint cycle = 0;

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  // Switch side: the RTL egress of port 0 and the bank scheduler, with a queue manager and the
  // buffer banks modelled here. Frames move from the channel lists into the switch buffer while
  // it has room, and each channel's queue holds whole frames.
  int queue_cells = 12;

  logic [3:0]       phase;
  logic [9:0]       bank_request;
  logic [9:0][7:0]  bank_address;
  logic [9:0][3:0]  bank_mask;
  logic [9:0]       bank_grant;
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_din;
  logic [3:0]       bank_read_valid;
  logic [3:0][3:0]  bank_read_client;
  logic [3:0]       read_valid_q;
  logic [3:0][3:0]  read_client_q;
  logic [3:0][63:0] read_data_q;
  logic [3:0][63:0] bank_macro;
  logic [3:0][63:0] bank_dout;
  logic [63:0]      bank_memory [4][256];

  logic [6:0]       queue_valid = '0;
  logic [6:0][6:0]  head_cell = '0;
  logic [6:0][5:0]  head_bytes = '0;
  logic [6:0]       head_final = '0;
  logic             pop_valid;
  logic [4:0]       pop_queue;
  logic             pop_accept;
  logic             pop_done = 1'b0;
  logic             free_valid;
  logic [6:0]       free_cell;
  logic [4:0]       free_queue;
  logic             drop_closed;
  logic             window_request;
  logic [7:0]       window_address;
  logic [3:0]       window_mask;

  switch_bank_scheduler u_bank_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase       (phase),
    .request     (bank_request),
    .address     (bank_address),
    .mask        (bank_mask),
    .write_data  ('0),
    .grant       (bank_grant),
    .ram_men     (bank_men),
    .ram_wen     (bank_wen),
    .ram_ren     (bank_ren),
    .ram_addr    (bank_addr),
    .ram_din     (bank_din),
    .read_valid  (bank_read_valid),
    .read_client (bank_read_client)
  );

  always_comb begin
    bank_request    = '0;
    bank_address    = '0;
    bank_mask       = '0;
    bank_request[5] = window_request;
    bank_address[5] = window_address;
    bank_mask[5]    = window_mask;
  end

  switch_egress #(
    .PORT (2'd0)
  ) u_egress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phase               (phase[2:0]),
    .queue_valid         (queue_valid),
    .head_cell           (head_cell),
    .head_bytes          (head_bytes),
    .head_final          (head_final),
    .pop_valid           (pop_valid),
    .pop_queue           (pop_queue),
    .pop_accept          (pop_accept),
    .pop_done            (pop_done),
    .free_valid          (free_valid),
    .free_cell           (free_cell),
    .free_queue          (free_queue),
    .drop_closed         (drop_closed),
    .window_request      (window_request),
    .window_address      (window_address),
    .window_mask         (window_mask),
    .window_grant        (bank_grant[5]),
    .read_valid          (read_valid_q),
    .read_client         (read_client_q),
    .read_data           (read_data_q),
    .txq_valid           (txq_valid),
    .txq_data            (txq_data),
    .txq_channel         (txq_channel),
    .txq_first           (txq_first),
    .txq_final           (txq_final),
    .txq_bytes           (txq_bytes),
    .txq_last            (txq_last),
    .txq_release         (txq_release),
    .txq_release_channel (txq_release_channel),
    .txq_open            (txq_open)
  );

  // read the banks two cycles after the scheduler's command, like the wrapper, and stage once
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_ren[b]) bank_macro[b] <= bank_memory[b][bank_addr[b]];
      bank_dout[b] <= bank_macro[b];
    end
    read_valid_q  <= rst_n ? bank_read_valid : '0;
    read_client_q <= bank_read_client;
    read_data_q   <= bank_dout;
  end

  // Queue manager model: a list of switch cells per channel, the pop taken at once, the head
  // moved two cycles later and the pop done one cycle after that, as the queue manager does
  int          cell_list [CHANNELS][128];
  int          cell_head [CHANNELS];
  int          cell_tail [CHANNELS];
  int          cell_frame [128];
  int          cell_offset [128];
  int          free_cells [$];
  int          freed_cells [$];
  longint      freed_at [$];
  int          pop_stage [$];
  int          pop_wait = 0;
  int          cells_dropped = 0;
  int          broken_cells = 0;
  int          split_frames = 0;
  bit          split_open [CHANNELS];
  bit          port_in_frame [CHANNELS];
  bit          in_cell = 1'b0;
  int          cells_started [CHANNELS];
  longint      last_release [CHANNELS];
  longint      last_cell [CHANNELS];

  assign pop_accept = pop_valid;

  // put a frame's cells into the buffer and its queue
  task automatic enqueue_frame(input int c);
    int frame;
    int total;
    frame = queued[c][queued_head[c] % LIST];
    queued_head[c]++;
    total = frame_length[frame];
    for (int offset = 0; offset < total; offset += 64) begin
      int buffer_cell;
      buffer_cell = free_cells.pop_front();
      cell_frame[buffer_cell]  = frame;
      cell_offset[buffer_cell] = offset;
      for (int w = 0; w < 8; w++) begin
        logic [63:0] word;
        word = '0;
        for (int k = 0; k < 8; k++) begin
          if (offset + 8 * w + k < total && 8 * w + k < 64) word[63 - 8 * k -: 8] = pool[frame_offset[frame] + offset + 8 * w + k];
        end
        bank_memory[w % 4][{buffer_cell[6:0], 1'(w / 4)}] = word;
      end
      cell_list[c][cell_tail[c] % 128] = buffer_cell;
      cell_tail[c]++;
    end
  endtask

  task automatic show_heads();
    for (int c = 0; c < 7; c++) begin
      queue_valid[c] <= 1'b0;
      if (c < CHANNELS && cell_tail[c] != cell_head[c]) begin
        int buffer_cell;
        int total;
        buffer_cell = cell_list[c][cell_head[c] % 128];
        total = frame_length[cell_frame[buffer_cell]];
        queue_valid[c] <= 1'b1;
        head_cell[c]   <= 7'(buffer_cell);
        head_bytes[c]  <= 6'(((total - cell_offset[buffer_cell] > 64) ? 64 : total - cell_offset[buffer_cell]) - 1);
        head_final[c]  <= cell_offset[buffer_cell] + 64 >= total;
      end
    end
  endtask

  initial begin
    for (int k = 0; k < 128; k++) free_cells.push_back(k);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Return freed cells after 16 cycles. A cell is freed once its last window is granted, and
      // its banks are read over the next cycles, so an ingress cannot write it sooner.
      if (free_valid) begin
        freed_cells.push_back(int'(free_cell));
        freed_at.push_back(cycle);
      end
      if (freed_at.size() > 0 && cycle >= freed_at[0] + 16) begin
        free_cells.push_back(freed_cells.pop_front());
        void'(freed_at.pop_front());
      end
      if (drop_closed) cells_dropped++;

      // take a pop and finish it three cycles later
      pop_done <= 1'b0;
      if (pop_valid) begin
        int buffer_cell;
        int c;
        c = int'(pop_queue);
        buffer_cell = cell_list[c][cell_head[c] % 128];
        if (!u_egress.pop_discard && cell_offset[buffer_cell] == 0) begin
          expected[c][expected_tail[c] % LIST] = cell_frame[buffer_cell];
          expected_tail[c]++;
        end
        pop_stage.push_back(c);
        pop_wait = 0;
      end
      if (pop_stage.size() > 0) begin
        pop_wait++;
        if (pop_wait == 2) begin
          cell_head[pop_stage[0]]++;
        end
        if (pop_wait == 3) begin
          pop_done <= 1'b1;
          void'(pop_stage.pop_front());
          pop_wait = 0;
        end
      end

      // fill the queues while the buffer has room
      for (int c = 0; c < CHANNELS; c++) begin
        if (queued_head[c] != queued_tail[c] && cell_tail[c] - cell_head[c] + 2 <= queue_cells && free_cells.size() >= 2) begin
          enqueue_frame(c);
        end
      end
      show_heads();

      // follow cells on the transmit cell port
      if (txq_valid && !in_cell) begin
        int c;
        c = int'(txq_channel);
        cells_started[c]++;
        last_cell[c] = cycle;
        if (c < 2) begin
          for (int p = 2; p < CHANNELS; p++) begin
            if (port_in_frame[p] && !split_open[p]) begin
              split_open[p] = 1'b1;
              split_frames++;
            end
          end
        end else begin
          split_open[c] = 1'b0;
        end
        port_in_frame[c] = !txq_final;
      end
      if (in_cell && !txq_valid) broken_cells++;
      in_cell = txq_valid && !txq_last;
      if (txq_release) last_release[txq_release_channel] = cycle;
    end
  end

  // Calendar swaps like the register block
  logic [191:0] cal_pending = '0;
  bit           commit = 1'b0;
  bit           commit_gated = 1'b0;
  logic [191:0] frame_cal [$];
  longint       floor_check_at = -1;

  // A gated commit waits for a frame start at which channel 2's next frame has its first cell in
  // the ring and its second cell at the switch without a credit, while the current frame's last
  // cell has at least 8 beats left to read.
  function automatic bit second_waits();
    return u_egress.in_frame[2] && u_egress.credit[2] == 4'd0 && u_tx_buffer.outstanding[2] == 4'd0
           && u_tx_buffer.held[2] >= 4'd2 && u_tx_buffer.frame_active[2] && u_tx_buffer.read_beat[2] < 4'd8;
  endfunction

  always @(posedge clk) begin
    if (rst_n && tx_cal_swap) begin
      if (commit && (!commit_gated || second_waits())) begin
        tx_cal_active <= cal_pending;
        frame_cal.push_back(cal_pending);
        commit = 1'b0;
        floor_check_at = cycle + 64;
      end else begin
        frame_cal.push_back(tx_cal_active);
      end
    end
  end

  // Cells a payload channel may hold by its calendar entries
  function automatic int share_cells(input int entries);
    if (entries == 0) return 0;
    if (entries == 1) return 1;
    if (entries < 6) return 2;
    if (entries < 12) return 3;
    if (entries < 24) return 4;
    if (entries < 40) return 6;
    return 8;
  endfunction

  function automatic int active_entries(input int c);
    int count;
    count = 0;
    for (int k = 0; k < 64; k++) count += int'(tx_cal_active[3 * k +: 3] == 3'(c));
    return count;
  endfunction

  // Every open payload channel holds its 2 cells, or 1 at one entry, 64 cycles after a commit
  int floor_misses = 0;

  always @(posedge clk) begin
    if (rst_n && PAYLOAD_CHANNELS > 1 && cycle == floor_check_at) begin
      for (int c = 2; c < CHANNELS; c++) begin
        int need;
        need = share_cells(active_entries(c));
        if (need > TX_RING_CELLS) need = TX_RING_CELLS;
        if (int'(u_tx_buffer.held[c]) < need) begin
          floor_misses++;
          $display("  cycle %0d: channel %0d holds %0d cells 64 cycles after a commit, %0d required", cycle, c,
                   u_tx_buffer.held[c], need);
        end
      end
    end
  end

  // Line decoder and rate counters
  int          row = 0;
  int          column = 0;
  int          frames_seen = 0;
  logic [6:0]  descrambler;
  int          payload_index = 0;
  logic [191:0] line_cal = '0;
  bit          raw [CHANNELS][LIST];
  int          raw_count [CHANNELS];
  logic [7:0]  last_eight [CHANNELS];
  int          ones [CHANNELS];
  bit          aborted [CHANNELS];
  int          abort_from [CHANNELS];
  int          good [CHANNELS];
  int          aborts [CHANNELS];
  int          cut_frames [CHANNELS];
  int          bad [CHANNELS];
  int          measure_from [CHANNELS];
  bit          measured [CHANNELS];
  int          measure_to [CHANNELS];
  bit          measuring [CHANNELS];
  longint      slots [CHANNELS];
  longint      frame_bits_seen [CHANNELS];
  longint      empty_flags [CHANNELS];
  longint      measured_frames [CHANNELS];
  longint      window_start [CHANNELS];
  longint      window_end [CHANNELS];
  longint      idle_pairs [CHANNELS];
  longint      idle_pairs_all [CHANNELS];
  longint      underruns [CHANNELS];
  int          flushed_pulses [CHANNELS];
  int          lossy_until [CHANNELS];
  int          lost [CHANNELS];
  int          sent_pulses [CHANNELS];
  int          traces = 0;
  int          trace_limit = 6;

  function automatic logic [31:0] crc_bit(input logic [31:0] crc, input bit b);
    return (crc >> 1) ^ ((crc[0] ^ b) ? 32'hEDB8_8320 : 32'd0);
  endfunction

  // A flag that follows a flag is idle on the line. One flag closes a frame and may open the next,
  // so every flag after the first between two frames is counted as idle.
  task automatic channel_bit(input int c, input bit b);
    last_eight[c] = {last_eight[c][6:0], b};
    raw[c][raw_count[c]] = b;
    if (raw_count[c] < LIST - 1) raw_count[c]++;
    if (b) begin
      ones[c]++;
      if (ones[c] == 7 && !aborted[c]) begin
        aborted[c] = 1'b1;
        abort_from[c] = raw_count[c] - 7;
      end
    end else begin
      ones[c] = 0;
    end
    if (last_eight[c] == 8'h7E) begin
      bit frame_bits[$];
      for (int i = 0; i + 8 < raw_count[c]; i++) frame_bits.push_back(raw[c][i]);
      raw_count[c] = 0;
      if (aborted[c]) begin
        aborts[c]++;
        // Ones that run into an abort belong to it, so a frame was open only when a bit stands
        // ahead of that run. The far end closes that frame on the abort.
        if (abort_from[c] > 0) begin
          bit cut_bits[$];
          for (int i = 0; i < abort_from[c]; i++) cut_bits.push_back(raw[c][i]);
          check_cut(c, cut_bits);
        end
      end else if (frame_bits.size() == 0) begin
        if (measuring[c]) empty_flags[c]++;
      end else begin
        check_frame(c, frame_bits);
      end
      aborted[c] = 1'b0;
      last_eight[c] = 8'h00;
    end
  endtask

  task automatic check_frame(input int c, input bit frame_bits[$]);
    bit          data_bits[$];
    logic [31:0] crc;
    int          run;
    int          want;
    bit          match;
    run = 0;
    crc = 32'hFFFF_FFFF;
    foreach (frame_bits[i]) begin
      if (run == 5 && frame_bits[i] == 1'b0) begin
        run = 0;
        continue;
      end
      run = frame_bits[i] ? run + 1 : 0;
      crc = crc_bit(crc, frame_bits[i]);
      data_bits.push_back(frame_bits[i]);
    end
    match = (crc == 32'hDEBB_20E3) && (data_bits.size() % 8 == 0) && (data_bits.size() >= 64)
            && (expected_head[c] != expected_tail[c]);
    if (match) begin
      int last;

      // frames sent before a close may have been flushed, so look past them for this one
      last = ((lossy_until[c] > expected_head[c]) ? lossy_until[c] : expected_head[c]) + 1;
      if (last > expected_tail[c]) last = expected_tail[c];
      match = 1'b0;
      for (int j = expected_head[c]; !match && j < last; j++) begin
        want = expected[c][j % LIST];
        match = (data_bits.size() / 8 - 4 == frame_length[want]);
        for (int i = 0; match && i < frame_length[want]; i++) begin
          byte unsigned value;
          for (int k = 0; k < 8; k++) value[k] = data_bits[8 * i + k];
          match = (value == pool[frame_offset[want] + i]);
        end
        if (match) begin
          lost[c] += j - expected_head[c];
          expected_head[c] = j;
        end
      end
      expected_head[c]++;
    end
    if (!match) begin
      bad[c]++;
      return;
    end
    if (measuring[c]) begin
      measured_frames[c]++;
      frame_bits_seen[c] += frame_bits.size() + 8;
    end
    good[c]++;
    if (good[c] == measure_from[c]) begin
      measuring[c] = 1'b1;
      window_start[c] = cycle;
    end
    if (good[c] == measure_to[c] && measuring[c]) begin
      measuring[c] = 1'b0;
      window_end[c] = cycle;
    end
  endtask

  // An aborted frame must be the next one expected, with its bits so far and no others. It is
  // taken off the list, so that the frames after it are judged on their own.
  task automatic check_cut(input int c, input bit cut_bits[$]);
    bit          data_bits[$];
    bit          sent_bits[$];
    logic [31:0] crc;
    int          run;
    int          want;
    bit          match;
    run = 0;
    foreach (cut_bits[i]) begin
      if (run == 5 && cut_bits[i] == 1'b0) begin
        run = 0;
        continue;
      end
      run = cut_bits[i] ? run + 1 : 0;
      data_bits.push_back(cut_bits[i]);
    end
    cut_frames[c]++;
    if (expected_head[c] == expected_tail[c]) begin
      bad[c]++;
      return;
    end
    want = expected[c][expected_head[c] % LIST];
    expected_head[c]++;

    // the frame's data and FCS in line order
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < frame_length[want]; i++) begin
      byte unsigned value;
      value = pool[frame_offset[want] + i];
      for (int k = 0; k < 8; k++) begin
        sent_bits.push_back(value[k]);
        crc = crc_bit(crc, value[k]);
      end
    end
    for (int k = 0; k < 32; k++) sent_bits.push_back(~crc[k]);
    match = data_bits.size() <= sent_bits.size();
    for (int i = 0; match && i < data_bits.size(); i++) match = (data_bits[i] == sent_bits[i]);
    if (!match) bad[c]++;
  endtask

  function automatic logic [15:0] descramble(input logic [15:0] word);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[15 - i] = word[15 - i] ^ descrambler[6];
      descrambler = {descrambler[5:0], descrambler[6] ^ descrambler[5]};
    end
    return result;
  endfunction

  task automatic line_word(input logic [15:0] scrambled);
    logic [15:0] word;
    if (row == 0 && column == 0) begin
      if (frames_seen > 0 && frame_cal.size() > 0) begin
        line_cal = frame_cal[0];
        frame_cal.delete(0);
      end
      payload_index = 0;
      frames_seen++;
    end
    if (row == 0 && column == 72) descrambler = 7'h7F;
    word = (row == 0 && column < 72) ? scrambled : descramble(scrambled);
    if (column < 72) begin
      if ((column == 0 || column == 24 || column == 48) && (row == 2 || row == 5 || row == 6 || row == 7)) begin
        for (int k = 0; k < 8; k++) channel_bit(row == 2 ? 0 : 1, word[15 - k]);
      end
    end else begin
      int entry;
      entry = int'(line_cal[3 * (payload_index % 64) +: 3]);
      if (entry >= 2 && entry < CHANNELS) begin
        if (measuring[entry]) slots[entry]++;
        for (int k = 0; k < 16; k++) channel_bit(entry, word[15 - k]);
      end
      payload_index++;
    end
    column++;
    if (column == ROW_WORDS) begin
      column = 0;
      row = (row == ROWS - 1) ? 0 : row + 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && tx_valid && tx_ready) line_word(tx_data);
  end

  // Composer probes: an idle pair is a flag pair composed while no beat waits, outside a frame
  for (genvar c = 2; c < CHANNELS; c++) begin : g_probe
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_hdlc_tx[c].u_hdlc_tx.advance && g_hdlc_tx[c].u_hdlc_tx.state == 3'd0
            && !g_hdlc_tx[c].u_hdlc_tx.discard && !beat_valid[c]) begin
          idle_pairs_all[c]++;
          if (measuring[c]) begin
            idle_pairs[c]++;
            if (traces < trace_limit) begin
              traces++;
              trace("idle pair", c);
            end
          end
        end
        if (frame_aborted[c]) begin
          underruns[c]++;
          if (traces < trace_limit) begin
            traces++;
            trace("underrun", c);
          end
        end
        if (frame_sent[c]) sent_pulses[c]++;
        if (tx_frame_flushed[c]) flushed_pulses[c]++;
      end
    end
  end

  // A channel without calendar entries must not be read
  int          reads_without_entries [CHANNELS];
  logic [CHANNELS-1:0] has_entries = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_tx_buffer.do_read && u_tx_buffer.chosen >= 3'd2 && !has_entries[u_tx_buffer.chosen]) begin
        reads_without_entries[u_tx_buffer.chosen]++;
      end
      for (int c = 2; c < CHANNELS; c++) begin
        has_entries[c] = 1'b0;
        for (int k = 0; k < 64; k++) begin
          if (tx_cal_active[3 * k +: 3] == 3'(c)) has_entries[c] = 1'b1;
        end
      end
    end
  end

  // Every accepted cell must find the pool with a free cell, counted over the rings' slots
  int pool_overruns = 0;

  always @(posedge clk) begin
    if (rst_n && u_tx_buffer.port_first_beat && u_tx_buffer.beat_accept) begin
      int occupied;
      occupied = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < TX_CREDIT_LIMIT; s++) occupied += int'(u_tx_buffer.slot_occupied[c][s]);
      end
      if (occupied >= TX_POOL_CELLS) begin
        pool_overruns++;
        $display("  cycle %0d: a cell of channel %0d arrives with %0d of %0d pool cells in use", cycle,
                 u_tx_buffer.port_channel, occupied, TX_POOL_CELLS);
      end
    end
  end

  // The switch's credits, the credited cells on their way and the grants on their way add up to
  // the credits that the partition counts as granted. A channel whose credits were dropped or taken
  // back on either side is skipped for 40 cycles, until the cells that the switch started before are in.
  int         started_channel [$];
  bit         started_credited [$];
  int         credit_settle [CHANNELS];
  int         credit_slips = 0;
  int         uncredited_starts [CHANNELS];
  logic [6:0] open_seen = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int on_way;
        on_way = int'(txq_release && txq_release_channel == 3'(c))
               + int'(u_egress.release_pulse && u_egress.release_channel == 3'(c));
        foreach (started_channel[i]) on_way += int'(started_channel[i] == c && started_credited[i]);
        if ((open_seen[c] && !txq_open[c]) || u_tx_buffer.closing[c] || u_egress.closing[c]
            || (c >= 2 && !txq_release && txq_release_channel == 3'(c))) begin
          credit_settle[c] = 40;
        end else if (credit_settle[c] > 0) begin
          credit_settle[c]--;
        end else if (int'(u_tx_buffer.outstanding[c]) != int'(u_egress.credit[c]) + on_way) begin
          if (credit_slips < 4) begin
            $display("  cycle %0d: channel %0d has %0d credits granted, the switch holds %0d and %0d are on their way",
                     cycle, c, u_tx_buffer.outstanding[c], u_egress.credit[c], on_way);
          end
          credit_slips++;
        end
      end
      open_seen = txq_open;

      // follow each started cell to its first beat at the partition's port
      if (u_tx_buffer.port_first_beat && started_channel.size() > 0) begin
        void'(started_channel.pop_front());
        void'(started_credited.pop_front());
      end
      if (u_egress.start) begin
        started_channel.push_back(int'(u_egress.send_channel));
        started_credited.push_back(u_egress.credit[u_egress.send_channel] != 4'd0);
        if (u_egress.credit[u_egress.send_channel] == 4'd0) uncredited_starts[u_egress.send_channel]++;
      end
    end
  end

  // Print the ring of a channel at an idle pair or an underrun
  task automatic trace(input string what, input int c);
    string text;
    text = "";
    for (int s = 0; s < TX_CREDIT_LIMIT; s++) begin
      text = {text, $sformatf(" [%0d:%s%s w%0d]", s,
                              u_tx_buffer.slot_occupied[c][s] ? "o" : "-",
                              u_tx_buffer.slot_complete[c][s] ? "c" : "-",
                              u_tx_buffer.slot_written[c][s])};
    end
    $display("    cycle %0d, %s on channel %0d: ring%s read slot %0d beat %0d, prefetch %0d, reserved %0d, active %0d",
             cycle, what, c, text, u_tx_buffer.read_slot[c], u_tx_buffer.read_beat[c],
             u_tx_buffer.prefetch_count[c], u_tx_buffer.reserved[c], u_tx_buffer.frame_active[c]);
    $display("      switch: credit %0d, partition holds %0d of which %0d granted, last release at %0d, last cell start at %0d, write queue %0d",
             u_egress.credit[c], u_tx_buffer.held[c], u_tx_buffer.outstanding[c], last_release[c], last_cell[c],
             u_tx_buffer.write_count);
  endtask

  task automatic queue_frame(input int c, input int length, input bit random_data);
    int id;
    id = frame_length.size();
    queued[c][queued_tail[c] % LIST] = id;
    queued_tail[c]++;
    frame_offset.push_back(pool.size());
    frame_length.push_back(length);
    for (int i = 0; i < length; i++) pool.push_back(random_data ? 8'($urandom) : 8'hFF);
  endtask

  // Give a payload channel a share of the calendar spread over it, and the rest to another
  task automatic set_calendar(input int first, input int entries, input int second);
    for (int k = 0; k < 64; k++) begin
      bit mine;
      mine = ((k + 1) * entries / 64) != (k * entries / 64);
      cal_pending[3 * k +: 3] = 3'(mine ? first : second);
    end
    commit = 1'b1;
    while (commit) @(posedge clk);
  endtask

  // Give each payload channel in turn a run of contiguous entries, and the rest to no channel
  task automatic set_blocks(input int sizes[$]);
    int k;
    k = 0;
    foreach (sizes[i]) begin
      for (int j = 0; j < sizes[i]; j++) begin
        cal_pending[3 * k +: 3] = 3'(2 + i);
        k++;
      end
    end
    for (; k < 64; k++) cal_pending[3 * k +: 3] = 3'd0;
    commit = 1'b1;
    while (commit) @(posedge clk);
  endtask

  // Read a list of block sizes, or draw one contiguous block for every payload channel
  function automatic void block_sizes(input string text, output int sizes[$]);
    int value;
    sizes.delete();
    if (text == "random") begin
      int cuts[$];
      for (int i = 0; i < PAYLOAD_CHANNELS - 1; i++) begin
        int cut;
        do cut = $urandom_range(63, 1); while (cut inside {cuts});
        cuts.push_back(cut);
      end
      cuts.sort();
      cuts.push_front(0);
      cuts.push_back(64);
      for (int i = 0; i < PAYLOAD_CHANNELS; i++) sizes.push_back(cuts[i + 1] - cuts[i]);
      return;
    end
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        sizes.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + int'(text[i] - "0");
      end
    end
  endfunction

  // Spread a share over channel 2 and deal the rest to the other payload channels in turn
  task automatic set_shared(input int entries);
    int other;
    other = 0;
    for (int k = 0; k < 64; k++) begin
      bit mine;
      mine = ((k + 1) * entries / 64) != (k * entries / 64);
      cal_pending[3 * k +: 3] = 3'(mine ? 2 : 3 + other);
      if (!mine) other = (other + 1) % (PAYLOAD_CHANNELS - 1);
    end
    commit = 1'b1;
  endtask

  // Queue frames on a channel and open its window over all but the first and last few
  task automatic measure(input int c, input int count, input int length, input bit random_data);
    measure_from[c] = good[c] + WARM_FRAMES;
    measure_to[c]   = good[c] + count - WARM_FRAMES;
    measured[c]     = 1'b1;
    for (int i = 0; i < count; i++) queue_frame(c, length, random_data);
  endtask

  // Keep every payload channel but 2 fed, and channel 2 too while asked, for one cycle
  task automatic feed_channels(input bit feed_two, input int length, input bit random_data);
    for (int c = (feed_two ? 2 : 3); c < CHANNELS; c++) begin
      if (queued_tail[c] - queued_head[c] < 4) queue_frame(c, length, random_data);
    end
    @(posedge clk);
  endtask

  task automatic wait_windows(input longint cycles);
    longint limit;
    limit = cycle + cycles;
    while (cycle < limit) begin
      bit open_window;
      repeat (1000) @(posedge clk);
      open_window = 1'b0;
      for (int c = 2; c < CHANNELS; c++) begin
        if (measured[c] && window_end[c] == 0) open_window = 1'b1;
      end
      if (!open_window) break;
    end
  endtask

  int stuck = 0;

  task automatic wait_drained(input int c);
    longint limit;
    limit = cycle + 400000;
    while ((queued_head[c] != queued_tail[c] || cell_tail[c] != cell_head[c] || expected_head[c] != expected_tail[c])
           && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      $display("  channel %0d: frames still queued after 400000 cycles (%0d queued, %0d in flight)", c,
               queued_tail[c] - queued_head[c], expected_tail[c] - expected_head[c]);
      stuck++;
    end
    repeat (300) @(posedge clk);
  endtask

  // A channel at rest holds no cell, and the switch holds exactly the credits that the partition granted
  function automatic bit credits_home(input int c);
    return u_egress.credit[c] == u_tx_buffer.outstanding[c] && u_tx_buffer.held[c] == u_tx_buffer.outstanding[c];
  endfunction

  initial begin
    int     seed;
    int     frames;
    int     bytes;
    int     split;
    int     pre;
    string  calendar;
    string  data;
    bit     random_data;
    bit     dcc_load;
    bit     dropped;
    bit     second_in_flight;
    int     failed;
    int     credit_misses;
    real    worst;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("calendar=%s", calendar)) calendar = "single";
    if (!$value$plusargs("data=%s", data)) data = "ones";
    if (!$value$plusargs("frames=%d", frames)) frames = 200;
    if (!$value$plusargs("bytes=%d", bytes)) bytes = 64;
    if (!$value$plusargs("split=%d", split)) split = 32;
    if (!$value$plusargs("pre=%d", pre)) pre = 20;
    if (!$value$plusargs("trace=%d", trace_limit)) trace_limit = 6;
    if (!$value$plusargs("queue=%d", queue_cells)) queue_cells = 12;
    dcc_load = !$test$plusargs("no_dcc") && calendar != "dcc";
    random_data = (data == "random");
    void'($urandom(seed));
    $display("tx_rate_tb: PAYLOAD_CHANNELS %0d, TX_RING_CELLS %0d, TX_SPARE_CELLS %0d, calendar %s, %s data, %0d-byte frames, seed %0d",
             PAYLOAD_CHANNELS, TX_RING_CELLS, TX_SPARE_CELLS, calendar, data, bytes, seed);
    failed = 0;
    credit_misses = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      last_eight[c]   = 8'h00;
      measure_from[c] = -1;
      measure_to[c]   = -1;
      measured[c]     = 1'b0;
    end
    dropped = 1'b0;
    second_in_flight = 1'b0;
    if (PAYLOAD_CHANNELS < 2 && calendar != "single" && calendar != "equal" && calendar != "dcc"
        && calendar != "block") begin
      $display("  calendar %s needs two payload channels", calendar);
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if (dcc_load) begin
      for (int i = 0; i < 8; i++) begin
        queue_frame(0, bytes, random_data);
        queue_frame(1, bytes, random_data);
      end
    end

    if (calendar == "single" || calendar == "equal") begin
      // back-to-back frames on every payload channel of the calendar
      for (int k = 0; k < 64; k++) begin
        cal_pending[3 * k +: 3] = 3'((calendar == "single") ? 2 : 2 + (k % PAYLOAD_CHANNELS));
      end
      commit = 1'b1;
      while (commit) @(posedge clk);
      repeat (8) @(posedge clk);
      for (int c = 2; c < CHANNELS; c++) begin
        if (calendar == "single" && c != 2) continue;
        measure(c, frames, bytes, random_data);
      end
      wait_windows(longint'(frames) * 48 * ((calendar == "single") ? 1 : PAYLOAD_CHANNELS) + 4 * FRAME_WORDS);
    end else if (calendar == "split") begin
      // two channels share the calendar
      set_calendar(2, split, 3);
      repeat (8) @(posedge clk);
      measure(2, frames, bytes, random_data);
      measure(3, frames, bytes, random_data);
      wait_windows(longint'(frames) * 200 + 4 * FRAME_WORDS);
    end else if (calendar == "move") begin
      // an idle channel that owned the calendar loses all of it, and then takes all of it back
      set_calendar(2, 64, 0);
      for (int i = 0; i < pre; i++) queue_frame(2, bytes, random_data);
      wait_drained(2);
      set_calendar(3, 64, 0);
      repeat (300) @(posedge clk);
      measure(3, frames, bytes, random_data);
      wait_windows(longint'(frames) * 100 + 4 * FRAME_WORDS);
      if (!credits_home(2)) begin
        $display("  channel 2: switch credit %0d, partition holds %0d of which %0d granted after losing the calendar",
                 u_egress.credit[2], u_tx_buffer.held[2], u_tx_buffer.outstanding[2]);
        credit_misses++;
      end
      wait_drained(3);
      set_calendar(2, 64, 0);
      repeat (300) @(posedge clk);
      measure(2, frames, bytes, random_data);
      wait_windows(longint'(frames) * 100 + 4 * FRAME_WORDS);
    end else if (calendar == "regain") begin
      // an idle owner drops to a minority, sends one frame there, and owns the calendar again
      set_calendar(2, 64, 0);
      repeat (200) @(posedge clk);
      set_calendar(2, 24, 0);
      queue_frame(2, 64, random_data);
      wait_drained(2);
      set_calendar(2, 64, 0);
      repeat (300) @(posedge clk);
      measure(2, frames, bytes, random_data);
      wait_windows(longint'(frames) * 100 + 4 * FRAME_WORDS);
    end else if (calendar == "block") begin
      // every payload channel owns one run of contiguous entries
      int     sizes[$];
      string  text;
      longint longest;
      if (!$value$plusargs("blocks=%s", text)) text = "random";
      block_sizes(text, sizes);
      text = "";
      foreach (sizes[i]) text = {text, $sformatf(" %0d", sizes[i])};
      $display("  blocks of channels 2 on:%s", text);
      if (sizes.size() > PAYLOAD_CHANNELS || sizes.sum() > 64) begin
        $display("  %0d blocks of %0d entries do not fit %0d payload channels", sizes.size(), sizes.sum(), PAYLOAD_CHANNELS);
        failed++;
      end else begin
        set_blocks(sizes);
        repeat (8) @(posedge clk);
        longest = 0;
        foreach (sizes[i]) begin
          int     count;
          longint span;
          if (sizes[i] == 0) continue;
          count = frames * sizes[i] / 64;
          if (count < 24) count = 24;
          measure(2 + i, count, bytes, random_data);
          span = longint'(count) * (bytes + 12) * 32 / sizes[i];
          if (span > longest) longest = span;
        end
        wait_windows(2 * longest + 4 * FRAME_WORDS);
      end
    end else if (calendar == "list") begin
      // one channel digit a calendar entry, and frames on each channel in proportion to its entries
      string  text;
      int     entries [CHANNELS];
      longint longest;
      if (!$value$plusargs("entries=%s", text)) text = "";
      $display("  calendar %s", text);
      for (int c = 0; c < CHANNELS; c++) entries[c] = 0;
      if (text.len() != 64) begin
        $display("  a list calendar needs 64 entries, not %0d", text.len());
        failed++;
      end else begin
        for (int k = 0; k < 64; k++) begin
          int c;
          c = int'(text[k] - "0");
          cal_pending[3 * k +: 3] = 3'(c);
          if (c >= 2 && c < CHANNELS) entries[c]++;
        end
        commit = 1'b1;
        while (commit) @(posedge clk);
        repeat (8) @(posedge clk);
        longest = 0;
        for (int c = 2; c < CHANNELS; c++) begin
          int     count;
          longint span;
          if (entries[c] == 0) continue;
          count = frames * entries[c] / 64;
          if (count < 24) count = 24;
          measure(c, count, bytes, random_data);
          span = longint'(count) * (bytes + 12) * 32 / entries[c];
          if (span > longest) longest = span;
        end
        wait_windows(2 * longest + 4 * FRAME_WORDS);
      end
    end else if (calendar == "drop") begin
      // channel 2 loses its last entry while the second cell of a frame is in flight
      longint swap_at;
      int     lead;
      if (!$value$plusargs("lead=%d", lead)) lead = 150;
      set_shared(16);
      while (commit) @(posedge clk);
      swap_at = cycle + FRAME_WORDS;
      set_shared(0);
      while (cycle < swap_at - 6000) @(posedge clk);
      for (int c = 3; c < CHANNELS; c++) measure(c, frames, bytes, random_data);
      while (cycle < swap_at - lead) @(posedge clk);
      queue_frame(2, 128, random_data);
      while (commit) @(posedge clk);
      dropped = 1'b1;
      for (int s = 0; s < TX_CREDIT_LIMIT; s++) begin
        if (u_tx_buffer.slot_occupied[2][s] && !u_tx_buffer.slot_first[2][s]) second_in_flight = 1'b1;
      end
      if (u_egress.in_frame[2] || (port_in_frame[2] && in_cell && txq_channel == 3'd2)) second_in_flight = 1'b1;
      $display("  channel 2 lost its entries at cycle %0d, second cell in flight: %0d", cycle, second_in_flight);
      wait_windows(longint'(frames) * 200 + 4 * FRAME_WORDS);
    end else if (calendar == "reopen") begin
      // Channel 2 loses its 3 entries while the second cell of its next frame waits at the switch
      // for a credit, and gets them back one frame later. The other channels carry frames
      // throughout, and channel 2 is measured after it reopens.
      logic [191:0] shared;
      longint       give_up;
      int           closes;
      set_shared(3);
      while (commit) @(posedge clk);
      shared = cal_pending;
      for (int c = 3; c < CHANNELS; c++) begin
        measure_from[c] = good[c] + WARM_FRAMES;
        measure_to[c]   = -1;
        measured[c]     = 1'b1;
      end
      while (good[2] < 2) feed_channels(1'b1, bytes, random_data);
      for (int k = 0; k < 64; k++) begin
        if (cal_pending[3 * k +: 3] == 3'd2) cal_pending[3 * k +: 3] = 3'd0;
      end
      commit_gated = 1'b1;
      commit = 1'b1;
      give_up = cycle + 40 * FRAME_WORDS;
      while (commit && cycle < give_up) feed_channels(1'b1, bytes, random_data);
      commit_gated = 1'b0;
      if (commit) begin
        $display("  channel 2's second cell never waited for a credit at a frame start");
        commit = 1'b0;
        failed++;
      end else begin
        closes = uncredited_starts[2];
        $display("  channel 2 lost its entries at cycle %0d", cycle);
        repeat (FRAME_WORDS / 2) feed_channels(1'b0, bytes, random_data);
        $display("  the switch sent %0d cells of channel 2 without a credit after the close", uncredited_starts[2] - closes);
        lossy_until[2] = expected_tail[2];
        cal_pending = shared;
        commit = 1'b1;
        while (commit) feed_channels(1'b0, bytes, random_data);
        $display("  channel 2 got its entries back at cycle %0d", cycle);
        measure(2, 24, bytes, random_data);
        while (window_end[2] == 0 && cycle < give_up + 8 * FRAME_WORDS) feed_channels(1'b0, bytes, random_data);
      end
      for (int c = 3; c < CHANNELS; c++) measure_to[c] = good[c] + WARM_FRAMES;
      wait_windows(4 * FRAME_WORDS);
    end else if (calendar == "shrink") begin
      // At consecutive frame starts each payload channel in turn takes every entry but one for each
      // channel before it. Only the last one carries frames, and it must get its full share while
      // the channels before it keep one entry each and no frames.
      int last;
      int share;
      last = CHANNELS - 1;
      for (int i = 0; i < PAYLOAD_CHANNELS; i++) begin
        for (int k = 0; k < 64; k++) cal_pending[3 * k +: 3] = 3'((k < i) ? 2 + k : 2 + i);
        commit = 1'b1;
        while (commit) @(posedge clk);
      end
      repeat (200) @(posedge clk);
      share = share_cells(active_entries(last));
      $display("  channel %0d owns %0d entries and holds %0d of its %0d cells 200 cycles later, the pool %0d of %0d",
               last, active_entries(last), u_tx_buffer.held[last], share, u_tx_buffer.pool_used, TX_POOL_CELLS);
      if (int'(u_tx_buffer.held[last]) < share) failed++;
      measure(last, frames, bytes, random_data);
      wait_windows(longint'(frames) * 100 + 4 * FRAME_WORDS);
    end else if (calendar == "dcc") begin
      // data communications cells go between the two cells of payload frames
      for (int k = 0; k < 64; k++) cal_pending[3 * k +: 3] = 3'd2;
      commit = 1'b1;
      while (commit) @(posedge clk);
      repeat (8) @(posedge clk);
      measure(2, frames, bytes, random_data);
      for (int i = 0; i < TX_RING_CELLS; i++) begin
        repeat (1500) @(posedge clk);
        queue_frame(0, 64, random_data);
        queue_frame(1, 64, random_data);
      end
      wait_windows(longint'(frames) * 48 + 4 * FRAME_WORDS);
    end else begin
      $display("  unknown calendar %s", calendar);
      failed++;
    end

    // every payload channel holds its own credits once it is drained
    for (int c = 2; c < CHANNELS; c++) begin
      if (measured[c]) wait_drained(c);
    end
    for (int c = 2; c < CHANNELS; c++) begin
      if (!credits_home(c)) begin
        $display("  channel %0d: switch credit %0d, partition holds %0d of which %0d granted at the end", c,
                 u_egress.credit[c], u_tx_buffer.held[c], u_tx_buffer.outstanding[c]);
        credit_misses++;
      end
    end
    if (int'(u_tx_buffer.pool_used) > TX_POOL_CELLS || pool_overruns != 0) begin
      $display("  the partition counts %0d cells held in a pool of %0d, %0d cells arrived at a full pool",
               u_tx_buffer.pool_used, TX_POOL_CELLS, pool_overruns);
      credit_misses++;
    end
    if (credit_slips != 0 || floor_misses != 0) begin
      $display("  %0d cycles in which the switch's credits and the partition's grants disagreed, %0d channels short of their 2 cells after a commit",
               credit_slips, floor_misses);
      credit_misses += credit_slips + floor_misses;
    end
    $display("  credits: %0d misses", credit_misses);
    failed += credit_misses + stuck;

    // every switch cell is free or queued once the egress is at rest
    begin
      int quiet;
      int limit;
      int queued_cells;
      quiet = 0;
      limit = 20000;
      while (quiet < 4 && limit > 0) begin
        @(posedge clk);
        limit--;
        quiet = (u_egress.hold_valid || u_egress.pop_busy || u_egress.second_valid || free_valid
                 || pop_stage.size() != 0) ? 0 : quiet + 1;
      end
      queued_cells = 0;
      for (int c = 0; c < CHANNELS; c++) queued_cells += cell_tail[c] - cell_head[c];
      $display("  switch cells: %0d free, %0d returning, %0d queued, %0d frames discarded at a closed channel",
               free_cells.size(), freed_cells.size(), queued_cells, cells_dropped);
      if (free_cells.size() + freed_cells.size() + queued_cells != 128) begin
        $display("  %0d switch cells are lost", 128 - free_cells.size() - freed_cells.size() - queued_cells);
        failed++;
      end
    end

    // TX_FRAMES counts exactly the whole frames that a drained channel put on the line
    for (int c = 2; c < CHANNELS; c++) begin
      if (measured[c] && sent_pulses[c] != good[c]) begin
        $display("  channel %0d: %0d sent pulses for %0d good frames", c, sent_pulses[c], good[c]);
        failed++;
      end
    end

    // report each measured channel
    worst = 2.0;
    for (int c = 2; c < CHANNELS; c++) begin
      real    idle_words;
      real    per_slot;
      longint accounted;
      if (!measured[c]) continue;
      if (window_end[c] == 0 || slots[c] == 0) begin
        $display("  channel %0d: window not closed after %0d cycles (%0d good frames, %0d aborts, %0d bad)",
                 c, cycle, good[c], aborts[c], bad[c]);
        failed++;
        worst = 0.0;
        continue;
      end
      idle_words = real'(8 * empty_flags[c]) / 16.0;
      per_slot   = (real'(slots[c]) - idle_words) / real'(slots[c]);
      accounted  = frame_bits_seen[c] + 8 * empty_flags[c];
      $display("  channel %0d: %0d frames in %0d cycles, %0d slots, %0d idle flags (%0d composer idle pairs), %0d underruns, %0d aborts (%0d cut frames)",
               c, measured_frames[c], window_end[c] - window_start[c], slots[c],
               empty_flags[c], idle_pairs[c], underruns[c], aborts[c], cut_frames[c]);
      $display("  channel %0d: %0.4f data words per payload slot, %0.4f line words per cycle, bits accounted %0d of %0d",
               c, per_slot, real'(slots[c]) / real'(window_end[c] - window_start[c]), accounted, 16 * slots[c]);
      if (per_slot < worst) worst = per_slot;
      if (underruns[c] != 0 || bad[c] != 0) failed++;
      if (aborts[c] > ((calendar == "reopen" && c == 2) ? 1 : 0)) failed++;
      // the switch holds back the second cells of some frames in the DCC run
      if (idle_pairs[c] != 0 && calendar != "dcc") failed++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int flushed_expected;
      int aborts_allowed;
      // An underrun is flushed once, and the line carries one abort for it. A close flushes every
      // frame that the partition holds, and the one whose bits were on the line is cut by an abort.
      flushed_expected = ((dropped && c == 2) ? 1 : 0) + int'(underruns[c]);
      aborts_allowed   = 0;
      if (calendar == "reopen" && c == 2) begin
        lost[c]          += (lossy_until[c] > expected_head[c]) ? lossy_until[c] - expected_head[c] : 0;
        flushed_expected = lost[c] + cut_frames[c];
        aborts_allowed   = 1;
        $display("  channel 2: %0d frames flushed without a bit on the line, %0d cut, %0d flushed pulses, %0d sent pulses",
                 lost[c], cut_frames[c], flushed_pulses[c], sent_pulses[c]);
      end
      if (flushed_pulses[c] != flushed_expected || bad[c] != 0 || aborts[c] > aborts_allowed || underruns[c] != 0) begin
        $display("  channel %0d: %0d flushed pulses (%0d expected), %0d bad frames, %0d aborts, %0d underruns", c,
                 flushed_pulses[c], flushed_expected, bad[c], aborts[c], underruns[c]);
        failed++;
      end
      if (cut_frames[c] != underruns[c] + ((aborts_allowed != 0) ? aborts[c] : 0)) begin
        $display("  channel %0d: %0d frames cut by an abort on the line, %0d underruns", c, cut_frames[c], underruns[c]);
        failed++;
      end
      if (reads_without_entries[c] != 0) begin
        $display("  channel %0d: %0d reads without calendar entries", c, reads_without_entries[c]);
        failed++;
      end
    end
    if (calendar == "drop" && !second_in_flight) begin
      $display("  channel 2 had no second cell in flight when it lost its entries");
      failed++;
    end
    if (calendar == "dcc") begin
      $display("  %0d payload frames had a DCC cell between their two cells", split_frames);
      if (split_frames == 0) failed++;
    end
    if (broken_cells != 0) begin
      $display("  transmit cell port: %0d cells with a gap between their beats", broken_cells);
      failed++;
    end

    // every run must hold line rate but the DCC load, which runs no payload channel
    if (worst < 1.0 && calendar != "dcc") begin
      $display("  worst channel %0.4f data words per payload slot, 1.0000 required", worst);
      failed++;
    end
    $display("FIGURE data_words_per_slot %0.4f", worst);
    $display("%0d passed, %0d failed", (failed == 0) ? 1 : 0, failed);
    $finish;
  end

endmodule
