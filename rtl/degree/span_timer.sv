// Span timer

module span_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a2_stamp,
  input  logic        rx_mark,
  input  logic        tx_stamp,
  output logic [47:0] rx_mark_time,
  output logic [47:0] tx_mark_time
);

  logic [47:0] count;
  logic [47:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 48'd0;
    end else begin
      count <= count + 48'd1;
    end
  end

  // Hold the last A2 time until the mark byte shows whether the frame was marked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate    <= 48'd0;
      rx_mark_time <= 48'd0;
    end else begin
      if (a2_stamp) begin
        candidate <= count;
      end
      if (rx_mark) begin
        rx_mark_time <= candidate;
      end
    end
  end

  // The transmit stamp arrives one cycle after the word was accepted, so take the count before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_mark_time <= 48'd0;
    end else if (tx_stamp) begin
      tx_mark_time <= count - 48'd1;
    end
  end

endmodule
