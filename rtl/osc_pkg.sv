// Pointsman-OSC design package

package osc_pkg;

  // sizing
  localparam int PAYLOAD_CHANNELS = 1;
  localparam int CHANNELS = PAYLOAD_CHANNELS + 2;
  localparam int CHANNEL_BITS = 3;

  // line format
  localparam int WORD_BITS = 16;
  localparam int ROW_WORDS = 2160;
  localparam int ROWS = 9;
  localparam int FRAME_WORDS = ROW_WORDS * ROWS;
  localparam int CALENDAR_ENTRIES = 64;

  // cells and frames
  localparam int CELL_BYTES = 64;
  localparam int CELL_BEATS = 16;
  localparam int MIN_FRAME_BYTES = 4;
  localparam int MAX_FRAME_BYTES = 128;
  localparam int MAX_FRAME_CELLS = 2;

  // partition buffers
  localparam int RX_POOL_CELLS = 32;
  localparam int RX_RING_CELLS = 4;
  localparam int TX_POOL_CELLS = 16;

  // Size every transmit ring as deep as the pool allows, up to four cells. Two cells are the
  // floor, and tx_buffer stops the build where even they do not fit.
  localparam int TX_RING_CELLS = (CHANNELS * 4 <= TX_POOL_CELLS) ? 4
                               : (CHANNELS * 3 <= TX_POOL_CELLS) ? 3
                               : 2;

  // Where rings are two cells, the pool's spare cells are lent to the one payload channel that
  // owns most of the transmit calendar, so that it gets a four-cell ring. The switch may then hold
  // up to TX_CREDIT_LIMIT credits for a channel.
  localparam int TX_LENT_CELLS = (TX_RING_CELLS == 2 && CHANNELS * 2 + 2 <= TX_POOL_CELLS) ? 2 : 0;
  localparam int TX_CREDIT_LIMIT = TX_RING_CELLS + TX_LENT_CELLS;

  // switch
  localparam int PORTS = 5;
  localparam int HOST_PORT = 4;
  localparam int SWITCH_CELLS = 128;
  localparam int CELL_INDEX_BITS = 7;
  localparam int EGRESS_QUEUES = 4 * 7 + 1;

  // span timer
  localparam int TIMESTAMP_BITS = 48;

endpackage
