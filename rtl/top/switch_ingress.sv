// Switch degree ingress

module switch_ingress
  import osc_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rxq_valid,
  input  logic [31:0]        rxq_data,
  input  logic [2:0]         rxq_channel,
  input  logic               rxq_first,
  input  logic               rxq_final,
  input  logic               rxq_error,
  input  logic [6:0]         rxq_bytes,
  input  logic               rxq_last,
  output logic               rxq_ready,

  input  logic [6:0]         fwd_enable,
  input  logic [6:0][2:0]    fwd_port,
  input  logic [6:0][2:0]    fwd_channel,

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

  logic        beat_valid;
  logic [45:0] beat;
  logic        beat_take;
  logic        at_boundary;
  logic [2:0]  channel;
  logic [2:0]  destination_port;
  logic [2:0]  destination_channel;
  logic [4:0]  destination_queue;
  logic        route;

  // hold beats at the port
  switch_beat_fifo #(
    .WIDTH (46)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rxq_valid),
    .in_data   ({rxq_data, rxq_channel, rxq_first, rxq_final, rxq_error, rxq_bytes, rxq_last}),
    .in_ready  (rxq_ready),
    .out_valid (beat_valid),
    .out_data  (beat),
    .out_take  (beat_take)
  );

  // find cell starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_boundary <= 1'b1;
    end else if (beat_take) begin
      at_boundary <= beat[0];
    end
  end

  // look up the forwarding entry
  assign channel             = beat[13:11];
  assign destination_port    = fwd_port[channel];
  assign destination_channel = fwd_channel[channel];
  assign destination_queue   = (destination_port == 3'd4) ? 5'd28
                               : 5'({destination_port, 3'd0} - {2'd0, destination_port}) + 5'(destination_channel);
  assign route               = fwd_enable[channel] && int'(channel) < CHANNELS
                               && (destination_port == 3'd4
                                   || (destination_port < 3'd4 && int'(destination_channel) < CHANNELS));

  switch_cell_writer #(
    .CHANNEL_COUNT (7),
    .SOURCE_PORT   (PORT)
  ) u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat[45:14]),
    .beat_start         (at_boundary),
    .beat_end           (beat[0]),
    .beat_first         (beat[10]),
    .beat_error         (beat[8]),
    .beat_final         (beat[9]),
    .beat_good          (1'b1),
    .beat_bytes         (beat[7:1]),
    .beat_channel       (channel),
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
