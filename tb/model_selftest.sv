// Reference model self-test

module model_selftest;

  import hdlc_model_pkg::*;
  import line_model_pkg::*;
  import switch_model_pkg::*;

  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("MODEL FAIL %s", what);
    end
  endtask

  function automatic hdlc_frame make_frame(int bytes, int kind, int seed);
    hdlc_frame frame;
    frame = new();
    for (int i = 0; i < bytes; i++) begin
      frame.data.push_back(kind == 0 ? 8'hFF : byte'((i * 37 + seed * 11) ^ (i >> 3)));
    end
    frame.tag = seed;
    return frame;
  endfunction

  // FCS-32 known values
  task automatic test_fcs();
    octets_t text;
    octets_t with_fcs;
    logic [31:0] fcs;
    string digits;
    digits = "123456789";
    for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
    fcs = fcs32(text);
    $display("model: FCS-32 of \"123456789\" = %08h (register before complement %08h)", fcs, fcs_register(text));
    check(fcs == 32'hCBF43926, "FCS-32 check value");
    check(fcs_register(text) == 32'h340BC6D9, "FCS-32 register before complement");
    with_fcs = text;
    for (int i = 0; i < 4; i++) with_fcs.push_back(fcs[8*i +: 8]);
    check(fcs_register(with_fcs) == FCS_RESIDUE, "FCS-32 receive residue");
  endtask

  // scrambler sequence from 1111111
  task automatic test_scrambler();
    scrambler scr;
    byte unsigned expected[6] = '{8'hFE, 8'h04, 8'h18, 8'h51, 8'hE4, 8'h59};
    scr = new();
    foreach (expected[i]) check(scr.next_byte() == expected[i], $sformatf("scrambler byte %0d", i));
  endtask

  // HDLC through a bit stream, every fault kind
  task automatic test_hdlc();
    hdlc_tx tx;
    hdlc_rx rx;
    frame_status_e expected[$];
    hdlc_frame sent[$];
    tx = new();
    rx = new();
    for (int n = 0; n < 200; n++) begin
      hdlc_frame frame;
      int kind;
      kind = n % 9;
      case (kind)
        0: frame = make_frame(64, 0, n);
        1: frame = make_frame(4 + (n * 7) % 125, 1, n);
        2: begin
          frame = make_frame(40, 1, n);
          frame.abort_at = 1 + n % 30;
        end
        3: begin
          frame = make_frame(20, 1, n);
          frame.bad_fcs = 1;
        end
        4: frame = make_frame(1 + n % 3, 1, n);
        5: frame = make_frame(129 + n % 5, 1, n);
        6: begin
          frame = make_frame(16, 1, n);
          frame.extra_bits = 1 + n % 7;
        end
        7: frame = make_frame(128, 0, n);
        default: begin
          frame = make_frame(4, 0, n);
          frame.flags_after = 1 + n % 3;
        end
      endcase
      if (kind == 5) frame.flags_after = 2;
      tx.push(frame);
      sent.push_back(frame);
      case (kind)
        2: expected.push_back(FRAME_ABORT);
        3: expected.push_back(FRAME_BAD_FCS);
        4: expected.push_back(FRAME_RUNT);
        5: expected.push_back(FRAME_OVERSIZE);
        6: expected.push_back(FRAME_MISALIGNED);
        default: expected.push_back(FRAME_GOOD);
      endcase
    end
    while (tx.busy()) rx.put_byte(tx.next_byte());
    repeat (40) rx.put_byte(tx.next_byte());
    check(rx.frames.size() == expected.size(), $sformatf("HDLC frame count %0d of %0d", rx.frames.size(), expected.size()));
    for (int i = 0; i < rx.frames.size() && i < expected.size(); i++) begin
      check(rx.frames[i].status == expected[i],
            $sformatf("HDLC frame %0d status %s, expected %s", i, status_name(rx.frames[i].status), status_name(expected[i])));
      if (expected[i] == FRAME_GOOD) check(rx.frames[i].data == sent[i].data, $sformatf("HDLC frame %0d data", i));
    end
  endtask

  // frames cut after 0 to 24 data bits, closed by an abort or by a flag
  task automatic test_hdlc_cut();
    hdlc_tx tx;
    hdlc_rx rx;
    frame_status_e expected[$];
    tx = new();
    rx = new();
    for (int n = 0; n < 52; n++) begin
      hdlc_frame frame;
      int count;
      count = n % 26;
      frame = make_frame(4, 0, n);

      // end the data on a zero, so that no data bit joins the abort
      if (count > 0 && count < 25) frame.data[(count - 1) / 8][(count - 1) % 8] = 1'b0;
      if (n < 26) frame.abort_bits = count < 25 ? count : 1;
      else frame.cut_bits = count < 25 ? count : 0;
      tx.push(frame);

      // a lone one before the abort is part of it, so no frame is open
      if (count == 0 || count == 25) continue;
      if (n < 26) expected.push_back(FRAME_ABORT);
      else if (count % 8 != 0) expected.push_back(FRAME_MISALIGNED);
      else expected.push_back(FRAME_RUNT);
    end
    while (tx.busy()) rx.put_byte(tx.next_byte());
    repeat (8) rx.put_byte(tx.next_byte());
    check(rx.frames.size() == expected.size(), $sformatf("cut frame count %0d of %0d", rx.frames.size(), expected.size()));
    for (int i = 0; i < rx.frames.size() && i < expected.size(); i++) begin
      check(rx.frames[i].status == expected[i],
            $sformatf("cut frame %0d status %s, expected %s", i, status_name(rx.frames[i].status), status_name(expected[i])));
    end
  endtask

  // ones runs across byte boundaries: stuffed bits are counted exactly
  task automatic test_stuffing();
    hdlc_tx tx;
    int bits;
    tx = new();
    void'(tx.next_byte());
    tx.push(make_frame(64, 0, 1));
    bits = 0;
    while (tx.busy() || tx.bits.size() > 0) begin
      void'(tx.next_byte());
      bits += 8;
      if (bits > 2000) break;
    end
    check(bits > 512 + 32 + 102, "all-ones frame carries its stuffed bits");
  endtask

  // a line through the transmitter and receiver at one bit offset
  task automatic test_line(int offset);
    line_tx tx;
    line_rx rx;
    int last_a2_tx;
    int last_a2_rx;
    int sent_good;
    tx = new();
    rx = new();
    tx.offset = offset;
    for (int k = 0; k < CALENDAR; k++) begin
      tx.cal[k] = 2 + k % 4;
      rx.cal[k] = 2 + k % 4;
    end
    sent_good = 0;
    for (int c = 0; c < 6; c++) begin
      for (int n = 0; n < (c < 2 ? 1 : 30); n++) begin
        hdlc_frame frame;
        frame = make_frame(c < 2 ? 4 : 4 + (n * 13) % 125, n % 2, n + 100 * c);
        tx.chan[c].push(frame);
        sent_good++;
      end
    end
    tx.mark_next = 1;
    last_a2_tx = -1;
    last_a2_rx = -1;
    for (int i = 0; i < 4 * FRAME_WORDS + 100; i++) begin
      logic [15:0] data;
      if (i == FRAME_WORDS + 5000) tx.b1_flip = 8'h10;
      if (i == 2 * FRAME_WORDS + 100) begin
        tx.b2_flip[3] = 8'h01;
        tx.b2_flip[40] = 8'h80;
      end
      data = tx.next_word();
      if (tx.ev_last_a2 && last_a2_tx < 0) last_a2_tx = i;
      rx.put_word(data);
      if (rx.ev_last_a2 && last_a2_rx < 0) last_a2_rx = i;
    end
    check(rx.locked && rx.offset == offset, $sformatf("line lock at offset %0d (found %0d)", offset, rx.offset));
    check(rx.b1_errors == 1, $sformatf("B1 error count %0d at offset %0d", rx.b1_errors, offset));
    check(rx.b2_errors == 2, $sformatf("B2 error count %0d at offset %0d", rx.b2_errors, offset));
    check(rx.overhead_errors == 0 && rx.pattern_errors == 0 && rx.idle_errors == 0,
          $sformatf("overhead errors at offset %0d", offset));
    check(last_a2_tx == last_a2_rx, $sformatf("last A2 word %0d seen at %0d (offset %0d)", last_a2_tx, last_a2_rx, offset));
    begin
      int good;
      good = 0;
      for (int c = 0; c < 6; c++) begin
        foreach (rx.chan[c].frames[j]) begin
          if (rx.chan[c].frames[j].status == FRAME_GOOD) good++;
          else check(0, $sformatf("bad frame on channel %0d at offset %0d", c, offset));
        end
      end
      check(good == sent_good, $sformatf("line frames %0d of %0d at offset %0d", good, sent_good, offset));
    end
  endtask

  // lock lost after four bad patterns and found again
  task automatic test_lock();
    line_tx tx;
    line_rx rx;
    tx = new();
    rx = new();
    for (int i = 0; i < 2 * FRAME_WORDS; i++) rx.put_word(tx.next_word());
    tx.bad_pattern_frames = 4;
    for (int i = 0; i < 4 * FRAME_WORDS + 10; i++) rx.put_word(tx.next_word());
    check(!rx.locked && rx.pattern_errors == 4, "lock lost after four bad frames");
    for (int i = 0; i < FRAME_WORDS; i++) rx.put_word(tx.next_word());
    check(rx.locked && rx.locks == 2, "lock found again");
  endtask

  // admission, reservation and limits
  task automatic test_switch();
    switch_model sw;
    sw = new(6);
    sw.fwd[7 * 0 + 2] = 32'h8000 | (1 << 8) | 2;
    check(sw.admit(0, 2, 0) == ADMIT, "forwarded frame admitted");
    check(sw.count[7 * 1 + 2] == 2 && sw.free_cells == 126, "two cells reserved");
    check(sw.close(0, 2, 65, 1) == ADMIT && sw.count[9] == 2 && sw.free_cells == 126, "two-cell frame queued");
    check(sw.admit(0, 3, 0) == DROP_NO_ROUTE, "disabled entry drops");
    check(sw.admit(HOST_PORT, 0, 8 * 0 + 6, 0) == DROP_NO_ROUTE, "missing channel drops");
    check(sw.admit(HOST_PORT, 0, 8 * 5, 0) == DROP_NO_ROUTE, "missing port drops");
    sw.limit[HOST_QUEUE] = 6;
    for (int n = 0; n < 5; n++) begin
      verdict_e verdict;
      verdict = sw.admit(HOST_PORT, 0, 8 * 4, n);
      if (verdict == ADMIT) void'(sw.close(HOST_PORT, 0, 64, 1));
      check(verdict == (n < 5 ? ADMIT : DROP_QUEUE_LIMIT) || n >= 5, "host queue admission");
    end
    check(sw.count[HOST_QUEUE] == 5 && sw.drops[DROP_QUEUE_LIMIT] == 0, "queue count after five frames");
    check(sw.admit(HOST_PORT, 0, 8 * 4) == DROP_QUEUE_LIMIT, "limit counts the new reservation");
    void'(sw.depart(HOST_QUEUE, 0));
    check(sw.admit(HOST_PORT, 0, 8 * 4) == ADMIT, "room again after a departure");
    check(sw.close(HOST_PORT, 0, 200, 1) == DROP_BAD, "host frame over 128 bytes dropped as bad");
    check(sw.tid_of(2, 5) == 6'o25, "tid of degree 3 channel 5");
    sw.reset();
    sw.limit[HOST_QUEUE] = 200;
    for (int n = 0; n < 64; n++) void'(sw.admit(HOST_PORT, 0, 8 * 4));
    check(sw.free_cells == 0 && sw.admit(0, 0, 0) == DROP_NO_ROUTE, "reservations use every cell");
    sw.fwd[0] = 32'h8000 | (4 << 8);
    check(sw.admit(0, 0, 0) == DROP_NO_CELLS, "no cells left to reserve");
  endtask

  initial begin
    $display("model: self-test");
    test_fcs();
    test_scrambler();
    test_hdlc();
    test_hdlc_cut();
    test_stuffing();
    for (int offset = 0; offset < 16; offset += 5) test_line(offset);
    test_line(15);
    test_lock();
    test_switch();
    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
