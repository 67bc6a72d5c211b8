// JTAG test access port

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start,
  output logic        bist_clear,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  INSTR_IDCODE      = 4'h1;
  localparam logic [3:0]  INSTR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  INSTR_BIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE      = 32'h005C_0001;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic [1:0]  ctrl_shift;
  logic [1:0]  ctrl;
  logic [17:0] status_shift;
  logic [17:0] status_in;
  logic [17:0] status_sync;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic        dr_out;

  // step the TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ir_shift <= ir_shift;
      endcase
    end
  end

  // decode the instruction, anything unknown selecting BYPASS
  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_ctrl   = (instruction == INSTR_BIST_CTRL);
  assign select_status = (instruction == INSTR_BIST_STATUS);
  assign select_bypass = ~select_idcode & ~select_ctrl & ~select_status;

  // bring the BIST status into tck
  assign status_in = {bist_fail, bist_done, bist_busy};

  for (genvar i = 0; i < 18; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status_in[i]),
      .q     (status_sync[i])
    );
  end

  // capture and shift the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= '0;
      bypass_shift <= 1'b0;
      ctrl_shift   <= '0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      ctrl_shift   <= ctrl;
      status_shift <= status_sync;
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_bypass) begin
        bypass_shift <= tdi;
      end
      if (select_ctrl) begin
        ctrl_shift <= {tdi, ctrl_shift[1]};
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[17:1]};
      end
    end
  end

  // update the BIST command, clearing it on a TAP reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= '0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      ctrl <= ctrl_shift;
    end
  end

  assign bist_start = ctrl[0];
  assign bist_clear = ctrl[1];

  // drive tdo on the falling edge
  always_comb begin
    case (1'b1)
      select_idcode: dr_out = idcode_shift[0];
      select_ctrl:   dr_out = ctrl_shift[0];
      select_status: dr_out = status_shift[0];
      default:       dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
