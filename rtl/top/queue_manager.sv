// Switch queue manager

module queue_manager (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [4:0]        ingress_valid,
  input  logic [4:0][1:0]   ingress_type,
  input  logic [4:0][4:0]   ingress_queue,
  input  logic [4:0]        ingress_route,
  input  logic [4:0][6:0]   ingress_first_cell,
  input  logic [4:0][6:0]   ingress_last_cell,
  input  logic [4:0]        ingress_two,
  input  logic [4:0]        ingress_good,
  input  logic [4:0][5:0]   ingress_bytes,
  input  logic [4:0][5:0]   ingress_source,
  output logic [4:0]        ingress_accept,
  output logic [4:0]        response_valid,
  output logic              response_admitted,
  output logic [6:0]        response_cell,
  input  logic [4:0]        trim_valid,
  input  logic [4:0][4:0]   trim_queue,

  input  logic [4:0]        pop_valid,
  input  logic [4:0][4:0]   pop_queue,
  output logic [4:0]        pop_accept,
  output logic [4:0]        pop_done,
  input  logic [4:0]        free_valid,
  input  logic [4:0][6:0]   free_cell,
  input  logic [4:0][4:0]   free_queue,

  output logic [28:0]       queue_valid,
  output logic [28:0][6:0]  head_cell,
  output logic [28:0][5:0]  head_bytes,
  output logic [28:0]       head_final,
  output logic [5:0]        host_head_source,

  input  logic [28:0][7:0]  queue_limit,
  output logic [28:0][7:0]  queue_count,
  output logic [7:0]        free_cells,
  output logic              host_room,
  output logic              drop_no_route,
  output logic              drop_no_cells,
  output logic              drop_queue_limit,
  output logic              drop_bad
);

  localparam logic [1:0] ADMIT = 2'd0;
  localparam logic [1:0] ALLOC = 2'd1;
  localparam logic [1:0] FINAL = 2'd2;

  // lowest set bit of a cell map, as a tree
  function automatic logic [7:0] first_free(input logic [127:0] map);
    logic [63:0][1:0]  level1;
    logic [31:0][2:0]  level2;
    logic [15:0][3:0]  level3;
    logic [7:0][4:0]   level4;
    logic [3:0][5:0]   level5;
    logic [1:0][6:0]   level6;
    for (int i = 0; i < 64; i++) begin
      level1[i] = {map[2*i] | map[2*i+1], ~map[2*i]};
    end
    for (int i = 0; i < 32; i++) begin
      level2[i] = level1[2*i][1] ? {1'b1, 1'b0, level1[2*i][0]} : {level1[2*i+1][1], 1'b1, level1[2*i+1][0]};
    end
    for (int i = 0; i < 16; i++) begin
      level3[i] = level2[2*i][2] ? {1'b1, 1'b0, level2[2*i][1:0]} : {level2[2*i+1][2], 1'b1, level2[2*i+1][1:0]};
    end
    for (int i = 0; i < 8; i++) begin
      level4[i] = level3[2*i][3] ? {1'b1, 1'b0, level3[2*i][2:0]} : {level3[2*i+1][3], 1'b1, level3[2*i+1][2:0]};
    end
    for (int i = 0; i < 4; i++) begin
      level5[i] = level4[2*i][4] ? {1'b1, 1'b0, level4[2*i][3:0]} : {level4[2*i+1][4], 1'b1, level4[2*i+1][3:0]};
    end
    for (int i = 0; i < 2; i++) begin
      level6[i] = level5[2*i][5] ? {1'b1, 1'b0, level5[2*i][4:0]} : {level5[2*i+1][5], 1'b1, level5[2*i+1][4:0]};
    end
    first_free = level6[0][6] ? {1'b1, 1'b0, level6[0][5:0]} : {level6[1][6], 1'b1, level6[1][5:0]};
  endfunction

  // cell state
  logic [127:0]        free_map;
  logic [127:0][6:0]   next_cell;
  logic [127:0][5:0]   cell_bytes;
  logic [127:0]        cell_final;
  logic [127:0][5:0]   cell_source;
  logic [28:0][6:0]    tail_cell;

  // spare cells taken from the map ahead of need
  logic [3:0][6:0]     spare;
  logic [1:0]          spare_head;
  logic [1:0]          spare_tail;
  logic [2:0]          spare_count;
  logic                candidate_valid;
  logic [6:0]          candidate;
  logic [7:0]          search;

  // request slots
  logic [4:0]          slot_valid;
  logic [4:0][1:0]     slot_type;
  logic [4:0][4:0]     slot_queue;
  logic [4:0]          slot_route;
  logic [4:0][6:0]     slot_first_cell;
  logic [4:0][6:0]     slot_last_cell;
  logic [4:0]          slot_two;
  logic [4:0]          slot_good;
  logic [4:0][5:0]     slot_bytes;
  logic [4:0][5:0]     slot_source;

  // stage A
  logic [4:0]          needs_cell;
  logic [4:0]          eligible;
  logic [4:0]          pick;
  logic                pick_valid;
  logic [2:0]          pick_port;
  logic [2:0]          rr_pointer;
  logic [1:0]          cells_in_flight;
  logic                b_admit;
  logic                host_cells_ok;

  // stage B
  logic                b_valid;
  logic [2:0]          b_port;
  logic [1:0]          b_type;
  logic [4:0]          b_queue;
  logic [28:0]         b_select;
  logic                b_route;
  logic [6:0]          b_first;
  logic [6:0]          b_last;
  logic                b_two;
  logic                b_good;
  logic [5:0]          b_bytes;
  logic [5:0]          b_source;
  logic [28:0]         room_two;
  logic [28:0]         room_four;
  logic                b_room;
  logic                b_cells_ok;
  logic                b_same_queue;
  logic                c_admit;

  // stage C
  logic                c_valid;
  logic [2:0]          c_port;
  logic [1:0]          c_type;
  logic [4:0]          c_queue;
  logic [28:0]         c_select;
  logic                c_admitted;
  logic                c_no_route;
  logic                c_no_cells;
  logic                c_over_limit;
  logic [6:0]          c_first;
  logic [6:0]          c_last;
  logic                c_two;
  logic                c_good;
  logic [5:0]          c_bytes;
  logic [5:0]          c_source;
  logic                c_takes_cell;
  logic                c_enqueue;
  logic                c_discard;
  logic [6:0]          c_cell;
  logic [6:0]          c_tail;
  logic                c_link;
  logic signed [3:0]   c_count_delta;
  logic signed [3:0]   c_free_delta;

  // dequeue stages
  logic [4:0]          pop_pick;
  logic                pop_pick_valid;
  logic [2:0]          pop_port;
  logic [2:0]          pop_pointer;
  logic                d2_valid;
  logic [2:0]          d2_port;
  logic [28:0]         d2_select;
  logic [6:0]          d2_cell;
  logic [6:0]          d2_next;
  logic [28:0]         d2_emptied;
  logic                d3_valid;
  logic                d3_update;
  logic [2:0]          d3_port;
  logic [28:0]         d3_select;
  logic [6:0]          d3_cell;

  // frees
  logic [127:0]        free_set;
  logic [127:0]        free_clear;
  logic [3:0]          free_total;
  logic [4:0]          trim_pulse;
  logic [4:0][4:0]     trim_target;

  // Take each port's request into a slot of its own. The ports sit along
  // the whole switch band, so only registers cross it in either direction.
  assign ingress_accept = ~slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 5'd0;
      slot_type  <= '0;
      slot_queue <= '0;
      slot_route <= 5'd0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (pick[p]) begin
          slot_valid[p] <= 1'b0;
        end else if (ingress_valid[p] && !slot_valid[p]) begin
          slot_valid[p] <= 1'b1;
          slot_type[p]  <= ingress_type[p];
          slot_queue[p] <= ingress_queue[p];
          slot_route[p] <= ingress_route[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (ingress_valid[p] && !slot_valid[p]) begin
        slot_first_cell[p] <= ingress_first_cell[p];
        slot_last_cell[p]  <= ingress_last_cell[p];
        slot_two[p]        <= ingress_two[p];
        slot_good[p]       <= ingress_good[p];
        slot_bytes[p]      <= ingress_bytes[p];
        slot_source[p]     <= ingress_source[p];
      end
    end
  end

  // choose a request, one per cycle
  assign cells_in_flight = 2'(b_valid && !b_type[1]) + 2'(c_valid && !c_type[1]);

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      needs_cell[p] = !slot_type[p][1];
    end
    eligible = slot_valid & ~(needs_cell & {5{spare_count <= 3'(cells_in_flight)}});
    eligible[4] = eligible[4] && (slot_type[4] != ADMIT || host_cells_ok);
  end

  // The host never loses a frame for lack of cells, so its admission waits
  // until two cells stay unreserved after every admission ahead of it.
  assign b_admit = b_valid && b_type == ADMIT;

  always_comb begin
    case ({c_admit, b_admit})
      2'b00:   host_cells_ok = free_cells >= 8'd2;
      2'b11:   host_cells_ok = free_cells >= 8'd6;
      default: host_cells_ok = free_cells >= 8'd4;
    endcase
  end

  // The host port carries 32 bits a cycle against 16 from a degree, so its
  // requests go first and the degrees share the rest in round robin.
  always_comb begin
    pick       = 5'd0;
    pick_valid = 1'b0;
    pick_port  = 3'd0;
    if (eligible[4]) begin
      pick_valid = 1'b1;
      pick[4]    = 1'b1;
      pick_port  = 3'd4;
    end
    for (int k = 0; k < 4; k++) begin
      logic [1:0] index;
      index = rr_pointer[1:0] + 2'(k);
      if (!pick_valid && eligible[index]) begin
        pick_valid  = 1'b1;
        pick[index] = 1'b1;
        pick_port   = {1'b0, index};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_pointer <= 3'd0;
      b_valid    <= 1'b0;
      b_port     <= 3'd0;
      b_type     <= ADMIT;
      b_queue    <= 5'd0;
      b_select   <= '0;
      b_route    <= 1'b0;
    end else begin
      b_valid <= pick_valid;
      if (pick_valid) begin
        if (pick_port != 3'd4) begin
          rr_pointer <= {1'b0, pick_port[1:0] + 2'd1};
        end
        b_port     <= pick_port;
        b_type     <= slot_type[pick_port];
        b_queue    <= slot_queue[pick_port];
        b_route    <= slot_route[pick_port];
        for (int q = 0; q < 29; q++) begin
          b_select[q] <= slot_queue[pick_port] == 5'(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      b_first  <= slot_first_cell[pick_port];
      b_last   <= slot_last_cell[pick_port];
      b_two    <= slot_two[pick_port];
      b_good   <= slot_good[pick_port];
      b_bytes  <= slot_bytes[pick_port];
      b_source <= slot_source[pick_port];
    end
  end

  // decide admission
  always_comb begin
    for (int q = 0; q < 29; q++) begin
      room_two[q]  = {1'b0, queue_count[q]} + 9'd2 <= {1'b0, queue_limit[q]};
      room_four[q] = {1'b0, queue_count[q]} + 9'd4 <= {1'b0, queue_limit[q]};
    end
  end

  // An admission in stage C has not reached the counters yet, so an
  // admission right behind it asks for its two cells on top of those.
  assign c_admit      = c_valid && c_type == ADMIT && c_admitted;
  assign b_same_queue = c_admit && c_select == b_select;
  assign b_room       = b_same_queue ? |(room_four & b_select) : |(room_two & b_select);
  assign b_cells_ok   = c_admit ? (free_cells >= 8'd4) : (free_cells >= 8'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid      <= 1'b0;
      c_port       <= 3'd0;
      c_type       <= ADMIT;
      c_queue      <= 5'd0;
      c_select     <= '0;
      c_admitted   <= 1'b0;
      c_no_route   <= 1'b0;
      c_no_cells   <= 1'b0;
      c_over_limit <= 1'b0;
    end else begin
      c_valid      <= b_valid;
      c_port       <= b_port;
      c_type       <= b_type;
      c_queue      <= b_queue;
      c_select     <= b_select;
      c_admitted   <= b_route && b_room && b_cells_ok;
      c_no_route   <= b_type == ADMIT && !b_route;
      c_over_limit <= b_type == ADMIT && b_route && !b_room;
      c_no_cells   <= b_type == ADMIT && b_route && b_room && !b_cells_ok;
    end
  end

  always_ff @(posedge clk) begin
    c_first  <= b_first;
    c_last   <= b_last;
    c_two    <= b_two;
    c_good   <= b_good;
    c_bytes  <= b_bytes;
    c_source <= b_source;
  end

  // commit the event
  assign c_takes_cell = c_valid && ((c_type == ADMIT && c_admitted) || c_type == ALLOC);
  assign c_enqueue    = c_valid && c_type == FINAL && c_good;
  assign c_discard    = c_valid && c_type == FINAL && !c_good;
  assign c_cell       = spare[spare_head];

  always_comb begin
    c_count_delta = 4'sd0;
    c_free_delta  = 4'sd0;
    if (c_valid && c_type == ADMIT && c_admitted) begin
      c_count_delta = 4'sd2;
      c_free_delta  = -4'sd2;
    end
    if (c_discard) begin
      c_count_delta = -4'sd2;
      c_free_delta  = 4'sd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid    <= 5'd0;
      response_admitted <= 1'b0;
      response_cell     <= 7'd0;
      drop_no_route     <= 1'b0;
      drop_no_cells     <= 1'b0;
      drop_queue_limit  <= 1'b0;
      drop_bad          <= 1'b0;
    end else begin
      response_valid <= 5'd0;
      if (c_valid && !c_type[1]) begin
        response_valid[c_port] <= 1'b1;
      end
      response_admitted <= c_type == ALLOC || c_admitted;
      response_cell     <= c_cell;
      drop_no_route     <= c_valid && c_no_route;
      drop_no_cells     <= c_valid && c_no_cells;
      drop_queue_limit  <= c_valid && c_over_limit;
      drop_bad          <= c_discard;
    end
  end

  // link and describe cells
  assign c_tail = tail_cell[c_queue];
  assign c_link = c_enqueue && |(c_select & queue_valid & ~(d2_emptied & d2_select & {29{d2_valid}}));

  always_ff @(posedge clk) begin
    if (c_valid && c_type == ALLOC) begin
      next_cell[c_first]  <= c_cell;
      cell_bytes[c_first] <= 6'd63;
      cell_final[c_first] <= 1'b0;
    end
    if (c_link) begin
      next_cell[c_tail] <= c_first;
    end
    if (c_enqueue) begin
      cell_bytes[c_last]   <= c_bytes;
      cell_final[c_last]   <= 1'b1;
      cell_source[c_first] <= c_source;
    end
  end

  // choose a pop, one per cycle
  always_comb begin
    pop_pick       = 5'd0;
    pop_pick_valid = 1'b0;
    pop_port       = 3'd0;
    for (int k = 0; k < 5; k++) begin
      logic [3:0] sum;
      logic [2:0] index;
      sum   = {1'b0, pop_pointer} + 4'(k);
      index = (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
      if (!pop_pick_valid && pop_valid[index]) begin
        pop_pick_valid  = 1'b1;
        pop_pick[index] = 1'b1;
        pop_port        = index;
      end
    end
  end

  assign pop_accept = pop_pick;
  assign d2_next    = next_cell[d2_cell];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pointer <= 3'd0;
      d2_valid    <= 1'b0;
      d2_port     <= 3'd0;
      d2_select   <= '0;
      d2_cell     <= 7'd0;
      d3_valid    <= 1'b0;
      d3_update   <= 1'b0;
      d3_port     <= 3'd0;
      d3_select   <= '0;
      d3_cell     <= 7'd0;
      pop_done    <= 5'd0;
    end else begin
      d2_valid <= pop_pick_valid;
      if (pop_pick_valid) begin
        pop_pointer <= (pop_port == 3'd4) ? 3'd0 : pop_port + 3'd1;
        d2_port     <= pop_port;
        d2_cell     <= head_cell[pop_queue[pop_port]];
        for (int q = 0; q < 29; q++) begin
          d2_select[q] <= pop_queue[pop_port] == 5'(q);
        end
      end
      d3_valid  <= d2_valid;
      d3_port   <= d2_port;
      d3_select <= d2_select;
      d3_cell   <= d2_next;
      d3_update <= d2_valid && !(|(d2_select & d2_emptied));
      pop_done  <= 5'd0;
      if (d3_valid) begin
        pop_done[d3_port] <= 1'b1;
      end
    end
  end

  // a popped head that is also the tail empties its queue
  always_comb begin
    for (int q = 0; q < 29; q++) begin
      d2_emptied[q] = tail_cell[q] == d2_cell;
    end
  end

  // find the queues that gain or lose a head
  logic [28:0] enqueue;
  logic [28:0] dequeue;
  logic [28:0] emptied;

  assign enqueue = {29{c_enqueue}} & c_select;
  assign dequeue = {29{d2_valid}} & d2_select;
  assign emptied = dequeue & d2_emptied;

  // update queue heads and tails
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid      <= '0;
      head_cell        <= '0;
      tail_cell        <= '0;
      head_bytes       <= '0;
      head_final       <= '0;
      host_head_source <= 6'd0;
    end else begin
      for (int q = 0; q < 29; q++) begin
        if (enqueue[q]) begin
          if (!queue_valid[q] || emptied[q]) begin
            head_cell[q]  <= c_first;
            head_bytes[q] <= c_two ? 6'd63 : c_bytes;
            head_final[q] <= !c_two;
            if (q == 28) begin
              host_head_source <= c_source;
            end
          end else if (dequeue[q]) begin
            head_cell[q] <= d2_next;
          end
          tail_cell[q]   <= c_last;
          queue_valid[q] <= 1'b1;
        end else if (dequeue[q]) begin
          if (emptied[q]) begin
            queue_valid[q] <= 1'b0;
          end else begin
            head_cell[q] <= d2_next;
          end
        end
        if (d3_valid && d3_update && d3_select[q]) begin
          head_bytes[q] <= cell_bytes[d3_cell];
          head_final[q] <= cell_final[d3_cell];
          if (q == 28) begin
            host_head_source <= cell_source[d3_cell];
          end
        end
      end
    end
  end

  // take back spare reservations of frames that ended in one cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_pulse <= 5'd0;
    end else begin
      trim_pulse <= trim_valid;
    end
  end

  always_ff @(posedge clk) begin
    trim_target <= trim_queue;
  end

  // count queued and reserved cells
  logic [7:0] released [29];

  always_comb begin
    for (int q = 0; q < 29; q++) begin
      released[q] = 8'd0;
      for (int e = 0; e < 5; e++) begin
        if (free_valid[e] && free_queue[e] == 5'(q)) begin
          released[q] = released[q] + 8'd1;
        end
        if (trim_pulse[e] && trim_target[e] == 5'(q)) begin
          released[q] = released[q] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      for (int q = 0; q < 29; q++) begin
        queue_count[q] <= queue_count[q] + (c_select[q] ? 8'(c_count_delta) : 8'd0) - released[q];
      end
    end
  end

  // count unreserved free cells
  always_comb begin
    free_total = 4'd0;
    for (int e = 0; e < 5; e++) begin
      free_total = free_total + 4'(free_valid[e]) + 4'(trim_pulse[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells <= 8'd128;
      host_room  <= 1'b1;
    end else begin
      free_cells <= free_cells + 8'(c_free_delta) + 8'(free_total);
      host_room  <= free_cells >= 8'd2;
    end
  end

  // return and hand out cells
  always_comb begin
    free_set = '0;
    for (int e = 0; e < 5; e++) begin
      if (free_valid[e]) begin
        free_set[free_cell[e]] = 1'b1;
      end
    end
    if (c_discard) begin
      free_set[c_first] = 1'b1;
      if (c_two) begin
        free_set[c_last] = 1'b1;
      end
    end
    free_clear = '0;
    if (candidate_valid) begin
      free_clear[candidate] = 1'b1;
    end
  end

  // Refill the spare list every other cycle, so that the search never sees
  // the cell that it picked one cycle earlier.
  assign search = first_free(free_map);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map        <= '1;
      candidate_valid <= 1'b0;
      candidate       <= 7'd0;
      spare_head      <= 2'd0;
      spare_tail      <= 2'd0;
      spare_count     <= 3'd0;
    end else begin
      free_map        <= (free_map & ~free_clear) | free_set;
      candidate_valid <= 1'b0;
      if (!candidate_valid && spare_count <= 3'd2 && search[7]) begin
        candidate_valid <= 1'b1;
        candidate       <= search[6:0];
      end
      if (candidate_valid) begin
        spare_tail <= spare_tail + 2'd1;
      end
      if (c_takes_cell) begin
        spare_head <= spare_head + 2'd1;
      end
      spare_count <= spare_count + 3'(candidate_valid) - 3'(c_takes_cell);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      spare[spare_tail] <= candidate;
    end
  end

endmodule
