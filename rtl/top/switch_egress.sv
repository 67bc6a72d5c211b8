// Switch degree egress

module switch_egress #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         phase,

  input  logic [6:0]         queue_valid,
  input  logic [6:0][6:0]    head_cell,
  input  logic [6:0][5:0]    head_bytes,
  input  logic [6:0]         head_final,
  output logic               pop_valid,
  output logic [4:0]         pop_queue,
  input  logic               pop_accept,
  input  logic               pop_done,
  output logic               free_valid,
  output logic [6:0]         free_cell,
  output logic [4:0]         free_queue,
  output logic               drop_closed,

  output logic               window_request,
  output logic [7:0]         window_address,
  output logic [3:0]         window_mask,
  input  logic               window_grant,
  input  logic [3:0]         read_valid,
  input  logic [3:0][3:0]    read_client,
  input  logic [3:0][63:0]   read_data,

  output logic               txq_valid,
  output logic [31:0]        txq_data,
  output logic [2:0]         txq_channel,
  output logic               txq_first,
  output logic               txq_final,
  output logic [6:0]         txq_bytes,
  output logic               txq_last,
  input  logic               txq_release,
  input  logic [2:0]         txq_release_channel,
  input  logic [6:0]         txq_open
);

  localparam logic [3:0] CLIENT     = 4'(5 + PORT);
  localparam logic [3:0] SLOT_EARLY = 4'(2 * PORT);
  localparam logic [4:0] QUEUE_BASE = 5'(7 * PORT);
  localparam logic [3:0] DCC_CREDITS     = 4'(osc_pkg::TX_DCC_CELLS);
  localparam logic [3:0] PAYLOAD_CREDITS = 4'(osc_pkg::TX_START_CREDITS);
  localparam bit         CLOSE_CREDITS   = osc_pkg::PAYLOAD_CHANNELS > 1;

  // port registers
  logic [6:0]        open;
  logic [6:0]        open_before;

  // queue heads, one cycle late
  logic [6:0]        queue_seen;
  logic [6:0][6:0]   head_cell_seen;
  logic [6:0][5:0]   head_bytes_seen;
  logic [6:0]        head_final_seen;
  logic              release_pulse;
  logic [2:0]        release_channel;

  // channel state
  logic [6:0][3:0]   credit;
  logic [6:0]        closing;
  logic [6:0]        in_frame;
  logic [2:0]        rr_pointer;
  logic [5:0]        start_debt;
  logic              start;

  // pops and frees
  logic              pop_busy;
  logic              pop_discard;
  logic [2:0]        pop_channel;
  logic [6:0]        pop_cell;
  logic              pop_final;
  logic              hold_valid;
  logic              hold_wait_pop;
  logic              hold_wait_grant;
  logic [6:0]        hold_cell;
  logic [4:0]        hold_queue;

  // second half of a long cell
  logic              second_valid;
  logic [6:0]        second_cell;
  logic [3:0]        second_mask;
  logic              window_last;

  // sender
  logic [6:0]        start_delay;
  logic [2:0]        pending_channel;
  logic              pending_first;
  logic              pending_final;
  logic [6:0]        pending_bytes;
  logic [3:0]        pending_last_beat;
  logic              active;
  logic [3:0]        beat;
  logic [3:0]        last_beat;
  logic [2:0]        active_channel;
  logic              active_first;
  logic              active_final;
  logic [6:0]        active_bytes;
  logic [3:0][63:0]  buffer;

  // per-cycle choices
  logic [2:0]        slot_offset;
  logic              decide;
  logic              discard_slot;
  logic [6:0]        sendable;
  logic [6:0]        closed;
  logic              send_found;
  logic [2:0]        send_channel;
  logic              rest_found;
  logic [2:0]        rest_channel;
  logic              any_found;
  logic [2:0]        any_channel;
  logic              discard_found;
  logic [2:0]        discard_channel;
  logic [5:0]        chosen_bytes;
  logic [3:0]        chosen_words;
  logic [5:0]        chosen_cost;
  logic [3:0]        first_mask;
  logic [3:0]        rest_mask;
  logic [1:0]        send_index;
  logic [63:0]       send_word;

  // register the partition's credit and open signals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open            <= 7'd0;
      open_before     <= 7'd0;
      release_pulse   <= 1'b0;
      release_channel <= 3'd0;
    end else begin
      open            <= txq_open & 7'((1 << osc_pkg::CHANNELS) - 1);
      open_before     <= open;
      release_pulse   <= txq_release;
      release_channel <= txq_release_channel;
    end
  end

  // Copy the queue heads next to the egress, because the queue manager sits
  // up to half the band away. The queue manager moves a head in the cycle
  // before it reports the pop done, so the copy is current by the time the
  // egress decides again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_seen <= 7'd0;
    end else begin
      queue_seen <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_cell_seen  <= head_cell;
    head_bytes_seen <= head_bytes;
    head_final_seen <= head_final;
  end

  // Decide one cycle before an owned window: at the early phase and eight
  // cycles later. Discards start one cycle after a decision, so that their
  // pop is done before the next one.
  assign slot_offset  = phase - SLOT_EARLY[2:0];
  assign decide       = slot_offset == 3'd0;
  assign discard_slot = slot_offset == 3'd1;

  // A started frame is sent in full even when its channel has closed since. Where credits
  // follow the calendar, a closed payload channel has none left, and the partition discards the
  // rest. There a data communications channel's open bit falls while the partition lends its
  // cell, and its frames wait.
  always_comb begin
    for (int c = 0; c < 7; c++) begin
      sendable[c] = queue_seen[c] && (open[c] || in_frame[c])
                 && (credit[c] != 4'd0 || (CLOSE_CREDITS && !open[c] && c >= 2));
      closed[c]   = queue_seen[c] && !open[c] && !in_frame[c] && !(CLOSE_CREDITS && c < 2);
    end
  end

  // Pick channels in round robin, a frame's next cell first, so that a frame's cells follow each
  // other and a channel needs no cell for a second frame to start the next one.
  always_comb begin
    rest_found      = 1'b0;
    rest_channel    = 3'd0;
    any_found       = 1'b0;
    any_channel     = 3'd0;
    discard_found   = 1'b0;
    discard_channel = 3'd0;
    for (int k = 0; k < 7; k++) begin
      logic [3:0] sum;
      logic [2:0] index;
      sum   = {1'b0, rr_pointer} + 4'(k);
      index = (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
      if (!rest_found && sendable[index] && in_frame[index]) begin
        rest_found   = 1'b1;
        rest_channel = index;
      end
      if (!any_found && sendable[index]) begin
        any_found   = 1'b1;
        any_channel = index;
      end
      if (!discard_found && closed[index]) begin
        discard_found   = 1'b1;
        discard_channel = index;
      end
    end
    send_found   = any_found;
    send_channel = rest_found ? rest_channel : any_channel;
  end

  // size the windows of the chosen cell
  assign chosen_bytes = head_bytes_seen[send_channel];
  assign chosen_words = {1'b0, chosen_bytes[5:3]} + 4'd1;
  assign chosen_cost  = {chosen_bytes[5:2] + 5'd1, 1'b0};

  always_comb begin
    case (chosen_words)
      4'd1:    first_mask = 4'b0001;
      4'd2:    first_mask = 4'b0011;
      4'd3:    first_mask = 4'b0111;
      default: first_mask = 4'b1111;
    endcase
    case (chosen_words)
      4'd5:    rest_mask = 4'b0001;
      4'd6:    rest_mask = 4'b0011;
      4'd7:    rest_mask = 4'b0111;
      default: rest_mask = 4'b1111;
    endcase
  end

  // Count credits, dropping a channel's as its open bit falls. Where credits follow the calendar,
  // a payload channel marked on the release channel without a pulse loses its credits too, because
  // the partition takes back those above a share that a commit has cut.
  assign start = decide && !second_valid && send_found && !pop_busy && !hold_valid && start_debt < 6'd6;

  always_comb begin
    for (int c = 0; c < 7; c++) begin
      closing[c] = CLOSE_CREDITS && open_before[c] && !open[c]
                || CLOSE_CREDITS && c >= 2 && !release_pulse && release_channel == 3'(c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 7; c++) begin
        credit[c] <= (c < 2) ? DCC_CREDITS : PAYLOAD_CREDITS;
      end
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (closing[c]) begin
          credit[c] <= 4'd0;
        end else begin
          credit[c] <= credit[c] + 4'(release_pulse && release_channel == 3'(c))
                     - 4'(start && send_channel == 3'(c) && credit[c] != 4'd0);
        end
      end
    end
  end

  // schedule cells, pops and frees
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame          <= 7'd0;
      rr_pointer        <= 3'd0;
      start_debt        <= 6'd0;
      pop_valid         <= 1'b0;
      pop_queue         <= 5'd0;
      pop_busy          <= 1'b0;
      pop_discard       <= 1'b0;
      pop_channel       <= 3'd0;
      pop_cell          <= 7'd0;
      pop_final         <= 1'b0;
      hold_valid        <= 1'b0;
      hold_wait_pop     <= 1'b0;
      hold_wait_grant   <= 1'b0;
      hold_cell         <= 7'd0;
      hold_queue        <= 5'd0;
      second_valid      <= 1'b0;
      second_cell       <= 7'd0;
      second_mask       <= 4'd0;
      window_request    <= 1'b0;
      window_address    <= 8'd0;
      window_mask       <= 4'd0;
      window_last       <= 1'b0;
      start_delay       <= 7'd0;
      pending_channel   <= 3'd0;
      pending_first     <= 1'b0;
      pending_final     <= 1'b0;
      pending_bytes     <= 7'd0;
      pending_last_beat <= 4'd0;
      free_valid        <= 1'b0;
      free_cell         <= 7'd0;
      free_queue        <= 5'd0;
      drop_closed       <= 1'b0;
    end else begin
      window_request <= 1'b0;
      start_delay    <= {start_delay[5:0], 1'b0};
      free_valid     <= 1'b0;
      drop_closed    <= 1'b0;

      // Charge every cell two cycles a beat and start one only while less
      // than 6 cycles are owed. The partition's transmit SRAM has one port
      // and the line reads it up to half the cycles, so writes must average
      // no more than the other half. An allowance of 16 starved the reads,
      // and one of 8 delayed second cells of random 121-byte frames.
      if (start_debt != 6'd0) begin
        start_debt <= start_debt - 6'd1;
      end

      // hand the pop over and wait for it
      if (pop_accept) begin
        pop_valid <= 1'b0;
      end
      if (pop_done) begin
        pop_busy      <= 1'b0;
        hold_wait_pop <= 1'b0;
        if (pop_discard) begin
          free_valid  <= 1'b1;
          free_cell   <= pop_cell;
          free_queue  <= QUEUE_BASE + 5'(pop_channel);
          drop_closed <= pop_final;
          if (pop_final) begin
            in_frame[pop_channel] <= 1'b0;
          end
        end
      end
      if (window_grant && window_last) begin
        hold_wait_grant <= 1'b0;
      end

      // free a sent cell once it is read and off its queue
      if (hold_valid && !hold_wait_pop && !hold_wait_grant) begin
        hold_valid <= 1'b0;
        free_valid <= 1'b1;
        free_cell  <= hold_cell;
        free_queue <= hold_queue;
      end

      if (decide) begin
        if (second_valid) begin
          second_valid   <= 1'b0;
          window_request <= 1'b1;
          window_address <= {second_cell, 1'b1};
          window_mask    <= second_mask;
          window_last    <= 1'b1;
        end else if (send_found && !pop_busy && !hold_valid && start_debt < 6'd6) begin
          rr_pointer               <= (send_channel == 3'd6) ? 3'd0 : send_channel + 3'd1;
          start_debt               <= start_debt + chosen_cost - 6'd1;
          in_frame[send_channel]   <= !head_final_seen[send_channel];
          window_request           <= 1'b1;
          window_address           <= {head_cell_seen[send_channel], 1'b0};
          window_mask              <= first_mask;
          window_last              <= !chosen_bytes[5];
          second_valid             <= chosen_bytes[5];
          second_cell              <= head_cell_seen[send_channel];
          second_mask              <= rest_mask;
          pop_valid                <= 1'b1;
          pop_queue                <= QUEUE_BASE + 5'(send_channel);
          pop_busy                 <= 1'b1;
          pop_discard              <= 1'b0;
          hold_valid               <= 1'b1;
          hold_wait_pop            <= 1'b1;
          hold_wait_grant          <= 1'b1;
          hold_cell                <= head_cell_seen[send_channel];
          hold_queue               <= QUEUE_BASE + 5'(send_channel);
          start_delay[0]           <= 1'b1;
          pending_channel          <= send_channel;
          pending_first            <= !in_frame[send_channel];
          pending_final            <= head_final_seen[send_channel];
          pending_bytes            <= {1'b0, chosen_bytes} + 7'd1;
          pending_last_beat        <= chosen_bytes[5:2];
        end
      end else if (discard_slot && discard_found && !pop_busy && !hold_valid && !second_valid) begin
        pop_valid   <= 1'b1;
        pop_queue   <= QUEUE_BASE + 5'(discard_channel);
        pop_busy    <= 1'b1;
        pop_discard <= 1'b1;
        pop_channel <= discard_channel;
        pop_cell    <= head_cell_seen[discard_channel];
        pop_final   <= head_final_seen[discard_channel];
      end
    end
  end

  // catch read data for this egress
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_valid[b] && read_client[b] == CLIENT) begin
        buffer[b] <= read_data[b];
      end
    end
  end

  // Send a cell six cycles after its first window starts. The second
  // window comes exactly eight cycles after the first, so every word is in
  // the buffer before its beats are due and the cell goes out unbroken.
  assign send_index = start_delay[6] ? 2'd0 : beat[2:1];
  assign send_word  = buffer[send_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      beat           <= 4'd0;
      last_beat      <= 4'd0;
      active_channel <= 3'd0;
      active_first   <= 1'b0;
      active_final   <= 1'b0;
      active_bytes   <= 7'd0;
      txq_valid      <= 1'b0;
      txq_data       <= 32'd0;
      txq_channel    <= 3'd0;
      txq_first      <= 1'b0;
      txq_final      <= 1'b0;
      txq_bytes      <= 7'd0;
      txq_last       <= 1'b0;
    end else begin
      txq_valid <= 1'b0;
      txq_last  <= 1'b0;
      if (start_delay[6]) begin
        active         <= pending_last_beat != 4'd0;
        beat           <= 4'd1;
        last_beat      <= pending_last_beat;
        active_channel <= pending_channel;
        active_first   <= pending_first;
        active_final   <= pending_final;
        active_bytes   <= pending_bytes;
        txq_valid      <= 1'b1;
        txq_data       <= send_word[63:32];
        txq_channel    <= pending_channel;
        txq_first      <= pending_first;
        txq_final      <= pending_final;
        txq_bytes      <= pending_bytes;
        txq_last       <= pending_last_beat == 4'd0;
      end else if (active) begin
        beat        <= beat + 4'd1;
        active      <= beat != last_beat;
        txq_valid   <= 1'b1;
        txq_data    <= beat[0] ? send_word[31:0] : send_word[63:32];
        txq_channel <= active_channel;
        txq_first   <= active_first;
        txq_final   <= active_final;
        txq_bytes   <= active_bytes;
        txq_last    <= beat == last_beat;
      end
    end
  end

endmodule
