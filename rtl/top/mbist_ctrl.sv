// Memory BIST controller

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_level,
  input  logic        clear_level,
  input  logic        stop,

  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_clear,
  input  logic [15:0] bist_fail_in,

  output logic        busy,
  output logic        done,
  output logic        done_pulse,
  output logic [15:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    LEAVE,
    EXIT,
    SETTLE
  } state_t;

  // phase lengths in cycles
  localparam logic [4:0] HOLD_CYCLES   = 5'd8;
  localparam logic [4:0] ENTER_CYCLES  = 5'd2;
  localparam logic [4:0] LEAVE_CYCLES  = 5'd2;
  localparam logic [4:0] EXIT_CYCLES   = 5'd4;
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  state_t     state;
  logic [4:0] count;
  logic [2:0] element;
  logic       step;
  logic [7:0] address;
  logic       background;
  logic       completed;

  logic       start_sync;
  logic       start_prev;
  logic       clear_sync;
  logic       clear_prev;
  logic       start_rise;
  logic       clear_rise;
  logic       abort;

  logic       count_end;
  logic       descending;
  logic       last_step;
  logic       last_address;
  logic       last_element;
  logic       op_write;
  logic       op_value;
  logic [2:0] next_element;
  logic       next_descending;

  // bring the TAP command levels into clk
  sync_2ff #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level),
    .q     (start_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_level),
    .q     (clear_sync)
  );

  // Act on rising levels only. The previous values reset to 1, so a level that stayed high
  // through a core reset starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev <= 1'b1;
      clear_prev <= 1'b1;
    end else begin
      start_prev <= start_sync;
      clear_prev <= clear_sync;
    end
  end

  assign start_rise = start_sync & ~start_prev & ~stop;
  assign clear_rise = clear_sync & ~clear_prev;
  assign abort      = ~start_sync | stop;

  // decode the March C- step
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_step    = (element == 3'd0) | (element == 3'd5) | step;
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign last_element = (element == 3'd5);
  assign op_write     = (element != 3'd5) & ((element == 3'd0) | step);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = step;
      3'd2, 3'd4: op_value = ~step;
      default:    op_value = 1'b0;
    endcase
  end

  assign count_end = (count == 5'd1);

  // sequence the phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      element    <= '0;
      step       <= 1'b0;
      address    <= '0;
      background <= 1'b0;
      completed  <= 1'b0;
    end else begin
      if (state != IDLE) begin
        count <= count - 5'd1;
      end

      case (state)
        IDLE: begin
          if (start_rise) begin
            state     <= HOLD;
            count     <= HOLD_CYCLES;
            completed <= 1'b0;
          end
        end
        HOLD: begin
          if (abort) begin
            state <= EXIT;
            count <= EXIT_CYCLES;
          end else if (count_end) begin
            state <= ENTER;
            count <= ENTER_CYCLES;
          end
        end
        ENTER: begin
          element    <= 3'd0;
          step       <= 1'b0;
          address    <= 8'h00;
          background <= 1'b0;
          if (abort) begin
            state <= LEAVE;
            count <= LEAVE_CYCLES;
          end else if (count_end) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (abort) begin
            state <= LEAVE;
            count <= LEAVE_CYCLES;
          end else if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (!last_element) begin
              element <= next_element;
              address <= next_descending ? 8'hFF : 8'h00;
            end else if (!background) begin
              element    <= 3'd0;
              address    <= 8'h00;
              background <= 1'b1;
            end else begin
              state     <= LEAVE;
              count     <= LEAVE_CYCLES;
              completed <= 1'b1;
            end
          end
        end
        LEAVE: begin
          if (count_end) begin
            state <= EXIT;
            count <= EXIT_CYCLES;
          end
        end
        EXIT: begin
          if (count_end) begin
            state <= SETTLE;
            count <= SETTLE_CYCLES;
          end
        end
        default: begin
          if (count_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // register the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold    <= 1'b0;
      bist_en      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_hold    <= ((state != IDLE) & (state != SETTLE)) | (bist_hold & stop);
      bist_en      <= (state == ENTER) | (state == MARCH) | (state == LEAVE);
      bist_men     <= (state == MARCH) & ~abort;
      bist_wen     <= (state == MARCH) & ~abort & op_write;
      bist_ren     <= (state == MARCH) & ~abort & ~op_write;
      bist_addr    <= address;
      bist_pattern <= op_value ^ background;
      bist_clear   <= clear_rise | start_rise;
    end
  end

  // report status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      done_pulse <= 1'b0;
      fail       <= '0;
    end else begin
      busy       <= (state != IDLE) | start_rise;
      done_pulse <= (state == SETTLE) & count_end & completed;
      fail       <= bist_fail_in;
      if (start_rise) begin
        done <= 1'b0;
      end else if (state == SETTLE && count_end && completed) begin
        done <= 1'b1;
      end
    end
  end

endmodule
