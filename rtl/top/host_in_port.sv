// Switch host ingress port

module host_in_port
  import osc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [31:0]        host_in_tdata,
  input  logic [3:0]         host_in_tkeep,
  input  logic               host_in_tlast,
  input  logic [5:0]         host_in_tdest,
  input  logic               host_in_tvalid,
  output logic               host_in_tready,

  output logic               frame_received,
  input  logic               host_room,

  output logic               request_valid,
  output logic [1:0]         request_type,
  output logic [4:0]         request_queue,
  output logic               request_route,
  output logic [6:0]         request_first_cell,
  output logic [6:0]         request_last_cell,
  output logic               request_two,
  output logic               request_good,
  output logic [5:0]         request_bytes,
  output logic [5:0]         request_source,
  input  logic               request_accept,
  input  logic               response_valid,
  input  logic               response_admitted,
  input  logic [6:0]         response_cell,
  output logic               trim_valid,
  output logic [4:0]         trim_queue,

  output logic               window_request,
  output logic [7:0]         window_address,
  output logic [3:0]         window_mask,
  output logic [255:0]       window_data,
  input  logic               window_grant
);

  logic [42:0] pin_beat;
  logic        pin_accept;
  logic        pin_first;
  logic        next_first;
  logic        slice_valid;
  logic [42:0] slice_beat;
  logic        slice_load;
  logic        skid_valid;
  logic [42:0] skid_beat;
  logic        fifo_ready;
  logic        beat_valid;
  logic [42:0] beat;
  logic        beat_take;
  logic [31:0] data;
  logic [3:0]  keep;
  logic        last;
  logic [2:0]  destination_port;
  logic [2:0]  destination_channel;
  logic [5:0]  frame_beat;
  logic        cell_start;
  logic        cell_end;
  logic        oversize;
  logic        runt;
  logic [2:0]  keep_count;
  logic [6:0]  cell_bytes;
  logic [4:0]  destination_queue;
  logic        route;

  // Register the stream at the pins. The FIFO's head register stands beside the writer that
  // takes it, a column away from the pins, so the pins meet only this slice: a beat register and
  // a skid register that holds the beat accepted while the slice waits on the FIFO.
  assign pin_beat   = {host_in_tdata, host_in_tkeep, host_in_tlast, host_in_tdest};
  assign pin_accept = host_in_tvalid && host_in_tready;
  assign slice_load = !slice_valid || fifo_ready;
  assign next_first = pin_accept ? host_in_tlast : pin_first;

  // Hold a new frame at the pins while the queue manager cannot reserve its
  // two cells. A frame already under way goes on, because its cells are held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid    <= 1'b0;
      skid_valid     <= 1'b0;
      pin_first      <= 1'b1;
      host_in_tready <= 1'b0;
    end else begin
      if (slice_load) begin
        slice_valid <= skid_valid || pin_accept;
        skid_valid  <= 1'b0;
      end else if (pin_accept) begin
        skid_valid <= 1'b1;
      end
      pin_first      <= next_first;
      host_in_tready <= (slice_load ? 1'b1 : !(skid_valid || pin_accept)) && (host_room || !next_first);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_load) begin
      slice_beat <= skid_valid ? skid_beat : pin_beat;
    end else if (pin_accept) begin
      skid_beat <= pin_beat;
    end
  end

  // hold beats at the port
  switch_beat_fifo #(
    .WIDTH (43)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_valid),
    .in_data   (slice_beat),
    .in_ready  (fifo_ready),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_take  (beat_take)
  );

  assign data                = beat[42:11];
  assign keep                = beat[10:7];
  assign last                = beat[6];
  assign destination_port    = beat[5:3];
  assign destination_channel = beat[2:0];

  // count beats of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_beat     <= 6'd0;
      frame_received <= 1'b0;
    end else begin
      frame_received <= beat_take && last;
      if (beat_take) begin
        if (last) begin
          frame_beat <= 6'd0;
        end else if (frame_beat < 6'd33) begin
          frame_beat <= frame_beat + 6'd1;
        end
      end
    end
  end

  // Cut the frame into cells of 16 beats. A frame that runs past 128 bytes
  // opens a third cell, which is sent on as an error cell up to its tlast.
  assign oversize   = frame_beat == 6'd32;
  assign cell_start = frame_beat == 6'd0 || frame_beat == 6'd16 || oversize;
  assign cell_end   = last || frame_beat == 6'd15 || frame_beat == 6'd31;
  assign keep_count = 3'(keep[3]) + 3'(keep[2]) + 3'(keep[1]) + 3'(keep[0]);
  assign cell_bytes = last ? {1'b0, frame_beat[3:0], 2'b00} + 7'(keep_count) : 7'd64;

  // A frame of one partial beat is under 4 bytes, so it is admitted and then dropped as bad
  assign runt = frame_beat == 6'd0 && last && keep_count != 3'd4;

  // route by tdest
  assign destination_queue = (destination_port == 3'd4) ? 5'd28
                             : 5'({destination_port, 3'd0} - {2'd0, destination_port}) + 5'(destination_channel);
  assign route             = destination_port == 3'd4
                             || (destination_port < 3'd4 && int'(destination_channel) < CHANNELS);

  switch_cell_writer #(
    .CHANNEL_COUNT (1),
    .SOURCE_PORT   (3'd4)
  ) u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (data),
    .beat_start         (cell_start),
    .beat_end           (cell_end),
    .beat_first         (frame_beat == 6'd0),
    .beat_error         (oversize),
    .beat_final         (last),
    .beat_good          (!runt),
    .beat_bytes         (cell_bytes),
    .beat_channel       (3'd0),
    .beat_queue         (destination_queue),
    .beat_route         (route),
    .beat_take          (beat_take),
    .request_valid      (request_valid),
    .request_type       (request_type),
    .request_queue      (request_queue),
    .request_route      (request_route),
    .request_first_cell (request_first_cell),
    .request_last_cell  (request_last_cell),
    .request_two        (request_two),
    .request_good       (request_good),
    .request_bytes      (request_bytes),
    .request_source     (request_source),
    .request_accept     (request_accept),
    .response_valid     (response_valid),
    .response_admitted  (response_admitted),
    .response_cell      (response_cell),
    .trim_valid         (trim_valid),
    .trim_queue         (trim_queue),
    .window_request     (window_request),
    .window_address     (window_address),
    .window_mask        (window_mask),
    .window_data        (window_data),
    .window_grant       (window_grant)
  );

endmodule
