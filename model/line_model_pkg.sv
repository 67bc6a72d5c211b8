// Line format reference model

package line_model_pkg;

  import hdlc_model_pkg::*;

  localparam int ROWS = 9;
  localparam int ROW_BYTES = 4320;
  localparam int ROW_WORDS = 2160;
  localparam int FRAME_WORDS = ROWS * ROW_WORDS;
  localparam int TOH_BYTES = 144;
  localparam int TOH_WORDS = 72;
  localparam int STS1 = 48;
  localparam int CALENDAR = 64;
  localparam int NUM_CHANNELS = 7;
  localparam logic [47:0] FRAME_PATTERN = 48'hF6F6F6_282828;

  // byte before scrambling at an overhead position, DCC and B bytes aside
  function automatic byte unsigned fixed_overhead(int row, int col);
    if (row == 0) begin
      if (col < 48) return 8'hF6;
      if (col < 96) return 8'h28;
      if (col == 96) return 8'h01;
      return 8'hCC;
    end
    if (row == 3) begin
      if (col < 48) return 8'h62;
      if (col < 96) return 8'h0A;
    end
    return 8'h00;
  endfunction

  // DCC channel of an overhead byte, or -1
  function automatic int dcc_channel(int row, int col);
    if (col != 0 && col != 48 && col != 96) return -1;
    if (row == 2) return 0;
    if (row >= 5 && row <= 7) return 1;
    return -1;
  endfunction

  // frame-synchronous scrambler, x^7 + x^6 + 1
  class scrambler;
    bit [6:0] state = 7'h7F;

    function void restart();
      state = 7'h7F;
    endfunction

    function byte unsigned next_byte();
      byte unsigned value;
      for (int i = 7; i >= 0; i--) begin
        value[i] = state[6];
        state = {state[5:0], state[6] ^ state[5]};
      end
      return value;
    endfunction
  endclass

  // Data words of one payload channel, slot by slot. A slot is a data word when one of its bits
  // belongs to a frame's data, its FCS or its closing flag. Whether a run of bits was a frame is
  // known only at the flag that ends it, so each slot's place in the window is kept until then.
  class slot_meter;
    int     slot_bits = 16;
    int     bit_in_slot = 0;
    longint slot = -1;
    bit     measuring = 0;
    bit     waiting = 1;
    bit     counted[$];
    longint base = 0;
    longint pending_start = 0;
    int     pending_bits = 0;
    longint last_marked = -1;
    logic [7:0] last_eight = 8'h00;
    int     ones = 0;
    bit     aborted = 0;
    longint slots_seen = 0;
    longint slots_counted = 0;
    longint data_counted = 0;
    longint frames_closed = 0;
    longint aborts = 0;

    // count data slots of [first, last] that the window took
    local function void mark(longint first, longint last);
      if (first <= last_marked) first = last_marked + 1;
      for (longint s = first; s <= last; s++) begin
        if (s - base < counted.size() && counted[s - base]) data_counted++;
      end
      if (last > last_marked) last_marked = last;
    endfunction

    function void put_bit(bit value);
      int content;
      if (bit_in_slot == 0) begin
        slot++;
        counted.push_back(measuring && waiting);
        if (measuring) slots_seen++;
        if (measuring && waiting) slots_counted++;
      end
      bit_in_slot = (bit_in_slot + 1) % slot_bits;
      if (pending_bits == 0) pending_start = slot;
      pending_bits++;
      last_eight = {last_eight[6:0], value};
      if (value) begin
        ones++;
        if (ones == 7) aborted = 1;
      end else begin
        ones = 0;
      end
      if (last_eight != 8'h7E) return;

      // a flag ends the run: the run is a frame when bits stand before the flag and no abort cut them
      content = pending_bits - 8;
      if (content > 0 && !aborted) begin
        mark(pending_start, slot);
        frames_closed++;
      end else if (aborted) begin
        aborts++;
      end
      pending_bits = 0;
      aborted = 0;
      while (base < slot) begin
        void'(counted.pop_front());
        base++;
      end
    endfunction

    function void put_byte(byte unsigned value);
      for (int i = 7; i >= 0; i--) put_bit(value[i]);
    endfunction

    function real figure();
      return (slots_counted == 0) ? 0.0 : real'(data_counted) / real'(slots_counted);
    endfunction

    // open a new window
    function void restart();
      slots_seen = 0;
      slots_counted = 0;
      data_counted = 0;
      for (int i = 0; i < counted.size(); i++) counted[i] = 0;
    endfunction
  endclass

  // transmitter of one degree's line: frames, overhead, B1 and B2, scrambler, bit offset
  class line_tx;
    hdlc_tx       chan[NUM_CHANNELS];
    slot_meter    meter[NUM_CHANNELS];
    int           cal[CALENDAR];
    int           cal_pending[CALENDAR];
    bit           commit = 0;
    int           row = 0;
    int           word = 0;
    int           payload_word = 0;
    scrambler     scr;
    byte unsigned b1_sum = 0;
    byte unsigned b1_last = 0;
    byte unsigned b2_sum[STS1];
    byte unsigned b2_last[STS1];
    // sent in row 2 beside D1 to D3, where receive takes nothing
    byte unsigned row2_other = 8'h00;
    bit           mark_next = 0;
    bit           mark_frame = 0;
    byte unsigned b1_flip = 0;
    byte unsigned b2_flip[STS1];
    int           bad_pattern_frames = 0;
    bit           bad_pattern_frame = 0;
    int           offset = 0;
    logic [15:0]  last_raw = 16'h0000;
    bit           held_last_a2 = 0;
    longint       frames = 0;
    bit           ev_frame_start;
    bit           ev_last_a2;
    bit           ev_marked;

    function new();
      scr = new();
      foreach (cal[i]) begin
        cal[i] = -1;
        cal_pending[i] = -1;
      end
      foreach (b2_sum[i]) begin
        b2_sum[i] = 0;
        b2_last[i] = 0;
        b2_flip[i] = 0;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) chan[c] = new();
    endfunction

    local function byte unsigned channel_byte(int channel);
      if (channel < 0 || channel >= NUM_CHANNELS) return 8'h7E;
      return chan[channel].next_byte();
    endfunction

    local function byte unsigned overhead_byte(int col);
      int channel;
      channel = dcc_channel(row, col);
      if (channel >= 0) return channel_byte(channel);
      if (row == 0 && col < 96 && bad_pattern_frame) return 8'h00;
      if (row == 1 && col == 0) begin
        byte unsigned value;
        value = b1_last ^ b1_flip;
        b1_flip = 0;
        return value;
      end
      if (row == 1 && col == 1) return mark_frame ? 8'h01 : 8'h00;
      if (row == 4 && col < STS1) begin
        byte unsigned value;
        value = b2_last[col] ^ b2_flip[col];
        b2_flip[col] = 0;
        return value;
      end
      if (row == 2) return row2_other;
      return fixed_overhead(row, col);
    endfunction

    // next unshifted word of the frame
    local function logic [15:0] raw_word();
      byte unsigned high;
      byte unsigned low;
      logic [15:0] value;
      bit scrambled;
      if (row == 0 && word == 0) begin
        ev_frame_start = 1;
        mark_frame = mark_next;
        mark_next = 0;
        ev_marked = mark_frame;
        bad_pattern_frame = bad_pattern_frames > 0;
        if (bad_pattern_frames > 0) bad_pattern_frames--;
        if (commit) begin
          cal = cal_pending;
          commit = 0;
        end
        payload_word = 0;
      end
      if (word < TOH_WORDS) begin
        high = overhead_byte(2 * word);
        low = overhead_byte(2 * word + 1);
      end else begin
        int channel;
        channel = cal[payload_word % CALENDAR];
        high = channel_byte(channel);
        low = channel_byte(channel);
        if (channel >= 0 && channel < NUM_CHANNELS && meter[channel] != null) begin
          meter[channel].put_byte(high);
          meter[channel].put_byte(low);
        end
        payload_word++;
      end

      // B2 over the line part before scrambling
      if (row >= 3 || word >= TOH_WORDS) begin
        b2_sum[(2 * word) % STS1] ^= high;
        b2_sum[(2 * word + 1) % STS1] ^= low;
      end

      // scramble all but the first 72 words
      if (row == 0 && word == TOH_WORDS) scr.restart();
      scrambled = (row != 0 || word >= TOH_WORDS);
      if (scrambled) begin
        high ^= scr.next_byte();
        low ^= scr.next_byte();
      end
      b1_sum ^= high ^ low;
      value = {high, low};

      // step the position and close the frame
      if (row == 0 && word == 47) ev_last_a2 = 1;
      word++;
      if (word == ROW_WORDS) begin
        word = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          frames++;
          b1_last = b1_sum;
          b1_sum = 0;
          foreach (b2_sum[i]) begin
            b2_last[i] = b2_sum[i];
            b2_sum[i] = 0;
          end
        end
      end
      return value;
    endfunction

    // next line word, shifted by the bit offset; events refer to the raw word whose last bit ends in it
    function logic [15:0] next_word();
      logic [15:0] raw;
      logic [31:0] pair;
      bit last_a2_raw;
      ev_frame_start = 0;
      ev_last_a2 = 0;
      ev_marked = 0;
      raw = raw_word();
      if (offset == 0) begin
        last_raw = raw;
        return raw;
      end
      last_a2_raw = ev_last_a2;
      ev_last_a2 = 0;
      pair = {last_raw, raw};
      last_raw = raw;
      // the last A2 bit of the previous raw word lies in this output word
      if (held_last_a2) ev_last_a2 = 1;
      held_last_a2 = last_a2_raw;
      return pair[offset + 15 -: 16];
    endfunction
  endclass

  // receiver of one line: hunt, descramble, check overhead, B1 and B2, split channels
  class line_rx;
    hdlc_rx       chan[NUM_CHANNELS];
    slot_meter    meter[NUM_CHANNELS];
    int           cal[CALENDAR];
    int           cal_pending[CALENDAR];
    bit           commit = 0;
    bit           locked = 0;
    int           bad_frames = 0;
    bit           frame_bad = 0;
    logic [63:0]  history = 0;
    logic [31:0]  residue = 0;
    int           residue_bits = 0;
    int           row = 0;
    int           col = 0;
    int           payload_word = 0;
    int           payload_channel = -1;
    scrambler     scr;
    byte unsigned b1_sum = 0;
    byte unsigned b1_last = 0;
    byte unsigned b2_sum[STS1];
    byte unsigned b2_last[STS1];
    bit           sums_valid = 0;
    bit           frame_whole = 0;
    int           offset = -1;
    bit           check_overhead = 1;
    bit           check_idle = 1;
    longint       frames = 0;
    int           locks = 0;
    int           pattern_errors = 0;
    int           b1_errors = 0;
    int           b2_errors = 0;
    int           overhead_errors = 0;
    int           idle_errors = 0;
    byte unsigned mark = 0;
    bit           ev_frame_start;
    bit           ev_last_a2;
    bit           ev_marked;
    bit           ev_lock;

    function new();
      scr = new();
      foreach (cal[i]) begin
        cal[i] = -1;
        cal_pending[i] = -1;
      end
      foreach (b2_sum[i]) begin
        b2_sum[i] = 0;
        b2_last[i] = 0;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) chan[c] = new();
    endfunction

    // forget alignment and open frames, as after a restart of the far end
    function void unlock();
      locked = 0;
      sums_valid = 0;
      frame_whole = 0;
      history = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) chan[c].clear();
    endfunction

    local function void channel_byte(int channel, byte unsigned value);
      if (channel >= 0 && channel < NUM_CHANNELS) chan[channel].put_byte(value);
    endfunction

    local function void put_byte(byte unsigned raw);
      byte unsigned value;
      bit line_part;
      int channel;

      // frame start and calendar swap
      if (row == 0 && col == 0) begin
        ev_frame_start = 1;
        frame_bad = 0;
        frame_whole = 1;
        if (commit) begin
          cal = cal_pending;
          commit = 0;
        end
        payload_word = 0;
      end

      // descramble all but the first 144 bytes
      if (row == 0 && col == TOH_BYTES) scr.restart();
      value = raw;
      if (row != 0 || col >= TOH_BYTES) value = raw ^ scr.next_byte();
      b1_sum ^= raw;
      line_part = (row >= 3 || col >= TOH_BYTES);

      if (col < TOH_BYTES) begin
        channel = dcc_channel(row, col);
        if (row == 0 && col < 96) begin
          if (value != fixed_overhead(0, col)) frame_bad = 1;
        end else if (channel >= 0) begin
          channel_byte(channel, value);
        end else if (row == 1 && col == 0) begin
          if (sums_valid && value != b1_last) b1_errors++;
        end else if (row == 1 && col == 1) begin
          mark = value;
          if (value == 8'h01) ev_marked = 1;
          else if (value != 8'h00 && check_overhead) overhead_errors++;
        end else if (row == 4 && col < STS1) begin
          if (sums_valid && value != b2_last[col]) b2_errors++;
        end else if (check_overhead && value != fixed_overhead(row, col)) begin
          overhead_errors++;
        end
      end else begin
        if (col % 2 == 0) payload_channel = cal[payload_word % CALENDAR];
        if (payload_channel >= 0 && payload_channel < NUM_CHANNELS) begin
          channel_byte(payload_channel, value);
          if (meter[payload_channel] != null) meter[payload_channel].put_byte(value);
        end else if (check_idle && value != 8'h7E) begin
          idle_errors++;
        end
        if (col % 2 == 1) payload_word++;
      end

      if (line_part) b2_sum[col % STS1] ^= value;

      // pattern check at the end of A2
      if (row == 0 && col == 95) begin
        ev_last_a2 = 1;
        if (frame_bad) begin
          pattern_errors++;
          bad_frames++;
          if (bad_frames >= 4) begin
            unlock();
            return;
          end
        end else begin
          bad_frames = 0;
        end
      end

      // step the position
      col++;
      if (col == ROW_BYTES) begin
        col = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          frames++;
          b1_last = b1_sum;
          b1_sum = 0;
          foreach (b2_sum[i]) begin
            b2_last[i] = b2_sum[i];
            b2_sum[i] = 0;
          end
          sums_valid = frame_whole;
        end
      end
    endfunction

    function void put_word(logic [15:0] data);
      ev_frame_start = 0;
      ev_last_a2 = 0;
      ev_marked = 0;
      ev_lock = 0;
      if (!locked) begin
        history = {history[47:0], data};
        for (int i = 0; i < 16; i++) begin
          if (history[i +: 48] == FRAME_PATTERN) begin
            locked = 1;
            ev_lock = 1;
            locks++;
            offset = (24 - i) % 16;
            residue = 32'(history & ((64'h1 << i) - 1));
            residue_bits = i;
            row = 0;
            col = 51;
            bad_frames = 0;
            frame_bad = 0;
            frame_whole = 0;
            sums_valid = 0;
            b1_sum = 0;
            foreach (b2_sum[j]) b2_sum[j] = 0;
            break;
          end
        end
        if (!locked) return;
      end else begin
        residue = (residue << 16) | 32'(data);
        residue_bits += 16;
      end
      while (locked && residue_bits >= 8) begin
        residue_bits -= 8;
        put_byte(byte'(residue >> residue_bits));
      end
      if (residue_bits < 32) residue &= (32'h1 << residue_bits) - 1;
    endfunction
  endclass

endpackage
