// Transmit write queue bound

module tx_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] write_count
);

  // the specification allows at most 15 waiting beats in the 16-beat queue
  always @(posedge clk) begin
    if (rst_n === 1'b1 && write_count > 5'd15) begin
      $error("transmit write queue holds %0d beats, at most 15 allowed, in %m", write_count);
    end
  end

endmodule

bind tx_buffer tx_queue_check u_tx_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_count (write_count)
);
