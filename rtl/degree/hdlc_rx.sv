// HDLC receive engine for one channel

module hdlc_rx #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_valid,
  input  logic [2:0]   stream_channel,
  input  logic         stream_byte,
  input  logic [15:0]  stream_data,
  input  logic         stream_line_up,
  input  logic [191:0] rx_cal_active,
  output logic [1:0]   frame_count,
  output logic [15:0]  frame_data,
  output logic         frame_first,
  output logic         frame_close,
  output logic         frame_good,
  output logic         frame_inner
);

  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_BYTES   = osc_pkg::MIN_FRAME_BYTES + 4;
  localparam int          MAX_BYTES   = osc_pkg::MAX_FRAME_BYTES + 4;

  // channel slot in the active calendar
  logic slot_hit;
  logic channel_open;

  always_comb begin
    slot_hit = (CHANNEL < 2);
    for (int k = 0; k < osc_pkg::CALENDAR_ENTRIES; k++) begin
      slot_hit = slot_hit | (rx_cal_active[3 * k +: 3] == 3'(CHANNEL));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_open <= 1'b0;
    end else begin
      channel_open <= slot_hit;
    end
  end

  // select this channel from the stream
  logic        in_valid;
  logic        in_wide;
  logic [15:0] in_data;
  logic        in_kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kill  <= 1'b1;
    end else begin
      in_valid <= stream_valid & (stream_channel == 3'(CHANNEL)) & stream_line_up & channel_open;
      in_kill  <= ~stream_line_up | ~channel_open;
    end
  end

  always_ff @(posedge clk) begin
    in_wide <= ~stream_byte;
    in_data <= stream_data;
  end

  // destuff one word a cycle
  logic        bits_valid;
  logic [15:0] bits_data;
  logic [4:0]  bits_count;
  logic        bits_event;
  logic        bits_first_abort;
  logic [4:0]  bits_first_at;
  logic        bits_last_abort;
  logic [4:0]  bits_last_at;
  logic        bits_kill;

  hdlc_destuffer u_destuffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (in_kill),
    .in_valid        (in_valid),
    .in_wide         (in_wide),
    .in_data         (in_data),
    .out_valid       (bits_valid),
    .out_data        (bits_data),
    .out_count       (bits_count),
    .out_event       (bits_event),
    .out_first_abort (bits_first_abort),
    .out_first_at    (bits_first_at),
    .out_last_abort  (bits_last_abort),
    .out_last_at     (bits_last_at)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_kill <= 1'b1;
    end else begin
      bits_kill <= in_kill;
    end
  end

  // A word holds at most three flags or aborts, because they are at least seven bits apart. Three
  // put the second at bit 7 or 8 and the third at bit 14 or 15 in line order, where no carried
  // run takes part, so these positions are tested on the word itself.
  logic bits_spread;
  logic bits_tail_abort;

  always_ff @(posedge clk) begin
    bits_spread     <= in_wide & (event_ends(in_data, 7) | event_ends(in_data, 8))
                     & (event_ends(in_data, 14) | event_ends(in_data, 15));
    bits_tail_abort <= in_wide & (in_data == 16'h7E7F);
  end

  // A frame lies wholly inside the word when a flag is followed by the next event with more kept
  // bits between them than the closing flag or abort holds. The kept counts of the first and
  // last event show this unless the word holds three events. Then only a flag at bit 7, one
  // zero and an abort at bit 15 enclose a frame.
  logic [4:0] event_span;
  logic       three_events;
  logic       enclosed;
  logic       inner_frame;

  always_comb begin
    event_span   = bits_last_at - bits_first_at;
    three_events = bits_spread & (event_span > 5'd8);
    enclosed     = ~bits_first_abort & ~three_events & (event_span > (bits_last_abort ? 5'd5 : 5'd6));
    inner_frame  = bits_valid & ((bits_event & enclosed) | bits_tail_abort);
  end

  // Frame assembly. Pending bits hold the partial octet plus the last six bits, which
  // turn out to be the closing flag's leading zero and five ones when a flag follows.
  logic        frame_open;
  logic [12:0] pending;
  logic [3:0]  pending_count;
  logic [7:0]  frame_bytes;

  logic [4:0]  old_bits;
  logic [15:0] old_mask;
  logic [28:0] joined;
  logic [5:0]  joined_count;
  logic [1:0]  old_take;
  logic [12:0] joined_rest;
  logic [8:0]  bytes_after;
  logic        short_exists;
  logic        old_exists;
  logic        old_oversize;
  logic        flag_first;
  logic        aligned;
  logic        close_now;
  logic        close_check;
  logic        open_new;
  logic [4:0]  new_bits;
  logic [15:0] new_left;
  logic        new_take;
  logic [12:0] new_rest;
  logic [1:0]  emit_old;

  always_comb begin
    if (!bits_valid) begin
      old_bits = 5'd0;
    end else if (bits_event) begin
      old_bits = bits_first_at;
    end else begin
      old_bits = bits_count;
    end
    old_mask     = ~(16'hFFFF >> old_bits);
    joined       = {pending, 16'd0} | ({bits_data & old_mask, 13'd0} >> pending_count);
    joined_count = 6'(pending_count) + 6'(old_bits);
    if (joined_count >= 6'd22) begin
      old_take = 2'd2;
    end else if (joined_count >= 6'd14) begin
      old_take = 2'd1;
    end else begin
      old_take = 2'd0;
    end
    joined_rest  = 13'((joined << (5'd8 * 5'(old_take))) >> 16);
    bytes_after  = 9'(frame_bytes) + 9'(old_take);
    // A frame with no whole octet still exists once it holds a bit ahead of the closing pattern,
    // whose kept part is five ones for an abort and the zero and five ones for a flag. A cut has
    // no closing pattern, so there every pending bit belongs to the frame.
    short_exists = (bits_valid & bits_event & (joined_count > (bits_first_abort ? 6'd5 : 6'd6)))
                 | (bits_kill & (pending_count != 4'd0));
    old_exists   = frame_open & ((bytes_after != 9'd0) | short_exists);
    old_oversize = frame_open & (bytes_after > 9'(MAX_BYTES));
    flag_first   = bits_valid & bits_event & ~bits_first_abort;
    aligned      = (joined_count >= 6'd6) && (joined_count[2:0] == 3'd6);
    close_now    = old_exists & (bits_kill | old_oversize | (bits_valid & bits_event));
    close_check  = flag_first & aligned & ~old_oversize & (bytes_after >= 9'(MIN_BYTES));
    open_new     = bits_valid & bits_event & ~bits_last_abort & ~bits_kill;
    new_bits     = bits_count - bits_last_at;
    new_left     = bits_data << bits_last_at;
    new_take     = (new_bits >= 5'd14);
    new_rest     = new_take ? 13'(new_left << 5) : 13'(new_left >> 3);
    // bytes of a frame that closes bad are left out
    if (frame_open & bits_valid & ~old_oversize & (~bits_event | close_check)) begin
      emit_old = old_take;
    end else begin
      emit_old = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      pending       <= 13'd0;
      pending_count <= 4'd0;
      frame_bytes   <= 8'd0;
    end else if (bits_kill) begin
      frame_open    <= 1'b0;
      pending       <= 13'd0;
      pending_count <= 4'd0;
      frame_bytes   <= 8'd0;
    end else if (open_new) begin
      frame_open    <= 1'b1;
      pending       <= new_rest;
      pending_count <= 4'(new_bits - (new_take ? 5'd8 : 5'd0));
      frame_bytes   <= 8'(new_take);
    end else if (bits_valid & (bits_event | old_oversize)) begin
      frame_open    <= 1'b0;
      pending       <= 13'd0;
      pending_count <= 4'd0;
      frame_bytes   <= 8'd0;
    end else if (bits_valid & frame_open) begin
      pending       <= joined_rest;
      pending_count <= 4'(joined_count - 6'd8 * 6'(old_take));
      frame_bytes   <= bytes_after[7:0];
    end
  end

  // octets arrive least significant bit first
  logic [1:0]  octet_count;
  logic [15:0] octet_data;
  logic        octet_close;
  logic        octet_check;
  logic        octet_open;
  logic        octet_new;
  logic        octet_inner;
  logic [7:0]  octet_new_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octet_count <= 2'd0;
      octet_close <= 1'b0;
      octet_check <= 1'b0;
      octet_open  <= 1'b0;
      octet_new   <= 1'b0;
      octet_inner <= 1'b0;
    end else begin
      octet_count <= emit_old;
      octet_close <= close_now;
      octet_check <= close_check & ~bits_kill;
      octet_open  <= open_new;
      octet_new   <= open_new & new_take;
      octet_inner <= inner_frame;
    end
  end

  always_ff @(posedge clk) begin
    octet_data     <= {reverse_byte(joined[28:21]), reverse_byte(joined[20:13])};
    octet_new_data <= reverse_byte(new_left[15:8]);
  end

  // Check sequence and a four-octet holdback, so that the FCS never reaches the buffer
  logic [31:0] crc;
  logic [31:0] hold;
  logic [2:0]  hold_count;
  logic        hold_first;

  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic [31:0] crc_old;
  logic [31:0] crc_new;
  logic [47:0] hold_join;
  logic [31:0] hold_next;
  logic [3:0]  hold_total;
  logic [1:0]  leave_count;
  logic [15:0] leave_data;

  always_comb begin
    crc_one = crc_byte(crc, octet_data[15:8]);
    crc_two = crc_byte(crc_one, octet_data[7:0]);
    case (octet_count)
      2'd1:    crc_old = crc_one;
      2'd2:    crc_old = crc_two;
      default: crc_old = crc;
    endcase
    crc_new = crc_byte(CRC_INIT, octet_new_data);

    // octets leave the holdback oldest first
    if (octet_count == 2'd2) begin
      hold_join = {hold, 16'd0} | ({octet_data, 32'd0} >> (6'd8 * 6'(hold_count)));
    end else if (octet_count == 2'd1) begin
      hold_join = {hold, 16'd0} | ({octet_data[15:8], 40'd0} >> (6'd8 * 6'(hold_count)));
    end else begin
      hold_join = {hold, 16'd0};
    end
    hold_total = 4'(hold_count) + 4'(octet_count);
    if (hold_total >= 4'd6) begin
      leave_count = 2'd2;
    end else if (hold_total == 4'd5) begin
      leave_count = 2'd1;
    end else begin
      leave_count = 2'd0;
    end
    leave_data   = hold_join[47:32];
    hold_next    = 32'((hold_join << (6'd8 * 6'(leave_count))) >> 16);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc        <= CRC_INIT;
      hold       <= 32'd0;
      hold_count <= 3'd0;
      hold_first <= 1'b0;
    end else if (octet_open) begin
      crc        <= octet_new ? crc_new : CRC_INIT;
      hold       <= octet_new ? {octet_new_data, 24'd0} : 32'd0;
      hold_count <= octet_new ? 3'd1 : 3'd0;
      hold_first <= 1'b1;
    end else if (octet_close) begin
      crc        <= CRC_INIT;
      hold       <= 32'd0;
      hold_count <= 3'd0;
      hold_first <= 1'b0;
    end else begin
      crc        <= crc_old;
      hold       <= hold_next;
      hold_count <= 3'(hold_total - 4'(leave_count));
      if (leave_count != 2'd0) begin
        hold_first <= 1'b0;
      end
    end
  end

  // Data octets, then the close with its residue for the final compare. A frame that lies wholly
  // inside one word is bad and holds no octet, so it leaves on frame_inner beside the close of
  // the frame before it. A word can close one frame that crossed into it and hold one more, never
  // two, so both closes of a word leave in one cycle and none waits.
  logic [1:0]  check_count;
  logic [15:0] check_data;
  logic        check_first;
  logic        check_close;
  logic        check_inner;
  logic        check_length;
  logic [31:0] check_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_count  <= 2'd0;
      check_first  <= 1'b0;
      check_close  <= 1'b0;
      check_inner  <= 1'b0;
      check_length <= 1'b0;
    end else begin
      check_count  <= leave_count;
      check_first  <= (leave_count != 2'd0) & hold_first;
      check_close  <= octet_close;
      check_inner  <= octet_inner;
      check_length <= octet_check;
    end
  end

  always_ff @(posedge clk) begin
    check_data <= leave_data;
    check_crc  <= crc_old;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
      frame_first <= 1'b0;
      frame_close <= 1'b0;
      frame_good  <= 1'b0;
      frame_inner <= 1'b0;
    end else begin
      frame_count <= check_count;
      frame_first <= check_first;
      frame_close <= check_close;
      frame_good  <= check_close & check_length & (check_crc == CRC_RESIDUE);
      frame_inner <= check_inner;
    end
  end

  always_ff @(posedge clk) begin
    frame_data <= check_data;
  end

  // A flag or an abort ends at line bit `pos`: a zero and six ones lead up to it
  function automatic logic event_ends(input logic [15:0] data, input int pos);
    logic result;
    result = ~data[15 - (pos - 7)];
    for (int i = pos - 6; i < pos; i++) begin
      result = result & data[15 - i];
    end
    return result;
  endfunction

  function automatic logic [7:0] reverse_byte(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  // RFC 1662 FCS-32, reflected, one octet least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] value);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 8; i++) begin
      if (result[0] ^ value[i]) begin
        result = (result >> 1) ^ 32'hEDB8_8320;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

endmodule
