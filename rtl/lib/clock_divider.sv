// Divide-by-2 clock

module clock_divider (
  input  logic clk,
  input  logic run,
  output logic clk_div
);

  logic divided;

  // The register takes no asynchronous reset, because a reset in the high phase would cut the
  // pulse short. It is cleared through its D input while run is low, so it starts from and stops
  // in the low phase and every pulse lasts exactly one clk period.
  always_ff @(posedge clk) begin
    divided <= run & ~divided;
  end

  // fixed pin for the generated clock
  sg13g2_buf_4 u_buf (
    .A (divided),
    .X (clk_div)
  );

endmodule
