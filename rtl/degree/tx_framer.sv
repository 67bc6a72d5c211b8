// Transmit framer

module tx_framer
  import osc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  output logic [15:0]         tx_data,
  output logic                tx_valid,
  input  logic                tx_ready,

  input  logic [191:0]        tx_cal_active,
  output logic                tx_cal_swap,
  input  logic                mark_request,
  output logic                mark_sent,
  output logic                tx_stamp,

  output logic [CHANNELS-1:0] slot_take,
  input  logic [15:0]         slot_data [CHANNELS],
  output logic [5:0]          tx_cal_index
);

  localparam int OVERHEAD_WORDS = 72;
  localparam int STS_WORDS = 24;

  logic advance;

  // Frame position of the word being decoded
  logic [3:0]  row;
  logic [11:0] column;
  logic [4:0]  sts;
  logic [5:0]  payload_index;
  logic        frame_marked;
  logic        row_end;
  logic        frame_end;

  assign row_end   = (column == 12'(ROW_WORDS - 1));
  assign frame_end = row_end & (row == 4'(ROWS - 1));

  // The pipeline holds the first two A1 words at reset, so the counters start at word 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row           <= 4'd0;
      column        <= 12'd2;
      sts           <= 5'd2;
      payload_index <= 6'd0;
      frame_marked  <= 1'b0;
      tx_cal_swap   <= 1'b0;
    end else begin
      tx_cal_swap <= 1'b0;
      if (advance) begin
        column <= row_end ? 12'd0 : column + 12'd1;
        sts    <= (sts == 5'(STS_WORDS - 1)) ? 5'd0 : sts + 5'd1;
        if (row_end) begin
          row <= frame_end ? 4'd0 : row + 4'd1;
        end
        if (frame_end) begin
          payload_index <= 6'd0;
          frame_marked  <= mark_request;
          tx_cal_swap   <= 1'b1;
        end else if (column >= 12'(OVERHEAD_WORDS)) begin
          payload_index <= payload_index + 6'd1;
        end
      end
    end
  end

  assign tx_cal_index = payload_index;

  // Decode the word
  logic [15:0] fixed_value;
  logic [2:0]  entry;
  logic        payload_word;
  logic        payload_owned;
  logic        dcc_word;
  logic [2:0]  dcc_channel;
  logic        dcc_column;

  always_comb begin
    payload_word  = column >= 12'(OVERHEAD_WORDS);
    entry         = tx_cal_active[3 * payload_index +: 3];
    payload_owned = (entry >= 3'd2) && (32'(entry) < CHANNELS);
    dcc_column    = (column == 12'd0) || (column == 12'd24) || (column == 12'd48);
    dcc_word      = dcc_column && ((row == 4'd2) || (row == 4'd5) || (row == 4'd6) || (row == 4'd7));
    dcc_channel   = (row == 4'd2) ? 3'd0 : 3'd1;
    fixed_value   = 16'h0000;
    if (row == 4'd0 && !payload_word) begin
      if (column < 12'd24) begin
        fixed_value = 16'hF6F6;
      end else if (column < 12'd48) begin
        fixed_value = 16'h2828;
      end else if (column == 12'd48) begin
        fixed_value = 16'h01CC;
      end else begin
        fixed_value = 16'hCCCC;
      end
    end else if (row == 4'd3 && !payload_word) begin
      if (column < 12'd24) begin
        fixed_value = 16'h6262;
      end else if (column < 12'd48) begin
        fixed_value = 16'h0A0A;
      end
    end else if (payload_word && !payload_owned) begin
      fixed_value = 16'h7E7E;
    end
  end

  logic [15:0] f1_value;
  logic        f1_take;
  logic        f1_dcc;
  logic [2:0]  f1_channel;
  logic        f1_b1;
  logic        f1_mark;
  logic        f1_b2;
  logic [4:0]  f1_sts;
  logic        f1_scramble;
  logic        f1_scramble_start;
  logic        f1_frame_start;
  logic        f1_b2_include;
  logic        f1_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_value          <= 16'hF6F6;
      f1_take           <= 1'b0;
      f1_dcc            <= 1'b0;
      f1_channel        <= 3'd0;
      f1_b1             <= 1'b0;
      f1_mark           <= 1'b0;
      f1_b2             <= 1'b0;
      f1_sts            <= 5'd1;
      f1_scramble       <= 1'b0;
      f1_scramble_start <= 1'b0;
      f1_frame_start    <= 1'b0;
      f1_b2_include     <= 1'b0;
      f1_stamp          <= 1'b0;
    end else if (advance) begin
      f1_value          <= fixed_value;
      f1_take           <= dcc_word | (payload_word & payload_owned);
      f1_dcc            <= dcc_word;
      f1_channel        <= dcc_word ? dcc_channel : entry;
      f1_b1             <= (row == 4'd1) && (column == 12'd0);
      f1_mark           <= frame_marked;
      f1_b2             <= (row == 4'd4) && (column < 12'(STS_WORDS));
      f1_sts            <= sts;
      f1_scramble       <= !((row == 4'd0) && !payload_word);
      f1_scramble_start <= (row == 4'd0) && (column == 12'(OVERHEAD_WORDS));
      f1_frame_start    <= (row == 4'd0) && (column == 12'd0);
      f1_b2_include     <= !((row < 4'd3) && !payload_word);
      f1_stamp          <= frame_marked && (row == 4'd0) && (column == 12'd47);
    end
  end

  // Take the channel's slot
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      slot_take[c] = advance & f1_take & (f1_channel == 3'(c));
    end
  end

  // Assemble the word before scrambling
  logic [15:0] b2_hold [STS_WORDS];
  logic [7:0]  b1_hold;
  logic [15:0] slot_word;
  logic [15:0] assembled;

  always_comb begin
    slot_word = 16'h0000;
    for (int c = 0; c < CHANNELS; c++) begin
      if (f1_channel == 3'(c)) begin
        slot_word = slot_data[c];
      end
    end
    assembled = f1_value;
    if (f1_take) begin
      assembled = f1_dcc ? {slot_word[15:8], 8'h00} : slot_word;
    end
    if (f1_b1) begin
      assembled = {b1_hold, 7'd0, f1_mark};
    end
    if (f1_b2) begin
      assembled = b2_hold[f1_sts];
    end
  end

  logic [15:0] f2_word;
  logic [4:0]  f2_sts;
  logic        f2_scramble;
  logic        f2_scramble_start;
  logic        f2_frame_start;
  logic        f2_b2_include;
  logic        f2_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_word           <= 16'hF6F6;
      f2_sts            <= 5'd0;
      f2_scramble       <= 1'b0;
      f2_scramble_start <= 1'b0;
      f2_frame_start    <= 1'b1;
      f2_b2_include     <= 1'b0;
      f2_stamp          <= 1'b0;
    end else if (advance) begin
      f2_word           <= assembled;
      f2_sts            <= f1_sts;
      f2_scramble       <= f1_scramble;
      f2_scramble_start <= f1_scramble_start;
      f2_frame_start    <= f1_frame_start;
      f2_b2_include     <= f1_b2_include;
      f2_stamp          <= f1_stamp;
    end
  end

  // Scramble sixteen bits a cycle
  logic [6:0]  scrambler;
  logic [6:0]  scrambler_start;
  logic [6:0]  scrambler_next;
  logic [15:0] sequence_bits;
  logic [15:0] line_word;

  always_comb begin
    logic [6:0] state;
    scrambler_start = f2_scramble_start ? 7'h7F : scrambler;
    state = scrambler_start;
    for (int i = 0; i < 16; i++) begin
      sequence_bits[15 - i] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    scrambler_next = state;
    line_word = f2_scramble ? (f2_word ^ sequence_bits) : f2_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler <= 7'h7F;
    end else if (advance && f2_scramble) begin
      scrambler <= scrambler_next;
    end
  end

  // Accumulate B1 after scrambling and B2 before, per frame
  logic [15:0] b2_sum [STS_WORDS];
  logic [7:0]  b1_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_sum  <= 8'd0;
      b1_hold <= 8'd0;
      for (int i = 0; i < STS_WORDS; i++) begin
        b2_sum[i]  <= 16'd0;
        b2_hold[i] <= 16'd0;
      end
    end else if (advance) begin
      if (f2_frame_start) begin
        b1_hold <= b1_sum;
        b1_sum  <= line_word[15:8] ^ line_word[7:0];
        for (int i = 0; i < STS_WORDS; i++) begin
          b2_hold[i] <= b2_sum[i];
          b2_sum[i]  <= 16'd0;
        end
      end else begin
        b1_sum <= b1_sum ^ line_word[15:8] ^ line_word[7:0];
        if (f2_b2_include) begin
          b2_sum[f2_sts] <= b2_sum[f2_sts] ^ f2_word;
        end
      end
    end
  end

  // Output register with a spare stage, so that tx_ready only steers the last registers
  logic [15:0] spare_word;
  logic        spare_stamp;
  logic        spare_full;
  logic        out_stamp;

  assign advance = ~spare_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      tx_data    <= 16'd0;
      out_stamp  <= 1'b0;
      spare_full <= 1'b0;
    end else if (tx_ready || !tx_valid) begin
      tx_valid   <= 1'b1;
      spare_full <= 1'b0;
      tx_data    <= spare_full ? spare_word : line_word;
      out_stamp  <= spare_full ? spare_stamp : f2_stamp;
    end else if (!spare_full) begin
      spare_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_full) begin
      spare_word  <= line_word;
      spare_stamp <= f2_stamp;
    end
  end

  // Stamp the marked frame one cycle after its last A2 word is accepted
  logic ready_seen;
  logic valid_seen;
  logic stamp_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      stamp_seen <= 1'b0;
    end else begin
      ready_seen <= tx_ready;
      valid_seen <= tx_valid;
      stamp_seen <= out_stamp;
    end
  end

  assign tx_stamp  = ready_seen & valid_seen & stamp_seen;
  assign mark_sent = tx_stamp;

endmodule
