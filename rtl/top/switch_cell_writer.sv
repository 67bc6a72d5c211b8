// Switch ingress cell writer

module switch_cell_writer #(
  parameter int         CHANNEL_COUNT = 7,
  parameter logic [2:0] SOURCE_PORT   = 3'd0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               beat_valid,
  input  logic [31:0]        beat_data,
  input  logic               beat_start,
  input  logic               beat_end,
  input  logic               beat_first,
  input  logic               beat_error,
  input  logic               beat_final,
  input  logic               beat_good,
  input  logic [6:0]         beat_bytes,
  input  logic [2:0]         beat_channel,
  input  logic [4:0]         beat_queue,
  input  logic               beat_route,
  output logic               beat_take,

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

  localparam logic [1:0] ADMIT = 2'd0;
  localparam logic [1:0] ALLOC = 2'd1;
  localparam logic [1:0] FINAL = 2'd2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DROP = 2'd2;

  localparam int INDEX_BITS = (CHANNEL_COUNT > 1) ? $clog2(CHANNEL_COUNT) : 1;

  // open frame per channel
  logic [CHANNEL_COUNT-1:0][1:0] ctx_state;
  logic [CHANNEL_COUNT-1:0][4:0] ctx_queue;
  logic [CHANNEL_COUNT-1:0][6:0] ctx_cell0;
  logic [CHANNEL_COUNT-1:0][6:0] ctx_cell1;
  logic [CHANNEL_COUNT-1:0]      ctx_two;

  // cell being received
  logic              cur_discard;
  logic              cur_pending;
  logic              cur_closed;
  logic [3:0]        cur_position;
  logic [INDEX_BITS-1:0] cur_channel;
  logic              cur_write;
  logic [6:0]        cur_cell;
  logic [4:0]        cur_queue;
  logic [6:0]        cur_cell0;
  logic              cur_two;

  // cell request in flight
  logic              res_request;
  logic [1:0]        res_type;
  logic [4:0]        res_queue;
  logic              res_route;
  logic [6:0]        res_previous;

  // request of a closed frame still unanswered when the next frame started
  logic              old_pending;
  logic [1:0]        old_type;
  logic [4:0]        old_queue;
  logic [6:0]        old_previous;

  // half-cell entries
  logic [1:0]            e_used;
  logic [1:0]            e_complete;
  logic [1:0]            e_pending;
  logic [1:0]            e_late;
  logic [1:0]            e_write;
  logic [1:0]            e_written;
  logic [1:0]            e_event;
  logic [1:0]            e_good;
  logic [1:0]            e_two;
  logic [1:0]            e_half;
  logic [1:0][6:0]       e_cell;
  logic [1:0][6:0]       e_cell0;
  logic [1:0][4:0]       e_queue;
  logic [1:0][5:0]       e_bytes;
  logic [1:0][2:0]       e_channel;
  logic [1:0][3:0]       e_mask;
  logic [1:0][3:0][63:0] e_words;
  logic                  tail_pointer;
  logic                  head_pointer;

  // spare reservation of a one-cell frame to give back
  logic              trim_wait;

  // final event waiting for the queue manager
  logic              fin_valid;
  logic [4:0]        fin_queue;
  logic [6:0]        fin_first;
  logic [6:0]        fin_last;
  logic              fin_two;
  logic              fin_good;
  logic [5:0]        fin_bytes;
  logic [5:0]        fin_source;

  // per-cycle decisions
  logic [INDEX_BITS-1:0] channel;
  logic [1:0]        ctx_now;
  logic              entry_free;
  logic              old_answer;
  logic              cur_answer;
  logic              old_write;
  logic              start_ready;
  logic              overlap;
  logic              discard_now;
  logic              write_now;
  logic              eff_pending;
  logic              eff_write;
  logic [6:0]        eff_cell;
  logic [4:0]        eff_queue;
  logic [6:0]        eff_cell0;
  logic              eff_two;
  logic              closing_now;
  logic              head_ready;
  logic              retire;
  logic              cell_second;
  logic [1:0]        word;

  assign channel    = INDEX_BITS'(beat_channel);
  assign ctx_now    = ctx_state[channel];
  assign entry_free = !e_used[tail_pointer];

  // Responses come in request order, so one that arrives while an older
  // request is unanswered belongs to the older one.
  assign old_answer = response_valid && old_pending;
  assign cur_answer = response_valid && !old_pending;
  assign old_write  = old_type == ALLOC || response_admitted;

  // merge a response that arrives this cycle
  assign eff_pending = cur_pending && !cur_answer;
  assign eff_write   = cur_answer ? (res_type == ALLOC || response_admitted) : cur_write;
  assign eff_cell    = cur_answer ? response_cell : cur_cell;
  assign eff_queue   = cur_answer ? res_queue : cur_queue;
  assign eff_cell0   = cur_answer ? ((res_type == ADMIT) ? response_cell : res_previous) : cur_cell0;
  assign eff_two     = cur_answer ? (res_type == ALLOC) : cur_two;
  assign cell_second = eff_pending ? (res_type == ALLOC) : eff_two;

  // A new frame may start while the request of a closed frame is unanswered,
  // unless that frame ended in its first cell with a route. Its spare cell is
  // given back after the answer, and the next admission must see that. A frame
  // without a route is never admitted, so it has nothing to give back.
  assign overlap     = cur_pending && !cur_answer;
  assign start_ready = beat_first && !old_pending && !res_request
                       && (!overlap || (cur_closed && (!trim_wait || !res_route)));

  // decide whether the head beat can be taken
  always_comb begin
    beat_take   = 1'b0;
    write_now   = 1'b0;
    discard_now = cur_discard || (cur_answer && !eff_write);
    if (beat_valid) begin
      if (beat_start) begin
        if (!cur_pending) begin
          if (beat_error) begin
            beat_take = (ctx_now == OPEN) ? entry_free : 1'b1;
          end else if (beat_first || (ctx_now == OPEN && !ctx_two[channel])) begin
            beat_take = entry_free && !res_request;
            write_now = 1'b1;
          end else begin
            beat_take = 1'b1;
          end
        end else if (start_ready && !beat_error) begin
          beat_take = entry_free;
          write_now = 1'b1;
        end
      end else if (discard_now) begin
        beat_take = 1'b1;
      end else begin
        write_now = 1'b1;
        beat_take = (cur_position[2:0] != 3'd0) || entry_free;
      end
    end
  end

  assign closing_now = beat_take && !beat_start && beat_end && beat_final;
  assign word        = cur_position[2:1];

  // track frames, cells and entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_state    <= '0;
      ctx_queue    <= '0;
      ctx_cell0    <= '0;
      ctx_cell1    <= '0;
      ctx_two      <= '0;
      cur_discard  <= 1'b0;
      cur_pending  <= 1'b0;
      cur_closed   <= 1'b0;
      cur_position <= 4'd0;
      cur_channel  <= '0;
      cur_write    <= 1'b0;
      cur_cell     <= 7'd0;
      cur_queue    <= 5'd0;
      cur_cell0    <= 7'd0;
      cur_two      <= 1'b0;
      res_request  <= 1'b0;
      res_type     <= ADMIT;
      res_queue    <= 5'd0;
      res_route    <= 1'b0;
      res_previous <= 7'd0;
      old_pending  <= 1'b0;
      old_type     <= ADMIT;
      old_queue    <= 5'd0;
      old_previous <= 7'd0;
      e_used       <= 2'd0;
      e_complete   <= 2'd0;
      e_pending    <= 2'd0;
      e_late       <= 2'd0;
      e_write      <= 2'd0;
      e_written    <= 2'd0;
      e_event      <= 2'd0;
      e_good       <= 2'd0;
      e_two        <= 2'd0;
      e_half       <= 2'd0;
      e_cell       <= '0;
      e_cell0      <= '0;
      e_queue      <= '0;
      e_bytes      <= '0;
      e_channel    <= '0;
      e_mask       <= '0;
      tail_pointer <= 1'b0;
      head_pointer <= 1'b0;
      trim_wait    <= 1'b0;
      trim_valid   <= 1'b0;
      trim_queue   <= 5'd0;
      fin_valid    <= 1'b0;
      fin_queue    <= 5'd0;
      fin_first    <= 7'd0;
      fin_last     <= 7'd0;
      fin_two      <= 1'b0;
      fin_good     <= 1'b0;
      fin_bytes    <= 6'd0;
      fin_source   <= 6'd0;
    end else begin
      // hand the request over when the queue manager's slot is free
      if (request_accept && request_valid) begin
        if (fin_valid) begin
          fin_valid <= 1'b0;
        end else begin
          res_request <= 1'b0;
        end
      end

      // A frame that ended in its first cell gives its second reserved cell
      // back as soon as its admission is known.
      trim_valid <= 1'b0;
      if (trim_wait && !eff_pending) begin
        trim_wait  <= 1'b0;
        trim_valid <= eff_write;
        trim_queue <= eff_queue;
      end

      // take the response to the older request
      if (old_answer) begin
        old_pending <= 1'b0;
        for (int e = 0; e < 2; e++) begin
          if (e_pending[e] && !e_late[e]) begin
            e_pending[e] <= 1'b0;
            e_write[e]   <= old_write;
            e_cell[e]    <= response_cell;
            e_queue[e]   <= old_queue;
            e_cell0[e]   <= (old_type == ADMIT) ? response_cell : old_previous;
            e_two[e]     <= old_type == ALLOC;
            e_event[e]   <= e_event[e] && old_write;
            if (!old_write) begin
              e_complete[e] <= 1'b1;
            end
          end
        end
        e_late <= 2'd0;
      end

      // take the response
      if (cur_answer) begin
        cur_pending <= 1'b0;
        cur_write   <= eff_write;
        cur_cell    <= eff_cell;
        cur_queue   <= eff_queue;
        cur_cell0   <= eff_cell0;
        cur_two     <= eff_two;
        if (!eff_write) begin
          cur_discard <= 1'b1;
          if (e_used[tail_pointer] && !e_complete[tail_pointer]) begin
            tail_pointer <= !tail_pointer;
          end
        end
        for (int e = 0; e < 2; e++) begin
          if (e_pending[e]) begin
            e_pending[e] <= 1'b0;
            e_write[e]   <= eff_write;
            e_cell[e]    <= eff_cell;
            e_queue[e]   <= eff_queue;
            e_cell0[e]   <= eff_cell0;
            e_two[e]     <= eff_two;
            e_event[e]   <= e_event[e] && eff_write;
            if (!eff_write) begin
              e_complete[e] <= 1'b1;
            end
          end
        end
        if (!cur_closed) begin
          if (res_type == ADMIT) begin
            ctx_state[cur_channel] <= eff_write ? OPEN : DROP;
            ctx_queue[cur_channel] <= res_queue;
            ctx_cell0[cur_channel] <= response_cell;
            ctx_two[cur_channel]   <= 1'b0;
          end else begin
            ctx_cell1[cur_channel] <= response_cell;
            ctx_two[cur_channel]   <= 1'b1;
          end
        end
      end

      // take a beat
      if (beat_take) begin
        cur_position <= beat_end ? 4'd0 : cur_position + 4'd1;
        if (beat_start) begin
          cur_channel  <= channel;
          cur_closed   <= beat_end && beat_final;
          cur_position <= beat_end ? 4'd0 : 4'd1;
          cur_discard  <= !write_now && !beat_end;
          if (beat_error) begin
            ctx_state[channel] <= IDLE;
            if (ctx_now == OPEN) begin
              e_used[tail_pointer]     <= 1'b1;
              e_complete[tail_pointer] <= 1'b1;
              e_pending[tail_pointer]  <= 1'b0;
              e_write[tail_pointer]    <= 1'b0;
              e_event[tail_pointer]    <= 1'b1;
              e_good[tail_pointer]     <= 1'b0;
              e_queue[tail_pointer]    <= ctx_queue[channel];
              e_cell0[tail_pointer]    <= ctx_cell0[channel];
              e_cell[tail_pointer]     <= ctx_cell1[channel];
              e_two[tail_pointer]      <= ctx_two[channel];
              e_channel[tail_pointer]  <= beat_channel;
              tail_pointer             <= !tail_pointer;
            end
          end else if (write_now) begin
            if (overlap) begin
              old_pending  <= 1'b1;
              old_type     <= res_type;
              old_queue    <= res_queue;
              old_previous <= res_previous;
            end
            res_request  <= 1'b1;
            res_type     <= beat_first ? ADMIT : ALLOC;
            res_queue    <= beat_first ? beat_queue : ctx_queue[channel];
            res_route    <= beat_route;
            res_previous <= ctx_cell0[channel];
            cur_pending  <= 1'b1;
            if (beat_end && beat_final) begin
              ctx_state[channel] <= IDLE;
            end
            e_used[tail_pointer]     <= 1'b1;
            e_pending[tail_pointer]  <= 1'b1;
            e_late[tail_pointer]     <= overlap;
            e_written[tail_pointer]  <= 1'b0;
            e_half[tail_pointer]     <= 1'b0;
            e_mask[tail_pointer]     <= 4'b0001;
            e_channel[tail_pointer]  <= beat_channel;
            e_complete[tail_pointer] <= beat_end;
            e_event[tail_pointer]    <= beat_end && beat_final;
            e_good[tail_pointer]     <= beat_good;
            trim_wait                <= beat_first && beat_end && beat_final && beat_good;
            e_bytes[tail_pointer]    <= 6'(beat_bytes - 7'd1);
            if (beat_end) begin
              tail_pointer <= !tail_pointer;
            end
          end else if (beat_end && beat_final) begin
            ctx_state[channel] <= IDLE;
          end
        end else if (!discard_now) begin
          if (cur_position[2:0] == 3'd0) begin
            e_used[tail_pointer]    <= 1'b1;
            e_pending[tail_pointer] <= eff_pending;
            e_late[tail_pointer]    <= eff_pending && old_pending && !old_answer;
            e_written[tail_pointer] <= 1'b0;
            e_write[tail_pointer]   <= eff_write;
            e_cell[tail_pointer]    <= eff_cell;
            e_queue[tail_pointer]   <= eff_queue;
            e_cell0[tail_pointer]   <= eff_cell0;
            e_two[tail_pointer]     <= eff_two;
            e_half[tail_pointer]    <= cur_position[3];
            e_mask[tail_pointer]    <= 4'b0001;
            e_event[tail_pointer]   <= 1'b0;
            e_channel[tail_pointer] <= beat_channel;
          end else begin
            e_mask[tail_pointer][word] <= 1'b1;
          end
          e_complete[tail_pointer] <= beat_end || cur_position[2:0] == 3'd7;
          if (beat_end || cur_position[2:0] == 3'd7) begin
            tail_pointer <= !tail_pointer;
          end
          if (beat_end && beat_final) begin
            e_event[tail_pointer] <= eff_pending || eff_write;
            e_good[tail_pointer]  <= beat_good;
            trim_wait             <= beat_good && !cell_second;
            e_bytes[tail_pointer] <= 6'(beat_bytes - 7'd1);
          end
        end
        if (closing_now) begin
          ctx_state[cur_channel] <= IDLE;
          cur_closed             <= 1'b1;
        end
      end

      // write the head entry and pass its event on
      if (window_grant) begin
        e_written[head_pointer] <= 1'b1;
      end
      if (retire) begin
        e_used[head_pointer]     <= 1'b0;
        e_complete[head_pointer] <= 1'b0;
        e_event[head_pointer]    <= 1'b0;
        head_pointer             <= !head_pointer;
        if (e_event[head_pointer]) begin
          fin_valid  <= 1'b1;
          fin_queue  <= e_queue[head_pointer];
          fin_first  <= e_cell0[head_pointer];
          fin_last   <= e_cell[head_pointer];
          fin_two    <= e_two[head_pointer];
          fin_good   <= e_good[head_pointer];
          fin_bytes  <= e_bytes[head_pointer];
          fin_source <= {SOURCE_PORT, (SOURCE_PORT == 3'd4) ? 3'd0 : e_channel[head_pointer]};
        end
      end
    end
  end

  // collect beat data
  always_ff @(posedge clk) begin
    if (beat_take && write_now && (beat_start || !discard_now)) begin
      if (beat_start || !cur_position[0]) begin
        e_words[tail_pointer][beat_start ? 2'd0 : word][63:32] <= beat_data;
      end else begin
        e_words[tail_pointer][word][31:0] <= beat_data;
      end
    end
  end

  // ask for a window for the head entry
  assign head_ready = e_used[head_pointer] && e_complete[head_pointer] && !e_pending[head_pointer];
  assign retire     = head_ready && (!e_write[head_pointer] || e_written[head_pointer])
                      && (!e_event[head_pointer] || !fin_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request <= 1'b0;
    end else begin
      window_request <= head_ready && e_write[head_pointer] && !e_written[head_pointer] && !window_grant;
    end
  end

  assign window_address = {e_cell[head_pointer], e_half[head_pointer]};
  assign window_mask    = e_mask[head_pointer];
  assign window_data    = {e_words[head_pointer][0], e_words[head_pointer][1],
                           e_words[head_pointer][2], e_words[head_pointer][3]};

  // offer one request to the queue manager
  assign request_valid      = fin_valid || res_request;
  assign request_type       = fin_valid ? FINAL : res_type;
  assign request_queue      = fin_valid ? fin_queue : res_queue;
  assign request_route      = res_route;
  assign request_first_cell = fin_valid ? fin_first : res_previous;
  assign request_last_cell  = fin_last;
  assign request_two        = fin_two;
  assign request_good       = fin_good;
  assign request_bytes      = fin_bytes;
  assign request_source     = fin_source;

endmodule
