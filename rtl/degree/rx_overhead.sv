// Receive overhead processor

module rx_overhead (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,
  input  logic [15:0]  line_data,
  input  logic [3:0]   line_row,
  input  logic [11:0]  line_column,
  input  logic         line_sync,
  input  logic         line_in_frame,
  input  logic [191:0] rx_cal_active,
  output logic         stream_valid,
  output logic [2:0]   stream_channel,
  output logic         stream_byte,
  output logic [15:0]  stream_data,
  output logic         stream_line_up,
  output logic         rx_mark,
  output logic         b1_error,
  output logic         b2_valid,
  output logic [5:0]   b2_error_bytes,
  output logic         rx_cal_swap
);

  localparam int OVERHEAD_WORDS = 72;
  localparam int B2_WORDS       = 24;
  localparam int LAST_COLUMN    = osc_pkg::ROW_WORDS - 1;
  localparam int FIRST_CHANNEL  = 2;
  localparam int LAST_CHANNEL   = osc_pkg::CHANNELS - 1;

  // decode the word position
  logic take;
  logic frame_start;
  logic scrambled;
  logic scrambler_start;
  logic payload;
  logic payload_start;
  logic b2_covered;
  logic b1_place;
  logic b2_place;
  logic dcc_column;
  logic dcc_section;
  logic dcc_line;

  always_comb begin
    take            = line_valid & line_sync;
    frame_start     = (line_row == 4'd0) && (line_column == 12'd0);
    scrambled       = (line_row != 4'd0) || (line_column >= 12'(OVERHEAD_WORDS));
    scrambler_start = (line_row == 4'd0) && (line_column == 12'(OVERHEAD_WORDS));
    payload         = (line_column >= 12'(OVERHEAD_WORDS));
    payload_start   = scrambler_start;
    b2_covered      = (line_row > 4'd2) || payload;
    b1_place        = (line_row == 4'd1) && (line_column == 12'd0);
    b2_place        = (line_row == 4'd4) && (line_column < 12'(B2_WORDS));
    dcc_column      = (line_column == 12'd0) || (line_column == 12'd24) || (line_column == 12'd48);
    dcc_section     = dcc_column && (line_row == 4'd2);
    dcc_line        = dcc_column && (line_row >= 4'd5) && (line_row <= 4'd7);
  end

  // descramble
  logic [6:0]  scrambler;
  logic [6:0]  scrambler_use;
  logic [15:0] keystream;
  logic [6:0]  scrambler_next;

  always_comb begin
    scrambler_use = scrambler_start ? 7'h7F : scrambler;
    scrambler_next = scrambler_use;
    for (int i = 0; i < 16; i++) begin
      keystream[15 - i] = scrambler_next[6];
      scrambler_next    = {scrambler_next[5:0], scrambler_next[6] ^ scrambler_next[5]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler <= 7'h7F;
    end else if (take) begin
      scrambler <= scrambler_next;
    end
  end

  // count word columns modulo 24 and payload words modulo 64
  logic [4:0] b2_next;
  logic [4:0] b2_index;
  logic [5:0] slot_next;
  logic [5:0] slot;

  always_comb begin
    b2_index = (line_column == 12'd0) ? 5'd0 : b2_next;
    slot     = payload_start ? 6'd0 : slot_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_next   <= 5'd0;
      slot_next <= 6'd0;
    end else if (take) begin
      b2_next <= (b2_index == 5'(B2_WORDS - 1)) ? 5'd0 : b2_index + 5'd1;
      if (payload) begin
        slot_next <= slot + 6'd1;
      end
    end
  end

  // B1 over the line as received
  logic [15:0] b1_sum;
  logic [7:0]  b1_expected;
  logic        frame_whole;
  logic        previous_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_sum         <= 16'd0;
      b1_expected    <= 8'd0;
      frame_whole    <= 1'b0;
      previous_whole <= 1'b0;
    end else if (!line_sync) begin
      frame_whole    <= 1'b0;
      previous_whole <= 1'b0;
    end else if (take) begin
      if (frame_start) begin
        b1_sum         <= line_data;
        b1_expected    <= b1_sum[15:8] ^ b1_sum[7:0];
        previous_whole <= frame_whole;
        frame_whole    <= 1'b1;
      end else begin
        b1_sum <= b1_sum ^ line_data;
      end
    end
  end

  // stage the descrambled word
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_in_frame;
  logic        word_checked;
  logic        word_frame_start;
  logic        word_b1;
  logic        word_b2;
  logic        word_b2_last;
  logic        word_b2_covered;
  logic [4:0]  word_b2_index;
  logic        word_section;
  logic        word_line;
  logic        word_payload;
  logic [5:0]  word_slot;
  logic        word_line_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      word_in_frame <= 1'b0;
      word_checked  <= 1'b0;
      word_line_up  <= 1'b0;
    end else begin
      word_valid    <= take;
      word_in_frame <= take & line_in_frame;
      word_checked  <= take & line_in_frame & previous_whole & ~frame_start;
      word_line_up  <= line_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    word_data        <= line_data ^ (scrambled ? keystream : 16'd0);
    word_frame_start <= frame_start;
    word_b1          <= b1_place;
    word_b2          <= b2_place;
    word_b2_last     <= b2_place && (line_column == 12'(B2_WORDS - 1));
    word_b2_covered  <= b2_covered;
    word_b2_index    <= b2_index;
    word_section     <= dcc_section;
    word_line        <= dcc_line;
    word_payload     <= payload;
    word_slot        <= slot;
  end

  // B2 over the descrambled line and payload, one accumulator pair per word column
  logic [15:0] b2_sum   [B2_WORDS];
  logic [15:0] b2_saved [B2_WORDS];
  logic [15:0] b2_expected;
  logic [1:0]  b2_word_errors;
  logic [5:0]  b2_errors;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int w = 0; w < B2_WORDS; w++) begin
        if (word_frame_start) begin
          b2_saved[w] <= b2_sum[w];
          b2_sum[w]   <= 16'd0;
        end else if (word_b2_covered && (word_b2_index == 5'(w))) begin
          b2_sum[w] <= b2_sum[w] ^ word_data;
        end
      end
    end
  end

  always_comb begin
    b2_expected    = b2_saved[word_b2_index];
    b2_word_errors = 2'(word_data[15:8] != b2_expected[15:8]) + 2'(word_data[7:0] != b2_expected[7:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_errors      <= 6'd0;
      b2_valid       <= 1'b0;
      b2_error_bytes <= 6'd0;
      b1_error       <= 1'b0;
      rx_mark        <= 1'b0;
      rx_cal_swap    <= 1'b0;
    end else begin
      b2_valid    <= 1'b0;
      b1_error    <= 1'b0;
      rx_mark     <= word_in_frame & word_b1 & (word_data[7:0] == 8'h01);
      rx_cal_swap <= word_in_frame & word_frame_start;
      if (word_checked && word_b2) begin
        if (word_b2_last) begin
          b2_errors      <= 6'd0;
          b2_valid       <= 1'b1;
          b2_error_bytes <= b2_errors + 6'(b2_word_errors);
        end else begin
          b2_errors <= b2_errors + 6'(b2_word_errors);
        end
      end
      if (word_checked && word_b1) begin
        b1_error <= (word_data[15:8] != b1_expected);
      end
    end
  end

  // route DCC bytes and payload words to their channel
  logic [2:0] slot_channel;
  logic       slot_assigned;

  always_comb begin
    slot_channel  = rx_cal_active[3 * word_slot +: 3];
    slot_assigned = (slot_channel >= 3'(FIRST_CHANNEL)) && (slot_channel <= 3'(LAST_CHANNEL));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid   <= 1'b0;
      stream_line_up <= 1'b0;
    end else begin
      stream_valid   <= word_in_frame & (word_section | word_line | (word_payload & slot_assigned));
      stream_line_up <= word_line_up;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= word_data;
    stream_byte <= ~word_payload;
    if (word_section) begin
      stream_channel <= 3'd0;
    end else if (word_line) begin
      stream_channel <= 3'd1;
    end else begin
      stream_channel <= slot_channel;
    end
  end

endmodule
