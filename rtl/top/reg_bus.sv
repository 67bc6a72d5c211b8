// Register request bus

module reg_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_block,
  input  logic             axi_launch,
  input  logic             partition_ready,
  input  logic             switch_ready,

  input  logic             req_toggle,
  input  logic             req_write,
  input  logic             req_strobe,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             rsp_toggle,
  output logic [1:0]       rsp_resp,
  output logic [31:0]      rsp_rdata,

  output logic             top_req,
  output logic             top_write,
  output logic [2:0]       top_addr,
  output logic [31:0]      top_wdata,
  input  logic             top_ack,
  input  logic [31:0]      top_rdata,

  output logic             reg_req,
  output logic             reg_write,
  output logic [9:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_err,

  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_err
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_TOP,
    TARGET_SWITCH,
    TARGET_PARTITION
  } target_t;

  state_t          state;
  target_t         target;
  logic [1:0]      partition;
  logic            abandoned;
  logic [4:0]      timer;

  logic            sample_toggle;
  logic            sample_write;
  logic            sample_strobe;
  logic [15:2]     sample_addr;
  logic [31:0]     sample_wdata;
  logic            seen_toggle;

  logic            access_write;
  logic            access_strobe;
  logic [9:0]      access_offset;
  logic [31:0]     access_wdata;

  logic            top_ack_q;
  logic [31:0]     top_rdata_q;
  logic            reg_ack_q;
  logic [31:0]     reg_rdata_q;
  logic            reg_err_q;
  logic [3:0]      cfg_ack_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0]      cfg_err_q;

  logic            accept;
  target_t         decoded;
  logic [9:0]      sample_offset;
  logic [3:0]      sample_window;
  logic            selected_ack;
  logic [31:0]     selected_rdata;
  logic            selected_err;
  logic            refused;
  logic            skipped;
  logic            timed_out;
  logic            finish;
  logic [1:0]      finish_resp;
  logic [31:0]     finish_rdata;
  logic            result_pending;
  logic [1:0]      result_resp;
  logic [31:0]     result_rdata;

  // sample the request from the clk_axi side every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_toggle <= 1'b0;
    end else begin
      sample_toggle <= req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    sample_write  <= req_write;
    sample_strobe <= req_strobe;
    sample_addr   <= req_addr;
    sample_wdata  <= req_wdata;
  end

  // decode the window and offset
  assign sample_window = sample_addr[15:12];
  assign sample_offset = sample_addr[11:2];

  always_comb begin
    decoded = TARGET_NONE;
    if (sample_window == 4'd0) begin
      if (sample_offset <= 10'd4) begin
        decoded = TARGET_TOP;
      end else if (sample_offset <= 10'd13) begin
        decoded = TARGET_SWITCH;
      end else if (sample_offset >= 10'd64 && sample_offset <= 10'd191) begin
        decoded = TARGET_SWITCH;
      end
    end else if (sample_window <= 4'd4) begin
      decoded = TARGET_PARTITION;
    end
  end

  assign accept = (state == IDLE) & (sample_toggle != seen_toggle) & ~axi_block;

  // register the answers of every target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_ack_q <= 1'b0;
      reg_ack_q <= 1'b0;
      cfg_ack_q <= '0;
    end else begin
      top_ack_q <= top_ack;
      reg_ack_q <= reg_ack;
      cfg_ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    top_rdata_q <= top_rdata;
    reg_rdata_q <= reg_rdata;
    reg_err_q   <= reg_err;
    cfg_rdata_q <= cfg_rdata;
    cfg_err_q   <= cfg_err;
  end

  // select the answer of the addressed target
  always_comb begin
    selected_ack   = 1'b0;
    selected_rdata = '0;
    selected_err   = 1'b0;
    case (target)
      TARGET_TOP: begin
        selected_ack   = top_ack_q;
        selected_rdata = top_rdata_q;
      end
      TARGET_SWITCH: begin
        selected_ack   = reg_ack_q;
        selected_rdata = reg_rdata_q;
        selected_err   = reg_err_q;
      end
      TARGET_PARTITION: begin
        selected_ack   = cfg_ack_q[partition];
        selected_rdata = cfg_rdata_q[partition];
        selected_err   = cfg_err_q[partition];
      end
      default: begin
        selected_ack = 1'b0;
      end
    endcase
  end

  // refuse a target held in reset or BIST
  assign refused = ((target == TARGET_SWITCH) & ~switch_ready)
                 | ((target == TARGET_PARTITION) & ~partition_ready);

  // A partition write without strobes changes nothing. It is answered at once, because a read in
  // its place could disturb a register that latches on read.
  assign skipped = (target == TARGET_PARTITION) & access_write & ~access_strobe;

  assign timed_out = (timer == 5'd16);

  // finish an access and pick its response
  always_comb begin
    finish       = 1'b0;
    finish_resp  = RESP_OKAY;
    finish_rdata = '0;
    if (state == ISSUE) begin
      if (target == TARGET_NONE) begin
        finish      = 1'b1;
        finish_resp = RESP_DECERR;
      end else if (refused) begin
        finish      = 1'b1;
        finish_resp = RESP_SLVERR;
      end else if (skipped) begin
        finish      = 1'b1;
        finish_resp = RESP_OKAY;
      end
    end else if (state == WAIT) begin
      if (selected_ack) begin
        finish       = 1'b1;
        finish_resp  = selected_err ? RESP_DECERR : RESP_OKAY;
        finish_rdata = selected_rdata;
      end else if (timed_out) begin
        finish      = 1'b1;
        finish_resp = RESP_SLVERR;
      end
    end
  end

  // step the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      target      <= TARGET_NONE;
      partition   <= 2'd0;
      seen_toggle <= 1'b0;
      abandoned   <= 1'b0;
      timer       <= '0;
    end else begin
      if (axi_block) begin
        seen_toggle <= 1'b0;
      end else if (accept) begin
        seen_toggle <= sample_toggle;
      end

      if (accept) begin
        abandoned <= 1'b0;
      end else if (axi_block && state != IDLE) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state     <= ISSUE;
            target    <= decoded;
            partition <= sample_window[1:0] - 2'd1;
          end
        end
        ISSUE: begin
          timer <= '0;
          if (finish) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          timer <= timer + 5'd1;
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_write  <= sample_write;
      access_strobe <= sample_strobe;
      access_offset <= sample_offset;
      access_wdata  <= sample_wdata;
    end
  end

  // keep the result, unless the AXI side was reset meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (axi_block) begin
      result_pending <= 1'b0;
    end else if (finish && !abandoned) begin
      result_pending <= 1'b1;
    end else if (axi_launch) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result_resp  <= finish_resp;
      result_rdata <= finish_rdata;
    end
  end

  // send it back on an edge where clk_axi falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
      rsp_resp   <= RESP_OKAY;
      rsp_rdata  <= '0;
    end else if (axi_block) begin
      rsp_toggle <= 1'b0;
    end else if (result_pending && axi_launch) begin
      rsp_toggle <= ~rsp_toggle;
      rsp_resp   <= result_resp;
      rsp_rdata  <= result_rdata;
    end
  end

  // issue to the top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_req <= 1'b0;
    end else begin
      top_req <= (state == ISSUE) & (target == TARGET_TOP);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE && target == TARGET_TOP) begin
      top_write <= access_write & access_strobe;
      top_addr  <= access_offset[2:0];
      top_wdata <= access_wdata;
    end
  end

  // Issue to the switch. A write without strobes is sent as a read, which has no side effect there
  // and still decodes the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= (state == ISSUE) & (target == TARGET_SWITCH) & ~refused;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE && target == TARGET_SWITCH) begin
      reg_write <= access_write & access_strobe;
      reg_addr  <= access_offset;
      reg_wdata <= access_wdata;
    end
  end

  // issue to one partition, from its own registers
  for (genvar d = 0; d < 4; d++) begin : g_partition
    logic issue;

    assign issue = (state == ISSUE) & (target == TARGET_PARTITION) & (partition == d) & ~refused & ~skipped;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_req[d] <= 1'b0;
      end else begin
        cfg_req[d] <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        cfg_write[d] <= access_write;
        cfg_addr[d]  <= access_offset;
        cfg_wdata[d] <= access_wdata;
      end
    end
  end

endmodule
