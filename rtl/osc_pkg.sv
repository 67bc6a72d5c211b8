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

  // Size every transmit ring as deep as the pool allows, up to five cells. Two cells are the
  // floor, and tx_buffer stops the build where even they do not fit. Five cells let a channel
  // that owns the calendar hold a third two-cell frame in part, which covers the refill loop.
  localparam int TX_RING_CELLS = (CHANNELS * 5 <= TX_POOL_CELLS) ? 5
                               : (CHANNELS * 4 <= TX_POOL_CELLS) ? 4
                               : (CHANNELS * 3 <= TX_POOL_CELLS) ? 3
                               : 2;

  // The pool's cells beyond the rings are a shared overflow where rings are under four cells.
  // The switch spends a spare credit on a channel whose own credits are gone, so that any channel
  // can hold up to TX_CREDIT_LIMIT cells, and takes it back with the next release of that channel.
  localparam int TX_SPARE_CELLS = (TX_RING_CELLS < 4) ? TX_POOL_CELLS - CHANNELS * TX_RING_CELLS : 0;
  localparam int TX_CREDIT_LIMIT = (TX_RING_CELLS >= 4) ? TX_RING_CELLS
                                 : (TX_RING_CELLS + TX_SPARE_CELLS < 4) ? TX_RING_CELLS + TX_SPARE_CELLS : 4;

  // switch
  localparam int PORTS = 5;
  localparam int HOST_PORT = 4;
  localparam int SWITCH_CELLS = 128;
  localparam int CELL_INDEX_BITS = 7;
  localparam int EGRESS_QUEUES = 4 * 7 + 1;

  // span timer
  localparam int TIMESTAMP_BITS = 48;

endpackage
