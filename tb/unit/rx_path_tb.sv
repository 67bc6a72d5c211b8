// Receive path unit testbench

module rx_path_tb;

  localparam int CHANNELS    = osc_pkg::CHANNELS;
  localparam int CUT         = CHANNELS - 1;
  localparam int ROW_WORDS   = osc_pkg::ROW_WORDS;
  localparam int FRAME_WORDS = osc_pkg::FRAME_WORDS;
  localparam int OFFSET      = 5;
  localparam int JUNK_WORDS  = 300;
  localparam int LAST_FRAME  = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // line side
  logic [15:0]  rx_data = 16'd0;
  logic         rx_valid = 1'b0;
  logic [191:0] rx_cal_active = 192'd0;
  logic         rxq_ready = 1'b0;

  // framer outputs
  logic        line_valid;
  logic [15:0] line_data;
  logic [3:0]  line_row;
  logic [11:0] line_column;
  logic        line_sync;
  logic        line_in_frame;
  logic        in_frame;
  logic [3:0]  bit_offset;
  logic        lof_event;
  logic        lock_event;
  logic        a2_stamp;

  rx_framer u_framer (.*);

  // overhead outputs
  logic        stream_valid;
  logic [2:0]  stream_channel;
  logic        stream_byte;
  logic [15:0] stream_data;
  logic        stream_line_up;
  logic        rx_mark;
  logic        b1_error;
  logic        b2_valid;
  logic [5:0]  b2_error_bytes;
  logic        rx_cal_swap;

  rx_overhead u_overhead (.*);

  // engines
  logic [CHANNELS-1:0][1:0]  frame_count;
  logic [CHANNELS-1:0][15:0] frame_data;
  logic [CHANNELS-1:0]       frame_first;
  logic [CHANNELS-1:0]       frame_close;
  logic [CHANNELS-1:0]       frame_good;
  logic [CHANNELS-1:0]       frame_inner;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_engine
    hdlc_rx #(.CHANNEL(c)) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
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

  // buffer and its RAMs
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
  logic        rxq_valid;
  logic [31:0] rxq_data;
  logic [2:0]  rxq_channel;
  logic        rxq_first;
  logic        rxq_final;
  logic        rxq_error;
  logic [6:0]  rxq_bytes;
  logic        rxq_last;
  logic [6:0]  rx_frame_good;
  logic [6:0][1:0] rx_frame_bad;
  logic [6:0]  rx_frame_drop;

  rx_buffer u_buffer (.*);

  logic unused_fail0;
  logic unused_fail1;

  sram_256x32 u_rx_ram0 (
    .clk (clk), .rst_n (rst_n), .men (ram0_men), .wen (ram0_wen), .ren (ram0_ren), .addr (ram0_addr),
    .din (ram0_din), .dout (ram0_dout), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0),
    .bist_ren (1'b0), .bist_addr (8'd0), .bist_pattern (1'b0), .bist_clear (1'b0), .bist_fail (unused_fail0)
  );

  sram_256x32 u_rx_ram1 (
    .clk (clk), .rst_n (rst_n), .men (ram1_men), .wen (ram1_wen), .ren (ram1_ren), .addr (ram1_addr),
    .din (ram1_din), .dout (ram1_dout), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0),
    .bist_ren (1'b0), .bist_addr (8'd0), .bist_pattern (1'b0), .bist_clear (1'b0), .bist_fail (unused_fail1)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %s", what);
    end
  endtask

  // HDLC transmitters, one bit-serial model per channel

  // Arrays of queues lose entries on pop_front in this simulator, so plain rings are used.
  localparam int BIT_RING  = 1 << 16;
  localparam int BYTE_RING = 1 << 20;
  bit          tx_bits [CHANNELS][BIT_RING];
  int          tx_head [CHANNELS];
  int          tx_tail [CHANNELS];
  bit          traffic [CHANNELS];
  bit          item_frame [CHANNELS];
  int          item_consumed [CHANNELS];
  int          frames_built [CHANNELS];
  int          frames_done [CHANNELS];
  int          bad_built [CHANNELS];
  byte         expect_bytes [CHANNELS][BYTE_RING];
  int          expect_byte_head [CHANNELS];
  int          expect_byte_tail [CHANNELS];
  int          expect_length [CHANNELS][BIT_RING];
  bit          expect_good [CHANNELS][BIT_RING];
  int          expect_head [CHANNELS];
  int          expect_tail [CHANNELS];

  function automatic void push_bit(input int c, input bit b);
    tx_bits[c][tx_tail[c] % BIT_RING] = b;
    tx_tail[c]++;
  endfunction

  function automatic logic [31:0] crc_octet(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 8; i++) begin
      result = (result[0] ^ value[i]) ? ((result >> 1) ^ 32'hEDB8_8320) : (result >> 1);
    end
    return result;
  endfunction

  function automatic void push_flag(input int c);
    for (int i = 0; i < 8; i++) push_bit(c, (i != 0) && (i != 7));
  endfunction

  // stuff and send octets least significant bit first
  function automatic void push_octets(input int c, input byte octets[$], inout int ones);
    for (int n = 0; n < octets.size(); n++) begin
      for (int i = 0; i < 8; i++) begin
        bit b;
        b = octets[n][i];
        push_bit(c, b);
        ones = b ? ones + 1 : 0;
        if (ones == 5) begin
          push_bit(c, 1'b0);
          ones = 0;
        end
      end
    end
  endfunction

  // build one frame, or a flag while the channel is idle
  function automatic void refill(input int c);
    byte    data[$];
    byte    wire_octets[$];
    int     length;
    int     kind;
    int     ones;
    logic [31:0] crc;

    if (frames_done[c] < frames_built[c]) frames_done[c]++;
    item_consumed[c] = 0;
    if (!traffic[c]) begin
      item_frame[c] = 1'b0;
      push_flag(c);
      return;
    end
    item_frame[c] = 1'b1;

    kind = $urandom_range(0, 19);
    // keep the first DCC frame good, since a DCC channel carries only one or two frames
    if (c < 2 && frames_built[c] == 0) kind = $urandom_range(5, 19);
    if (c < 2) begin
      length = $urandom_range(4, 8);
    end else begin
      length = $urandom_range(4, 128);
      if ($urandom_range(0, 3) == 0) length = $urandom_range(100, 128);
    end
    // 0: bad FCS, 1: abort, 2: oversize, 3: runt, 4: misaligned, others good
    if (kind == 2) length = 140;
    if (kind == 3) length = 2;
    data = {};
    for (int i = 0; i < length; i++) begin
      data.push_back($urandom_range(0, 4) == 0 ? 8'hFF : 8'($urandom));
    end
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) crc = crc_octet(crc, data[i]);
    crc = ~crc;
    wire_octets = data;
    for (int i = 0; i < 4; i++) wire_octets.push_back(crc[8 * i +: 8]);
    if (kind == 0) wire_octets[length] = wire_octets[length] ^ 8'h10;

    push_flag(c);
    ones = 0;
    if (kind == 1) begin
      byte head[$];
      for (int i = 0; i < 10 && i < length; i++) head.push_back(data[i]);
      push_octets(c, head, ones);
      for (int i = 0; i < 8; i++) push_bit(c, 1'b1);
    end else begin
      push_octets(c, wire_octets, ones);
      if (kind == 4) begin
        push_bit(c, 1'b0);
        push_bit(c, 1'b1);
        push_bit(c, 1'b0);
      end
    end
    push_flag(c);

    frames_built[c]++;
    expect_good[c][expect_tail[c] % BIT_RING]   = (kind > 4);
    expect_length[c][expect_tail[c] % BIT_RING] = length;
    expect_tail[c]++;
    if (kind <= 4) bad_built[c]++;
    foreach (data[i]) begin
      expect_bytes[c][expect_byte_tail[c] % BYTE_RING] = data[i];
      expect_byte_tail[c]++;
    end
  endfunction

  function automatic bit next_bit(input int c);
    bit b;
    if (tx_head[c] == tx_tail[c]) refill(c);
    b = tx_bits[c][tx_head[c] % BIT_RING];
    tx_head[c]++;
    item_consumed[c]++;
    return b;
  endfunction

  // line generator: frames in the line format, then shifted by the bit offset

  logic [2:0]  calendar [64];
  logic [2:0]  calendar_next [64];
  logic [2:0]  calendar_first [64];
  bit          calendar_change = 0;
  logic [15:0] b2_sum [24];
  logic [15:0] b2_last [24];
  logic [15:0] b1_sum;
  logic [7:0]  b1_last;
  bit          b1_ready = 0;
  logic [6:0]  scrambler;
  int          frame_index = 0;
  int          word_index = 0;
  bit          mark_frame [LAST_FRAME + 2];
  bit          b1_corrupt_frame [LAST_FRAME + 2];
  bit          b2_corrupt_frame [LAST_FRAME + 2];
  bit          a1_corrupt_from = 0;
  bit          progress_at_lof [CHANNELS];
  bit          progress_cut = 0;

  function automatic logic [7:0] dcc_byte(input int c);
    logic [7:0] value;
    for (int i = 7; i >= 0; i--) value[i] = next_bit(c);
    return value;
  endfunction

  function automatic logic [15:0] payload_word(input int c);
    logic [15:0] value;
    for (int i = 15; i >= 0; i--) value[i] = next_bit(c);
    return value;
  endfunction

  function automatic logic [15:0] line_word();
    int          row;
    int          column;
    logic [15:0] plain;
    logic [15:0] sent;
    int          slot;
    int          payload_count;

    row    = word_index / ROW_WORDS;
    column = word_index % ROW_WORDS;
    plain  = 16'h0000;

    // section and line overhead
    if (row == 0 && column < 24) plain = (a1_corrupt_from && column >= 20) ? 16'hF600 : 16'hF6F6;
    else if (row == 0 && column < 48) plain = 16'h2828;
    else if (row == 0 && column == 48) plain = 16'h01CC;
    else if (row == 0 && column < 72) plain = 16'hCCCC;
    else if (row == 1 && column == 0) begin
      plain = {b1_last ^ (b1_corrupt_frame[frame_index] ? 8'h04 : 8'h00),
               mark_frame[frame_index] ? 8'h01 : 8'h00};
    end
    else if (row == 2 && (column == 0 || column == 24 || column == 48)) plain = {dcc_byte(0), 8'h00};
    else if (row == 3 && column < 24) plain = 16'h6262;
    else if (row == 3 && column < 48) plain = 16'h0A0A;
    else if (row == 4 && column < 24) begin
      plain = b2_last[column];
      if (b2_corrupt_frame[frame_index] && column == 7) plain = plain ^ 16'h0100;
    end
    else if (row >= 5 && row <= 7 && (column == 0 || column == 24 || column == 48)) plain = {dcc_byte(1), 8'h00};
    else if (column >= 72) begin
      payload_count = row * (ROW_WORDS - 72) + column - 72;
      slot = payload_count % 64;
      if (calendar[slot] >= 3'd2 && calendar[slot] < 3'(CHANNELS)) begin
        plain = payload_word(int'(calendar[slot]));
      end else begin
        plain = 16'($urandom);
      end
    end

    // B2 over everything outside the section overhead
    if (row > 2 || column >= 72) b2_sum[column % 24] ^= plain;

    // scramble from the first word after Z0
    if (row == 0 && column == 72) scrambler = 7'h7F;
    sent = plain;
    if (row > 0 || column >= 72) begin
      for (int i = 15; i >= 0; i--) begin
        sent[i] = plain[i] ^ scrambler[6];
        scrambler = {scrambler[5:0], scrambler[6] ^ scrambler[5]};
      end
    end
    b1_sum ^= sent;

    // close the frame
    word_index++;
    if (word_index == FRAME_WORDS) begin
      for (int w = 0; w < 24; w++) begin
        b2_last[w] = b2_sum[w];
        b2_sum[w]  = 16'd0;
      end
      b1_last = b1_sum[15:8] ^ b1_sum[7:0];
      b1_sum  = 16'd0;
      if (frame_index == 12) begin
        for (int c = 0; c < CHANNELS; c++) begin
          progress_at_lof[c] = item_frame[c] && (tx_tail[c] - tx_head[c] > 16) && item_consumed[c] > 40;
        end
      end
      word_index = 0;
      frame_index++;
      frame_start_actions();
    end
    return sent;
  endfunction

  // per-frame script of the test
  function automatic void frame_start_actions();
    if (frame_index == 2) begin
      for (int c = 0; c < CHANNELS; c++) traffic[c] = 1'b1;
    end
    if (frame_index == 3) traffic[0] = 1'b0;
    if (frame_index == 5) traffic[1] = 1'b0;
    if (frame_index == 7) begin
      // remove the last channel from the calendar in the middle of its frames
      for (int k = 0; k < 64; k++) begin
        calendar_next[k] = calendar[k];
        if (calendar[k] == 3'(CUT)) calendar_next[k] = (CUT > 2) ? 3'd2 : 3'd7;
      end
      calendar_change = 1'b1;
      for (int k = 0; k < 64; k++) calendar[k] = calendar_next[k];
      progress_cut = item_frame[CUT] && (tx_tail[CUT] - tx_head[CUT] > 16) && item_consumed[CUT] > 40;
      traffic[CUT] = 1'b0;
      tx_head[CUT] = tx_tail[CUT];
      if (frames_done[CUT] < frames_built[CUT]) frames_done[CUT]++;
    end
    if (frame_index == 8) begin
      for (int c = 0; c < CHANNELS; c++) traffic[c] = 1'b0;
    end
    if (frame_index == 9) begin
      // give a lone payload channel its entries back
      if (CUT == 2) begin
        for (int k = 0; k < 64; k++) begin
          calendar_next[k] = calendar_first[k];
          calendar[k]      = calendar_first[k];
        end
        calendar_change = 1'b1;
      end
      for (int c = 2; c < CHANNELS && c < 5; c++) traffic[c] = (c != CUT) || (CUT == 2);
    end
    if (frame_index == 10) a1_corrupt_from = 1'b1;
  endfunction


  // drive the raw words

  int          cycle = 0;
  int          raw_words = 0;
  logic [31:0] shift_bits;
  int          shift_count = 0;
  int          stamp_expected [$];
  longint      line_bits_sent = 0;
  bit          line_running = 0;

  function automatic logic [15:0] raw_word();
    logic [15:0] value;
    if (raw_words < JUNK_WORDS) begin
      raw_words++;
      return 16'($urandom);
    end
    if (!line_running) begin
      line_running = 1'b1;
      shift_bits   = 32'($urandom) << (32 - OFFSET);
      shift_count  = OFFSET;
    end
    while (shift_count < 16) begin
      logic [15:0] word;
      word = line_word();
      shift_bits  = shift_bits | (32'(word) << (16 - shift_count));
      shift_count = shift_count + 16;
      line_bits_sent += 16;
    end
    value       = shift_bits[31:16];
    shift_bits  = shift_bits << 16;
    shift_count = shift_count - 16;
    raw_words++;
    return value;
  endfunction

  // the raw word that carries the last bit of word 47 of row 0 of each locked frame
  function automatic bit stamp_word(input int n);
    longint last_bit;
    for (int f = 1; f <= 12; f++) begin
      last_bit = longint'(JUNK_WORDS) * 16 + OFFSET + longint'(f) * FRAME_WORDS * 16 + 47 * 16 + 15;
      if (last_bit / 16 == n) return 1'b1;
    end
    return 1'b0;
  endfunction

  // switch side: take beats and rebuild frames

  byte         rebuilt [CHANNELS][256];
  int          rebuilt_count [CHANNELS];
  bit          open_frame [CHANNELS];
  int          good_seen [CHANNELS];
  int          error_cells [CHANNELS];
  int          good_pulses [CHANNELS];
  int          bad_pulses [CHANNELS];
  int          drop_pulses [CHANNELS];
  int          missed_good [CHANNELS];
  int          cell_beats = 0;
  int          beats_taken = 0;
  int          lock_events = 0;
  int          lof_events = 0;
  int          marks = 0;
  int          b1_errors = 0;
  int          b2_reports = 0;
  int          b2_bad = 0;
  int          stamps = 0;
  int          lof_cycle = 0;
  int          bad_after_lof [CHANNELS];
  bit          ready_hold = 0;
  int          snapshot_good [CHANNELS];
  int          snapshot_bad [CHANNELS];
  int          snapshot_drop [CHANNELS];
  int          snapshot_done [CHANNELS];
  bit          snapshot_taken = 0;

  task automatic take_beat();
    int c;
    int beats;
    c = int'(rxq_channel);
    beats_taken++;
    if (cell_beats == 0 && rxq_first) begin
      check(!open_frame[c], $sformatf("channel %0d first cell while a frame is open", c));
      open_frame[c] = 1'b1;
      rebuilt_count[c] = 0;
    end
    check(open_frame[c], $sformatf("channel %0d beat outside a frame", c));
    beats = (rxq_bytes == 0) ? 1 : (int'(rxq_bytes) + 3) / 4;
    for (int i = 0; i < 4; i++) begin
      if (cell_beats * 4 + i < int'(rxq_bytes) && rebuilt_count[c] < 256) begin
        rebuilt[c][rebuilt_count[c]] = rxq_data[31 - 8 * i -: 8];
        rebuilt_count[c]++;
      end
    end
    cell_beats++;
    check(rxq_last == (cell_beats == beats), $sformatf("channel %0d last flag at beat %0d of %0d", c, cell_beats, beats));
    if (!rxq_last) return;
    cell_beats = 0;
    if (!rxq_final) begin
      check(rxq_bytes == 7'd64, $sformatf("channel %0d inner cell of %0d bytes", c, rxq_bytes));
      return;
    end
    open_frame[c] = 1'b0;
    if (rxq_error) begin
      error_cells[c]++;
      return;
    end
    good_seen[c]++;
    compare_frame(c);
  endtask

  // match a good frame against the next good frame sent, allowing for drops
  task automatic compare_frame(input int c);
    forever begin
      int  length;
      bit  good;
      bit  same;
      if (expect_head[c] == expect_tail[c]) begin
        check(1'b0, $sformatf("channel %0d good frame that was never sent", c));
        return;
      end
      length = expect_length[c][expect_head[c] % BIT_RING];
      good   = expect_good[c][expect_head[c] % BIT_RING];
      expect_head[c]++;
      same   = good && (length == rebuilt_count[c]);
      for (int i = 0; i < length; i++) begin
        byte value;
        value = expect_bytes[c][expect_byte_head[c] % BYTE_RING];
        expect_byte_head[c]++;
        if (same && value != rebuilt[c][i]) same = 1'b0;
      end
      if (same) begin
        check(1'b1, "frame contents");
        return;
      end
      if (good) missed_good[c]++;
    end
  endtask

  // sample outputs and drive inputs at the falling edge
  initial begin
    for (int k = 0; k < 64; k++) begin
      case (k % 8)
        0, 1, 2: calendar[k] = 3'd2;
        3, 4:    calendar[k] = 3'd3;
        5:       calendar[k] = 3'd4;
        6:       calendar[k] = 3'(CUT);
        default: calendar[k] = 3'd7;
      endcase
      calendar_first[k] = calendar[k];
      rx_cal_active[3 * k +: 3] = calendar[k];
    end
    for (int f = 0; f < LAST_FRAME + 2; f++) begin
      mark_frame[f]       = (f == 3) || (f == 5);
      b1_corrupt_frame[f] = (f == 4);
      b2_corrupt_frame[f] = (f == 6);
    end
    for (int w = 0; w < 24; w++) begin
      b2_sum[w]  = 16'd0;
      b2_last[w] = 16'd0;
    end
    b1_sum  = 16'd0;
    b1_last = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      traffic[c]          = 1'b0;
      open_frame[c]       = 1'b0;
      tx_head[c]          = 0;
      tx_tail[c]          = 0;
      expect_head[c]      = 0;
      expect_tail[c]      = 0;
      expect_byte_head[c] = 0;
      expect_byte_tail[c] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("line starts after %0d junk words, bit offset %0d", JUNK_WORDS, OFFSET);

    while (frame_index < LAST_FRAME || word_index < 2000) begin
      @(negedge clk);
      cycle++;

      // observe this cycle
      if (a2_stamp) begin
        stamps++;
        check(stamp_expected.size() != 0 && stamp_expected[0] == cycle,
              $sformatf("a2_stamp at cycle %0d, expected %0d", cycle,
                        stamp_expected.size() ? stamp_expected[0] : -1));
        if (stamp_expected.size() != 0 && stamp_expected[0] == cycle) void'(stamp_expected.pop_front());
      end
      if (stamp_expected.size() != 0 && stamp_expected[0] < cycle) begin
        check(1'b0, $sformatf("a2_stamp missing at cycle %0d", stamp_expected[0]));
        void'(stamp_expected.pop_front());
      end
      if (lock_event) begin
        lock_events++;
        $display("cycle %0d: lock gained in line frame %0d, bit offset %0d", cycle, frame_index, bit_offset);
        check(bit_offset == 4'(OFFSET), "bit offset");
      end
      if (lof_event) begin
        lof_events++;
        lof_cycle = cycle;
        $display("cycle %0d: frame lost in line frame %0d", cycle, frame_index);
      end
      if (rx_mark) marks++;
      if (b1_error) begin
        b1_errors++;
        $display("cycle %0d: B1 error in line frame %0d", cycle, frame_index);
      end
      if (b2_valid) begin
        b2_reports++;
        if (b2_error_bytes != 0) begin
          b2_bad++;
          $display("cycle %0d: %0d B2 errors in line frame %0d", cycle, b2_error_bytes, frame_index);
          check(b2_error_bytes == 6'd1 && frame_index == 6, "B2 error count and frame");
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (rx_frame_good[c]) good_pulses[c]++;
        if (rx_frame_bad[c] != 2'd0) begin
          bad_pulses[c] += int'(rx_frame_bad[c]);
          if (lof_cycle != 0) bad_after_lof[c] += int'(rx_frame_bad[c]);
        end
        if (rx_frame_drop[c]) drop_pulses[c]++;
      end
      // the ready driven now is the one the buffer registers at the next rising edge
      ready_hold = (frame_index == 5) && (word_index > 3000) && (word_index < 9000);
      rxq_ready  = !ready_hold && ($urandom_range(0, 9) != 0);
      if (rxq_valid && rxq_ready) take_beat();

      // take a snapshot once the first phase has drained, before payload resumes at word 72
      if (!snapshot_taken && frame_index == 9 && word_index == 50) begin
        snapshot_taken = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          snapshot_good[c] = good_pulses[c];
          snapshot_bad[c]  = bad_pulses[c];
          snapshot_drop[c] = drop_pulses[c];
          snapshot_done[c] = frames_done[c];
        end
      end

      // drive the next word
      if (cycle % 36 == 0) begin
        rx_valid = 1'b0;
      end else begin
        rx_valid = 1'b1;
        rx_data  = raw_word();
        if (stamp_word(raw_words - 1)) stamp_expected.push_back(cycle + 4);
      end
      if (rx_cal_swap && calendar_change) begin
        calendar_change = 1'b0;
        for (int k = 0; k < 64; k++) rx_cal_active[3 * k +: 3] = calendar_next[k];
      end
      if (cycle % 50000 == 0) begin
        $display("cycle %0d: line frame %0d, %0d beats taken, %0d passed, %0d failed",
                 cycle, frame_index, beats_taken, passed, failed);
      end
    end

    // framer and overhead
    $display("checking framer and overhead results");
    check(lock_events == 1, $sformatf("lock events %0d", lock_events));
    check(lof_events == 1, $sformatf("loss-of-frame events %0d", lof_events));
    check(!in_frame, "out of frame at the end");
    check(stamps == 12, $sformatf("a2 stamps %0d", stamps));
    check(marks == 2, $sformatf("marks %0d", marks));
    check(b1_errors == 1, $sformatf("B1 errors %0d", b1_errors));
    check(b2_bad == 1, $sformatf("frames with B2 errors %0d", b2_bad));
    check(b2_reports >= 10, $sformatf("B2 reports %0d", b2_reports));

    // frames of the first phase, which has drained by the snapshot
    $display("checking frame counts");
    for (int c = 0; c < CHANNELS; c++) begin
      $display("  channel %0d: built %0d (%0d bad), good %0d, bad %0d, drop %0d at the snapshot; %0d good cells seen, %0d error cells, %0d missed",
               c, snapshot_done[c], bad_built[c], snapshot_good[c], snapshot_bad[c], snapshot_drop[c],
               good_seen[c], error_cells[c], missed_good[c]);
      check(snapshot_good[c] + snapshot_bad[c] + snapshot_drop[c] == snapshot_done[c],
            $sformatf("channel %0d every frame counted once", c));
      check(good_seen[c] == good_pulses[c], $sformatf("channel %0d good frames on the port match the pulses", c));
      check(missed_good[c] <= drop_pulses[c], $sformatf("channel %0d missed frames are drops", c));
      check(!open_frame[c], $sformatf("channel %0d frame left open on the port", c));
      check(good_seen[c] > 0, $sformatf("channel %0d delivered frames", c));
      if (progress_at_lof[c]) begin
        check(bad_after_lof[c] >= 1, $sformatf("channel %0d open frame closed at loss of frame", c));
      end
    end
    check(progress_cut, $sformatf("channel %0d was mid-frame when it lost its slots", CUT));
    begin
      int drops;
      drops = 0;
      for (int c = 2; c < CHANNELS; c++) drops += drop_pulses[c];
      check(drops > 0, "ring overflow drops seen");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
