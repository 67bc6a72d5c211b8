// Transmit cell buffer

module tx_buffer
  import osc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    txq_valid,
  input  logic [31:0]             txq_data,
  input  logic [2:0]              txq_channel,
  input  logic                    txq_first,
  input  logic                    txq_final,
  input  logic [6:0]              txq_bytes,
  input  logic                    txq_last,
  output logic                    txq_release,
  output logic [2:0]              txq_release_channel,
  output logic [6:0]              txq_open,

  input  logic [191:0]            tx_cal_active,
  input  logic [5:0]              tx_cal_index,

  output logic                    ram_men,
  output logic                    ram_wen,
  output logic                    ram_ren,
  output logic [TX_CELL_BITS+3:0] ram_addr,
  output logic [31:0]             ram_din,
  input  logic [31:0]             ram_dout,

  output logic [CHANNELS-1:0]     beat_valid,
  output logic [31:0]             beat_data [CHANNELS],
  output logic [2:0]              beat_bytes [CHANNELS],
  output logic [CHANNELS-1:0]     beat_last,
  input  logic [CHANNELS-1:0]     beat_take,
  input  logic [CHANNELS-1:0]     frame_aborted,
  input  logic [CHANNELS-1:0]     frame_closing,
  input  logic [1:0]              frames_unsent [CHANNELS],
  output logic [CHANNELS-1:0]     channel_flush,
  output logic [6:0]              tx_frame_flushed
);

  localparam int SLOTS = TX_CREDIT_LIMIT;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FLOOR_CELLS = 2 * TX_DCC_CELLS + PAYLOAD_CHANNELS * TX_RING_CELLS;
  localparam int PREFETCH = 4;
  localparam int WRITE_DEPTH = 16;
  localparam int RELEASE_LEVEL = 2;

  // every channel needs its floor in the pool
  if (FLOOR_CELLS > TX_POOL_CELLS || TX_CREDIT_LIMIT > 15) begin : g_pool_check
    $fatal(1, "tx_buffer: floors of %0d cells exceed the transmit pool of %0d cells, or rings of %0d slots are too long",
           FLOOR_CELLS, TX_POOL_CELLS, TX_CREDIT_LIMIT);
  end

  // step a slot index round its ring
  function automatic logic [SLOT_BITS-1:0] slot_after(input logic [SLOT_BITS-1:0] slot);
    return (32'(slot) == SLOTS - 1) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  // Port registers
  logic        port_valid;
  logic [31:0] port_data;
  logic [2:0]  port_channel;
  logic        port_first;
  logic        port_final;
  logic [6:0]  port_bytes;
  logic        port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= txq_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data    <= txq_data;
    port_channel <= txq_channel;
    port_first   <= txq_first;
    port_final   <= txq_final;
    port_bytes   <= txq_bytes;
    port_last    <= txq_last;
  end

  // Open channels from the active calendar
  logic [CHANNELS-1:0] open;
  logic [CHANNELS-1:0] open_before;
  logic [CHANNELS-1:0] open_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      open_next[c] = (c < 2);
      for (int k = 0; k < CALENDAR_ENTRIES; k++) begin
        if (c >= 2 && tx_cal_active[3 * k +: 3] == 3'(c)) begin
          open_next[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= '0;
      open_before <= '0;
    end else begin
      open        <= open_next;
      open_before <= open;
    end
  end

  // Share the pool by the calendar
  logic [3:0]          floor_cells [CHANNELS];
  logic [3:0]          cap_cells [CHANNELS];
  logic [3:0]          reserve_cells [CHANNELS];
  logic [CHANNELS-1:0] lone_start;
  logic [1:0]          dcc_lent;
  logic [1:0]          dcc_permit;

  assign txq_open = 7'({open[CHANNELS-1:2], dcc_permit});

  if (PAYLOAD_CHANNELS == 1) begin : g_fixed_share
    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        floor_cells[c]   = 4'(TX_RING_CELLS);
        cap_cells[c]     = 4'(TX_RING_CELLS);
        reserve_cells[c] = 4'(TX_RING_CELLS);
      end
    end
  end else begin : g_calendar_share
    logic [6:0] entries [2:CHANNELS-1];

    // count the entries of each payload channel, in step with the open bits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 2; c < CHANNELS; c++) begin
          entries[c] <= 7'd0;
        end
      end else begin
        for (int c = 2; c < CHANNELS; c++) begin
          logic [6:0] count;
          count = 7'd0;
          for (int k = 0; k < CALENDAR_ENTRIES; k++) begin
            count = count + 7'(tx_cal_active[3 * k +: 3] == 3'(c));
          end
          entries[c] <= count;
        end
      end
    end

    // Give each open payload channel a floor of TX_RING_CELLS and a cap by its entries. A data
    // communications channel, and a payload channel with one entry in 64, drain a cell over
    // thousands of words, so one cell and a frame start on the first cell alone cover the refill
    // loop many times over. Every payload channel, open or closed, keeps TX_RING_CELLS in reserve,
    // so that a channel that opens gets its floor at once even while other channels hold cells
    // above a share that a commit has cut.
    always_comb begin
      for (int c = 0; c < 2; c++) begin
        floor_cells[c]   = dcc_lent[c] ? 4'd0 : 4'(TX_DCC_CELLS);
        cap_cells[c]     = dcc_lent[c] ? 4'd0 : 4'(TX_DCC_CELLS);
        reserve_cells[c] = floor_cells[c];
      end
      for (int c = 2; c < CHANNELS; c++) begin
        reserve_cells[c] = 4'(TX_RING_CELLS);
        if (!open[c]) begin
          floor_cells[c] = 4'd0;
          cap_cells[c]   = 4'd0;
        end else if (entries[c] == 7'd1) begin
          floor_cells[c] = 4'd1;
          cap_cells[c]   = 4'd1;
        end else begin
          floor_cells[c] = 4'(TX_RING_CELLS);
          if (entries[c] >= 7'd40)      cap_cells[c] = 4'(TX_CREDIT_LIMIT);
          else if (entries[c] >= 7'd24) cap_cells[c] = 4'd6;
          else if (entries[c] >= 7'd12) cap_cells[c] = 4'd4;
          else if (entries[c] >= 7'd6)  cap_cells[c] = 4'd3;
          else                          cap_cells[c] = 4'(TX_RING_CELLS);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      lone_start[c] = (PAYLOAD_CHANNELS > 1) && (c < 2 || cap_cells[c] == 4'd1);
    end
  end

  // Ring state
  logic                slot_occupied [CHANNELS][SLOTS];
  logic                slot_complete [CHANNELS][SLOTS];
  logic                slot_first [CHANNELS][SLOTS];
  logic                slot_final [CHANNELS][SLOTS];
  logic                slot_started [CHANNELS][SLOTS];
  logic [6:0]          slot_bytes [CHANNELS][SLOTS];
  logic [4:0]          slot_written [CHANNELS][SLOTS];
  logic [SLOT_BITS-1:0] write_slot [CHANNELS];
  logic [SLOT_BITS-1:0] read_slot [CHANNELS];
  logic [3:0]          read_beat [CHANNELS];
  logic [CHANNELS-1:0] frame_active;
  logic [CHANNELS-1:0] frame_counted;
  logic [CHANNELS-1:0] flush_pending;
  logic [3:0]          flushed_pending [CHANNELS];
  logic [CHANNELS-1:0] release_grant;
  logic [CHANNELS-1:0] flushed_pulse;
  logic [2:0]          engine_frames [CHANNELS];

  // Follow the cell at the port
  logic [3:0]           port_beat;
  logic                 cell_accept;
  logic [SLOT_BITS-1:0] cell_slot;
  logic                 port_first_beat;
  logic                 beat_accept;
  logic [SLOT_BITS-1:0] beat_slot;
  logic                 port_channel_ok;

  assign port_first_beat = port_valid & (port_beat == 4'd0);
  assign port_channel_ok = (32'(port_channel) < CHANNELS);

  always_comb begin
    beat_accept = cell_accept;
    beat_slot   = cell_slot;
    if (port_beat == 4'd0) begin
      beat_accept = port_channel_ok && open[port_channel] && !flush_pending[port_channel];
      beat_slot   = port_channel_ok ? write_slot[port_channel] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_beat   <= 4'd0;
      cell_accept <= 1'b0;
      cell_slot   <= '0;
    end else if (port_valid) begin
      port_beat   <= port_last ? 4'd0 : port_beat + 4'd1;
      cell_accept <= beat_accept;
      cell_slot   <= beat_slot;
    end
  end

  // Queue accepted beats for the SRAM
  logic [TX_CELL_BITS+3:0] write_addr [WRITE_DEPTH];
  logic [2:0]              write_channel [WRITE_DEPTH];
  logic [SLOT_BITS-1:0]    write_cell_slot [WRITE_DEPTH];
  logic [31:0]             write_data [WRITE_DEPTH];
  logic                    write_last [WRITE_DEPTH];
  logic [3:0]              write_head;
  logic [3:0]              write_tail;
  logic [4:0]              write_count;
  logic                    write_push;
  logic                    write_pop;
  logic [TX_CELL_BITS-1:0] port_cell;

  assign write_push = port_valid & beat_accept;

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_addr[write_tail]      <= {port_cell, port_beat};
      write_channel[write_tail]   <= port_channel;
      write_cell_slot[write_tail] <= beat_slot;
      write_data[write_tail]      <= port_data;
      write_last[write_tail]      <= port_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head  <= 4'd0;
      write_tail  <= 4'd0;
      write_count <= 5'd0;
    end else begin
      write_tail  <= write_tail + 4'(write_push);
      write_head  <= write_head + 4'(write_pop);
      write_count <= write_count + 5'(write_push) - 5'(write_pop);
    end
  end

  // Read requests
  logic [2:0]          reserved [CHANNELS];
  logic [CHANNELS-1:0] want;
  logic [6:0]          want_bytes [CHANNELS];
  logic                want_final [CHANNELS];
  logic [3:0]          want_end [CHANNELS];

  // A frame starts once its first cell is complete and, for two cells, the second has begun,
  // except on a channel of one cell. Reads run on into the next frame as soon as the current
  // one's last beat is read.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [SLOT_BITS-1:0] here;
      logic [SLOT_BITS-1:0] other;
      logic                 ready;
      here          = read_slot[c];
      other         = slot_after(read_slot[c]);
      want_bytes[c] = slot_bytes[c][here];
      want_final[c] = slot_final[c][here];
      want_end[c]   = 4'((slot_bytes[c][here] - 7'd1) >> 2);
      if (frame_active[c]) begin
        ready = slot_occupied[c][here] & (slot_written[c][here] > 5'(read_beat[c]));
      end else begin
        ready = slot_occupied[c][here] & slot_complete[c][here]
              & (slot_final[c][here] | lone_start[c] | (slot_occupied[c][other] & (slot_written[c][other] != 5'd0)));
      end
      want[c] = ready & open[c] & ~flush_pending[c] & (reserved[c] < 3'(PREFETCH));
    end
  end

  // Pick the port operation
  logic                read_last;
  logic                do_read;
  logic [2:0]          chosen;
  logic                chosen_found;

  // Read for the channel whose prefetch runs dry first. With r beats reserved, the engine can
  // compose 2r - 1 more pairs before it needs the next beat, one pair in each of its slots, so
  // the deadline is the number of words to its (2r - 1)th next calendar entry. A round robin
  // that served channels with two beats or fewer first let a slow channel that filled its
  // prefetch take every other read from a fast one inside a frame.
  logic [4:0] deadline_table [2:CHANNELS-1][3];
  logic [4:0] deadline [CHANNELS];
  logic [4:0] start_deadline [2:CHANNELS-1];

  // An empty channel between frames only sends a flag when it is late, while a channel inside a
  // frame aborts it. Give a frame start eight words less urgency than its first slot.
  always_comb begin
    for (int c = 2; c < CHANNELS; c++) begin
      start_deadline[c] = (deadline_table[c][0] > 5'd23) ? 5'd31 : deadline_table[c][0] + 5'd8;
    end
  end

  if (PAYLOAD_CHANNELS > 1) begin : g_ahead
    localparam int AHEAD = 16;

    // Look at the next AHEAD calendar entries from the framer's position. A deadline taken from
    // the share alone assumed entries spread evenly, and a channel that owns a run of contiguous
    // entries drained a beat every two cycles well before that deadline.
    logic [191:0] upcoming;

    always_comb begin
      upcoming = tx_cal_active;
      for (int b = 0; b < 6; b++) begin
        if (tx_cal_index[b]) upcoming = (upcoming >> (3 << b)) | (upcoming << (192 - (3 << b)));
      end
    end

    // find the 1st, 3rd and 5th entry of each channel, or AHEAD when it is further away
    always_ff @(posedge clk) begin
      for (int c = 2; c < CHANNELS; c++) begin
        int seen;
        int words [3];
        seen = 0;
        for (int r = 0; r < 3; r++) words[r] = 0;
        for (int j = 0; j < AHEAD; j++) begin
          seen = seen + int'(upcoming[3 * j +: 3] == 3'(c));
          for (int r = 0; r < 3; r++) begin
            if (seen < 2 * r + 1) words[r] = words[r] + 1;
          end
        end
        for (int r = 0; r < 3; r++) begin
          deadline_table[c][r] <= 5'(words[r]);
        end
      end
    end
  end else begin : g_one_share
    // one payload channel is taken to own the whole calendar
    always_comb begin
      for (int c = 2; c < CHANNELS; c++) begin
        for (int r = 1; r <= 3; r++) begin
          deadline_table[c][r - 1] = 5'(2 * r - 1);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      deadline[c] = (reserved[c] == 3'd0) ? 5'd16 : 5'd31;
    end
    for (int c = 2; c < CHANNELS; c++) begin
      case (reserved[c])
        3'd0:    deadline[c] = (PAYLOAD_CHANNELS == 1 || frame_active[c]) ? 5'd0 : start_deadline[c];
        3'd1:    deadline[c] = deadline_table[c][0];
        3'd2:    deadline[c] = deadline_table[c][1];
        3'd3:    deadline[c] = deadline_table[c][2];
        default: deadline[c] = 5'd31;
      endcase
    end
  end

  always_comb begin
    logic [4:0] best;
    chosen       = 3'd0;
    chosen_found = 1'b0;
    best         = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (want[c] && (!chosen_found || deadline[c] < best)) begin
        chosen       = 3'(c);
        chosen_found = 1'b1;
        best         = deadline[c];
      end
    end
  end

  // Reads take every other cycle while writes wait, and give way when the write queue is full.
  assign do_read   = (|want) & (write_count < 5'(WRITE_DEPTH - 1)) & ((write_count == 5'd0) | ~read_last);
  assign write_pop = ~do_read & (write_count != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= do_read;
    end
  end

  // Drive the SRAM from registers
  logic                    read_end_of_cell;
  logic                    read_end_of_frame;
  logic [2:0]              read_bytes;
  logic [TX_CELL_BITS-1:0] read_cell [CHANNELS];

  always_comb begin
    read_end_of_cell  = (read_beat[chosen] == want_end[chosen]);
    read_end_of_frame = read_end_of_cell & want_final[chosen];
    read_bytes        = read_end_of_cell ? 3'(((want_bytes[chosen] - 7'd1) & 7'd3) + 7'd1) : 3'd4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      ram_men <= do_read | write_pop;
      ram_wen <= write_pop;
      ram_ren <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= do_read ? {read_cell[chosen], read_beat[chosen]} : write_addr[write_head];
    ram_din  <= write_data[write_head];
  end

  // Follow each read to its data
  logic       tag_valid [3];
  logic [2:0] tag_channel [3];
  logic       tag_last [3];
  logic [2:0] tag_bytes [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= do_read;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_channel[0] <= chosen;
    tag_last[0]    <= read_end_of_frame;
    tag_bytes[0]   <= read_bytes;
    for (int s = 1; s < 3; s++) begin
      tag_channel[s] <= tag_channel[s - 1];
      tag_last[s]    <= tag_last[s - 1];
      tag_bytes[s]   <= tag_bytes[s - 1];
    end
  end

  // Flush a channel that lost its last slot once nothing of it is in flight
  logic [CHANNELS-1:0] flush_go;
  logic [CHANNELS-1:0] port_busy;
  logic [CHANNELS-1:0] read_busy;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      port_busy[c] = (port_valid & (port_channel == 3'(c))) | ((port_beat != 4'd0) & cell_accept & (port_channel == 3'(c)));
      read_busy[c] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        read_busy[c] = read_busy[c] | (tag_valid[s] & (tag_channel[s] == 3'(c)));
      end
      flush_go[c] = flush_pending[c] & (write_count == 5'd0) & ~port_busy[c] & ~read_busy[c];
    end
  end

  assign channel_flush = flush_go;

  // Prefetch beats for each engine
  logic [31:0] prefetch_data [CHANNELS][PREFETCH];
  logic        prefetch_last [CHANNELS][PREFETCH];
  logic [2:0]  prefetch_bytes [CHANNELS][PREFETCH];
  logic [1:0]  prefetch_head [CHANNELS];
  logic [1:0]  prefetch_tail [CHANNELS];
  logic [2:0]  prefetch_count [CHANNELS];

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      prefetch_data[tag_channel[2]][prefetch_tail[tag_channel[2]]]  <= ram_dout;
      prefetch_last[tag_channel[2]][prefetch_tail[tag_channel[2]]]  <= tag_last[2];
      prefetch_bytes[tag_channel[2]][prefetch_tail[tag_channel[2]]] <= tag_bytes[2];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      beat_valid[c] = prefetch_count[c] != 3'd0;
      beat_data[c]  = prefetch_data[c][prefetch_head[c]];
      beat_bytes[c] = prefetch_bytes[c][prefetch_head[c]];
      beat_last[c]  = prefetch_last[c][prefetch_head[c]];
    end
  end

  // Count flushed frames per channel
  logic [3:0]          flushed [CHANNELS];
  logic [CHANNELS-1:0] took;
  logic [CHANNELS-1:0] pushed;
  logic [CHANNELS-1:0] discarded;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      took[c]      = beat_take[c] & beat_valid[c];
      pushed[c]    = tag_valid[2] & (tag_channel[2] == 3'(c));
      discarded[c] = port_valid & port_last & ~beat_accept & (port_channel == 3'(c));
      flushed[c]   = 4'd0;

      // count a frame whose first cell arrives for a closed channel
      if (discarded[c] && port_first) begin
        flushed[c] = flushed[c] + 4'd1;
      end

      // count a frame that the engine aborted on an underrun
      if (frame_aborted[c]) begin
        flushed[c] = flushed[c] + 4'd1;
      end

      // count the frames of a flushed ring
      if (flush_go[c]) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_occupied[c][s] && slot_first[c][s] && !slot_started[c][s]) begin
            flushed[c] = flushed[c] + 4'd1;
          end
        end
        if (engine_frames[c] != 3'd0) begin
          flushed[c] = flushed[c] + 4'(engine_frames[c]) - 4'(frame_counted[c] | frame_aborted[c]);
        end
        // a frame cut after its last beat, before its closing flag left
        if (frame_closing[c]) flushed[c] = flushed[c] + 4'd1;
        flushed[c] = flushed[c] + 4'(frames_unsent[c]);
      end
    end
  end

  // Update the channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_occupied[c][s] <= 1'b0;
          slot_complete[c][s] <= 1'b0;
          slot_first[c][s]    <= 1'b0;
          slot_final[c][s]    <= 1'b0;
          slot_started[c][s]  <= 1'b0;
          slot_bytes[c][s]    <= 7'd0;
          slot_written[c][s]  <= 5'd0;
        end
        write_slot[c]      <= '0;
        read_slot[c]       <= '0;
        read_beat[c]       <= 4'd0;
        reserved[c]        <= 3'd0;
        prefetch_head[c]   <= 2'd0;
        prefetch_tail[c]   <= 2'd0;
        prefetch_count[c]  <= 3'd0;
        flushed_pending[c] <= 4'd0;
      end
      frame_active  <= '0;
      frame_counted <= '0;
      flush_pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        // open a slot at the first beat of an accepted cell
        if (port_first_beat && beat_accept && port_channel == 3'(c)) begin
          slot_occupied[c][beat_slot] <= 1'b1;
          slot_complete[c][beat_slot] <= 1'b0;
          slot_first[c][beat_slot]    <= port_first;
          slot_final[c][beat_slot]    <= port_final;
          slot_started[c][beat_slot]  <= 1'b0;
          slot_bytes[c][beat_slot]    <= port_bytes;
          slot_written[c][beat_slot]  <= 5'd0;
          write_slot[c]               <= slot_after(beat_slot);
        end

        // count beats as they reach the SRAM
        if (write_pop && write_channel[write_head] == 3'(c)) begin
          slot_written[c][write_cell_slot[write_head]] <= slot_written[c][write_cell_slot[write_head]] + 5'd1;
          if (write_last[write_head]) begin
            slot_complete[c][write_cell_slot[write_head]] <= 1'b1;
          end
        end

        // step the read side
        if (do_read && chosen == 3'(c)) begin
          if (!frame_active[c]) begin
            frame_active[c]                <= 1'b1;
            slot_started[c][read_slot[c]]  <= 1'b1;
          end
          if (read_end_of_cell) begin
            read_beat[c]                   <= 4'd0;
            read_slot[c]                   <= slot_after(read_slot[c]);
            slot_occupied[c][read_slot[c]] <= 1'b0;
          end else begin
            read_beat[c] <= read_beat[c] + 4'd1;
          end
          if (read_end_of_frame) begin
            frame_active[c] <= 1'b0;
          end
        end

        // hand beats to the engine
        if (pushed[c]) begin
          prefetch_tail[c] <= prefetch_tail[c] + 2'd1;
        end
        if (took[c]) begin
          prefetch_head[c] <= prefetch_head[c] + 2'd1;
          if (beat_last[c]) begin
            frame_counted[c] <= 1'b0;
          end
        end

        // keep an aborted frame from being counted again
        if (frame_aborted[c]) begin
          frame_counted[c] <= 1'b1;
        end
        prefetch_count[c] <= prefetch_count[c] + 3'(pushed[c]) - 3'(took[c]);
        reserved[c]       <= reserved[c] + 3'(do_read && chosen == 3'(c)) - 3'(took[c]);

        // mark the channel for flushing when its last slot goes
        if (open_before[c] && !open[c]) begin
          flush_pending[c] <= 1'b1;
        end

        // empty the ring and the prefetch
        if (flush_go[c]) begin
          for (int s = 0; s < SLOTS; s++) begin
            slot_occupied[c][s] <= 1'b0;
            slot_complete[c][s] <= 1'b0;
          end
          flush_pending[c]  <= 1'b0;
          write_slot[c]     <= '0;
          read_slot[c]      <= '0;
          read_beat[c]      <= 4'd0;
          frame_active[c]   <= 1'b0;
          frame_counted[c]  <= 1'b0;
          prefetch_head[c]  <= 2'd0;
          prefetch_tail[c]  <= 2'd0;
          prefetch_count[c] <= 3'd0;
          reserved[c]       <= 3'd0;
        end

        flushed_pending[c] <= flushed_pending[c] + flushed[c] - 4'(flushed_pending[c] != 4'd0);
      end
    end
  end

  // Count frames between the read side and the end of the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        engine_frames[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (flush_go[c]) begin
          engine_frames[c] <= 3'd0;
        end else begin
          engine_frames[c] <= engine_frames[c] + 3'(do_read && chosen == 3'(c) && !frame_active[c])
                            - 3'(took[c] && beat_last[c]);
        end
      end
    end
  end

  // Place each slot in a pool cell
  if (PAYLOAD_CHANNELS == 1) begin : g_fixed_cells
    assign port_cell = TX_CELL_BITS'(32'(port_channel) * SLOTS + 32'(beat_slot));

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_cell[c] = TX_CELL_BITS'(c * SLOTS + 32'(read_slot[c]));
      end
    end
  end else begin : g_shared_cells
    logic [TX_CELL_BITS-1:0]  slot_cell [CHANNELS][SLOTS];
    logic [TX_POOL_CELLS-1:0] cell_busy;
    logic [TX_POOL_CELLS-1:0] cell_taken;
    logic [TX_POOL_CELLS-1:0] cell_freed;
    logic [TX_CELL_BITS-1:0]  free_cell;
    logic                     free_found;

    // Take the lowest free cell of the whole pool. The credits never outnumber the pool, because
    // each one is granted against a cell that no channel holds.
    always_comb begin
      free_cell  = '0;
      free_found = 1'b0;
      for (int k = TX_POOL_CELLS - 1; k >= 0; k--) begin
        if (!cell_busy[k]) begin
          free_cell  = TX_CELL_BITS'(k);
          free_found = 1'b1;
        end
      end
    end

    assign port_cell = (port_beat == 4'd0) ? free_cell : slot_cell[port_channel_ok ? port_channel : 3'd0][cell_slot];

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_cell[c] = slot_cell[c][read_slot[c]];
      end
    end

    // mark cells taken at a first beat and freed after their last read or a flush
    always_comb begin
      cell_taken = '0;
      cell_freed = '0;
      if (port_first_beat && beat_accept) begin
        cell_taken[free_cell] = 1'b1;
      end
      if (do_read && read_end_of_cell) begin
        cell_freed[read_cell[chosen]] = 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (flush_go[c]) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_occupied[c][s]) cell_freed[slot_cell[c][s]] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (port_first_beat && beat_accept && port_channel_ok) begin
        slot_cell[port_channel][beat_slot] <= free_cell;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_busy <= '0;
      end else begin
        cell_busy <= (cell_busy & ~cell_freed) | cell_taken;
      end
    end

    // stop a simulation that finds the pool full
`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (rst_n && port_first_beat && beat_accept && !free_found) begin
        $error("tx_buffer: no free pool cell for a cell of channel %0d", port_channel);
      end
    end
`endif
  end

  // Count the cells that each channel holds: slots in use and credits not yet spent on a cell
  logic [3:0]               outstanding [CHANNELS];
  logic [3:0]               held [CHANNELS];
  logic [TX_COUNT_BITS-1:0] pool_used;
  logic [TX_COUNT_BITS-1:0] shortfall;
  logic [CHANNELS-1:0]      closing;
  logic [CHANNELS-1:0]      grantable;
  logic [1:0]               dcc_reclaim;
  logic                     withdraw_start;
  logic [2:0]               withdraw_channel;
  logic [CHANNELS-1:0]      withdraw_hold;
  logic [CHANNELS-1:0]      withdraw_done;

  always_comb begin
    pool_used = '0;
    shortfall = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      held[c] = outstanding[c];
      for (int s = 0; s < SLOTS; s++) begin
        held[c] = held[c] + 4'(slot_occupied[c][s]);
      end
      pool_used = pool_used + TX_COUNT_BITS'(held[c]);
      if (held[c] < reserve_cells[c]) shortfall = shortfall + TX_COUNT_BITS'(reserve_cells[c] - held[c]);
    end
  end

  // Where credits follow the calendar, both ends drop a payload channel's credits as it closes
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      closing[c] = (PAYLOAD_CHANNELS > 1) && (c >= 2) && open_before[c] && !open[c]
                 || (c < 2) && dcc_reclaim[c]
                 || withdraw_done[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        outstanding[c] <= (c < 2) ? 4'(TX_DCC_CELLS) : 4'(TX_START_CREDITS);
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (closing[c]) begin
          outstanding[c] <= 4'd0;
        end else begin
          outstanding[c] <= outstanding[c] + 4'(release_grant[c])
                          - 4'(port_first_beat && beat_accept && port_channel == 3'(c))
                          - 4'(discarded[c] && outstanding[c] != 4'd0);
        end
      end
    end
  end

  // Take back the unused credits of a payload channel that holds more than a commit left it. The
  // partition marks the channel on txq_release_channel with txq_release low, and the switch drops
  // that channel's credits. A cell that the switch started before it saw the mark reaches the port
  // within RECALL_CYCLES, so the partition counts the credits until then and grants the channel
  // nothing. Only one channel is taken back at a time.
  if (PAYLOAD_CHANNELS == 1) begin : g_credits_kept
    assign withdraw_start   = 1'b0;
    assign withdraw_channel = 3'd0;
    assign withdraw_hold    = '0;
    assign withdraw_done    = '0;
  end else begin : g_credits_withdrawn
    localparam int RECALL_CYCLES = 16;

    logic       busy;
    logic [4:0] count;
    logic [2:0] channel;
    logic       found;
    logic [2:0] candidate;
    logic       found_seen;

    // find the lowest payload channel above its cap with credits unused, other than the one taken back
    always_comb begin
      found     = 1'b0;
      candidate = 3'd0;
      for (int c = CHANNELS - 1; c >= 2; c--) begin
        if (open[c] && outstanding[c] != 4'd0 && held[c] > cap_cells[c] && !(busy && channel == 3'(c))) begin
          found     = 1'b1;
          candidate = 3'(c);
        end
      end
    end

    // Start from the choice of the cycle before, which keeps the search off the grant path. A
    // channel found there cannot have been granted since, because it holds more than its cap.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        found_seen       <= 1'b0;
        withdraw_channel <= 3'd0;
      end else begin
        found_seen       <= found;
        withdraw_channel <= candidate;
      end
    end

    assign withdraw_start = found_seen && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy    <= 1'b0;
        count   <= 5'd0;
        channel <= 3'd0;
      end else if (withdraw_start) begin
        busy    <= 1'b1;
        count   <= 5'd0;
        channel <= withdraw_channel;
      end else if (busy) begin
        count <= count + 5'd1;
        busy  <= count != 5'(RECALL_CYCLES);
      end
    end

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        withdraw_hold[c] = busy && channel == 3'(c);
        withdraw_done[c] = busy && channel == 3'(c) && count == 5'(RECALL_CYCLES);
      end
    end
  end

  // Lend the cell of an idle data communications channel to the payload channels. A channel
  // whose credit has gone unused for IDLE_CYCLES while the pool is full loses its txq_open bit,
  // which makes the switch drop that credit. A cell that the switch sent before it saw the bit
  // fall reaches the port within RECALL_CYCLES, and the channel keeps its cell until then. After
  // LEND_CYCLES the bit rises and the channel is granted a cell again, so its frames wait at most
  // about that long while it has none.
  if (PAYLOAD_CHANNELS == 1) begin : g_dcc_fixed
    assign dcc_permit  = open[1:0];
    assign dcc_lent    = 2'b00;
    assign dcc_reclaim = 2'b00;
  end else begin : g_dcc_lend
    localparam int IDLE_CYCLES = 256;
    localparam int RECALL_CYCLES = 16;
    localparam int LEND_CYCLES = 2048;

    typedef enum logic [1:0] {
      DCC_HOLD,
      DCC_RECALL,
      DCC_LENT
    } dcc_state_t;

    dcc_state_t  dcc_state [2];
    logic [11:0] dcc_count [2];
    logic        pool_short;
    logic [1:0]  dcc_arrival;
    logic [1:0]  dcc_idle;

    // find a payload channel that waits for a cell of a full pool
    always_comb begin
      pool_short = 1'b0;
      for (int c = 2; c < CHANNELS; c++) begin
        if (held[c] < cap_cells[c]) pool_short = 1'b1;
      end
      pool_short = pool_short && (pool_used == TX_COUNT_BITS'(TX_POOL_CELLS));
      for (int d = 0; d < 2; d++) begin
        dcc_arrival[d] = port_first_beat && beat_accept && port_channel == 3'(d);
        dcc_idle[d]    = held[d] == outstanding[d] && outstanding[d] != 4'd0 && !frame_active[d];
        dcc_permit[d]  = dcc_state[d] == DCC_HOLD;
        dcc_lent[d]    = dcc_state[d] == DCC_LENT;
        dcc_reclaim[d] = dcc_state[d] == DCC_RECALL && !dcc_arrival[d] && dcc_count[d] == 12'(RECALL_CYCLES);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int d = 0; d < 2; d++) begin
          dcc_state[d] <= DCC_HOLD;
          dcc_count[d] <= 12'd0;
        end
      end else begin
        for (int d = 0; d < 2; d++) begin
          case (dcc_state[d])
            DCC_HOLD: begin
              if (!dcc_idle[d]) begin
                dcc_count[d] <= 12'd0;
              end else if (dcc_count[d] < 12'(IDLE_CYCLES)) begin
                dcc_count[d] <= dcc_count[d] + 12'd1;
              end
              if (dcc_idle[d] && pool_short && dcc_count[d] >= 12'(IDLE_CYCLES)) begin
                dcc_state[d] <= DCC_RECALL;
                dcc_count[d] <= 12'd0;
              end
            end
            DCC_RECALL: begin
              dcc_count[d] <= dcc_count[d] + 12'd1;
              if (dcc_arrival[d]) begin
                dcc_state[d] <= DCC_HOLD;
                dcc_count[d] <= 12'd0;
              end else if (dcc_reclaim[d]) begin
                dcc_state[d] <= DCC_LENT;
                dcc_count[d] <= 12'd0;
              end
            end
            default: begin
              dcc_count[d] <= dcc_count[d] + 12'd1;
              if (dcc_count[d] == 12'(LEND_CYCLES)) begin
                dcc_state[d] <= DCC_HOLD;
                dcc_count[d] <= 12'd0;
              end
            end
          endcase
        end
      end
    end
  end

  // Grant one credit per cycle, a channel under its floor from any free cell and one above it
  // only from cells that no floor needs. Channels under their floor go first, then the one that
  // holds the fewest cells, and ties go round robin. Credits wait while the write queue is backed
  // up, so that the switch cannot send cells faster than the SRAM port can take them beside the
  // reads.
  logic [2:0] grant_pointer;

  always_comb begin
    logic [4:0] best;
    logic       found;
    for (int c = 0; c < CHANNELS; c++) begin
      grantable[c] = !withdraw_start && !withdraw_hold[c] && (held[c] < cap_cells[c])
                   && ((held[c] < floor_cells[c]) ? (pool_used < TX_COUNT_BITS'(TX_POOL_CELLS))
                                                  : (pool_used + shortfall < TX_COUNT_BITS'(TX_POOL_CELLS)));
    end
    release_grant = '0;
    best          = '1;
    found         = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      int         c;
      logic [4:0] rank;
      c    = (int'(grant_pointer) + k) % CHANNELS;
      rank = {held[c] >= floor_cells[c], held[c]};
      if (grantable[c] && write_count <= 5'(RELEASE_LEVEL) && (!found || rank < best)) begin
        release_grant    = '0;
        release_grant[c] = 1'b1;
        best             = rank;
        found            = 1'b1;
      end
    end
  end

  // At one payload channel the order stays fixed, lowest channel first. The pointer is a
  // constant there rather than a register that only its reset writes, which a reader may take
  // as undefined.
  if (PAYLOAD_CHANNELS > 1) begin : g_grant_turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_pointer <= 3'd0;
      end else begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (release_grant[c]) grant_pointer <= (c == CHANNELS - 1) ? 3'd0 : 3'(c + 1);
        end
      end
    end
  end else begin : g_grant_fixed
    assign grant_pointer = 3'd0;
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      flushed_pulse[c] = flushed_pending[c] != 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txq_release         <= 1'b0;
      txq_release_channel <= 3'd0;
      tx_frame_flushed    <= 7'd0;
    end else begin
      txq_release         <= |release_grant;
      txq_release_channel <= withdraw_start ? withdraw_channel : 3'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (release_grant[c]) txq_release_channel <= 3'(c);
      end
      tx_frame_flushed    <= 7'(flushed_pulse);
    end
  end

endmodule
