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
  localparam int TX_POOL_CELLS = (PAYLOAD_CHANNELS == 1) ? 16 : 32;
  localparam int TX_RAMS = TX_POOL_CELLS / 16;
  localparam int TX_CELL_BITS = $clog2(TX_POOL_CELLS);
  localparam int TX_COUNT_BITS = $clog2(TX_POOL_CELLS + 1);

  // The partition shares the transmit pool out by credits. At one payload channel every channel
  // keeps a fixed ring of five cells. From two on, a payload channel is sure of TX_RING_CELLS
  // cells while it has a slot and may hold up to TX_CREDIT_LIMIT by its share of the calendar,
  // and each data communications channel holds TX_DCC_CELLS.
  localparam int TX_RING_CELLS = (PAYLOAD_CHANNELS == 1) ? 5 : 2;
  localparam int TX_CREDIT_LIMIT = (PAYLOAD_CHANNELS == 1) ? 5 : 8;
  localparam int TX_DCC_CELLS = (PAYLOAD_CHANNELS == 1) ? 5 : 1;
  localparam int TX_SPARE_CELLS = TX_POOL_CELLS - 2 * TX_DCC_CELLS - PAYLOAD_CHANNELS * TX_RING_CELLS;

  // credits that the switch holds for a payload channel after reset
  localparam int TX_START_CREDITS = (PAYLOAD_CHANNELS == 1) ? TX_RING_CELLS : 0;

  // switch
  localparam int PORTS = 5;
  localparam int HOST_PORT = 4;
  localparam int SWITCH_CELLS = 128;
  localparam int CELL_INDEX_BITS = 7;
  localparam int EGRESS_QUEUES = 4 * 7 + 1;

  // span timer
  localparam int TIMESTAMP_BITS = 48;

endpackage
