// HDLC reference model

package hdlc_model_pkg;

  typedef byte unsigned octets_t[$];

  typedef enum int {
    FRAME_GOOD,
    FRAME_ABORT,
    FRAME_BAD_FCS,
    FRAME_RUNT,
    FRAME_OVERSIZE,
    FRAME_MISALIGNED
  } frame_status_e;

  localparam logic [31:0] FCS_POLY = 32'hEDB88320;
  localparam logic [31:0] FCS_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam int MIN_DATA_OCTETS = 4;
  localparam int MAX_DATA_OCTETS = 128;

  // advance the FCS register by one octet, least significant bit first
  function automatic logic [31:0] fcs_update(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ FCS_POLY) : (next >> 1);
    end
    return next;
  endfunction

  // register value after a whole octet string, before the final complement
  function automatic logic [31:0] fcs_register(octets_t data);
    logic [31:0] crc;
    crc = FCS_INIT;
    foreach (data[i]) crc = fcs_update(crc, data[i]);
    return crc;
  endfunction

  // transmitted FCS: the register complemented, sent least significant octet first
  function automatic logic [31:0] fcs32(octets_t data);
    return ~fcs_register(data);
  endfunction

  function automatic string status_name(frame_status_e status);
    case (status)
      FRAME_GOOD:       return "good";
      FRAME_ABORT:      return "abort";
      FRAME_BAD_FCS:    return "bad_fcs";
      FRAME_RUNT:       return "runt";
      FRAME_OVERSIZE:   return "oversize";
      FRAME_MISALIGNED: return "misaligned";
      default:          return "unknown";
    endcase
  endfunction

  // one frame to send, with its faults
  class hdlc_frame;
    byte unsigned data[$];
    int  abort_at = -1;
    int  abort_bits = -1;
    int  cut_bits = -1;
    bit  bad_fcs = 0;
    int  extra_bits = 0;
    int  flags_after = 1;
    int  tag = 0;

    function bit expect_good();
      return abort_at < 0 && abort_bits < 0 && cut_bits < 0 && !bad_fcs && extra_bits == 0 &&
             data.size() >= MIN_DATA_OCTETS && data.size() <= MAX_DATA_OCTETS;
    endfunction
  endclass

  // one frame found on a channel
  class hdlc_rx_frame;
    byte unsigned  data[$];
    frame_status_e status;
    longint        end_cycle;
    int            flags_before;
  endclass

  // bit-serial transmitter: flags, zero insertion, FCS, injected faults
  class hdlc_tx;
    hdlc_frame pending[$];
    bit        bits[$];
    bit        after_flag = 0;
    int        frames_sent = 0;
    int        flags_sent = 0;
    int        octets_sent = 0;

    function void push(hdlc_frame frame);
      pending.push_back(frame);
    endfunction

    function bit busy();
      return pending.size() != 0;
    endfunction

    function int queued();
      return pending.size();
    endfunction

    function void clear();
      pending.delete();
      bits.delete();
      after_flag = 0;
    endfunction

    local function void put_flag();
      bits.push_back(1'b0);
      repeat (6) bits.push_back(1'b1);
      bits.push_back(1'b0);
      after_flag = 1;
      flags_sent++;
    endfunction

    local function void put_octet(byte unsigned value, ref int ones);
      for (int i = 0; i < 8; i++) begin
        bits.push_back(value[i]);
        if (value[i]) begin
          ones++;
          if (ones == 5) begin
            bits.push_back(1'b0);
            ones = 0;
          end
        end else begin
          ones = 0;
        end
      end
    endfunction

    // send the first data bits of a frame, stuffed
    local function void put_bits(byte unsigned data[$], int count, ref int ones);
      for (int n = 0; n < count; n++) begin
        bit value;
        value = data[n / 8][n % 8];
        bits.push_back(value);
        if (value) begin
          ones++;
          if (ones == 5) begin
            bits.push_back(1'b0);
            ones = 0;
          end
        end else begin
          ones = 0;
        end
      end
    endfunction

    // expand the next frame, or one idle flag, into bits
    local function void load();
      hdlc_frame frame;
      logic [31:0] fcs;
      int ones;
      if (pending.size() == 0 || !after_flag) begin
        put_flag();
        return;
      end
      frame = pending.pop_front();
      after_flag = 0;
      ones = 0;
      // Cut frames send only their first data bits, then an abort or at once the closing flag.
      if (frame.abort_bits >= 0 || frame.cut_bits >= 0) begin
        put_bits(frame.data, frame.abort_bits >= 0 ? frame.abort_bits : frame.cut_bits, ones);
        if (frame.abort_bits >= 0) repeat (8) bits.push_back(1'b1);
        frames_sent++;
        for (int i = 0; i < (frame.flags_after < 1 ? 1 : frame.flags_after); i++) put_flag();
        return;
      end
      for (int i = 0; i < frame.data.size(); i++) begin
        if (frame.abort_at == i) break;
        put_octet(frame.data[i], ones);
      end
      if (frame.abort_at >= 0 && frame.abort_at < frame.data.size()) begin
        repeat (8) bits.push_back(1'b1);
      end else begin
        fcs = fcs32(frame.data);
        if (frame.bad_fcs) fcs = fcs ^ 32'h0000_0100;
        for (int i = 0; i < 4; i++) put_octet(fcs[8*i +: 8], ones);
        // append bits with no zero run that could end early as a flag
        for (int i = 0; i < frame.extra_bits; i++) begin
          bits.push_back(i[0]);
        end
      end
      octets_sent += frame.data.size();
      frames_sent++;
      for (int i = 0; i < (frame.flags_after < 1 ? 1 : frame.flags_after); i++) put_flag();
    endfunction

    function byte unsigned next_byte();
      byte unsigned value;
      while (bits.size() < 8) load();
      for (int i = 7; i >= 0; i--) value[i] = bits.pop_front();
      return value;
    endfunction
  endclass

  // bit-serial receiver: flags, abort, zero deletion, octets, FCS check
  class hdlc_rx;
    localparam int HELD_NONE = 0;
    localparam int HELD_DATA = 1;
    localparam int HELD_FLAG = 2;

    hdlc_rx_frame frames[$];
    int          ones = 0;
    int          held = HELD_NONE;
    bit          open = 0;
    int          nbits = 0;
    byte unsigned octet = 0;
    byte unsigned octets[$];
    longint      cycle = 0;
    int          count_good = 0;
    int          count_bad = 0;
    int          flags_seen = 0;
    int          aborts_seen = 0;
    int          flags_since_frame = 0;
    int          max_flag_gap = 0;
    bit          track_gaps = 0;

    // oldest frame found, or null
    function hdlc_rx_frame take();
      if (frames.size() == 0) return null;
      return frames.pop_front();
    endfunction

    function void clear();
      ones = 0;
      held = HELD_NONE;
      open = 0;
      nbits = 0;
      octets.delete();
    endfunction

    local function void close(frame_status_e status);
      hdlc_rx_frame frame;
      frame = new();
      frame.end_cycle = cycle;
      frame.status = status;
      frame.flags_before = flags_since_frame;
      if (status == FRAME_GOOD) begin
        for (int i = 0; i < octets.size() - 4; i++) frame.data.push_back(octets[i]);
        count_good++;
      end else begin
        frame.data = octets;
        count_bad++;
      end
      frames.push_back(frame);
      nbits = 0;
      octets.delete();
    endfunction

    local function void finish();
      if (nbits % 8 != 0) close(FRAME_MISALIGNED);
      else if (octets.size() < MIN_DATA_OCTETS + 4) close(FRAME_RUNT);
      else if (fcs_register(octets) != FCS_RESIDUE) close(FRAME_BAD_FCS);
      else close(FRAME_GOOD);
    endfunction

    local function void data_bit(bit value);
      if (!open) return;
      octet[nbits % 8] = value;
      nbits++;
      if (nbits % 8 == 0) begin
        octets.push_back(octet);
        if (octets.size() > MAX_DATA_OCTETS + 4) begin
          close(FRAME_OVERSIZE);
          open = 0;
        end
      end
    endfunction

    function void put_bit(bit value);
      if (value) begin
        ones++;
        // A zero still held before the run is a data bit, so the frame is open.
        if (ones == 7) begin
          aborts_seen++;
          if (open && (nbits > 0 || held == HELD_DATA)) close(FRAME_ABORT);
          open = 0;
          nbits = 0;
          octets.delete();
          held = HELD_NONE;
        end
        return;
      end
      if (ones >= 7) begin
        held = HELD_DATA;
      end else if (ones == 6) begin
        flags_seen++;
        if (open && nbits > 0) begin
          finish();
          if (track_gaps && flags_since_frame > max_flag_gap) max_flag_gap = flags_since_frame;
          flags_since_frame = 0;
        end
        flags_since_frame++;
        open = 1;
        nbits = 0;
        octets.delete();
        held = HELD_FLAG;
      end else if (ones == 5) begin
        if (held == HELD_DATA) data_bit(1'b0);
        repeat (5) data_bit(1'b1);
        held = HELD_NONE;
      end else begin
        if (held == HELD_DATA) data_bit(1'b0);
        repeat (ones) data_bit(1'b1);
        held = HELD_DATA;
      end
      ones = 0;
    endfunction

    // line order: bit 7 of the byte first
    function void put_byte(byte unsigned value);
      for (int i = 7; i >= 0; i--) put_bit(value[i]);
    endfunction

    // close an open frame from outside, as loss of frame or of the last slot does
    function void force_abort();
      if (open && (nbits > 0 || held == HELD_DATA || ones > 0)) begin
        close(FRAME_ABORT);
      end
      clear();
    endfunction
  endclass

endpackage
