// Transmit path testbench

module tx_path_tb;
  import osc_pkg::*;

  localparam int ROW = ROW_WORDS;
  localparam int FIRST_PAYLOAD = 2;
  localparam int LAST_PAYLOAD = CHANNELS - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // switch side
  logic        txq_valid = 1'b0;
  logic [31:0] txq_data = 32'd0;
  logic [2:0]  txq_channel = 3'd0;
  logic        txq_first = 1'b0;
  logic        txq_final = 1'b0;
  logic [6:0]  txq_bytes = 7'd0;
  logic        txq_last = 1'b0;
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
  logic [47:0] rx_mark_time;
  logic [47:0] tx_mark_time;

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
      .clk        (clk),
      .rst_n      (rst_n),
      .flush      (channel_flush[c]),
      .beat_valid (beat_valid[c]),
      .beat_data  (beat_data[c]),
      .beat_bytes (beat_bytes[c]),
      .beat_last  (beat_last[c]),
      .beat_take  (beat_take[c]),
      .slot_take  (slot_take[c]),
      .slot_data  (slot_data[c]),
      .frame_sent    (frame_sent[c]),
      .frame_aborted (frame_aborted[c]),
      .frame_closing (frame_closing[c]),
      .frames_unsent (frames_unsent[c])
    );
  end

  tx_framer u_tx_framer (.*);

  span_timer u_span_timer (
    .clk          (clk),
    .rst_n        (rst_n),
    .a2_stamp     (1'b0),
    .rx_mark      (1'b0),
    .tx_stamp     (tx_stamp),
    .rx_mark_time (rx_mark_time),
    .tx_mark_time (tx_mark_time)
  );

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

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s", name);
    end
  endtask

  // Switch model: frames per channel, one credit per ring cell, whole cells on consecutive cycles
  // frames are kept by number
  byte unsigned pool [$];
  int          frame_offset [$];
  int          frame_length [$];
  localparam int LIST = 4096;
  int          queued [CHANNELS][LIST];
  int          queued_head [CHANNELS];
  int          queued_tail [CHANNELS];
  int          expected [CHANNELS][LIST];
  int          expected_head [CHANNELS];
  int          expected_tail [CHANNELS];
  int          credits [CHANNELS];
  int          borrowed [CHANNELS];
  int          spare = TX_SPARE_CELLS;
  int          cell_gap = 0;
  int          ready_percent = 100;
  int          frames_sent_pulses [CHANNELS];
  int          flushed_pulses [CHANNELS];
  int          releases_seen;
  logic [191:0] cal_pending = '0;
  bit          commit = 1'b0;
  logic [191:0] frame_cal [$];

  int          current [CHANNELS];
  int          next_cell [CHANNELS];

  // Cell sender, one beat per cycle
  int          send_turn = 0;
  int          send_gap = 0;
  int          send_channel = -1;
  int          send_beat = 0;
  int          send_bytes = 0;
  int          send_offset = 0;
  int          stall_second = 0;
  int          send_hold = 0;

  always @(negedge clk) begin
    txq_valid <= 1'b0;
    if (rst_n) begin
      if (send_channel < 0 && send_gap > 0) begin
        send_gap <= send_gap - 1;
      end else if (send_channel < 0) begin
        int found;
        found = -1;
        for (int i = 0; i < CHANNELS; i++) begin
          int c;
          c = (send_turn + i) % CHANNELS;
          if (found < 0 && (credits[c] > 0 || (c >= 2 && spare > 0 && borrowed[c] < TX_CREDIT_LIMIT - TX_RING_CELLS))) begin
            if (next_cell[c] == 0 && queued_tail[c] != queued_head[c] && !txq_open[c]) begin
              queued_head[c]++;
            end else if (next_cell[c] > 0 || queued_tail[c] != queued_head[c]) begin
              found = c;
            end
          end
        end
        if (found >= 0) begin
          int total;
          int offset;
          int bytes;
          send_turn = (found + 1) % CHANNELS;
          if (next_cell[found] == 0) begin
            current[found] = queued[found][queued_head[found] % LIST];
            queued_head[found]++;
            expected[found][expected_tail[found] % LIST] = current[found];
            expected_tail[found]++;
          end
          total  = frame_length[current[found]];
          offset = 64 * next_cell[found];
          bytes  = (total - offset > 64) ? 64 : total - offset;
          if (credits[found] > 0) begin
            credits[found]--;
          end else begin
            borrowed[found]++;
            spare--;
          end
          send_channel = found;
          send_beat    = 0;
          send_bytes   = bytes;
          send_offset  = offset;
        end
      end
      if (send_channel >= 0 && send_hold > 0) begin
        send_hold = send_hold - 1;
      end else if (send_channel >= 0) begin
        logic [31:0] word;
        int          c;
        int          b;
        c = send_channel;
        b = 4 * send_beat;
        word = 32'd0;
        for (int k = 0; k < 4; k++) begin
          if (b + k < send_bytes) word[31 - 8 * k -: 8] = pool[frame_offset[current[c]] + send_offset + b + k];
        end
        txq_valid   <= 1'b1;
        txq_data    <= word;
        txq_channel <= 3'(c);
        txq_first   <= (send_offset == 0);
        txq_final   <= (send_offset + send_bytes == frame_length[current[c]]);
        txq_bytes   <= 7'(send_bytes);
        txq_last    <= (b + 4 >= send_bytes);
        send_beat   = send_beat + 1;
        if (b + 4 >= send_bytes) begin
          next_cell[c] = (send_offset + send_bytes == frame_length[current[c]]) ? 0 : next_cell[c] + 1;
          send_channel = -1;
          send_gap     = cell_gap;
        end else if (send_beat == 1 && send_offset > 0) begin
          // hold a second cell after its first beat, against the rule, to starve the engine
          send_hold = stall_second;
        end
      end
    end
  end

  // Credits come back and calendars swap like the register block does
  always @(posedge clk) begin
    if (rst_n) begin
      if (txq_release && borrowed[txq_release_channel] > 0) begin
        borrowed[txq_release_channel]--;
        spare++;
        releases_seen++;
      end else if (txq_release) begin
        credits[txq_release_channel]++;
        releases_seen++;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (frame_sent[c]) frames_sent_pulses[c]++;
        if (tx_frame_flushed[c]) flushed_pulses[c]++;
      end
      if (tx_cal_swap) begin
        if (commit) begin
          tx_cal_active <= cal_pending;
          frame_cal.push_back(cal_pending);
          commit = 1'b0;
        end else begin
          frame_cal.push_back(tx_cal_active);
        end
      end
    end
  end

  // Line decoder
  int          row = 0;
  int          column = 0;
  int          frames_seen = 0;
  logic [6:0]  descrambler;
  logic [7:0]  b1_sum;
  logic [7:0]  b1_expect;
  logic [7:0]  b2_sum [48];
  logic [7:0]  b2_expect [48];
  int          b1_errors = 0;
  int          b2_errors = 0;
  int          overhead_errors = 0;
  int          payload_index = 0;
  logic [191:0] line_cal;
  bit          raw [CHANNELS][LIST];
  int          raw_count [CHANNELS];
  logic [7:0]  last_eight [CHANNELS];
  int          ones [CHANNELS];
  bit          aborted [CHANNELS];
  int          good [CHANNELS];
  int          aborts [CHANNELS];
  int          mismatches [CHANNELS];
  int          residue_errors [CHANNELS];
  int          unexpected [CHANNELS];
  int          idle_word_errors = 0;
  bit          mark_seen;
  longint      cycle = 0;
  longint      stamp_cycle = -1;
  bit          ignore_channel [CHANNELS];

  function automatic logic [31:0] crc_bit(input logic [31:0] crc, input bit b);
    return (crc >> 1) ^ ((crc[0] ^ b) ? 32'hEDB8_8320 : 32'd0);
  endfunction

  task automatic channel_bit(input int c, input bit b);
    last_eight[c] = {last_eight[c][6:0], b};
    raw[c][raw_count[c]] = b;
    if (raw_count[c] < LIST - 1) raw_count[c]++;
    if (b) begin
      ones[c]++;
      if (ones[c] == 7) aborted[c] = 1'b1;
    end else begin
      ones[c] = 0;
    end
    if (last_eight[c] == 8'h7E) begin
      bit frame_bits[$];
      for (int i = 0; i + 8 < raw_count[c]; i++) frame_bits.push_back(raw[c][i]);
      raw_count[c] = 0;
      if (aborted[c]) begin
        aborts[c]++;
      end else if (frame_bits.size() > 0 && !ignore_channel[c]) begin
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
    byte unsigned got[$];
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
    if (crc != 32'hDEBB_20E3 || data_bits.size() % 8 != 0 || data_bits.size() < 40) begin
      residue_errors[c]++;
      return;
    end
    for (int i = 0; i < data_bits.size() / 8 - 4; i++) begin
      byte unsigned value;
      for (int k = 0; k < 8; k++) value[k] = data_bits[8 * i + k];
      got.push_back(value);
    end
    if (expected_head[c] == expected_tail[c]) begin
      unexpected[c]++;
      return;
    end
    want = expected[c][expected_head[c] % LIST];
    expected_head[c]++;
    if (!same_frame(want, got)) begin
      if (mismatches[c] == 0) $display("    channel %0d: frame of %0d bytes, expected %0d", c, got.size(), frame_length[want]);
      mismatches[c]++;
    end else begin
      good[c]++;
    end
  endtask

  function automatic logic [15:0] scramble_word(input logic [15:0] word);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[15 - i] = word[15 - i] ^ descrambler[6];
      descrambler = {descrambler[5:0], descrambler[6] ^ descrambler[5]};
    end
    return result;
  endfunction

  function automatic logic [15:0] overhead_value(input int r, input int w);
    if (r == 0) begin
      if (w < 24) return 16'hF6F6;
      if (w < 48) return 16'h2828;
      if (w == 48) return 16'h01CC;
      return 16'hCCCC;
    end
    if (r == 3) begin
      if (w < 24) return 16'h6262;
      if (w < 48) return 16'h0A0A;
    end
    return 16'h0000;
  endfunction

  task automatic line_word(input logic [15:0] scrambled);
    logic [15:0] word;
    bit          scrambled_region;
    if (row == 0 && column == 0) begin
      if (frames_seen > 0) begin
        b1_expect = b1_sum;
        b2_expect = b2_sum;
        if (frame_cal.size() > 0) begin
          line_cal = frame_cal[0];
          frame_cal.delete(0);
        end
      end
      b1_sum = 8'd0;
      for (int i = 0; i < 48; i++) b2_sum[i] = 8'd0;
      payload_index = 0;
      frames_seen++;
    end
    if (row == 0 && column == 72) descrambler = 7'h7F;
    scrambled_region = !(row == 0 && column < 72);
    word = scrambled_region ? scramble_word(scrambled) : scrambled;
    b1_sum = b1_sum ^ scrambled[15:8] ^ scrambled[7:0];
    if (!(row < 3 && column < 72)) begin
      b2_sum[(2 * column) % 48]     = b2_sum[(2 * column) % 48] ^ word[15:8];
      b2_sum[(2 * column + 1) % 48] = b2_sum[(2 * column + 1) % 48] ^ word[7:0];
    end

    // overhead
    if (column < 72) begin
      bit dcc;
      dcc = (column == 0 || column == 24 || column == 48) && (row == 2 || row == 5 || row == 6 || row == 7);
      if (dcc) begin
        for (int k = 0; k < 8; k++) channel_bit(row == 2 ? 0 : 1, word[15 - k]);
        if (word[7:0] != 8'h00) overhead_errors++;
      end else if (row == 1 && column == 0) begin
        if (frames_seen > 1 && word[15:8] != b1_expect) b1_errors++;
        if (word[7:0] == 8'h01) mark_seen = 1'b1;
        else if (word[7:0] != 8'h00) overhead_errors++;
      end else if (row == 4 && column < 24) begin
        if (frames_seen > 1 && word != {b2_expect[2 * column], b2_expect[2 * column + 1]}) b2_errors++;
      end else if (word != overhead_value(row, column)) begin
        overhead_errors++;
      end
    end else begin
      int entry;
      entry = int'(line_cal[3 * (payload_index % 64) +: 3]);
      if (entry >= 2 && entry < CHANNELS) begin
        for (int k = 0; k < 16; k++) channel_bit(entry, word[15 - k]);
      end else if (word != 16'h7E7E) begin
        idle_word_errors++;
      end
      payload_index++;
    end

    column++;
    if (column == ROW) begin
      column = 0;
      row = (row == ROWS - 1) ? 0 : row + 1;
    end
  endtask

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      last_eight[c] = 8'h00;
      credits[c] = TX_RING_CELLS;
      borrowed[c] = 0;
    end
    forever begin
      @(negedge clk);
      tx_ready = $urandom_range(99) < ready_percent;
      #1;
      if (rst_n) begin
        if (tx_valid && tx_ready) begin
          if (row == 0 && column == 47 && u_tx_framer.out_stamp) stamp_cycle = cycle;
          line_word(tx_data);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  // Test helpers
  task automatic queue_frame(input int c, input int length, input int kind);
    int id;
    int offset;
    id = frame_length.size();
    offset = pool.size();
    queued[c][queued_tail[c] % LIST] = id;
    queued_tail[c]++;
    frame_offset.push_back(offset);
    frame_length.push_back(length);
    for (int i = 0; i < length; i++) pool.push_back((kind == 0) ? 8'hFF : 8'($urandom));
  endtask

  function automatic bit same_frame(input int id, input byte unsigned got[$]);
    if (got.size() != frame_length[id]) return 1'b0;
    foreach (got[i]) begin
      if (got[i] != pool[frame_offset[id] + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic set_calendar(input int owner [64]);
    for (int k = 0; k < 64; k++) cal_pending[3 * k +: 3] = 3'(owner[k]);
    commit = 1'b1;
    while (commit) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_results();
    for (int c = 0; c < CHANNELS; c++) begin
      good[c] = 0;
      aborts[c] = 0;
      mismatches[c] = 0;
      residue_errors[c] = 0;
      unexpected[c] = 0;
      frames_sent_pulses[c] = 0;
      flushed_pulses[c] = 0;
    end
    b1_errors = 0;
    b2_errors = 0;
    overhead_errors = 0;
    idle_word_errors = 0;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      repeat (100) @(posedge clk);
      waited += 100;
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (queued_tail[c] != queued_head[c] || expected_tail[c] != expected_head[c] || next_cell[c] != 0) busy = 1'b1;
      end
    end while (busy && waited < limit);
    repeat (400) @(posedge clk);
  endtask

  task automatic report(input string label, input int frames);
    int total_good;
    int total_bad;
    int total_sent;
    int credit_sum;
    total_good = 0;
    total_bad = 0;
    total_sent = 0;
    credit_sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total_good += good[c];
      total_bad += aborts[c] + mismatches[c] + residue_errors[c] + unexpected[c];
      total_sent += frames_sent_pulses[c];
      credit_sum += credits[c];
    end
    $display("  %s: %0d frames decoded, %0d frame_sent pulses, %0d line frames", label, total_good, total_sent, frames_seen);
    if (total_bad != 0 || overhead_errors != 0 || idle_word_errors != 0) begin
      $display("    errors: overhead %0d, idle words %0d", overhead_errors, idle_word_errors);
      for (int c = 0; c < CHANNELS; c++) begin
        $display("    channel %0d: good %0d, aborts %0d, mismatches %0d, FCS %0d, unexpected %0d, left %0d",
                 c, good[c], aborts[c], mismatches[c], residue_errors[c], unexpected[c], expected_tail[c] - expected_head[c]);
      end
    end
    check({label, ": every frame decoded in order"}, total_good == frames);
    check({label, ": no abort, FCS or data error"}, total_bad == 0);
    check({label, ": frame_sent pulses"}, total_sent == frames);
    check({label, ": every credit returned"}, credit_sum == CHANNELS * TX_RING_CELLS && spare == TX_SPARE_CELLS);
    check({label, ": overhead bytes and idle words"}, overhead_errors == 0 && idle_word_errors == 0);
    check({label, ": B1 and B2"}, b1_errors == 0 && b2_errors == 0);
  endtask

  initial begin
    int seed;
    int owner [64];
    int count;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tx_path_tb: seed %0d", seed);
    line_cal = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // one payload channel owns the calendar, peak frames
    $display("one channel on every payload word, all-ones 64-byte frames, cells back to back");
    foreach (owner[k]) owner[k] = 2;
    set_calendar(owner);
    clear_results();
    for (int i = 0; i < 60; i++) queue_frame(2, 64, 0);
    queue_frame(0, 4, 1);
    queue_frame(1, 8, 0);
    wait_drained(400000);
    report("single channel", 62);

    // spread channels, random sizes and stalls on tx_ready
    $display("payload channels share the calendar, random frames, tx_ready stalls");
    foreach (owner[k]) owner[k] = 2 + (k % PAYLOAD_CHANNELS);
    set_calendar(owner);
    clear_results();
    ready_percent = 90;
    if (!$value$plusargs("gap=%d", cell_gap)) cell_gap = 16;
    count = 0;
    for (int c = 2; c < CHANNELS; c++) begin
      for (int i = 0; i < 25; i++) begin
        queue_frame(c, $urandom_range(4, 128), 1);
        count++;
      end
    end
    queue_frame(0, 5, 1);
    queue_frame(1, 16, 0);
    count += 2;
    wait_drained(600000);
    report("shared calendar", count);
    ready_percent = 100;

    // unassigned entries and uneven shares
    $display("uneven calendar with unassigned entries, all-ones frames");
    foreach (owner[k]) owner[k] = (k % 4 == 3) ? 0 : ((k % 8 < 5) ? FIRST_PAYLOAD : LAST_PAYLOAD);
    set_calendar(owner);
    clear_results();
    count = 0;
    for (int i = 0; i < 20; i++) begin
      queue_frame(FIRST_PAYLOAD, (i % 2) ? 128 : 65, 0);
      queue_frame(LAST_PAYLOAD, (i % 2) ? 4 : 64, 0);
      count += 2;
    end
    wait_drained(600000);
    report("uneven calendar", count);

    // peak load: every payload channel and both DCCs with all-ones 64-byte frames
    $display("peak load, every channel busy with all-ones 64-byte frames");
    foreach (owner[k]) owner[k] = 2 + (k % PAYLOAD_CHANNELS);
    set_calendar(owner);
    clear_results();
    count = 0;
    for (int c = 2; c < CHANNELS; c++) begin
      for (int i = 0; i < 40; i++) begin
        queue_frame(c, 64, 0);
        count++;
      end
    end
    queue_frame(0, 4, 0);
    queue_frame(1, 12, 0);
    count += 2;
    wait_drained(600000);
    report("peak load", count);

    // take a channel out of the calendar in mid-traffic, then put it back
    $display("channel loses its last calendar entry");
    foreach (owner[k]) owner[k] = (k % 8 == 0) ? LAST_PAYLOAD : ((PAYLOAD_CHANNELS > 1) ? 2 + (k % (PAYLOAD_CHANNELS - 1)) : 0);
    set_calendar(owner);
    clear_results();
    begin
      int started;
      int baseline;
      int other;
      int other_frames;
      int other_bytes;

      // a second payload channel carries on where there is one, else the line DCC
      other        = (PAYLOAD_CHANNELS > 1) ? FIRST_PAYLOAD : 1;
      other_frames = (PAYLOAD_CHANNELS > 1) ? 40 : 3;
      other_bytes  = (PAYLOAD_CHANNELS > 1) ? 64 : 8;
      baseline = expected_tail[LAST_PAYLOAD];
      for (int i = 0; i < 150; i++) queue_frame(LAST_PAYLOAD, 128, 1);
      for (int i = 0; i < other_frames; i++) queue_frame(other, other_bytes, 0);
      repeat (3000) @(posedge clk);
      ignore_channel[LAST_PAYLOAD] = 1'b1;
      foreach (owner[k]) owner[k] = (PAYLOAD_CHANNELS > 1) ? 2 + (k % (PAYLOAD_CHANNELS - 1)) : 0;
      set_calendar(owner);
      repeat (3000) @(posedge clk);
      started = expected_tail[LAST_PAYLOAD] - baseline;
      check("flush: txq_open drops for the channel", txq_open[LAST_PAYLOAD] == 1'b0);
      check("flush: every credit comes back", credits[LAST_PAYLOAD] == TX_RING_CELLS && borrowed[LAST_PAYLOAD] == 0);
      queued_head[LAST_PAYLOAD] = queued_tail[LAST_PAYLOAD];
      wait_drained(400000);
      check("flush: other channel unharmed", good[other] == other_frames && mismatches[other] == 0 && aborts[other] == 0);
      foreach (owner[k]) owner[k] = 2 + (k % PAYLOAD_CHANNELS);
      set_calendar(owner);
      repeat (3000) @(posedge clk);

      // A frame already past the buffer is held in the engine and goes out when the slot returns.
      $display("  %0d frames started on channel %0d: %0d sent, %0d flushed", started, LAST_PAYLOAD,
               frames_sent_pulses[LAST_PAYLOAD], flushed_pulses[LAST_PAYLOAD]);
      check("flush: every started frame is sent or counted flushed",
            frames_sent_pulses[LAST_PAYLOAD] + flushed_pulses[LAST_PAYLOAD] == started && flushed_pulses[LAST_PAYLOAD] > 0);
      expected_head[LAST_PAYLOAD] = expected_tail[LAST_PAYLOAD];
      ignore_channel[LAST_PAYLOAD] = 1'b0;
      clear_results();
      for (int i = 0; i < 10; i++) queue_frame(LAST_PAYLOAD, $urandom_range(4, 128), 1);
      wait_drained(400000);
      check("flush: channel carries frames again after it returns",
            good[LAST_PAYLOAD] == 10 && mismatches[LAST_PAYLOAD] == 0 && residue_errors[LAST_PAYLOAD] == 0);
    end

    // a second cell held back after its first beat starves the engine, which aborts the frame
    $display("engine underrun on a late second cell");
    foreach (owner[k]) owner[k] = LAST_PAYLOAD;
    set_calendar(owner);
    clear_results();
    ignore_channel[LAST_PAYLOAD] = 1'b1;
    stall_second = 300;
    queue_frame(LAST_PAYLOAD, 128, 1);
    repeat (1500) @(posedge clk);
    check("underrun: the frame goes out as an abort", aborts[LAST_PAYLOAD] == 1);
    check("underrun: counted once as flushed, not as sent",
          flushed_pulses[LAST_PAYLOAD] == 1 && frames_sent_pulses[LAST_PAYLOAD] == 0);
    check("underrun: every credit comes back", credits[LAST_PAYLOAD] == TX_RING_CELLS && borrowed[LAST_PAYLOAD] == 0);

    // the channel loses its slots while the aborted frame still waits for its rest
    $display("engine underrun, then the channel loses its slots");
    expected_head[LAST_PAYLOAD] = expected_tail[LAST_PAYLOAD];
    clear_results();
    stall_second = 3 * FRAME_WORDS;
    queue_frame(LAST_PAYLOAD, 128, 1);
    repeat (1500) @(posedge clk);
    check("underrun before flush: one flushed pulse at the abort", flushed_pulses[LAST_PAYLOAD] == 1);
    foreach (owner[k]) owner[k] = 0;
    set_calendar(owner);
    while (send_hold > 0) @(posedge clk);
    repeat (1500) @(posedge clk);
    check("underrun before flush: the flush does not count the frame again",
          flushed_pulses[LAST_PAYLOAD] == 1 && frames_sent_pulses[LAST_PAYLOAD] == 0);
    check("underrun before flush: every credit comes back", credits[LAST_PAYLOAD] == TX_RING_CELLS && borrowed[LAST_PAYLOAD] == 0);
    stall_second = 0;
    expected_head[LAST_PAYLOAD] = expected_tail[LAST_PAYLOAD];
    ignore_channel[LAST_PAYLOAD] = 1'b0;
    foreach (owner[k]) owner[k] = LAST_PAYLOAD;
    set_calendar(owner);
    clear_results();
    for (int i = 0; i < 5; i++) queue_frame(LAST_PAYLOAD, $urandom_range(4, 128), 1);
    wait_drained(400000);
    report("after the underruns", 5);

    // frame mark and its stamp
    $display("frame mark");
    mark_request = 1'b1;
    mark_seen = 1'b0;
    @(posedge mark_sent);
    @(posedge clk);
    mark_request = 1'b0;
    repeat (2 * FRAME_WORDS) @(posedge clk);
    check("mark byte sent once the request is seen", mark_seen);
    check("tx stamp equals the cycle the last A2 word was accepted", stamp_cycle >= 0 && tx_mark_time == 48'(stamp_cycle));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
