// Host output stage at the pins

module switch_host_pins (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               beat_valid,
  input  logic [31:0]        beat_data,
  input  logic [3:0]         beat_keep,
  input  logic               beat_last,
  input  logic [5:0]         beat_tid,
  input  logic               beat_cell_end,
  output logic               slot_free,
  output logic               cell_sent,
  output logic               frame_sent,

  output logic [31:0]        host_out_tdata,
  output logic [3:0]         host_out_tkeep,
  output logic               host_out_tlast,
  output logic [5:0]         host_out_tid,
  output logic               host_out_tvalid,
  input  logic               host_out_tready
);

  localparam int DEPTH = 8;

  // beats on their way from the switch band
  logic              travel_valid [2];
  logic [43:0]       travel_beat  [2];

  // buffer at the pins
  logic [DEPTH-1:0][43:0] storage;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [3:0]        count;
  logic              load;
  logic              transfer;
  logic [43:0]       head;
  logic              out_cell_end;

  // carry beats across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      travel_valid[0] <= 1'b0;
      travel_valid[1] <= 1'b0;
    end else begin
      travel_valid[0] <= beat_valid;
      travel_valid[1] <= travel_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    travel_beat[0] <= {beat_data, beat_keep, beat_last, beat_tid, beat_cell_end};
    travel_beat[1] <= travel_beat[0];
  end

  // The switch sends only against a free slot, so the buffer never overflows
  assign head     = storage[read_pointer];
  assign load     = count != 4'd0 && (!host_out_tvalid || host_out_tready);
  assign transfer = host_out_tvalid && host_out_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(travel_valid[1]);
      read_pointer  <= read_pointer + 3'(load);
      count         <= count + 4'(travel_valid[1]) - 4'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (travel_valid[1]) begin
      storage[write_pointer] <= travel_beat[1];
    end
  end

  // Drive the stream from the port registers. An empty buffer loads tlast as 0, because the
  // unwritten storage would otherwise leave it unknown after reset while tvalid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_out_tvalid <= 1'b0;
      host_out_tdata  <= 32'd0;
      host_out_tkeep  <= 4'd0;
      host_out_tlast  <= 1'b0;
      host_out_tid    <= 6'd0;
      out_cell_end    <= 1'b0;
    end else if (!host_out_tvalid || host_out_tready) begin
      host_out_tvalid <= count != 4'd0;
      host_out_tdata  <= head[43:12];
      host_out_tkeep  <= head[11:8];
      host_out_tlast  <= count != 4'd0 && head[7];
      host_out_tid    <= head[6:1];
      out_cell_end    <= head[0];
    end
  end

  // report freed slots and sent beats back to the switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free  <= 1'b0;
      cell_sent  <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      slot_free  <= load;
      cell_sent  <= transfer && out_cell_end;
      frame_sent <= transfer && host_out_tlast;
    end
  end

endmodule
