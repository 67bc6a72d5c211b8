// Frames at the switch, counted at a partition's receive cell port

module switch_probe (
  input logic       clk,
  input logic       rxq_valid,
  input logic       rxq_ready,
  input logic [2:0] rxq_channel,
  input logic       rxq_final,
  input logic       rxq_error,
  input logic       rxq_last
);

  int degree = -1;

  // find the degree from the instance path, u_degree1 to u_degree4
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_degree") degree = path.getc(i + 8) - "1";
    end
    if (degree < 0 || degree > 3) $error("switch_probe: no degree in %s", path);
    osc_bench_pkg::switch_probe_on = 1;
  end

  // a good frame is at the switch once the last beat of its final cell has crossed the port
  always @(posedge clk) begin
    if (rxq_valid === 1'b1 && rxq_ready === 1'b1 && rxq_last === 1'b1 && rxq_final === 1'b1 && rxq_error === 1'b0) begin
      osc_bench_pkg::frames_at_switch[degree][rxq_channel]++;
    end
  end

endmodule

bind osc_degree switch_probe u_switch_probe (
  .clk         (clk),
  .rxq_valid   (rxq_valid),
  .rxq_ready   (rxq_ready),
  .rxq_channel (rxq_channel),
  .rxq_final   (rxq_final),
  .rxq_error   (rxq_error),
  .rxq_last    (rxq_last)
);
