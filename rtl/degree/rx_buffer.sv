// Receive cell buffer

module rx_buffer (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [osc_pkg::CHANNELS-1:0][1:0]  frame_count,
  input  logic [osc_pkg::CHANNELS-1:0][15:0] frame_data,
  input  logic [osc_pkg::CHANNELS-1:0]       frame_first,
  input  logic [osc_pkg::CHANNELS-1:0]       frame_close,
  input  logic [osc_pkg::CHANNELS-1:0]       frame_good,
  input  logic [osc_pkg::CHANNELS-1:0]       frame_inner,
  output logic                              ram0_men,
  output logic                              ram0_wen,
  output logic                              ram0_ren,
  output logic [7:0]                        ram0_addr,
  output logic [31:0]                       ram0_din,
  input  logic [31:0]                       ram0_dout,
  output logic                              ram1_men,
  output logic                              ram1_wen,
  output logic                              ram1_ren,
  output logic [7:0]                        ram1_addr,
  output logic [31:0]                       ram1_din,
  input  logic [31:0]                       ram1_dout,
  output logic                              rxq_valid,
  input  logic                              rxq_ready,
  output logic [31:0]                       rxq_data,
  output logic [2:0]                        rxq_channel,
  output logic                              rxq_first,
  output logic                              rxq_final,
  output logic                              rxq_error,
  output logic [6:0]                        rxq_bytes,
  output logic                              rxq_last,
  output logic [6:0]                        rx_frame_good,
  output logic [6:0][1:0]                   rx_frame_bad,
  output logic [6:0]                        rx_frame_drop
);

  localparam int CHANNELS   = osc_pkg::CHANNELS;
  localparam int RING       = osc_pkg::RX_RING_CELLS;
  localparam int CELL_BYTES = osc_pkg::CELL_BYTES;
  localparam int FIFO_DEPTH = 4;

  // every channel needs its own ring in the pool
  if (CHANNELS * RING > osc_pkg::RX_POOL_CELLS) begin : g_pool_check
    $fatal(1, "rx_buffer: %0d channels of %0d cells exceed the receive pool of %0d cells",
           CHANNELS, RING, osc_pkg::RX_POOL_CELLS);
  end

  // register the engines' outputs
  logic [1:0]  in_count [CHANNELS];
  logic [15:0] in_data  [CHANNELS];
  logic        in_first [CHANNELS];
  logic        in_close [CHANNELS];
  logic        in_good  [CHANNELS];
  logic        in_inner [CHANNELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        in_count[c] <= 2'd0;
        in_first[c] <= 1'b0;
        in_close[c] <= 1'b0;
        in_good[c]  <= 1'b0;
        in_inner[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        in_count[c] <= frame_count[c];
        in_first[c] <= frame_first[c];
        in_close[c] <= frame_close[c];
        in_good[c]  <= frame_good[c];
        in_inner[c] <= frame_inner[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_data[c] <= frame_data[c];
    end
  end

  // ring state per channel; pointers count modulo twice the ring to tell full from empty
  logic [2:0]  fill       [CHANNELS];
  logic [2:0]  send       [CHANNELS];
  logic        active     [CHANNELS];
  logic        dropping   [CHANNELS];
  logic        frame_sent [CHANNELS];
  logic [2:0]  frame_slot [CHANNELS];
  logic        first_cell [CHANNELS];
  logic [6:0]  cell_bytes [CHANNELS];
  logic [31:0] word_buffer [CHANNELS];

  // cell descriptors
  logic [6:0]  desc_bytes [CHANNELS][RING];
  logic        desc_first [CHANNELS][RING];
  logic        desc_final [CHANNELS][RING];
  logic        desc_error [CHANNELS][RING];

  // next state of every channel
  logic [2:0]  fill_next       [CHANNELS];
  logic        active_next     [CHANNELS];
  logic        dropping_next   [CHANNELS];
  logic        frame_sent_next [CHANNELS];
  logic [2:0]  frame_slot_next [CHANNELS];
  logic        first_cell_next [CHANNELS];
  logic [6:0]  cell_bytes_next [CHANNELS];
  logic [31:0] word_next       [CHANNELS];
  logic        queue_full      [CHANNELS];
  logic        queue_cell      [CHANNELS];
  logic [1:0]  queue_slot      [CHANNELS];
  logic [6:0]  queue_bytes     [CHANNELS];
  logic        queue_first     [CHANNELS];
  logic        queue_final     [CHANNELS];
  logic        queue_error     [CHANNELS];
  logic        write_full      [CHANNELS];
  logic [8:0]  write_full_cell [CHANNELS];
  logic [31:0] write_full_data [CHANNELS];
  logic        write_part      [CHANNELS];
  logic [8:0]  write_part_cell [CHANNELS];
  logic [31:0] write_part_data [CHANNELS];
  logic [6:0]  good_pulse;
  logic [6:0]  bad_pulse;
  logic [6:0]  drop_pulse;

  // Word address of a cell's word: cell in the upper bits, word pairs below, word parity picks the RAM.
  function automatic logic [8:0] word_place(input int channel, input logic [1:0] slot, input logic [3:0] word);
    logic [4:0] cell_index;
    cell_index = 5'(channel * RING) + 5'(slot);
    return {cell_index, word[3:1], word[0]};
  endfunction

  always_comb begin
    good_pulse = 7'd0;
    bad_pulse  = 7'd0;
    drop_pulse = 7'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [2:0]  queued;
      logic [1:0]  start_bytes;
      logic [2:0]  total_bytes;
      logic [47:0] joined;
      logic [6:0]  position;
      logic        overflow;

      fill_next[c]       = fill[c];
      active_next[c]     = active[c];
      dropping_next[c]   = dropping[c];
      frame_sent_next[c] = frame_sent[c];
      frame_slot_next[c] = frame_slot[c];
      first_cell_next[c] = first_cell[c];
      cell_bytes_next[c] = cell_bytes[c];
      word_next[c]       = word_buffer[c];
      queue_full[c]      = 1'b0;
      queue_cell[c]      = 1'b0;
      queue_slot[c]      = fill[c][1:0];
      queue_bytes[c]     = 7'd0;
      queue_first[c]     = 1'b0;
      queue_final[c]     = 1'b0;
      queue_error[c]     = 1'b0;
      write_full[c]      = 1'b0;
      write_full_cell[c] = 9'd0;
      write_full_data[c] = 32'd0;
      write_part[c]      = 1'b0;
      write_part_cell[c] = 9'd0;
      write_part_data[c] = 32'd0;
      queued             = fill[c] - send[c];
      position           = 7'd0;
      start_bytes        = 2'd0;
      total_bytes        = 3'd0;
      joined             = 48'd0;

      // open a frame in a free cell, or drop it
      if (in_first[c]) begin
        if (queued == 3'(RING)) begin
          active_next[c]   = 1'b0;
          dropping_next[c] = 1'b1;
          drop_pulse[c]    = 1'b1;
        end else begin
          active_next[c]     = 1'b1;
          dropping_next[c]   = 1'b0;
          frame_sent_next[c] = 1'b0;
          frame_slot_next[c] = fill[c];
          first_cell_next[c] = 1'b1;
          cell_bytes_next[c] = 7'd0;
          word_next[c]       = 32'd0;
        end
      end

      // A full cell waits for the next octet, because only then is it known not to be the last.
      overflow = active_next[c] && (in_count[c] != 2'd0)
              && ((7'(cell_bytes_next[c]) + 7'(in_count[c])) > 7'(CELL_BYTES));
      if (overflow) begin
        if (queued + 3'd1 == 3'(RING)) begin
          active_next[c]   = 1'b0;
          dropping_next[c] = 1'b1;
          drop_pulse[c]    = 1'b1;
          fill_next[c]     = frame_slot_next[c];
        end else begin
          queue_full[c]      = 1'b1;
          fill_next[c]       = fill[c] + 3'd1;
          first_cell_next[c] = 1'b0;
        end
      end

      // pack octets into words
      if (active_next[c] && (in_count[c] != 2'd0)) begin
        position    = cell_bytes_next[c];
        start_bytes = position[1:0];
        total_bytes = 3'(start_bytes) + 3'(in_count[c]);
        if (in_count[c] == 2'd2) begin
          joined = {word_next[c], 16'd0} | ({in_data[c], 32'd0} >> (6'd8 * 6'(start_bytes)));
        end else begin
          joined = {word_next[c], 16'd0} | ({in_data[c][15:8], 40'd0} >> (6'd8 * 6'(start_bytes)));
        end
        if (total_bytes >= 3'd4) begin
          write_full[c]      = 1'b1;
          write_full_cell[c] = word_place(c, fill[c][1:0], position[5:2]);
          write_full_data[c] = joined[47:16];
          word_next[c]       = {joined[15:0], 16'd0};
        end else begin
          word_next[c] = joined[47:16];
        end
        if (overflow) begin
          cell_bytes_next[c] = position + 7'(in_count[c]) - 7'(CELL_BYTES);
        end else begin
          cell_bytes_next[c] = position + 7'(in_count[c]);
        end
        if (position == 7'(CELL_BYTES)) begin
          write_full[c] = 1'b0;
        end
      end

      // close the frame
      if (in_close[c]) begin
        if (active_next[c] && in_good[c]) begin
          queue_cell[c]  = 1'b1;
          queue_slot[c]  = fill_next[c][1:0];
          queue_bytes[c] = cell_bytes_next[c];
          queue_first[c] = first_cell_next[c];
          queue_final[c] = 1'b1;
          if (cell_bytes_next[c][1:0] != 2'd0) begin
            write_part[c]      = 1'b1;
            write_part_cell[c] = word_place(c, fill_next[c][1:0], cell_bytes_next[c][5:2]);
            write_part_data[c] = word_next[c];
          end
          fill_next[c]  = fill_next[c] + 3'd1;
          good_pulse[c] = 1'b1;
        end else if (active_next[c]) begin
          if (frame_sent[c]) begin
            queue_cell[c]  = 1'b1;
            queue_slot[c]  = fill_next[c][1:0];
            queue_final[c] = 1'b1;
            queue_error[c] = 1'b1;
            fill_next[c]   = fill_next[c] + 3'd1;
          end else begin
            fill_next[c] = frame_slot_next[c];
          end
          bad_pulse[c] = 1'b1;
        end else if (!dropping_next[c]) begin
          bad_pulse[c] = 1'b1;
        end
        active_next[c]   = 1'b0;
        dropping_next[c] = 1'b0;
      end
    end
  end

  // sender: pick a channel with a waiting cell, round robin
  logic       busy;
  logic [2:0] busy_channel;
  logic [4:0] busy_cell;
  logic [6:0] busy_bytes;
  logic       busy_first;
  logic       busy_final;
  logic       busy_error;
  logic [3:0] beat;
  logic [3:0] last_beat;
  logic [2:0] turn;

  logic       pick;
  logic [2:0] pick_channel;
  logic [1:0] pick_slot;

  always_comb begin
    logic found;
    found        = 1'b0;
    pick_channel = 3'd0;
    for (int k = 0; k < CHANNELS; k++) begin
      logic [3:0] candidate;
      candidate = 4'(turn) + 4'(k);
      if (candidate >= 4'(CHANNELS)) begin
        candidate = candidate - 4'(CHANNELS);
      end
      if (!found && (fill[candidate[2:0]] != send[candidate[2:0]]) && !in_close[candidate[2:0]]) begin
        found        = 1'b1;
        pick_channel = candidate[2:0];
      end
    end
    pick      = !busy && found;
    pick_slot = send[pick_channel][1:0];
  end

  // read issue, after writes on the same RAM
  logic        issue;
  logic        issue_ram;
  logic [7:0]  issue_addr;
  logic [1:0]  inflight;
  logic [2:0]  fifo_count;
  logic        write0;
  logic        write1;
  logic [7:0]  write0_addr;
  logic [7:0]  write1_addr;
  logic [31:0] write0_data;
  logic [31:0] write1_data;

  always_comb begin
    write0      = 1'b0;
    write1      = 1'b0;
    write0_addr = 8'd0;
    write1_addr = 8'd0;
    write0_data = 32'd0;
    write1_data = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_full[c]) begin
        if (write_full_cell[c][0]) begin
          write1      = 1'b1;
          write1_addr = write_full_cell[c][8:1];
          write1_data = write_full_data[c];
        end else begin
          write0      = 1'b1;
          write0_addr = write_full_cell[c][8:1];
          write0_data = write_full_data[c];
        end
      end
      if (write_part[c]) begin
        if (write_part_cell[c][0]) begin
          write1      = 1'b1;
          write1_addr = write_part_cell[c][8:1];
          write1_data = write_part_data[c];
        end else begin
          write0      = 1'b1;
          write0_addr = write_part_cell[c][8:1];
          write0_data = write_part_data[c];
        end
      end
    end

    issue_ram  = beat[0];
    issue_addr = {busy_cell, beat[3:1]};
    issue      = busy && (3'(fifo_count) + 3'(inflight) < 3'(FIFO_DEPTH))
              && ((busy_bytes == 7'd0) || (issue_ram ? !write1 : !write0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      busy_channel <= 3'd0;
      busy_cell    <= 5'd0;
      busy_bytes   <= 7'd0;
      busy_first   <= 1'b0;
      busy_final   <= 1'b0;
      busy_error   <= 1'b0;
      beat         <= 4'd0;
      last_beat    <= 4'd0;
      turn         <= 3'd0;
    end else if (pick) begin
      busy         <= 1'b1;
      busy_channel <= pick_channel;
      busy_cell    <= 5'(pick_channel * 3'(RING)) + 5'(pick_slot);
      busy_bytes   <= desc_bytes[pick_channel][pick_slot];
      busy_first   <= desc_first[pick_channel][pick_slot];
      busy_final   <= desc_final[pick_channel][pick_slot];
      busy_error   <= desc_error[pick_channel][pick_slot];
      beat         <= 4'd0;
      last_beat    <= beats_of(desc_bytes[pick_channel][pick_slot]);
      turn         <= (pick_channel == 3'(CHANNELS - 1)) ? 3'd0 : pick_channel + 3'd1;
    end else if (issue) begin
      beat <= beat + 4'd1;
      if (beat == last_beat) begin
        busy <= 1'b0;
      end
    end
  end

  // channel registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill[c]       <= 3'd0;
        send[c]       <= 3'd0;
        active[c]     <= 1'b0;
        dropping[c]   <= 1'b0;
        frame_sent[c] <= 1'b0;
        frame_slot[c] <= 3'd0;
        first_cell[c] <= 1'b0;
        cell_bytes[c] <= 7'd0;
        for (int s = 0; s < RING; s++) begin
          desc_bytes[c][s] <= 7'd0;
          desc_first[c][s] <= 1'b0;
          desc_final[c][s] <= 1'b0;
          desc_error[c][s] <= 1'b0;
        end
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        fill[c]       <= fill_next[c];
        active[c]     <= active_next[c];
        dropping[c]   <= dropping_next[c];
        frame_slot[c] <= frame_slot_next[c];
        first_cell[c] <= first_cell_next[c];
        cell_bytes[c] <= cell_bytes_next[c];
        if (pick && (pick_channel == 3'(c)) && active[c] && (send[c] == frame_slot[c])) begin
          frame_sent[c] <= 1'b1;
        end else begin
          frame_sent[c] <= frame_sent_next[c];
        end
        if (issue && (busy_channel == 3'(c)) && (beat == last_beat)) begin
          send[c] <= send[c] + 3'd1;
        end
        if (queue_full[c]) begin
          desc_bytes[c][fill[c][1:0]] <= 7'(CELL_BYTES);
          desc_first[c][fill[c][1:0]] <= first_cell[c];
          desc_final[c][fill[c][1:0]] <= 1'b0;
          desc_error[c][fill[c][1:0]] <= 1'b0;
        end
        if (queue_cell[c]) begin
          desc_bytes[c][queue_slot[c]] <= queue_bytes[c];
          desc_first[c][queue_slot[c]] <= queue_first[c];
          desc_final[c][queue_slot[c]] <= queue_final[c];
          desc_error[c][queue_slot[c]] <= queue_error[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      word_buffer[c] <= word_next[c];
    end
  end

  // RAM ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_men <= 1'b0;
      ram0_wen <= 1'b0;
      ram0_ren <= 1'b0;
      ram1_men <= 1'b0;
      ram1_wen <= 1'b0;
      ram1_ren <= 1'b0;
    end else begin
      ram0_wen <= write0;
      ram0_ren <= issue && (busy_bytes != 7'd0) && !issue_ram;
      ram0_men <= write0 | (issue && (busy_bytes != 7'd0) && !issue_ram);
      ram1_wen <= write1;
      ram1_ren <= issue && (busy_bytes != 7'd0) && issue_ram;
      ram1_men <= write1 | (issue && (busy_bytes != 7'd0) && issue_ram);
    end
  end

  always_ff @(posedge clk) begin
    ram0_addr <= write0 ? write0_addr : issue_addr;
    ram0_din  <= write0_data;
    ram1_addr <= write1 ? write1_addr : issue_addr;
    ram1_din  <= write1_data;
  end

  // follow each read to its data, two cycles after the RAM sees it
  logic        read_valid [3];
  logic        read_ram   [3];
  logic        read_zero  [3];
  logic [2:0]  read_channel [3];
  logic [6:0]  read_bytes [3];
  logic        read_first [3];
  logic        read_final [3];
  logic        read_error [3];
  logic        read_last  [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_valid[i] <= 1'b0;
      end
    end else begin
      read_valid[0] <= issue;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_ram[0]     <= issue_ram;
    read_zero[0]    <= (busy_bytes == 7'd0);
    read_channel[0] <= busy_channel;
    read_bytes[0]   <= busy_bytes;
    read_first[0]   <= busy_first;
    read_final[0]   <= busy_final;
    read_error[0]   <= busy_error;
    read_last[0]    <= (beat == last_beat);
    for (int i = 1; i < 3; i++) begin
      read_ram[i]     <= read_ram[i - 1];
      read_zero[i]    <= read_zero[i - 1];
      read_channel[i] <= read_channel[i - 1];
      read_bytes[i]   <= read_bytes[i - 1];
      read_first[i]   <= read_first[i - 1];
      read_final[i]   <= read_final[i - 1];
      read_error[i]   <= read_error[i - 1];
      read_last[i]    <= read_last[i - 1];
    end
  end

  assign inflight = 2'(read_valid[0]) + 2'(read_valid[1]) + 2'(read_valid[2]);

  // beat FIFO ahead of the port
  logic [45:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_pop;
  logic [31:0] beat_data;

  always_comb begin
    if (read_zero[2]) begin
      beat_data = 32'd0;
    end else if (read_ram[2]) begin
      beat_data = ram1_dout;
    end else begin
      beat_data = ram0_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (read_valid[2]) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_valid[2]) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      fifo[fifo_write] <= {beat_data, read_channel[2], read_first[2], read_final[2], read_error[2],
                           read_bytes[2], read_last[2]};
    end
  end

  // The switch's ready reaches us a cycle late, so each beat is offered for one cycle and
  // offered again two cycles later unless that ready was high.
  logic rxq_ready_seen;
  logic port_full;
  logic port_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxq_ready_seen <= 1'b0;
    end else begin
      rxq_ready_seen <= rxq_ready;
    end
  end

  assign fifo_pop = (fifo_count != 3'd0) && (!port_full || (port_wait && rxq_ready_seen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_full <= 1'b0;
      port_wait <= 1'b0;
      rxq_valid <= 1'b0;
    end else if (rxq_valid) begin
      port_wait <= 1'b1;
      rxq_valid <= 1'b0;
    end else if (port_wait && !rxq_ready_seen) begin
      port_wait <= 1'b0;
      rxq_valid <= 1'b1;
    end else if (fifo_pop) begin
      port_full <= 1'b1;
      port_wait <= 1'b0;
      rxq_valid <= 1'b1;
    end else if (port_wait) begin
      port_full <= 1'b0;
      port_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {rxq_data, rxq_channel, rxq_first, rxq_final, rxq_error, rxq_bytes, rxq_last} <= fifo[fifo_read];
    end
  end

  // add the frames that lay inside one word to the bad closes
  logic [6:0][1:0] bad_count;

  always_comb begin
    bad_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      bad_count[c] = 2'(bad_pulse[c]) + 2'(in_inner[c]);
    end
  end

  // frame pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_good <= 7'd0;
      rx_frame_bad  <= '0;
      rx_frame_drop <= 7'd0;
    end else begin
      rx_frame_good <= good_pulse;
      rx_frame_bad  <= bad_count;
      rx_frame_drop <= drop_pulse;
    end
  end

  function automatic logic [3:0] beats_of(input logic [6:0] bytes);
    if (bytes == 7'd0) begin
      return 4'd0;
    end
    return 4'((bytes - 7'd1) >> 2);
  endfunction

endmodule
