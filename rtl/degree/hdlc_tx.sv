// HDLC transmit engine

module hdlc_tx #(
  parameter int SLOT_BITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [2:0]  beat_bytes,
  input  logic        beat_last,
  output logic        beat_take,
  input  logic        slot_take,
  output logic [15:0] slot_data,
  output logic        frame_sent,
  output logic        frame_aborted,
  output logic        frame_closing,
  output logic [1:0]  frames_unsent
);

  localparam logic [7:0]  FLAG = 8'h7E;
  localparam logic [15:0] FLAG_PAIR = 16'h7E7E;
  localparam logic [15:0] ONES = 16'hFFFF;
  localparam int          ACC_BITS = 48;

  // Only a payload channel can take a slot every cycle, so only its engine needs a flag that
  // closes one frame and opens the next. A pair then carries up to 8 bits more.
  localparam bit          MERGE = (SLOT_BITS == 16);
  localparam int          WIDE_BITS = MERGE ? 8 : 0;
  localparam int          CHUNK_BITS = 20 + WIDE_BITS;
  localparam int          ROOM = ACC_BITS - CHUNK_BITS;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    EVEN_FCS_LOW,
    EVEN_FCS_HIGH,
    CLOSE,
    ODD_FCS_MIDDLE,
    RECOVER
  } compose_state_t;

  compose_state_t state;
  compose_state_t state_next;
  logic           odd_end;
  logic           half;
  logic           discard;
  logic [31:0]    crc;

  logic [15:0]    pair;
  logic [1:0]     pair_stuff;
  logic           pair_open;
  logic           pair_wide;
  logic [15:0]    s1_bits;
  logic [15:0]    s1_insert;
  logic [2:0]     carry;
  logic [CHUNK_BITS-1:0] chunk;
  logic [4:0]     chunk_bits;
  logic [ACC_BITS-1:0] acc;
  logic [5:0]     acc_bits;

  logic           advance;
  logic [5:0]     acc_after;

  // A frame counts as sent when the last bit of its closing flag leaves in a slot, because a far
  // end closes its open frame where the slots stop. A flush while a composed closing flag is still
  // held turns everything the engine holds into ones, so that frame is flushed. Otherwise each stage
  // marks the bits of the open frame from its first pair to its FCS, and a flush cuts that frame only
  // while the newest pair is marked. Its marked bits, and the accumulator from the first of them to
  // the end, then become ones, which the line sends as one abort before the flag from RECOVER.
  logic           c_open;
  logic           c_wide;
  logic           s1_open;
  logic           s1_wide;
  logic           chunk_open;
  logic           chunk_wide;
  logic           cut;
  logic           s1_cut;
  logic           chunk_cut;
  logic           acc_cut_enable;

  // Closing flags are at least 72 bits apart, so the accumulator holds one at most.
  logic           c_close;
  logic           c_close_late;
  logic           s1_close;
  logic           s1_close_late;
  logic           chunk_close;
  logic           chunk_close_late;
  logic           flag_held;
  logic [5:0]     flag_end;
  logic           flag_leaving;
  logic           unsent;
  logic           whole_cut;

  assign flag_leaving  = slot_take & flag_held & (flag_end <= 6'(SLOT_BITS));
  assign unsent        = (flag_held & ~flag_leaving) | c_close | s1_close | chunk_close;
  assign frames_unsent = 2'(flag_held & ~flag_leaving) + 2'(c_close) + 2'(s1_close) + 2'(chunk_close);
  assign whole_cut     = flush & unsent;
  assign frame_sent    = flag_leaving;

  assign cut       = flush & c_open;
  assign s1_cut    = cut & ~c_wide & s1_open;
  assign chunk_cut = s1_cut & ~s1_wide & chunk_open;

  // Accumulator room decides whether the whole pipeline moves this cycle
  always_comb begin
    acc_after = slot_take ? acc_bits - 6'(SLOT_BITS) : acc_bits;
    advance   = slot_take ? (acc_bits <= 6'(ROOM + SLOT_BITS)) : (acc_bits <= 6'(ROOM));
  end

  // Select the next pair of octets from the head beat
  logic [7:0]  byte_high;
  logic [7:0]  byte_low;
  logic        pair_single;
  logic        pair_end;
  logic [31:0] crc_base;
  logic [31:0] crc_high;
  logic [31:0] crc_both;
  logic [31:0] fcs;

  always_comb begin
    byte_high   = half ? beat_data[15:8] : beat_data[31:24];
    byte_low    = half ? beat_data[7:0] : beat_data[23:16];
    pair_single = beat_last & (half ? (beat_bytes == 3'd3) : (beat_bytes == 3'd1));
    pair_end    = beat_last & (half | (beat_bytes <= 3'd2));
    crc_base    = (state == DATA) ? crc : 32'hFFFF_FFFF;
    crc_high    = crc_byte(crc_base, byte_high);
    crc_both    = crc_byte(crc_high, byte_low);
    fcs         = ~crc;
  end

  // Compose the pair and the next state. An even ending whose next frame has a beat waiting
  // sends its closing flag in front of that frame's first pair, so the one flag opens the next
  // frame too.
  logic merge;

  assign merge = MERGE & (state == CLOSE) & ~odd_end & ~discard & beat_valid;

  always_comb begin
    pair       = FLAG_PAIR;
    pair_stuff = 2'b00;
    pair_open  = 1'b0;
    pair_wide  = 1'b0;
    state_next = state;
    beat_take  = 1'b0;
    case (state)
      IDLE: begin
        if (discard) begin
          beat_take = advance & beat_valid;
        end else if (beat_valid) begin
          pair       = {reverse(byte_high), pair_single ? reverse(~crc_high[7:0]) : reverse(byte_low)};
          pair_stuff = 2'b11;
          pair_open  = 1'b1;
          beat_take  = advance & (half | pair_end);
          state_next = pair_end ? (pair_single ? ODD_FCS_MIDDLE : EVEN_FCS_LOW) : DATA;
        end
      end
      DATA: begin
        if (beat_valid) begin
          pair       = {reverse(byte_high), pair_single ? reverse(~crc_high[7:0]) : reverse(byte_low)};
          pair_stuff = 2'b11;
          pair_open  = 1'b1;
          beat_take  = advance & (half | pair_end);
          state_next = pair_end ? (pair_single ? ODD_FCS_MIDDLE : EVEN_FCS_LOW) : DATA;
        end else begin
          pair       = ONES;
          state_next = RECOVER;
        end
      end
      EVEN_FCS_LOW: begin
        pair       = {reverse(fcs[7:0]), reverse(fcs[15:8])};
        pair_stuff = 2'b11;
        pair_open  = 1'b1;
        state_next = EVEN_FCS_HIGH;
      end
      EVEN_FCS_HIGH: begin
        pair       = {reverse(fcs[23:16]), reverse(fcs[31:24])};
        pair_stuff = 2'b11;
        pair_open  = 1'b1;
        state_next = CLOSE;
      end
      CLOSE: begin
        state_next = IDLE;
        if (merge) begin
          pair       = {reverse(byte_high), pair_single ? reverse(~crc_high[7:0]) : reverse(byte_low)};
          pair_stuff = 2'b11;
          pair_open  = 1'b1;
          pair_wide  = 1'b1;
          beat_take  = advance & (half | pair_end);
          state_next = pair_end ? (pair_single ? ODD_FCS_MIDDLE : EVEN_FCS_LOW) : DATA;
        end
      end
      ODD_FCS_MIDDLE: begin
        pair       = {reverse(fcs[15:8]), reverse(fcs[23:16])};
        pair_stuff = 2'b11;
        pair_open  = 1'b1;
        state_next = CLOSE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Report an underrun abort a cycle late. An underrun in a flush cycle is left out, because the
  // buffer counts that frame as flushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_aborted <= 1'b0;
    end else begin
      frame_aborted <= (state == DATA) & ~beat_valid & advance & ~flush;
    end
  end

  // The buffer counts a frame as flushed when its last beat is taken but its closing flag is not
  // composed, because the flush cuts it here.
  assign frame_closing = (state == EVEN_FCS_LOW) | (state == EVEN_FCS_HIGH) | (state == ODD_FCS_MIDDLE) |
                         (state == CLOSE);

  // The odd ending sends its last FCS octet and the closing flag as one pair, so CLOSE only
  // emits that pair in place of two flags.
  logic [15:0] pair_out;
  logic [1:0]  stuff_out;

  always_comb begin
    pair_out  = pair;
    stuff_out = pair_stuff;
    if (state == CLOSE && odd_end) begin
      pair_out  = {reverse(fcs[31:24]), FLAG};
      stuff_out = 2'b10;
    end
  end

  // Advance the composer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      odd_end <= 1'b0;
      half    <= 1'b0;
      discard <= 1'b0;
    end else if (flush) begin
      state   <= (whole_cut || cut || state == RECOVER) ? RECOVER : IDLE;
      odd_end <= 1'b0;
      half    <= 1'b0;
      discard <= 1'b0;
    end else if (advance) begin
      state <= state_next;
      if (state == DATA && !beat_valid) begin
        discard <= 1'b1;
      end else if (state == IDLE && discard && beat_valid && beat_last) begin
        discard <= 1'b0;
      end
      if (state == CLOSE) begin
        odd_end <= 1'b0;
      end
      if ((state == IDLE && !discard && beat_valid) || (state == DATA && beat_valid) || merge) begin
        half <= pair_end ? 1'b0 : ~half;
        if (pair_end) begin
          odd_end <= pair_single;
        end
      end
    end
  end

  // Count over the data octets
  always_ff @(posedge clk) begin
    if (advance && beat_valid && !discard && (state == IDLE || state == DATA || merge)) begin
      crc <= pair_single ? crc_high : crc_both;
    end
  end

  // Register the composed pair
  // A wide pair carries a closing flag ahead of its 16 bits. A cut keeps that flag, because it
  // belongs to the frame before.
  logic [15:0] c_pair;
  logic [1:0]  c_stuff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_pair  <= FLAG_PAIR;
      c_stuff <= 2'b00;
      c_wide  <= 1'b0;
      c_open  <= 1'b0;
      c_close <= 1'b0;
      c_close_late <= 1'b0;
    end else if (flush) begin
      if (whole_cut) begin
        c_pair  <= ONES;
        c_stuff <= 2'b00;
        c_wide  <= 1'b0;
      end else if (cut) begin
        c_pair  <= ONES;
        c_stuff <= 2'b00;
      end
      c_open  <= 1'b0;
      c_close <= 1'b0;
    end else if (advance) begin
      c_pair  <= pair_out;
      c_stuff <= stuff_out;
      c_wide  <= pair_wide;
      c_open  <= pair_open;
      c_close <= (state == CLOSE);
      c_close_late <= odd_end;
    end
  end

  // Find the insertion points of a pair
  logic [15:0] line;
  logic [15:0] stuffable;
  logic [15:0] insert;
  logic [2:0]  carry_in;
  logic [2:0]  carry_next;

  // the flag ahead of a wide pair ends any run of ones
  assign carry_in = c_wide ? 3'd0 : carry;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      line[j]      = c_pair[15 - j];
      stuffable[j] = (j < 8) ? c_stuff[1] : c_stuff[0];
    end
  end

  // A zero goes in after every fifth one of a run, counting the run carried in from earlier
  // pairs. Runs that start inside the pair are matched directly, so no position waits on the
  // decision for the one before it.
  always_comb begin
    logic all_ones;
    logic hit;
    all_ones = 1'b1;
    for (int j = 0; j < 16; j++) begin
      all_ones = all_ones & line[j];
      hit = all_ones & (carry_in == 3'((5 - ((j + 1) % 5)) % 5));
      for (int m = 5; m <= 15; m += 5) begin
        if (j - m >= 0) begin
          logic run;
          run = ~line[j - m];
          for (int i = j - m + 1; i <= j; i++) begin
            run = run & line[i];
          end
          hit = hit | run;
        end
      end
      insert[j] = line[j] & stuffable[j] & hit;
    end
  end

  // Carry the trailing run modulo five
  always_comb begin
    int trailing;
    logic counting;
    trailing = 0;
    counting = 1'b1;
    for (int j = 15; j >= 0; j--) begin
      counting = counting & line[j];
      trailing = trailing + int'(counting);
    end
    if (trailing == 16) begin
      carry_next = (carry_in == 3'd4) ? 3'd0 : carry_in + 3'd1;
    end else begin
      carry_next = 3'(trailing % 5);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry     <= 3'd0;
      s1_bits   <= FLAG_PAIR;
      s1_insert <= 16'd0;
      s1_wide   <= 1'b0;
      s1_open   <= 1'b0;
      s1_close  <= 1'b0;
      s1_close_late <= 1'b0;
    end else if (flush) begin
      if (whole_cut) begin
        s1_bits   <= ONES;
        s1_insert <= 16'd0;
        s1_wide   <= 1'b0;
      end else if (s1_cut) begin
        s1_bits   <= ONES;
        s1_insert <= 16'd0;
      end
      s1_open  <= 1'b0;
      s1_close <= 1'b0;
    end else if (advance) begin
      carry     <= carry_next;
      s1_bits   <= line;
      s1_insert <= insert;
      s1_wide   <= c_wide;
      s1_open   <= c_open;
      s1_close  <= c_close;
      s1_close_late <= c_close_late;
    end
  end

  // Place each bit behind the zeros inserted ahead of it
  logic [3:0] group_any;
  logic [1:0] group_before [4];
  logic [1:0] shift [16];
  logic [19:0] placed;
  logic [2:0]  inserted;

  // Insertions are at least five bits apart, so each group of four holds one at most.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |s1_insert[4 * g +: 4];
    end
    group_before[0] = 2'd0;
    group_before[1] = 2'(group_any[0]);
    group_before[2] = 2'(group_any[0]) + 2'(group_any[1]);
    group_before[3] = 2'(group_any[0]) + 2'(group_any[1]) + 2'(group_any[2]);
    for (int j = 0; j < 16; j++) begin
      logic earlier;
      earlier = 1'b0;
      for (int i = 4 * (j / 4); i < j; i++) begin
        earlier = earlier | s1_insert[i];
      end
      shift[j] = group_before[j / 4] + 2'(earlier);
    end
    inserted = 3'(group_any[0]) + 3'(group_any[1]) + 3'(group_any[2]) + 3'(group_any[3]);
  end

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      logic bit_value;
      bit_value = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (p - d >= 0 && p - d < 16) begin
          bit_value = bit_value | (s1_bits[p - d] & (shift[p - d] == 2'(d)));
        end
      end
      placed[19 - p] = bit_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk      <= CHUNK_BITS'({FLAG_PAIR, 12'd0} >> (8 - WIDE_BITS));
      chunk_bits <= 5'd16;
      chunk_wide <= 1'b0;
      chunk_open <= 1'b0;
      chunk_close <= 1'b0;
      chunk_close_late <= 1'b0;
    end else if (flush) begin
      if (whole_cut) begin
        chunk      <= CHUNK_BITS'({ONES, 12'd0} >> (8 - WIDE_BITS));
        chunk_bits <= 5'd16;
        chunk_wide <= 1'b0;
      end else if (chunk_cut) begin
        chunk      <= chunk_wide ? CHUNK_BITS'({FLAG, ONES, 4'd0}) : CHUNK_BITS'({ONES, 12'd0} >> (8 - WIDE_BITS));
        chunk_bits <= chunk_wide ? 5'd24 : 5'd16;
      end
      chunk_open  <= 1'b0;
      chunk_close <= 1'b0;
    end else if (advance) begin
      chunk      <= s1_wide ? CHUNK_BITS'({FLAG, placed}) : CHUNK_BITS'({placed, 8'd0} >> (8 - WIDE_BITS));
      chunk_bits <= (s1_wide ? 5'd24 : 5'd16) + 5'(inserted);
      chunk_wide <= s1_wide;
      chunk_open <= s1_open;
      chunk_close <= s1_close;
      chunk_close_late <= s1_close_late;
    end
  end

  // Shift out the slot and append the chunk behind the bits held
  logic [ACC_BITS-1:0] acc_kept;
  logic [ACC_BITS-1:0] acc_added;
  logic [ACC_BITS-1:0] acc_cut;
  logic [5:0]          acc_open;
  logic [5:0]          acc_open_after;

  always_comb begin
    acc_kept       = slot_take ? (acc << SLOT_BITS) : acc;
    acc_added      = {chunk, {(ACC_BITS - CHUNK_BITS){1'b0}}} >> acc_after;
    acc_open_after = (acc_open > acc_after) ? acc_after : acc_open;
    acc_cut        = {ACC_BITS{1'b1}} >> (acc_after - acc_open_after);
    acc_cut_enable = chunk_cut & ~chunk_wide & (acc_open_after != 6'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc      <= {FLAG_PAIR, FLAG_PAIR, 16'd0};
      acc_bits <= 6'd32;
      acc_open <= 6'd0;
    end else if (flush) begin
      if (whole_cut) begin
        acc      <= {ACC_BITS{1'b1}};
        acc_bits <= 6'(ACC_BITS);
      end else begin
        acc      <= acc_cut_enable ? (acc_kept | acc_cut) : acc_kept;
        acc_bits <= acc_cut_enable ? 6'(ACC_BITS) : acc_after;
      end
      acc_open <= 6'd0;
    end else if (advance) begin
      acc      <= acc_kept | acc_added;
      acc_bits <= acc_after + 6'(chunk_bits);
      if (!chunk_open) begin
        acc_open <= 6'd0;
      end else if (chunk_wide) begin
        acc_open <= 6'(chunk_bits) - 6'd8;
      end else begin
        acc_open <= acc_open_after + 6'(chunk_bits);
      end
    end else begin
      acc      <= acc_kept;
      acc_bits <= acc_after;
      acc_open <= acc_open_after;
    end
  end

  // Track where the held closing flag ends. A flag ahead of a pair ends after its first 8 bits, and
  // the flag of an odd ending closes its chunk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_held <= 1'b0;
      flag_end  <= 6'd0;
    end else if (flush) begin
      flag_held <= 1'b0;
    end else if (advance && chunk_close) begin
      flag_held <= 1'b1;
      flag_end  <= acc_after + (chunk_close_late ? 6'(chunk_bits) : 6'd8);
    end else if (flag_leaving) begin
      flag_held <= 1'b0;
    end else if (slot_take) begin
      flag_end <= flag_end - 6'(SLOT_BITS);
    end
  end

  assign slot_data = acc[ACC_BITS-1 -: 16];

  // Octets go out least significant bit first
  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7 - i];
    end
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'd0);
    end
    return next;
  endfunction

endmodule
