// 256x64 single-port SRAM wrapper

module sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [7:0]    addr,
  input  logic [63:0]   din,
  output logic [63:0]   dout,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [7:0]    bist_addr,
  input  logic          bist_pattern,
  input  logic          bist_clear,
  output logic          bist_fail
);

  logic [63:0] ram_dout;
  logic        check_issue;
  logic        check_data;
  logic        pattern_issue;
  logic        pattern_data;

  // A_CLK and A_BIST_CLK share one net so that the BIST read path is timed like the functional one
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture read data at the macro pins
  always_ff @(posedge clk) begin
    dout <= ram_dout;
  end

  // follow each BIST read to its registered data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue   <= 1'b0;
      check_data    <= 1'b0;
      pattern_issue <= 1'b0;
      pattern_data  <= 1'b0;
    end else begin
      check_issue   <= bist_en & bist_men & bist_ren & ~bist_wen;
      check_data    <= check_issue;
      pattern_issue <= bist_pattern;
      pattern_data  <= pattern_issue;
    end
  end

  // hold a mismatch until cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_data && (dout != {64{pattern_data}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
