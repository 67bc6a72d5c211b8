// Receive framer

module rx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  output logic        line_valid,
  output logic [15:0] line_data,
  output logic [3:0]  line_row,
  output logic [11:0] line_column,
  output logic        line_sync,
  output logic        line_in_frame,
  output logic        in_frame,
  output logic [3:0]  bit_offset,
  output logic        lof_event,
  output logic        lock_event,
  output logic        a2_stamp
);

  // last three A1 bytes and first three A2 bytes
  localparam logic [47:0] PATTERN      = 48'hF6F6F6_282828;
  localparam int          LAST_COLUMN  = osc_pkg::ROW_WORDS - 1;
  localparam int          LAST_ROW     = osc_pkg::ROWS - 1;
  localparam int          A2_LAST_WORD = 47;
  localparam int          BAD_LIMIT    = 4;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    PRESYNC = 2'd1,
    LOCKED  = 2'd2
  } lock_state_t;

  // port register
  logic [15:0] raw_data;
  logic        raw_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    raw_data <= rx_data;
  end

  // keep the three words before it
  logic [15:0] history1;
  logic [15:0] history2;
  logic [14:0] history3;

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      history1 <= raw_data;
      history2 <= history1;
      history3 <= history2[14:0];
    end
  end

  // Compare the pattern ending at each bit of the newest word, so that a hit fixes the offset.
  logic [62:0] window;
  logic [15:0] hit;

  always_comb begin
    window = {history3, history2, history1, raw_data};
    for (int e = 0; e < 16; e++) begin
      hit[e] = raw_valid && (window[e +: 48] == PATTERN);
    end
  end

  logic [15:0] hunt_hit;
  logic [31:0] pair;
  logic        pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_hit   <= 16'd0;
      pair_valid <= 1'b0;
    end else begin
      hunt_hit   <= hit;
      pair_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair <= {history1, raw_data};
  end

  // lock state, offset and the position of the next word
  lock_state_t state;
  logic [3:0]  shift;
  logic [3:0]  next_row;
  logic [11:0] next_column;
  logic [2:0]  bad_frames;
  logic        armed;

  logic        found;
  logic [3:0]  found_end;
  logic [3:0]  use_shift;
  logic [15:0] aligned;
  logic        word_sync;
  logic [3:0]  word_row;
  logic [11:0] word_column;

  // pick the lowest hit
  always_comb begin
    found     = (state == HUNT) && (hunt_hit != 16'd0);
    found_end = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (hunt_hit[e]) begin
        found_end = 4'(e);
      end
    end
  end

  // The first A2 word ends in the newest word when the pattern ends in its upper half.
  always_comb begin
    use_shift   = found ? (found_end ^ 4'd8) : shift;
    aligned     = 16'(pair >> use_shift);
    word_sync   = found || (state != HUNT);
    word_row    = found ? 4'd0 : next_row;
    if (found) begin
      word_column = found_end[3] ? 12'd25 : 12'd24;
    end else begin
      word_column = next_column;
    end
  end

  // aligned word with its position
  logic        word_valid;
  logic [15:0] word_data;
  logic [3:0]  row;
  logic [11:0] column;
  logic        sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      sync       <= 1'b0;
    end else begin
      word_valid <= pair_valid;
      sync       <= pair_valid & word_sync;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= aligned;
    row       <= word_row;
    column    <= word_column;
  end

  // check the pattern at its expected place
  logic pattern_part;
  logic pattern_good;
  logic check_now;

  always_comb begin
    case (column)
      12'd22:  pattern_part = (word_data[7:0] == PATTERN[47:40]);
      12'd23:  pattern_part = (word_data == PATTERN[39:24]);
      12'd24:  pattern_part = (word_data == PATTERN[23:8]);
      default: pattern_part = (word_data[15:8] == PATTERN[7:0]);
    endcase
    check_now = sync && (state != HUNT) && armed && (row == 4'd0) && (column == 12'd25);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_good <= 1'b0;
      armed        <= 1'b0;
    end else if (found) begin
      armed        <= 1'b0;
    end else if (sync && (row == 4'd0) && (column >= 12'd22) && (column <= 12'd25)) begin
      if (column == 12'd22) begin
        pattern_good <= pattern_part;
        armed        <= 1'b1;
      end else begin
        pattern_good <= pattern_good & pattern_part;
      end
    end
  end

  // lock state machine
  logic frame_good;

  assign frame_good = pattern_good & pattern_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HUNT;
      shift       <= 4'd0;
      next_row    <= 4'd0;
      next_column <= 12'd0;
      bad_frames  <= 3'd0;
      lof_event   <= 1'b0;
      lock_event  <= 1'b0;
    end else begin
      lof_event  <= 1'b0;
      lock_event <= 1'b0;

      // advance the position with every word
      if (pair_valid && word_sync) begin
        if (word_column == 12'(LAST_COLUMN)) begin
          next_column <= 12'd0;
          next_row    <= (word_row == 4'(LAST_ROW)) ? 4'd0 : word_row + 4'd1;
        end else begin
          next_column <= word_column + 12'd1;
          next_row    <= word_row;
        end
      end

      if (found && pair_valid) begin
        state      <= PRESYNC;
        shift      <= use_shift;
        bad_frames <= 3'd0;
      end else if (check_now) begin
        case (state)
          PRESYNC: begin
            if (frame_good) begin
              state      <= LOCKED;
              lock_event <= 1'b1;
            end else begin
              state <= HUNT;
            end
          end
          default: begin
            if (frame_good) begin
              bad_frames <= 3'd0;
            end else if (bad_frames == 3'(BAD_LIMIT - 1)) begin
              state      <= HUNT;
              bad_frames <= 3'd0;
              lof_event  <= 1'b1;
            end else begin
              bad_frames <= bad_frames + 3'd1;
            end
          end
        endcase
      end
    end
  end

  // words and their position to the overhead unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid    <= 1'b0;
      line_sync     <= 1'b0;
      line_in_frame <= 1'b0;
      a2_stamp      <= 1'b0;
    end else begin
      line_valid    <= word_valid;
      line_sync     <= (state != HUNT) & (sync | ~word_valid);
      line_in_frame <= (state == LOCKED) & (sync | ~word_valid);
      a2_stamp      <= sync && (state == LOCKED) && (row == 4'd0) && (column == 12'(A2_LAST_WORD));
    end
  end

  always_ff @(posedge clk) begin
    line_data   <= word_data;
    line_row    <= row;
    line_column <= column;
  end

  assign in_frame   = (state == LOCKED);
  assign bit_offset = 4'd0 - shift;

endmodule
