// Partition testbench: receive rings and bad frames

`timescale 1ns/1ps

module osc_degree_rxhold_tb;

  import hdlc_model_pkg::*;
  import line_model_pkg::*;
  import osc_bench_pkg::*;

  localparam int PAYLOAD = osc_pkg::PAYLOAD_CHANNELS;
  localparam int CHANNELS = PAYLOAD + 2;
  localparam int RX_STATUS = 'h008 / 4;
  localparam int CAL_CTRL = 'h014 / 4;
  localparam int LOF_EVENTS = 'h020 / 4;
  localparam int RX_FRAMES = 'h040 / 4;
  localparam int RX_BAD = 'h060 / 4;
  localparam int RX_DROPS = 'h080 / 4;
  localparam int RX_CAL = 'h100 / 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        rxq_valid;
  logic        rxq_ready = 1'b1;
  logic [31:0] rxq_data;
  logic [2:0]  rxq_channel;
  logic        rxq_first;
  logic        rxq_final;
  logic        rxq_error;
  logic [6:0]  rxq_bytes;
  logic        rxq_last;
  logic        txq_release;
  logic [2:0]  txq_release_channel;
  logic [6:0]  txq_open;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_err;
  logic [2:0]  bist_fail;
  logic        irq;

  osc_degree dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out),
    .rx_data             (rx_data),
    .rx_valid            (rx_valid),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_ready            (1'b1),
    .rxq_valid           (rxq_valid),
    .rxq_ready           (rxq_ready),
    .rxq_data            (rxq_data),
    .rxq_channel         (rxq_channel),
    .rxq_first           (rxq_first),
    .rxq_final           (rxq_final),
    .rxq_error           (rxq_error),
    .rxq_bytes           (rxq_bytes),
    .rxq_last            (rxq_last),
    .txq_valid           (1'b0),
    .txq_data            (32'h0),
    .txq_channel         (3'h0),
    .txq_first           (1'b0),
    .txq_final           (1'b0),
    .txq_bytes           (7'h0),
    .txq_last            (1'b0),
    .txq_release         (txq_release),
    .txq_release_channel (txq_release_channel),
    .txq_open            (txq_open),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_err             (cfg_err),
    .bist_hold           (1'b0),
    .bist_en             (1'b0),
    .bist_men            (1'b0),
    .bist_wen            (1'b0),
    .bist_ren            (1'b0),
    .bist_addr           (8'h00),
    .bist_pattern        (1'b0),
    .bist_clear          (1'b0),
    .bist_fail           (bist_fail),
    .irq                 (irq)
  );

  string      test_name = "rxhold";
  int         seed = 0;
  longint     cycle = 0;
  int         errors = 0;
  bit         line_on = 0;
  bit         gen_on = 0;
  line_tx     ltx;
  line_rx     lrx;
  bit         model_rx_on = 0;
  scoreboard  sb;
  int         sent[7];
  int         delivered[7];
  int         error_cells[7];
  int         cells[7];

  // cell reassembly per channel
  class assembly_buffer;
    byte unsigned data[$];
  endclass

  assembly_buffer assembly[7];
  bit         in_frame[7];
  byte unsigned cell_bytes[$];
  int         cell_beats = 0;

  // bits that end exactly with channel 2's last slot of one line frame
  bit         cut_armed = 0;
  bit         cut_placed = 0;
  bit         cut_landed = 0;
  longint     cut_frame = 0;
  int         cut_word = 0;
  int         cut_flags = 0;
  bit         cut_bits[$];

  function void fail(string text);
    errors++;
    if (errors < 40) $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  initial forever #3.125 clk = ~clk;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // register bus: one request, an answer 2 to 8 cycles later
  task automatic cfg_access(bit write, int word, logic [31:0] data, output logic [31:0] value);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = 10'(word);
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for word %03h", word));
    else if (waited + 1 < 2 || waited + 1 > 8) fail($sformatf("cfg_ack %0d cycles after cfg_req", waited + 1));
    if (cfg_err === 1'b1) fail($sformatf("cfg_err for word %03h", word));
    value = cfg_rdata;
  endtask

  task automatic cfg_read(int word, output logic [31:0] value);
    cfg_access(0, word, 0, value);
  endtask

  task automatic cfg_write_word(int word, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, word, data, unused);
  endtask

  // tagged frame on a channel of the line
  function automatic void send(int channel, int bytes, bit optional = 1);
    hdlc_frame frame;
    int tag;
    frame = new();
    tag = sb.new_tag();
    fill_frame(frame.data, tag, bytes, 0);
    ltx.chan[channel].push(frame);
    sb.expect_frame(tag, 0, channel, 0, channel, frame.data, cycle, optional);
    sent[channel]++;
  endfunction

  // Put the cut's bits on channel 2 so that they end with its last slot of the line frame. At the
  // next frame start every bit must have gone out and no idle flag been added.
  function automatic void place_cut();
    hdlc_tx channel;
    channel = ltx.chan[2];
    if (cut_placed && ltx.row == 0 && ltx.word == 0) begin
      cut_placed = 0;
      cut_landed = channel.bits.size() == 0 && channel.flags_sent == cut_flags;
      if (!cut_landed) begin
        fail($sformatf("the cut's bits did not end with channel 2's last slot (%0d bits left, %0d idle flags added)",
                       channel.bits.size(), channel.flags_sent - cut_flags));
      end
    end
    if (cut_armed && ltx.frames == cut_frame && ltx.word >= TOH_WORDS && ltx.payload_word == cut_word) begin
      if (channel.bits.size() != 0 || channel.busy() || !channel.after_flag) fail("channel 2 is not idle where the cut's bits start");
      foreach (cut_bits[i]) channel.bits.push_back(cut_bits[i]);
      cut_flags = channel.flags_sent;
      cut_armed = 0;
      cut_placed = 1;
    end
  endfunction

  // calendar values: an entry below 0 is unassigned
  function automatic int entry_value(int entry);
    return entry < 0 ? 0 : entry;
  endfunction

  // line bits as text
  function automatic string bit_string(const ref bit bits[$], input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count; i++) text = {text, bits[i] ? "1" : "0"};
    return text;
  endfunction

  // Build idle ones, flags and the first bits of a 4-octet frame. The ones make the length a
  // whole number of slots, and 7 or more of them after a flag are an abort, which opens no frame.
  // No run of five ones lies in the frame's first 16 bits, so nothing is stuffed and the line
  // bits are the data bits. The first data bit is 1 for an odd count and 0 for an even one, so
  // that the cut finds the bits looking like the start of an abort in some cases and of a flag
  // in others. Returns the number of slots.
  function automatic int build_cut(int bits);
    byte unsigned data[4];
    bit ok;
    int ones;
    int pad;
    int flags;
    do begin
      foreach (data[i]) data[i] = byte'($urandom);
      data[0][0] = bits[0];
      ok = 1;
      ones = 0;
      for (int b = 0; b < 16; b++) begin
        ones = data[b / 8][b % 8] ? ones + 1 : 0;
        if (ones >= 5) ok = 0;
      end
    end while (!ok);
    pad = 0;
    if (bits % 8 != 0) pad = (8 - bits % 8 >= 7) ? 8 - bits % 8 : 16 - bits % 8;
    flags = ((pad + 32 + bits) % 16 == 0) ? 4 : 5;
    cut_bits.delete();
    repeat (pad) cut_bits.push_back(1'b1);
    repeat (flags) begin
      cut_bits.push_back(1'b0);
      repeat (6) cut_bits.push_back(1'b1);
      cut_bits.push_back(1'b0);
    end
    for (int b = 0; b < bits; b++) cut_bits.push_back(data[b / 8][b % 8]);
    return cut_bits.size() / 16;
  endfunction

  // payload word of the first of the last slots of a channel in a frame
  function automatic int slot_from_end(const ref int calendar[CALENDAR], input int channel, input int slots);
    int found;
    found = 0;
    for (int k = FRAME_WORDS - ROWS * TOH_WORDS - 1; k >= 0; k--) begin
      if (calendar[k % CALENDAR] == channel) begin
        found++;
        if (found == slots) return k;
      end
    end
    return -1;
  endfunction

  // arm a cut at the end of a line frame
  function automatic void arm_cut(longint frame, const ref int calendar[CALENDAR], input int bits);
    int slots;
    slots = build_cut(bits);
    cut_word = slot_from_end(calendar, 2, slots);
    if (cut_word < 0) fail("channel 2 has too few slots for the cut");
    cut_frame = frame;
    cut_landed = 0;
    cut_armed = 1;
  endfunction

  // line words and cells on the falling edge
  always @(negedge clk) begin
    cycle++;
    if (line_on) begin
      place_cut();
      rx_data = ltx.next_word();
      rx_valid = 1'b1;
      if (model_rx_on) lrx.put_word(rx_data);
    end else begin
      rx_valid = 1'b0;
    end
    if (gen_on) begin
      for (int c = 2; c < CHANNELS; c++) begin
        if (ltx.chan[c].queued() < 2) send(c, 64 + $urandom_range(0, 64));
      end
    end

    if (rxq_valid === 1'b1 && rxq_ready) begin
      int c;
      assembly_buffer buffer;
      c = rxq_channel;
      for (int i = 0; i < 4; i++) cell_bytes.push_back(rxq_data[31 - 8 * i -: 8]);
      cell_beats++;
      if (rxq_last) begin
        int bytes;
        bytes = rxq_bytes;
        cells[c]++;
        if (c >= CHANNELS) fail($sformatf("cell on channel %0d, which does not exist", c));
        if (cell_beats != (bytes == 0 ? 1 : (bytes + 3) / 4)) fail($sformatf("cell of %0d bytes in %0d beats", bytes, cell_beats));
        if (!rxq_final && bytes != 64) fail($sformatf("non-final cell of %0d bytes on channel %0d", bytes, c));
        if (rxq_error && !rxq_final) fail("error cell without rxq_final");
        if (rxq_first) begin
          if (in_frame[c]) fail($sformatf("first cell on channel %0d inside an open frame", c));
          buffer = new();
          assembly[c] = buffer;
          in_frame[c] = 1;
        end else if (!in_frame[c]) begin
          fail($sformatf("continuation cell on channel %0d with no open frame", c));
        end
        buffer = assembly[c];
        if (buffer == null) begin
          buffer = new();
          assembly[c] = buffer;
        end
        for (int i = 0; i < bytes; i++) buffer.data.push_back(cell_bytes[i]);
        if (rxq_final) begin
          if (rxq_error) error_cells[c]++;
          else begin
            delivered[c]++;
            sb.receive(0, c, buffer.data, -1, cycle);
          end
          in_frame[c] = 0;
        end
        cell_bytes.delete();
        cell_beats = 0;
      end
    end
  end

  // write the pending receive calendar and the line model's copy
  task automatic write_calendar(const ref int calendar[CALENDAR]);
    for (int k = 0; k < CALENDAR; k++) begin
      cfg_write_word(RX_CAL + k, entry_value(calendar[k]));
      ltx.cal_pending[k] = calendar[k];
    end
  endtask

  // Commit in rows 2 to 6 of the line, so that the change takes effect at the next frame start
  // on both ends whatever the partition's latency.
  task automatic commit_in_rows(const ref int calendar[CALENDAR]);
    while (!(ltx.row >= 2 && ltx.row <= 6)) cycles(16);
    ltx.cal_pending = calendar;
    ltx.commit = 1;
    cfg_write_word(CAL_CTRL, 1);
  endtask

  task automatic wait_commit(string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      cycles(100);
      cfg_read(CAL_CTRL, value);
    end while (value[0] && cycle - start < 2 * FRAME_WORDS);
    if (value[0]) fail($sformatf("the receive commit %s was not taken", what));
  endtask

  task automatic wait_in_frame(bit level, longint limit);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      cycles(500);
      cfg_read(RX_STATUS, value);
    end while (value[0] != level && cycle - start < limit);
    if (value[0] != level) fail($sformatf("RX_STATUS in frame did not go to %0d", level));
  endtask

  // reset, line on, and the receive calendar committed once the partition is in frame
  task automatic start_line(const ref int calendar[CALENDAR]);
    logic [31:0] value;
    longint start;
    cycles(20);
    rst_n = 1'b1;
    cycles(20);
    line_on = 1;
    write_calendar(calendar);
    while (!(ltx.row >= 1 && ltx.row <= 6)) cycles(16);
    ltx.commit = 1;
    cfg_write_word(CAL_CTRL, 1);
    start = cycle;
    do begin
      cycles(500);
      cfg_read(RX_STATUS, value);
      if (value[0]) cfg_read(CAL_CTRL, value);
      else value = 1;
    end while (value[0] && cycle - start < 5 * FRAME_WORDS);
    if (value[0]) fail("the partition did not come into frame with its calendar");
    $display("[cycle %0d] %s: in frame", cycle, test_name);
  endtask

  // Channel 2 takes seven of every eight entries. The eighth is unassigned at one payload
  // channel and goes to the other payload channels in turn from two on.
  function automatic void calendar_mostly_2(ref int calendar[CALENDAR]);
    for (int k = 0; k < CALENDAR; k++) begin
      if (k % 8 != 7) calendar[k] = 2;
      else if (PAYLOAD == 1) calendar[k] = -1;
      else calendar[k] = 3 + (k / 8) % (PAYLOAD - 1);
    end
  endfunction

  task automatic test_rxhold();
    int calendar[CALENDAR];
    logic [31:0] value;
    longint start;
    int drops[7];
    int frames[7];
    int bad[7];
    int dcc_drops;
    int dcc_delivered;
    int payload_delivered;

    // receive calendar over every payload channel
    for (int k = 0; k < CALENDAR; k++) calendar[k] = 2 + k % PAYLOAD;
    start_line(calendar);

    // every channel receives while the switch holds off
    rxq_ready = 1'b0;
    send(0, 4);
    send(1, 4);
    gen_on = 1;
    cycles(FRAME_WORDS / 3);
    $display("[cycle %0d] rxhold: switch ready again", cycle);
    gen_on = 0;
    rxq_ready = 1'b1;
    for (int c = 2; c < CHANNELS; c++) begin
      while (ltx.chan[c].busy()) cycles(64);
    end
    cycles(3000);

    // Line DCC frames while the switch holds off. A payload cell first fills the port, so the
    // sender waits on it. Four DCC frames then fill the channel's ring with their head cell not
    // yet picked, and the fifth finds the ring full. Every kept cell must still leave whole.
    start = cycle;
    while (delivered[1] != sent[1] && cycle - start < 3 * FRAME_WORDS) cycles(500);
    if (delivered[1] != sent[1]) fail("the first line DCC frame did not arrive");
    $display("[cycle %0d] rxhold: a payload frame and five line DCC frames while the switch holds off", cycle);
    cfg_read(RX_DROPS + 1, value);
    dcc_drops = value;
    dcc_delivered = delivered[1];
    payload_delivered = delivered[2];
    rxq_ready = 1'b0;
    send(2, 64);
    while (ltx.chan[2].busy()) cycles(64);
    cycles(1000);
    for (int n = 0; n < 5; n++) send(1, 4);
    while (ltx.chan[1].busy()) cycles(500);
    cycles(2 * FRAME_WORDS);
    cfg_read(RX_DROPS + 1, value);
    if (value != dcc_drops + 1) fail($sformatf("RX_DROPS[1] rose by %0d with four cells in the ring, expected 1", value - dcc_drops));
    rxq_ready = 1'b1;
    cycles(2000);
    if (delivered[1] != dcc_delivered + 4) begin
      fail($sformatf("%0d of the four line DCC frames in the full ring were delivered", delivered[1] - dcc_delivered));
    end
    if (delivered[2] != payload_delivered + 1) fail("the payload frame held at the port was not delivered");

    // every frame was delivered whole or counted as dropped
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_read(RX_DROPS + c, value);
      drops[c] = value;
      cfg_read(RX_FRAMES + c, value);
      frames[c] = value;
      cfg_read(RX_BAD + c, value);
      bad[c] = value;
      $display("rxhold: channel %0d: %0d sent, %0d delivered, %0d cells, %0d error cells, RX_FRAMES %0d, RX_DROPS %0d, RX_BAD %0d",
               c, sent[c], delivered[c], cells[c], error_cells[c], frames[c], drops[c], bad[c]);
      if (frames[c] != delivered[c]) fail($sformatf("channel %0d: RX_FRAMES %0d, %0d frames delivered", c, frames[c], delivered[c]));
      if (bad[c] != 0) fail($sformatf("channel %0d: RX_BAD %0d on a clean line", c, bad[c]));
      // a DCC frame takes several line frames, so it may still be on the line
      if (c >= 2 && delivered[c] + drops[c] != sent[c]) begin
        fail($sformatf("channel %0d: %0d frames sent, %0d delivered and %0d counted as dropped", c, sent[c], delivered[c], drops[c]));
      end
      if (c >= 2 && drops[c] == 0) fail($sformatf("channel %0d: the receive ring never filled", c));
    end
  endtask

  // Runs of bad frames one flag apart on channel 2, each run followed by a good frame: 60 frames
  // of one data bit, 60 of 1 to 4 bits and 60 of 1 to 8 bits. Every one is bad and must be
  // counted, however close they come, and the good frames must arrive whole.
  task automatic test_rx_bad_run();
    int calendar[CALENDAR];
    int longest[3] = '{1, 4, 8};
    int bad_sent;
    logic [31:0] bad[7];
    logic [31:0] frames[7];
    logic [31:0] drops[7];
    int optional_missing;
    int reported;
    longint start;

    calendar_mostly_2(calendar);
    lrx.cal = calendar;
    model_rx_on = 1;
    start_line(calendar);
    cycles(2000);

    // three runs of 60 bad frames, each with a good frame behind it, on one stream
    bad_sent = 0;
    for (int run = 0; run < 3; run++) begin
      for (int n = 0; n < 60; n++) begin
        hdlc_frame frame;
        frame = new();
        frame.data.push_back(byte'($urandom));
        frame.cut_bits = (run == 0) ? 1 : $urandom_range(1, longest[run]);
        ltx.chan[2].push(frame);
        bad_sent++;
      end
      send(2, $urandom_range(4, 40), 0);
    end
    $display("[cycle %0d] rx_bad_run: %0d bad frames of 1 to 8 data bits one flag apart and %0d good frames queued on channel 2",
             cycle, bad_sent, sent[2]);

    // wait for the good frames
    start = cycle;
    reported = 0;
    while ((ltx.chan[2].busy() || ltx.chan[2].bits.size() >= 8 || delivered[2] < sent[2]) && cycle - start < FRAME_WORDS) begin
      cycles(16);
      while (reported < delivered[2]) begin
        reported++;
        $display("[cycle %0d] rx_bad_run: good frame %0d of %0d delivered", cycle, reported, sent[2]);
      end
    end
    cycles(3000);

    // counters, cells and the reference receiver
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_read(RX_BAD + c, bad[c]);
      cfg_read(RX_FRAMES + c, frames[c]);
      cfg_read(RX_DROPS + c, drops[c]);
      $display("rx_bad_run: channel %0d: RX_BAD %0d, RX_FRAMES %0d, RX_DROPS %0d, %0d delivered, %0d error cells",
               c, bad[c], frames[c], drops[c], delivered[c], error_cells[c]);
    end
    $display("rx_bad_run: reference receiver on channel 2: %0d bad, %0d good",
             lrx.chan[2].count_bad, lrx.chan[2].count_good);
    if (lrx.chan[2].count_bad != bad_sent || lrx.chan[2].count_good != sent[2]) begin
      fail($sformatf("the reference receiver saw %0d bad and %0d good frames, the bench sent %0d and %0d",
                     lrx.chan[2].count_bad, lrx.chan[2].count_good, bad_sent, sent[2]));
    end
    if (bad[2] != bad_sent) fail($sformatf("RX_BAD[2] reads %0d, expected %0d", bad[2], bad_sent));
    if (frames[2] != sent[2]) fail($sformatf("RX_FRAMES[2] reads %0d, expected %0d", frames[2], sent[2]));
    if (delivered[2] != sent[2]) fail($sformatf("%0d of %0d good frames delivered on channel 2", delivered[2], sent[2]));
    if (sb.missing(cycle, 1, optional_missing) != 0) fail("good frames are missing");
    for (int c = 0; c < CHANNELS; c++) begin
      if (error_cells[c] != 0) fail($sformatf("channel %0d: %0d error cells for frames that never sent a cell", c, error_cells[c]));
      if (drops[c] != 0) fail($sformatf("channel %0d: RX_DROPS %0d", c, drops[c]));
      if (c != 2 && bad[c] != 0) fail($sformatf("channel %0d: RX_BAD %0d on an idle channel", c, bad[c]));
    end
  endtask

  // read RX_BAD of every channel
  task automatic read_bad(ref logic [31:0] bad[7]);
    for (int c = 0; c < CHANNELS; c++) cfg_read(RX_BAD + c, bad[c]);
  endtask

  // judge the RX_BAD moves of one cut
  function automatic bit judge_cut(string cause, int bits, const ref logic [31:0] earlier[7],
                                   const ref logic [31:0] later[7]);
    int expected;
    bit ok;
    string verdict;
    expected = (bits > 0) ? 1 : 0;
    ok = (later[2] - earlier[2] == expected);
    verdict = "";
    if (!ok) verdict = "  MISS";
    $display("[cycle %0d] rx_cut_short: %s cuts a %0d-bit frame (%s): RX_BAD[2] %0d -> %0d, moved %0d, expected %0d%s",
             cycle, cause, bits, bit_string(cut_bits, cut_bits.size() - bits, bits), earlier[2], later[2],
             later[2] - earlier[2], expected, verdict);
    if (!ok) fail($sformatf("%s at %0d bits: RX_BAD[2] moved by %0d, expected %0d", cause, bits, later[2] - earlier[2], expected));
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 2 && later[c] != earlier[c]) begin
        fail($sformatf("%s at %0d bits: RX_BAD[%0d] of an idle channel moved by %0d", cause, bits, c, later[c] - earlier[c]));
        ok = 0;
      end
    end
    if (!cut_landed) ok = 0;
    return ok;
  endfunction

  // A frame of 0 to 16 bits open when channel 2 loses its last receive slot, and when the
  // partition loses frame. A frame with one bit or more must be closed as bad and counted once,
  // and the flag alone opens no frame.
  task automatic test_rx_cut_short();
    int with_2[CALENDAR];
    int without_2[CALENDAR];
    int calendar_max = 16;
    int lof_max = 16;
    logic [31:0] earlier[7];
    logic [31:0] later[7];
    logic [31:0] lof_before;
    logic [31:0] lof_after;
    string missed;
    int misses;

    void'($value$plusargs("calendar_bits=%d", calendar_max));
    void'($value$plusargs("lof_bits=%d", lof_max));
    calendar_mostly_2(with_2);
    foreach (with_2[k]) begin
      if (with_2[k] != 2) without_2[k] = with_2[k];
      else if (PAYLOAD == 1) without_2[k] = -1;
      else without_2[k] = 3;
    end
    start_line(with_2);
    cycles(2000);

    // Take channel 2 out of the calendar at a frame start whose last slot brought a flag and the
    // first bits of a frame, read RX_BAD and give the slots back
    missed = "";
    misses = 0;
    for (int bits = 0; bits <= calendar_max; bits++) begin
      write_calendar(without_2);
      read_bad(earlier);
      commit_in_rows(without_2);
      arm_cut(ltx.frames, with_2, bits);
      wait_commit("without channel 2");
      cycles(100);
      read_bad(later);
      if (!judge_cut("loss of the last slot", bits, earlier, later)) begin
        missed = {missed, $sformatf(" %0d", bits)};
        misses++;
      end
      write_calendar(with_2);
      commit_in_rows(with_2);
      wait_commit("with channel 2");
    end
    $display("rx_cut_short: loss of the last slot, %0d of %0d cases wrong:%s", misses, calendar_max + 1,
             misses == 0 ? " none" : missed);

    // Four line frames with a wrong framing pattern take the partition out of frame at the A2
    // bytes of the fourth. The cut's bits end the frame before it.
    missed = "";
    misses = 0;
    for (int bits = 0; bits <= lof_max; bits++) begin
      while (!(ltx.row >= 2 && ltx.row <= 6)) cycles(16);
      read_bad(earlier);
      cfg_read(LOF_EVENTS, lof_before);
      ltx.bad_pattern_frames = 4;
      arm_cut(ltx.frames + 3, with_2, bits);
      wait_in_frame(0, 6 * FRAME_WORDS);
      cycles(100);
      read_bad(later);
      cfg_read(LOF_EVENTS, lof_after);
      if (lof_after != lof_before + 1) fail($sformatf("LOF_EVENTS moved by %0d, expected 1", lof_after - lof_before));
      if (!judge_cut("loss of frame", bits, earlier, later)) begin
        missed = {missed, $sformatf(" %0d", bits)};
        misses++;
      end
      wait_in_frame(1, 4 * FRAME_WORDS);
    end
    $display("rx_cut_short: loss of frame, %0d of %0d cases wrong:%s", misses, lof_max + 1,
             misses == 0 ? " none" : missed);

    // frames of two octets or fewer never send a cell
    if (cells[2] != 0) fail($sformatf("%0d cells left on channel 2 for frames of at most 16 bits", cells[2]));
  endtask

  initial begin
    ltx = new();
    lrx = new();
    sb = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("%s: %0d payload channels, %0d channels, seed %0d", test_name, PAYLOAD, CHANNELS, seed);

    case (test_name)
      "rxhold":       test_rxhold();
      "rx_bad_run":   test_rx_bad_run();
      "rx_cut_short": test_rx_cut_short();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    errors += sb.errors;
    $display("%s: finished at cycle %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    string name;
    longint limit;
    name = "rxhold";
    void'($value$plusargs("test=%s", name));
    limit = (name == "rx_cut_short") ? 4_000_000 : 400_000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    while (cycle < limit) cycles(1000);
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
