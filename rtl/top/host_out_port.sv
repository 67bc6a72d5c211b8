// Switch host egress port

module host_out_port (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         phase,

  input  logic               queue_valid,
  input  logic [6:0]         head_cell,
  input  logic [5:0]         head_bytes,
  input  logic               head_final,
  input  logic [5:0]         head_source,
  output logic               pop_valid,
  output logic [4:0]         pop_queue,
  input  logic               pop_accept,
  input  logic               pop_done,
  output logic               free_valid,
  output logic [6:0]         free_cell,
  output logic [4:0]         free_queue,

  output logic               window_request,
  output logic [7:0]         window_address,
  output logic [3:0]         window_mask,
  input  logic               window_grant,
  input  logic [3:0]         read_valid,
  input  logic [3:0][3:0]    read_client,
  input  logic [3:0][63:0]   read_data,

  output logic [31:0]        host_out_tdata,
  output logic [3:0]         host_out_tkeep,
  output logic               host_out_tlast,
  output logic [5:0]         host_out_tid,
  output logic               host_out_tvalid,
  input  logic               host_out_tready,

  output logic               frame_sent
);

  localparam logic [3:0] CLIENT = 4'd9;
  localparam int HOLD_DEPTH = 16;

  // cell being read
  logic              cur_valid;
  logic [6:0]        cur_cell;
  logic [5:0]        cur_bytes;
  logic              cur_final;
  logic              cur_half;
  logic              frame_open;
  logic [5:0]        frame_tid;
  logic              pop_busy;
  logic [6:0]        pop_cell;

  // cells taken off the queue and not yet sent
  logic [HOLD_DEPTH-1:0][6:0] hold_cell;
  logic [3:0]        hold_write;
  logic [3:0]        hold_read;
  logic [4:0]        hold_count;
  logic [4:0]        sent_pending;
  logic              release_cell;

  // half-cell buffers
  logic [1:0]            h_used;
  logic [1:0][3:0]       h_ready;
  logic [1:0][2:0]       h_last_beat;
  logic [1:0]            h_end_frame;
  logic [1:0]            h_end_cell;
  logic [1:0][3:0]       h_keep;
  logic [1:0][5:0]       h_tid;
  logic [1:0][3:0][63:0] buffer;
  logic                  write_half;
  logic                  fill_half;
  logic [3:0]            fill_delay;
  logic                  read_half;
  logic [2:0]            out_beat;

  logic              decide;
  logic              last_half;
  logic [3:0]        credit;
  logic              send;
  logic              send_valid;
  logic [31:0]       send_data;
  logic [3:0]        send_keep;
  logic              send_last;
  logic [5:0]        send_tid;
  logic              send_cell_end;
  logic              slot_free;
  logic              slot_return;
  logic              cell_sent;
  logic              cell_return;
  logic              pin_frame_sent;
  logic [3:0]        mask;
  logic [2:0]        half_last_beat;
  logic [3:0]        keep;
  logic              beat_ready;
  logic              beat_is_last;
  logic [63:0]       out_word;

  assign decide = phase == 4'd3 || phase == 4'd11;

  // size the next window
  assign last_half      = cur_half || !cur_bytes[5];
  assign half_last_beat = (!cur_half && cur_bytes[5]) ? 3'd7 : cur_bytes[4:2];

  always_comb begin
    if (!cur_half && cur_bytes[5]) begin
      mask = 4'b1111;
    end else begin
      case (cur_bytes[4:3])
        2'd0:    mask = 4'b0001;
        2'd1:    mask = 4'b0011;
        2'd2:    mask = 4'b0111;
        default: mask = 4'b1111;
      endcase
    end
    case (cur_bytes[1:0])
      2'd0:    keep = 4'b1000;
      2'd1:    keep = 4'b1100;
      2'd2:    keep = 4'b1110;
      default: keep = 4'b1111;
    endcase
  end

  // Free a cell only after its last beat has left the port, so that a cell
  // waiting for host_out_tready still counts against the host queue limit.
  assign release_cell = sent_pending != 5'd0 && hold_count != 5'd0;

  // take cells off the host queue and read them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid      <= 1'b0;
      cur_cell       <= 7'd0;
      cur_bytes      <= 6'd0;
      cur_final      <= 1'b0;
      cur_half       <= 1'b0;
      frame_open     <= 1'b0;
      frame_tid      <= 6'd0;
      pop_valid      <= 1'b0;
      pop_busy       <= 1'b0;
      pop_cell       <= 7'd0;
      hold_write     <= 4'd0;
      hold_read      <= 4'd0;
      hold_count     <= 5'd0;
      sent_pending   <= 5'd0;
      window_request <= 1'b0;
      window_address <= 8'd0;
      window_mask    <= 4'd0;
      free_valid     <= 1'b0;
      free_cell      <= 7'd0;
      write_half     <= 1'b0;
      fill_half      <= 1'b0;
      h_used         <= 2'd0;
      h_ready        <= '0;
      h_last_beat    <= '0;
      h_end_frame    <= 2'd0;
      h_end_cell     <= 2'd0;
      h_keep         <= '0;
      h_tid          <= '0;
      read_half      <= 1'b0;
      out_beat       <= 3'd0;
    end else begin
      window_request <= 1'b0;
      free_valid     <= 1'b0;

      // hold popped cells until they are sent
      if (pop_accept) begin
        pop_valid <= 1'b0;
      end
      if (pop_done) begin
        pop_busy   <= 1'b0;
        hold_write <= hold_write + 4'd1;
      end
      hold_count   <= hold_count + 5'(pop_done) - 5'(release_cell);
      sent_pending <= sent_pending + 5'(cell_return) - 5'(release_cell);
      if (release_cell) begin
        hold_read  <= hold_read + 4'd1;
        free_valid <= 1'b1;
        free_cell  <= hold_cell[hold_read];
      end

      // load the head cell
      if (!cur_valid && queue_valid && !pop_busy && hold_count < 5'(HOLD_DEPTH - 1)) begin
        cur_valid  <= 1'b1;
        cur_cell   <= head_cell;
        cur_bytes  <= head_bytes;
        cur_final  <= head_final;
        cur_half   <= 1'b0;
        frame_open <= !head_final;
        pop_valid  <= 1'b1;
        pop_busy   <= 1'b1;
        pop_cell   <= head_cell;
        if (!frame_open) begin
          frame_tid <= head_source;
        end
      end

      // ask for the owned window when a buffer half is free
      if (decide && cur_valid && !h_used[write_half]) begin
        window_request          <= 1'b1;
        window_address          <= {cur_cell, cur_half};
        window_mask             <= mask;
        h_used[write_half]      <= 1'b1;
        h_ready[write_half]     <= 4'd0;
        h_last_beat[write_half] <= half_last_beat;
        h_end_frame[write_half] <= last_half && cur_final;
        h_end_cell[write_half]  <= last_half;
        h_keep[write_half]      <= (last_half && cur_final) ? keep : 4'b1111;
        h_tid[write_half]       <= frame_tid;
        fill_half               <= write_half;
        write_half              <= !write_half;
        cur_half                <= 1'b1;
        if (last_half) begin
          cur_valid <= 1'b0;
        end
      end

      // mark words as they arrive
      for (int b = 0; b < 4; b++) begin
        if (read_valid[b] && read_client[b] == CLIENT) begin
          h_ready[fill_delay[3]][b] <= 1'b1;
        end
      end

      // release a half once its last beat is out
      if (send) begin
        out_beat <= beat_is_last ? 3'd0 : out_beat + 3'd1;
        if (beat_is_last) begin
          h_used[read_half] <= 1'b0;
          read_half         <= !read_half;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_done) begin
      hold_cell[hold_write] <= pop_cell;
    end
  end

  assign pop_queue  = 5'd28;
  assign free_queue = 5'd28;

  // The owned window is always granted, so the words of a window arrive
  // five to eight cycles after its half is chosen. Follow the half that far.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_delay <= 4'd0;
    end else begin
      fill_delay <= {fill_delay[2:0], fill_half};
    end
  end

  // catch read data for the host
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_valid[b] && read_client[b] == CLIENT) begin
        buffer[fill_delay[3]][b] <= read_data[b];
      end
    end
  end

  // send beats to the pins against free slots there
  assign beat_ready   = h_used[read_half] && h_ready[read_half][out_beat[2:1]];
  assign beat_is_last = out_beat == h_last_beat[read_half];
  assign out_word     = buffer[read_half][out_beat[2:1]];
  assign send         = beat_ready && credit != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit      <= 4'd8;
      send_valid  <= 1'b0;
      slot_return <= 1'b0;
      cell_return <= 1'b0;
      frame_sent  <= 1'b0;
    end else begin
      credit      <= credit - 4'(send) + 4'(slot_return);
      send_valid  <= send;
      slot_return <= slot_free;
      cell_return <= cell_sent;
      frame_sent  <= pin_frame_sent;
    end
  end

  always_ff @(posedge clk) begin
    send_data     <= out_beat[0] ? out_word[31:0] : out_word[63:32];
    send_keep     <= (beat_is_last && h_end_frame[read_half]) ? h_keep[read_half] : 4'b1111;
    send_last     <= beat_is_last && h_end_frame[read_half];
    send_tid      <= h_tid[read_half];
    send_cell_end <= beat_is_last && h_end_cell[read_half];
  end

  switch_host_pins u_pins (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (send_valid),
    .beat_data       (send_data),
    .beat_keep       (send_keep),
    .beat_last       (send_last),
    .beat_tid        (send_tid),
    .beat_cell_end   (send_cell_end),
    .slot_free       (slot_free),
    .cell_sent       (cell_sent),
    .frame_sent      (pin_frame_sent),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tid    (host_out_tid),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready)
  );

endmodule
