// Switch port beat FIFO

module switch_beat_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [3:0][WIDTH-1:0] storage;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic                  push;
  logic                  load;
  logic                  bypass;
  logic                  store;
  logic                  unload;

  // The head beat sits in a register of its own, so that the writer behind
  // it sees no read multiplexer. A beat that arrives at an empty FIFO goes
  // straight to the head.
  assign push       = in_valid && in_ready;
  assign load       = !out_valid || out_take;
  assign bypass     = load && count == 3'd0;
  assign store      = push && !bypass;
  assign unload     = load && count != 3'd0;
  assign count_next = count + 3'(store) - 3'(unload);

  // track fill and a registered ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(store);
      read_pointer  <= read_pointer + 2'(unload);
      count         <= count_next;
      in_ready      <= count_next < 3'd4;
      if (load) begin
        out_valid <= unload || push;
      end
    end
  end

  // capture beats at the port
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= in_data;
    end
    if (unload) begin
      out_data <= storage[read_pointer];
    end else if (bypass && push) begin
      out_data <= in_data;
    end
  end

endmodule
