// HDLC transmit unit testbench

module hdlc_tx_tb;

  localparam int UNITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        flush [UNITS];
  logic        beat_valid [UNITS];
  logic [31:0] beat_data [UNITS];
  logic [2:0]  beat_bytes [UNITS];
  logic        beat_last [UNITS];
  logic        beat_take [UNITS];
  logic        slot_take [UNITS];
  logic [15:0] slot_data [UNITS];
  logic        frame_sent [UNITS];
  logic        frame_aborted [UNITS];
  logic        frame_closing [UNITS];

  // unit 0 has payload slots, unit 1 DCC slots
  hdlc_tx #(.SLOT_BITS(16)) dut_payload (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush[0]),
    .beat_valid (beat_valid[0]),
    .beat_data  (beat_data[0]),
    .beat_bytes (beat_bytes[0]),
    .beat_last  (beat_last[0]),
    .beat_take  (beat_take[0]),
    .slot_take  (slot_take[0]),
    .slot_data  (slot_data[0]),
    .frame_sent    (frame_sent[0]),
    .frame_aborted (frame_aborted[0]),
    .frame_closing (frame_closing[0])
  );

  hdlc_tx #(.SLOT_BITS(8)) dut_dcc (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush[1]),
    .beat_valid (beat_valid[1]),
    .beat_data  (beat_data[1]),
    .beat_bytes (beat_bytes[1]),
    .beat_last  (beat_last[1]),
    .beat_take  (beat_take[1]),
    .slot_take  (slot_take[1]),
    .slot_data  (slot_data[1]),
    .frame_sent    (frame_sent[1]),
    .frame_aborted (frame_aborted[1]),
    .frame_closing (frame_closing[1])
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // beats waiting at each unit
  logic [31:0] queue_data [UNITS][$];
  logic [2:0]  queue_bytes [UNITS][$];
  logic        queue_last [UNITS][$];
  int          hold_after [UNITS];

  // expected stuffed frames and decoded results
  bit          expected [UNITS][$][$];
  int          take_percent [UNITS];
  int          sent_count [UNITS];
  int          aborted_count [UNITS];
  int          good_count [UNITS];
  int          abort_count [UNITS];
  int          mismatch_count [UNITS];
  int          residue_errors [UNITS];
  int          longest_run [UNITS];
  bit          raw [UNITS][$];
  int          ones [UNITS];
  bit          aborted [UNITS];
  logic [7:0]  last_eight [UNITS];
  int          ignore_frames [UNITS];
  int          slot_budget [UNITS];
  int          line_bits [UNITS];
  int          run_start [UNITS];
  int          abort_start [UNITS];
  int          frame_ends [UNITS][$];
  int          slot_period [UNITS];
  int          slot_clock [UNITS];
  int          abort_runs [UNITS][$];

  // line bits of the payload unit, and closing flags composed, for the far end model
  bit          recording = 1'b0;
  bit          record_bits[$];
  bit          closing_before = 1'b0;
  bit          flush_before = 1'b0;
  int          composed_count = 0;

  function automatic logic [31:0] crc_bit(input logic [31:0] crc, input bit b);
    return (crc >> 1) ^ ((crc[0] ^ b) ? 32'hEDB8_8320 : 32'd0);
  endfunction

  // Build the reference one bit at a time: data octets and FCS least significant bit first,
  // a zero after every fifth one.
  task automatic queue_frame(input int unit, input byte unsigned octets[], input bit decoded = 1'b1);
    bit          plain[$];
    bit          stuffed[$];
    logic [31:0] crc;
    int          run;
    int          count;
    logic [31:0] word;
    crc = 32'hFFFF_FFFF;
    foreach (octets[i]) begin
      for (int k = 0; k < 8; k++) begin
        plain.push_back(octets[i][k]);
        crc = crc_bit(crc, octets[i][k]);
      end
    end
    crc = ~crc;
    for (int k = 0; k < 32; k++) begin
      plain.push_back(crc[k]);
    end
    run = 0;
    foreach (plain[i]) begin
      stuffed.push_back(plain[i]);
      if (plain[i]) begin
        run++;
        if (run == 5) begin
          stuffed.push_back(1'b0);
          run = 0;
        end
      end else begin
        run = 0;
      end
    end
    if (decoded) expected[unit].push_back(stuffed);
    count = octets.size();
    for (int i = 0; i < count; i += 4) begin
      word = 32'd0;
      for (int k = 0; k < 4; k++) begin
        if (i + k < count) word[31 - 8 * k -: 8] = octets[i + k];
      end
      queue_data[unit].push_back(word);
      queue_bytes[unit].push_back(3'((count - i >= 4) ? 4 : count - i));
      queue_last[unit].push_back(i + 4 >= count);
    end
  endtask

  // Decode the line bits the way a serial receiver would
  task automatic line_bit(input int unit, input bit b);
    bit          frame_bits[$];
    bit          data_bits[$];
    logic [31:0] crc;
    int          run;
    last_eight[unit] = {last_eight[unit][6:0], b};
    raw[unit].push_back(b);
    if (!b && ones[unit] >= 7) abort_runs[unit].push_back(ones[unit]);
    if (b) begin
      if (ones[unit] == 0) run_start[unit] = line_bits[unit];
      if (ones[unit] == 6 && abort_start[unit] < 0) abort_start[unit] = run_start[unit];
      ones[unit]++;
      if (ones[unit] > longest_run[unit]) longest_run[unit] = ones[unit];
      if (ones[unit] == 7) aborted[unit] = 1'b1;
    end else begin
      ones[unit] = 0;
    end
    if (last_eight[unit] == 8'h7E) begin
      for (int i = 0; i + 8 < raw[unit].size(); i++) begin
        frame_bits.push_back(raw[unit][i]);
      end
      raw[unit].delete();
      if (aborted[unit]) begin
        abort_count[unit]++;
        if (expected[unit].size() > 0 && ignore_frames[unit] > 0) begin
          void'(expected[unit].pop_front());
          ignore_frames[unit]--;
        end
      end else if (frame_bits.size() > 0) begin
        frame_ends[unit].push_back(line_bits[unit]);
        check_frame(unit, frame_bits);
      end
      aborted[unit] = 1'b0;
      last_eight[unit] = 8'h00;
    end
    line_bits[unit]++;
  endtask

  task automatic check_frame(input int unit, input bit frame_bits[$]);
    bit          want[$];
    bit          data_bits[$];
    logic [31:0] crc;
    int          run;
    if (expected[unit].size() == 0) begin
      mismatch_count[unit]++;
      return;
    end
    want = expected[unit].pop_front();
    if (want != frame_bits) begin
      if (mismatch_count[unit] == 0) begin
        int first_difference;
        first_difference = -1;
        foreach (want[i]) begin
          if (first_difference < 0 && (i >= frame_bits.size() || want[i] != frame_bits[i])) first_difference = i;
        end
        $display("    unit %0d: frame of %0d bits, expected %0d, first difference at bit %0d", unit, frame_bits.size(), want.size(), first_difference);
      end
      mismatch_count[unit]++;
    end
    run = 0;
    crc = 32'hFFFF_FFFF;
    foreach (frame_bits[i]) begin
      if (run == 5 && frame_bits[i] == 1'b0) begin
        run = 0;
        continue;
      end
      run = frame_bits[i] ? run + 1 : 0;
      crc = crc_bit(crc, frame_bits[i]);
    end
    if (crc != 32'hDEBB_20E3) residue_errors[unit]++;
    good_count[unit]++;
  endtask

  // Drive beats and slots between clock edges and sample just before the next edge
  initial begin
    for (int u = 0; u < UNITS; u++) begin
      flush[u]       = 1'b0;
      beat_valid[u]  = 1'b0;
      beat_data[u]   = 32'd0;
      beat_bytes[u]  = 3'd0;
      beat_last[u]   = 1'b0;
      slot_take[u]   = 1'b0;
      take_percent[u] = 100;
      hold_after[u]  = -1;
      slot_budget[u] = -1;
      slot_period[u] = 1;
      slot_clock[u]  = 0;
      last_eight[u]  = 8'h00;
    end
    forever begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        beat_valid[u] = queue_data[u].size() > 0 && hold_after[u] != 0;
        beat_data[u]  = beat_valid[u] ? queue_data[u][0] : 32'd0;
        beat_bytes[u] = beat_valid[u] ? queue_bytes[u][0] : 3'd0;
        beat_last[u]  = beat_valid[u] ? queue_last[u][0] : 1'b0;
        slot_take[u]  = rst_n && ($urandom_range(99) < take_percent[u]) && slot_budget[u] != 0 &&
                        (slot_clock[u] % slot_period[u] == 0);
        slot_clock[u]++;
        if (slot_take[u] && slot_budget[u] > 0) slot_budget[u]--;
      end
      #1;
      for (int u = 0; u < UNITS; u++) begin
        if (beat_take[u]) begin
          if (!beat_valid[u]) failed++;
          void'(queue_data[u].pop_front());
          void'(queue_bytes[u].pop_front());
          void'(queue_last[u].pop_front());
          if (hold_after[u] > 0) hold_after[u]--;
        end
        if (frame_sent[u]) sent_count[u]++;
        if (frame_aborted[u]) aborted_count[u]++;
        if (slot_take[u]) begin
          for (int k = 0; k < (u == 0 ? 16 : 8); k++) begin
            line_bit(u, slot_data[u][15 - k]);
            if (u == 0 && recording) record_bits.push_back(slot_data[u][15 - k]);
          end
        end
      end
      if (rst_n && closing_before && !frame_closing[0] && !flush_before) composed_count++;
      closing_before = frame_closing[0];
      flush_before   = flush[0];
    end
  end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s", name);
    end
  endtask

  task automatic clear_counts();
    for (int u = 0; u < UNITS; u++) begin
      sent_count[u]     = 0;
      aborted_count[u]  = 0;
      good_count[u]     = 0;
      abort_count[u]    = 0;
      mismatch_count[u] = 0;
      residue_errors[u] = 0;
      longest_run[u]    = 0;
    end
  endtask

  task automatic drain(input int unit, input int limit = 200000);
    int waited;
    waited = 0;
    while ((expected[unit].size() > 0 || queue_data[unit].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
  endtask

  function automatic void make_frame(output byte unsigned octets[], input int length, input int kind);
    octets = new[length];
    foreach (octets[i]) begin
      case (kind)
        0: octets[i] = 8'hFF;
        1: octets[i] = 8'($urandom);
        default: octets[i] = 8'h00;
      endcase
    end
  endfunction

  task automatic run_set(input int unit, input int kind, input string label);
    int lengths[] = '{4, 64, 65, 128, 5, 6, 7, 127};
    byte unsigned octets[];
    clear_counts();
    foreach (lengths[i]) begin
      make_frame(octets, lengths[i], kind);
      queue_frame(unit, octets);
    end
    for (int i = 0; i < 24; i++) begin
      make_frame(octets, $urandom_range(4, 128), kind);
      queue_frame(unit, octets);
    end
    drain(unit);
    check({label, ": every frame decoded"}, good_count[unit] == 32 && expected[unit].size() == 0);
    check({label, ": stuffed bits match the serial reference"}, mismatch_count[unit] == 0);
    check({label, ": FCS residue"}, residue_errors[unit] == 0);
    check({label, ": no abort"}, abort_count[unit] == 0);
    check({label, ": frame_sent count"}, sent_count[unit] == 32);
    check({label, ": no frame_aborted pulse"}, aborted_count[unit] == 0);
    check({label, ": no run of six ones outside flags"}, longest_run[unit] <= 6);
  endtask

  // Reset the payload unit and the decoder between trials
  task automatic restart_payload(input int budget);
    // clear the decoder only after the driver has taken this cycle's slot
    @(negedge clk);
    rst_n = 1'b0;
    #2;
    queue_data[0].delete();
    queue_bytes[0].delete();
    queue_last[0].delete();
    expected[0].delete();
    raw[0].delete();
    frame_ends[0].delete();
    ones[0]        = 0;
    aborted[0]     = 1'b0;
    last_eight[0]  = 8'h00;
    line_bits[0]   = 0;
    abort_start[0] = -1;
    abort_runs[0].delete();
    slot_clock[0]  = 0;
    slot_budget[0] = budget;
    ignore_frames[0] = 0;
    clear_counts();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Send frame A and then frame B, which shares A's closing flag, with a given number of slots
  // and then none. A negative budget runs the slots on.
  int merges = 0;

  always @(posedge clk) begin
    if (rst_n && dut_payload.merge && dut_payload.advance) merges++;
  end

  task automatic send_pair(input byte unsigned first[], input byte unsigned second[], input int budget);
    restart_payload(budget);
    merges = 0;
    queue_frame(0, first);
    queue_frame(0, second, 1'b0);
  endtask

  // Decode recorded bits as a far end that starts just after a flag. A frame counts when its
  // stuffed bits equal the next expected frame. Anything else closed by a flag is a fragment, and
  // so is any bit other than a flag ahead of an abort.
  task automatic far_end_decode(input int first, input int last, input bit want[$][$], output int matched,
                                output int fragments, output int aborts);
    bit         raw[$];
    logic [7:0] window;
    bit         aborted;
    int         ones;
    matched   = 0;
    fragments = 0;
    aborts    = 0;
    aborted   = 1'b0;
    ones      = 0;
    window    = 8'h00;
    for (int i = first; i < last; i++) begin
      raw.push_back(record_bits[i]);
      window = {window[6:0], record_bits[i]};
      ones = record_bits[i] ? ones + 1 : 0;
      if (ones == 7) begin
        aborts++;
        if (!aborted && raw.size() > 7) fragments++;
        aborted = 1'b1;
      end
      if (window == 8'h7E) begin
        if (!aborted && raw.size() > 8) begin
          bit body[$];
          for (int j = 0; j + 8 < raw.size(); j++) body.push_back(raw[j]);
          if (matched < want.size() && body == want[matched]) matched++;
          else fragments++;
        end
        raw.delete();
        aborted = 1'b0;
        window  = 8'h00;
      end
    end
  endtask

  // Stop the slots around the closing flag of a backlog's first frame, flush a few cycles later as
  // a calendar cut does, then return the slots. The far end closes its open frame where the slots
  // stop, as a receive calendar change or the fill words of an unassigned slot make it do. Every
  // frame counted by frame_sent must then have reached it whole before the stop, and after the
  // return it may see flags and one abort, but no bit of a frame before the next one.
  task automatic far_end_cut_test();
    int trials = 0;
    int bad_trials = 0;
    int held_trials = 0;
    int held_odd = 0;
    int periods [] = '{1, 1, 2, 5};
    int draws = 60;
    void'($value$plusargs("far_end_draws=%d", draws));
    $display("calendar cut seen by a far end that closes its frame at the cut");
    for (int draw = 0; draw < draws; draw++) begin
      byte unsigned frames [4][];
      byte unsigned last[];
      int lengths [4];
      int flag_ends [$];
      int period;
      int ones_percent;
      period = periods[$urandom_range(0, 3)];
      ones_percent = $urandom_range(100);
      for (int f = 0; f < 4; f++) begin
        lengths[f] = $urandom_range(4, 30);
        make_frame(frames[f], lengths[f], 1);
        foreach (frames[f][i]) begin
          if ($urandom_range(99) < ones_percent) frames[f][i] = 8'hFF;
        end
      end
      make_frame(last, 33, 1);

      // find where the first closing flag ends with the slots running on
      slot_period[0] = period;
      restart_payload(-1);
      for (int f = 0; f < 4; f++) queue_frame(0, frames[f]);
      drain(0);
      if (good_count[0] != 4 || frame_ends[0].size() != 4) begin
        $display("    draw %0d: the backlog does not go out whole with the slots running on", draw);
        bad_trials++;
        continue;
      end
      flag_ends = frame_ends[0];

      for (int offset = -6; offset <= 2; offset++) begin
        bit want[$][$];
        bit want_last[$][$];
        int stop_slot;
        int resume_index;
        int sent_at_flush;
        int composed_at_flush;
        int matched_before;
        int fragments_before;
        int aborts_before;
        int matched_after;
        int fragments_after;
        int aborts_after;
        int waited;
        bit trial_bad;
        stop_slot = flag_ends[0] / 16 + 1 + offset;
        if (stop_slot < 1) continue;

        // run the backlog until the slots stop
        restart_payload(stop_slot);
        record_bits.delete();
        recording = 1'b1;
        composed_count = 0;
        for (int f = 0; f < 4; f++) begin
          queue_frame(0, frames[f]);
          want.push_back(expected[0][$]);
        end
        ignore_frames[0] = 0;
        expected[0].delete();
        while (slot_budget[0] != 0) @(posedge clk);
        repeat ($urandom_range(0, 10)) @(posedge clk);

        // flush, dropping the beats that the buffer still holds
        @(negedge clk);
        flush[0] = 1'b1;
        queue_data[0].delete();
        queue_bytes[0].delete();
        queue_last[0].delete();
        @(negedge clk);
        flush[0] = 1'b0;
        #2;
        sent_at_flush     = sent_count[0];
        composed_at_flush = composed_count;
        resume_index      = record_bits.size();

        // return the slots and send one more frame
        slot_budget[0] = -1;
        queue_frame(0, last);
        want_last.push_back(expected[0][$]);
        expected[0].delete();
        waited = 0;
        while (sent_count[0] < sent_at_flush + 1 && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        repeat (100) @(posedge clk);
        recording = 1'b0;

        far_end_decode(0, resume_index, want, matched_before, fragments_before, aborts_before);
        far_end_decode(resume_index, record_bits.size(), want_last, matched_after, fragments_after, aborts_after);
        trials++;
        if (composed_at_flush > matched_before) begin
          held_trials++;
          if (lengths[matched_before] % 2) held_odd++;
        end
        trial_bad = matched_before != sent_at_flush || fragments_before != 0 || aborts_before != 0 ||
                    fragments_after != 0 || aborts_after > 1 || matched_after != 1 ||
                    sent_count[0] != sent_at_flush + 1 || aborted_count[0] != 0;
        if (trial_bad) begin
          if (bad_trials < 10) begin
            $display("    ERROR: lengths %0d %0d %0d %0d, slot every %0d, stop %0d slot(s) from the flag slot: counted %0d, whole at the far end %0d, flags composed %0d, fragments %0d before and %0d after the return, aborts after %0d, last frame %0d",
                     lengths[0], lengths[1], lengths[2], lengths[3], period, offset, sent_at_flush, matched_before,
                     composed_at_flush, fragments_before, fragments_after, aborts_after, matched_after);
          end
          bad_trials++;
        end
      end
    end
    slot_period[0] = 1;
    $display("  %0d trials, %0d flushed with a composed closing flag not yet on the line (%0d odd), %0d bad", trials,
             held_trials, held_odd, bad_trials);
    check("far end cut: reaches a composed closing flag not yet on the line, even and odd",
          held_trials >= draws / 2 && held_odd > 0);
    check("far end cut: every counted frame whole before the cut, then flags and at most one abort",
          bad_trials == 0 && trials > 0);
  endtask

  initial begin
    int seed;
    byte unsigned octets[];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("hdlc_tx_tb: seed %0d", seed);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // run the far end cut alone when asked
    if ($test$plusargs("far_end_cut")) begin
      far_end_cut_test();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      @(posedge clk);
    end

    $display("payload slot taken every cycle");
    run_set(0, 0, "payload all-ones");
    run_set(0, 1, "payload random");
    run_set(0, 2, "payload all-zeros");

    $display("payload slot taken at random");
    take_percent[0] = 40;
    run_set(0, 0, "payload sparse all-ones");
    run_set(0, 1, "payload sparse random");
    take_percent[0] = 100;

    $display("DCC slot");
    take_percent[1] = 100;
    run_set(1, 0, "dcc all-ones");
    take_percent[1] = 30;
    run_set(1, 1, "dcc sparse random");

    // withhold the tail of a frame to force an underrun
    $display("underrun");
    clear_counts();
    make_frame(octets, 64, 1);
    queue_frame(0, octets);
    ignore_frames[0] = 1;
    hold_after[0] = 6;
    repeat (200) @(posedge clk);
    check("underrun sends an abort", abort_count[0] == 1);
    hold_after[0] = -1;
    make_frame(octets, 40, 1);
    queue_frame(0, octets);
    drain(0);
    check("underrun: rest of the frame discarded, next frame good", good_count[0] == 1 && mismatch_count[0] == 0 && residue_errors[0] == 0);
    check("underrun: only the good frame counted as sent", sent_count[0] == 1);
    check("underrun: one frame_aborted pulse", aborted_count[0] == 1);

    // flush in mid-frame with the slots stopped, then resume
    $display("flush");
    clear_counts();
    make_frame(octets, 128, 1);
    queue_frame(0, octets);
    ignore_frames[0] = 1;
    repeat (12) @(posedge clk);
    take_percent[0] = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    flush[0] = 1'b1;
    queue_data[0].delete();
    queue_bytes[0].delete();
    queue_last[0].delete();
    @(negedge clk);
    flush[0] = 1'b0;
    make_frame(octets, 33, 1);
    queue_frame(0, octets);
    take_percent[0] = 100;
    drain(0);
    check("flush aborts the open frame", abort_count[0] == 1);
    check("flush: next frame good", good_count[0] == 1 && mismatch_count[0] == 0 && residue_errors[0] == 0);
    check("flush: no frame_aborted pulse, the buffer counts the flushed frame", aborted_count[0] == 0);

    // flush at every point of a short frame, with the slots stopped
    $display("flush sweep");
    begin
      int closing_seen = 0;
      int cut_seen = 0;
      int sent_seen = 0;
      int bad_steps = 0;
      for (int step = 0; step < 40; step++) begin
        int sent_before;
        bit closing;
        clear_counts();
        ignore_frames[0] = 0;
        make_frame(octets, 24, 1);
        queue_frame(0, octets);
        repeat (step) @(posedge clk);
        take_percent[0] = 0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        sent_before = sent_count[0];
        closing = frame_closing[0];
        flush[0] = 1'b1;
        queue_data[0].delete();
        queue_bytes[0].delete();
        queue_last[0].delete();
        if (sent_before == 0) void'(expected[0].pop_front());
        @(negedge clk);
        flush[0] = 1'b0;
        make_frame(octets, 33, 1);
        queue_frame(0, octets);
        take_percent[0] = 100;
        drain(0);
        closing_seen += closing;
        cut_seen += abort_count[0];
        sent_seen += sent_before;
        // a sent frame arrives whole; a flushed one leaves at most one abort and no octet
        if (sent_count[0] != 1 + sent_before || good_count[0] != 1 + sent_before || abort_count[0] > 1 - sent_before ||
            mismatch_count[0] != 0 || residue_errors[0] != 0 || aborted_count[0] != 0 || (closing && abort_count[0] != 1)) begin
          $display("    step %0d: sent before %0d, closing %0d, sent %0d, good %0d, aborts %0d, mismatches %0d", step,
                   sent_before, closing, sent_count[0], good_count[0], abort_count[0], mismatch_count[0]);
          bad_steps++;
        end
      end
      $display("  %0d steps: %0d cut with an abort, %0d of them after the last beat, %0d sent before the flush", 40,
               cut_seen, closing_seen, sent_seen);
      check("flush sweep: every step as expected", bad_steps == 0);
      check("flush sweep: reaches the FCS of the frame and a frame already closed", closing_seen > 0 && sent_seen > 0);
    end

    // Cut the slots at every bit phase around a flag that closes one frame and opens the next,
    // then flush. The far end must see the first frame whole when that flag left before the cut,
    // an abort of at least 16 ones that starts before any bit of the second frame sent after the
    // cut, and then the next frame.
    $display("flush after a shared flag");
    begin
      int phases [3][16];
      int trials = 0;
      int bad_trials = 0;
      int no_merge = 0;
      int covered = 0;
      for (int attempt = 0; attempt < 400 && covered < 48; attempt++) begin
        byte unsigned first[];
        byte unsigned second[];
        byte unsigned third[];
        int flag_end;
        int slot;
        int phase;
        int ones_percent;
        // mix all-ones octets into the first frame to move the flag over every phase
        make_frame(first, 2 * $urandom_range(2, 32), 1);
        ones_percent = $urandom_range(100);
        foreach (first[i]) begin
          if ($urandom_range(99) < ones_percent) first[i] = 8'hFF;
        end
        make_frame(second, 128, 1);
        make_frame(third, 33, 1);

        // find the slot that carries the end of the shared flag with the slots running on
        send_pair(first, second, -1);
        repeat (150) @(posedge clk);
        if (merges == 0 || frame_ends[0].size() == 0) begin
          no_merge++;
          continue;
        end
        flag_end = frame_ends[0][0];
        slot  = flag_end / 16;
        phase = flag_end % 16;

        // stop the slots one before, at and one after that slot
        for (int offset = -1; offset <= 1; offset++) begin
          int stop_bits;
          int b_after;
          bit first_sent;
          bit trial_bad;
          send_pair(first, second, slot + 1 + offset);
          stop_bits = 16 * (slot + 1 + offset);

          // the first frame is sent only if its flag left before the cut
          first_sent = flag_end < stop_bits;
          if (!first_sent) ignore_frames[0] = 1;
          while (slot_budget[0] != 0) @(posedge clk);
          repeat (6) @(posedge clk);
          @(negedge clk);
          flush[0] = 1'b1;
          queue_data[0].delete();
          queue_bytes[0].delete();
          queue_last[0].delete();
          @(negedge clk);
          flush[0] = 1'b0;
          slot_budget[0] = -1;
          queue_frame(0, third);
          drain(0);
          trials++;
          // bits of the second frame that left after the cut, before the abort
          b_after = (abort_start[0] < 0) ? -1 : abort_start[0] - ((flag_end + 1 > stop_bits) ? flag_end + 1 : stop_bits);
          trial_bad = good_count[0] != 1 + first_sent || mismatch_count[0] != 0 || residue_errors[0] != 0
                      || abort_count[0] != 1 || longest_run[0] < 16 || abort_start[0] < 0 || b_after > 0
                      || aborted_count[0] != 0 || sent_count[0] != 1 + first_sent
                      || (first_sent && (frame_ends[0].size() == 0 || frame_ends[0][0] != flag_end));
          if (trial_bad) begin
            if (bad_trials < 8) begin
              $display("    phase %0d, cut %0d slot(s) from the flag slot: good %0d, mismatches %0d, aborts %0d, longest ones %0d, second-frame bits after the cut %0d, sent %0d, underruns %0d",
                       phase, offset, good_count[0], mismatch_count[0], abort_count[0], longest_run[0], b_after,
                       sent_count[0], aborted_count[0]);
            end
            bad_trials++;
          end
          if (phases[offset + 1][phase] == 0) covered++;
          phases[offset + 1][phase]++;
        end
      end
      $display("  %0d trials, %0d of 48 phase and cut pairs covered, %0d draws without a shared flag, %0d bad", trials,
               covered, no_merge, bad_trials);
      for (int offset = 0; offset < 3; offset++) begin
        string text;
        text = "";
        for (int p = 0; p < 16; p++) text = {text, $sformatf(" %0d", phases[offset][p])};
        $display("  trials by phase, cut %0d slot(s) from the flag slot:%s", offset - 1, text);
      end
      check("flush after a shared flag: every phase and cut covered", covered == 48);
      check("flush after a shared flag: first frame whole once its flag left, an abort of 16 ones, no bit of the cut frame after the cut, next frame good",
            bad_trials == 0 && trials > 0);
    end

    // Stop the slots a few slots before or after a counted frame's closing flag leaves, with a
    // backlog behind it, then flush as a calendar change does. Every frame counted in frame_sent
    // must arrive whole, and at most one abort of 16 ones or more may follow it before the flags.
    // Slots come every cycle, every second or every fifth, as for one, two or five payload channels.
    $display("flush behind a counted frame");
    begin
      int trials = 0;
      int bad_trials = 0;
      int reached = 0;
      int reached_odd = 0;
      int counted_trials = 0;
      int aborts_required = 0;
      int periods [] = '{1, 1, 2, 5};
      int draws = 60;
      void'($value$plusargs("flush_draws=%d", draws));
      for (int draw = 0; draw < draws; draw++) begin
        byte unsigned frames [4][];
        byte unsigned last[];
        int lengths [4];
        int first_beat [5];
        int flag_ends [$];
        int period;
        int ones_percent;
        period = periods[$urandom_range(0, 3)];
        ones_percent = $urandom_range(100);
        first_beat[0] = 0;
        for (int f = 0; f < 4; f++) begin
          lengths[f] = $urandom_range(4, 30);
          make_frame(frames[f], lengths[f], 1);
          foreach (frames[f][i]) begin
            if ($urandom_range(99) < ones_percent) frames[f][i] = 8'hFF;
          end
          first_beat[f + 1] = first_beat[f] + (lengths[f] + 3) / 4;
        end
        make_frame(last, 33, 1);

        // find where each closing flag ends with the slots running on
        slot_period[0] = period;
        restart_payload(-1);
        for (int f = 0; f < 4; f++) queue_frame(0, frames[f]);
        drain(0);
        if (good_count[0] != 4 || mismatch_count[0] != 0 || frame_ends[0].size() != 4) begin
          $display("    draw %0d: the backlog does not go out whole with the slots running on", draw);
          bad_trials++;
          continue;
        end
        flag_ends = frame_ends[0];

        // stop from eight slots before the first closing flag's slot to two after it
        for (int offset = -8; offset <= 2; offset++) begin
          int stop_slot;
          int counted;
          int beats_taken;
          int waited;
          bit started;
          bit newest_next;
          bit abort_required;
          bit trial_bad;
          int shortest;
          stop_slot = flag_ends[0] / 16 + 1 + offset;
          if (stop_slot < 1) continue;
          restart_payload(stop_slot);
          composed_count = 0;
          for (int f = 0; f < 4; f++) queue_frame(0, frames[f]);
          while (slot_budget[0] != 0) @(posedge clk);
          repeat ($urandom_range(0, 10)) @(posedge clk);

          // flush, keeping only the frames counted as sent
          @(negedge clk);
          flush[0] = 1'b1;
          counted = sent_count[0];
          beats_taken = first_beat[4] - queue_data[0].size();
          started = counted < 4 && beats_taken > first_beat[counted];
          newest_next = counted > 0 && counted < 4 && (started || lengths[counted - 1] % 2 == 0);
          abort_required = started || newest_next;
          if (counted < 4 && composed_count > counted) begin
            reached++;
            if (lengths[counted] % 2) reached_odd++;
          end
          queue_data[0].delete();
          queue_bytes[0].delete();
          queue_last[0].delete();
          while (expected[0].size() > counted - good_count[0]) void'(expected[0].pop_back());
          @(negedge clk);
          flush[0] = 1'b0;
          slot_budget[0] = -1;
          queue_frame(0, last);
          drain(0, 5000);

          trials++;
          counted_trials += (counted > 0);
          aborts_required += abort_required;
          shortest = 0;
          foreach (abort_runs[0][i]) begin
            if (shortest == 0 || abort_runs[0][i] < shortest) shortest = abort_runs[0][i];
          end
          trial_bad = good_count[0] != counted + 1 || sent_count[0] != counted + 1 || mismatch_count[0] != 0 ||
                      residue_errors[0] != 0 || aborted_count[0] != 0 || abort_count[0] > 1 ||
                      (abort_required && abort_count[0] != 1) || (abort_count[0] != 0 && shortest < 16);
          for (int f = 0; f < counted && f < frame_ends[0].size(); f++) begin
            if (frame_ends[0][f] != flag_ends[f]) trial_bad = 1'b1;
          end
          if (trial_bad) begin
            if (bad_trials < 10) begin
              $display("    ERROR: lengths %0d %0d %0d %0d, slot every %0d, stop %0d slot(s) from the flag slot: counted %0d, decoded %0d of %0d, mismatches %0d, FCS %0d, aborts %0d (abort required %0d), shortest abort %0d ones",
                       lengths[0], lengths[1], lengths[2], lengths[3], period, offset, counted, good_count[0], counted + 1,
                       mismatch_count[0], residue_errors[0], abort_count[0], abort_required, shortest);
            end
            bad_trials++;
          end
        end
      end
      slot_period[0] = 1;
      $display("  %0d trials, %0d with a frame counted, %0d with an abort required, %0d flushed with a composed closing flag not yet on the line (%0d odd), %0d bad",
               trials, counted_trials, aborts_required, reached, reached_odd, bad_trials);
      check("flush behind a counted frame: reaches a composed closing flag not yet on the line, even and odd",
            reached >= draws / 2 && reached_odd > 0);
      check("flush behind a counted frame: every counted frame whole, then at most one abort of 16 ones and flags",
            bad_trials == 0 && trials > 0);
    end

    far_end_cut_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
