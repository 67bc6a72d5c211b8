// Switch reference model

package switch_model_pkg;

  localparam int PORTS = 5;
  localparam int HOST_PORT = 4;
  localparam int DEGREE_CHANNELS = 7;
  localparam int QUEUES = 4 * DEGREE_CHANNELS + 1;
  localparam int HOST_QUEUE = QUEUES - 1;
  localparam int CELLS = 128;
  localparam int CELL_BYTES = 64;
  localparam int RESERVE = 2;
  localparam int MAX_FRAME_BYTES = 128;

  typedef enum int {
    ADMIT,
    DROP_NO_ROUTE,
    DROP_QUEUE_LIMIT,
    DROP_NO_CELLS,
    DROP_BAD,
    DROP_EGRESS_CLOSED
  } verdict_e;

  function automatic string verdict_name(verdict_e verdict);
    case (verdict)
      ADMIT:              return "admit";
      DROP_NO_ROUTE:      return "no_route";
      DROP_QUEUE_LIMIT:   return "queue_limit";
      DROP_NO_CELLS:      return "no_cells";
      DROP_BAD:           return "bad";
      DROP_EGRESS_CLOSED: return "egress_closed";
      default:            return "unknown";
    endcase
  endfunction

  function automatic int cells_of(int bytes);
    return bytes <= 0 ? 1 : (bytes + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // one queued or open frame
  class switch_frame;
    int  ingress_port;
    int  ingress_channel;
    int  qid;
    int  cells;
    int  bytes;
    int  tag;
  endclass

  // forwarding, admission with reservation, queue counts and drop counters
  class switch_model;
    int          channels;
    logic [31:0] fwd[4 * DEGREE_CHANNELS];
    int          limit[QUEUES];
    int          count[QUEUES];
    int          free_cells;
    int          drops[verdict_e];
    switch_frame open_frame[PORTS][DEGREE_CHANNELS];
    switch_frame queued[$];
    int          host_in_frames = 0;
    int          host_out_frames = 0;

    function new(int channels);
      this.channels = channels;
      reset();
    endfunction

    function void reset();
      foreach (fwd[i]) fwd[i] = 0;
      for (int q = 0; q < QUEUES; q++) begin
        count[q] = 0;
        if (q == HOST_QUEUE) limit[q] = 64;
        else if (q % DEGREE_CHANNELS < 2) limit[q] = 8;
        else limit[q] = 32;
      end
      free_cells = CELLS;
      queued.delete();
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < DEGREE_CHANNELS; c++) open_frame[p][c] = null;
      end
      drops[ADMIT] = 0;
      drops[DROP_NO_ROUTE] = 0;
      drops[DROP_QUEUE_LIMIT] = 0;
      drops[DROP_NO_CELLS] = 0;
      drops[DROP_BAD] = 0;
      drops[DROP_EGRESS_CLOSED] = 0;
      host_in_frames = 0;
      host_out_frames = 0;
    endfunction

    // egress queue of a destination port and channel, or -1
    function int queue_of(int port, int channel);
      if (port == HOST_PORT) return HOST_QUEUE;
      if (port < 0 || port > HOST_PORT) return -1;
      if (channel < 0 || channel >= channels) return -1;
      return DEGREE_CHANNELS * port + channel;
    endfunction

    function int route(int port, int channel, int tdest);
      logic [31:0] entry;
      if (port == HOST_PORT) return queue_of(tdest / 8, tdest % 8);
      entry = fwd[DEGREE_CHANNELS * port + channel];
      if (!entry[15]) return -1;
      return queue_of(int'(entry[10:8]), int'(entry[2:0]));
    endfunction

    // destination port and channel of a queue
    function void queue_target(int qid, output int port, output int channel);
      port = (qid == HOST_QUEUE) ? HOST_PORT : qid / DEGREE_CHANNELS;
      channel = (qid == HOST_QUEUE) ? 0 : qid % DEGREE_CHANNELS;
    endfunction

    // first cell of a frame from (port, channel)
    function verdict_e admit(int port, int channel, int tdest, int tag = 0);
      int qid;
      switch_frame frame;
      if (port == HOST_PORT) host_in_frames++;
      qid = route(port, channel, tdest);
      if (qid < 0) begin
        drops[DROP_NO_ROUTE]++;
        return DROP_NO_ROUTE;
      end
      if (count[qid] + RESERVE > limit[qid]) begin
        drops[DROP_QUEUE_LIMIT]++;
        return DROP_QUEUE_LIMIT;
      end
      if (free_cells < RESERVE) begin
        drops[DROP_NO_CELLS]++;
        return DROP_NO_CELLS;
      end
      count[qid] += RESERVE;
      free_cells -= RESERVE;
      frame = new();
      frame.ingress_port = port;
      frame.ingress_channel = channel;
      frame.qid = qid;
      frame.cells = 0;
      frame.bytes = 0;
      frame.tag = tag;
      open_frame[port][channel] = frame;
      return ADMIT;
    endfunction

    // last cell of an admitted frame; returns the verdict that ends it
    function verdict_e close(int port, int channel, int bytes, bit good);
      switch_frame frame;
      frame = open_frame[port][channel];
      if (frame == null) return DROP_BAD;
      open_frame[port][channel] = null;
      frame.bytes = bytes;
      frame.cells = cells_of(bytes);
      if (!good || bytes > MAX_FRAME_BYTES) begin
        count[frame.qid] -= RESERVE;
        free_cells += RESERVE;
        drops[DROP_BAD]++;
        return DROP_BAD;
      end
      count[frame.qid] += frame.cells - RESERVE;
      free_cells += RESERVE - frame.cells;
      queued.push_back(frame);
      return ADMIT;
    endfunction

    // head frame of a queue leaves, sent or discarded
    function switch_frame depart(int qid, bit discarded);
      switch_frame frame;
      frame = null;
      foreach (queued[i]) begin
        if (queued[i].qid == qid) begin
          frame = queued[i];
          queued.delete(i);
          break;
        end
      end
      if (frame == null) return null;
      count[qid] -= frame.cells;
      free_cells += frame.cells;
      if (discarded) drops[DROP_EGRESS_CLOSED]++;
      else if (qid == HOST_QUEUE) host_out_frames++;
      return frame;
    endfunction

    function int total_drops();
      return drops[DROP_NO_ROUTE] + drops[DROP_QUEUE_LIMIT] + drops[DROP_NO_CELLS] +
             drops[DROP_BAD] + drops[DROP_EGRESS_CLOSED];
    endfunction

    // host_out_tid of a frame from a degree channel or the host
    function logic [5:0] tid_of(int port, int channel);
      return {3'(port), 3'(port == HOST_PORT ? 0 : channel)};
    endfunction
  endclass

endpackage
