// SRAM models with datasheet checks and fault injection

// The bench sets these; the models read them. A fault selects the instance whose path contains
// both fault_block and fault_memory, so that it works on the RTL and on a netlist alike.
package sram_model_pkg;
  bit    rules_on = 0;
  int    rule_errors = 0;
  int    fault_serial = 0;
  string fault_block = "";
  string fault_memory = "";
  int    fault_word = 0;
  int    fault_bit = 0;
  bit    fault_value = 0;

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // place a stuck-at fault in one bit of one word, or none with an empty block name
  function automatic void set_fault(string block, string memory, int word, int bit_index, bit value);
    fault_block = block;
    fault_memory = memory;
    fault_word = word;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial++;
  endfunction
endpackage

module sram_check #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] core_dout,
  output logic [WIDTH-1:0] dout
);

  string path;
  int    serial_seen = -1;
  bit    selected = 0;
  bit    read_faulty = 0;
  logic  enable_before = 1'b0;
  logic  enables_low_before = 1'b1;

  initial path = $sformatf("%m");

  // follow the bench's fault choice
  always @(posedge clk) begin
    if (serial_seen != sram_model_pkg::fault_serial) begin
      serial_seen = sram_model_pkg::fault_serial;
      selected = sram_model_pkg::path_has(path, sram_model_pkg::fault_block) &&
                 sram_model_pkg::path_has(path, sram_model_pkg::fault_memory);
      if (selected) begin
        $display("sram model: stuck-at-%0d fault in bit %0d of word %0d of %s", sram_model_pkg::fault_value,
                 sram_model_pkg::fault_bit, sram_model_pkg::fault_word, path);
      end
    end
  end

  // mark a read of the faulty word, through either port
  always @(posedge clk) begin
    logic       read_now;
    logic [7:0] read_addr;
    read_now = (bist_en === 1'b1) ? (bist_men === 1'b1 && bist_ren === 1'b1) : (men === 1'b1 && ren === 1'b1);
    read_addr = (bist_en === 1'b1) ? bist_addr : addr;
    if (read_now) read_faulty = selected && (read_addr == 8'(sram_model_pkg::fault_word));
  end

  always_comb begin
    dout = core_dout;
    if (read_faulty) dout[sram_model_pkg::fault_bit] = sram_model_pkg::fault_value;
  end

  // Both memory enables must be low in the cycle before and the cycle after a change of A_BIST_EN.
  always @(posedge clk) begin
    logic enables_low;
    enables_low = (men === 1'b0) && (bist_men === 1'b0);
    if (sram_model_pkg::rules_on && (bist_en === 1'b0 || bist_en === 1'b1) && (enable_before === 1'b0 || enable_before === 1'b1) &&
        bist_en !== enable_before && !(enables_low && enables_low_before)) begin
      sram_model_pkg::rule_errors++;
      $display("ERROR sram model: A_BIST_EN changed to %b at %0t with a memory enable high in %s", bist_en, $time, path);
    end
    enable_before = bist_en;
    enables_low_before = enables_low;
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // A_CLK and A_BIST_CLK are one net in every wrapper
  sram_check #(.WIDTH(32)) u_check (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  sram_check #(.WIDTH(64)) u_check (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule
