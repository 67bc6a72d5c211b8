// Destuffer unit testbench

module hdlc_destuffer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_wide = 1'b0;
  logic [15:0] in_data = 16'd0;
  logic        out_valid;
  logic [15:0] out_data;
  logic [4:0]  out_count;
  logic        out_event;
  logic        out_first_abort;
  logic [4:0]  out_first_at;
  logic        out_last_abort;
  logic [4:0]  out_last_at;

  hdlc_destuffer dut (.*);

  always #5 clk = ~clk;

  // bit-serial reference state and its last result
  int          model_run = 0;
  logic [15:0] model_data;
  int          model_count;
  logic        model_event;
  logic        model_first_abort;
  int          model_first_at;
  logic        model_last_abort;
  int          model_last_at;
  bit          expect_valid = 0;
  int          passed = 0;
  int          failed = 0;

  // receive engine of payload channel 2 for the short-frame runs
  logic         stream_valid = 1'b0;
  logic [2:0]   stream_channel = 3'd2;
  logic         stream_byte = 1'b0;
  logic [15:0]  stream_data = 16'd0;
  logic         stream_line_up = 1'b0;
  logic [191:0] rx_cal_active = {64{3'd2}};
  logic [1:0]   frame_count;
  logic [15:0]  frame_data;
  logic         frame_first;
  logic         frame_close;
  logic         frame_good;
  logic         frame_inner;

  hdlc_rx #(.CHANNEL(2)) u_engine (.*);

  // line bits of the channel, expected closes in order (1 for good) and what the engine did
  bit stream_bits [$];
  bit close_expected [$];
  int closes_good = 0;
  int closes_bad = 0;
  int close_errors = 0;

  function automatic void note_close(input bit good);
    if (good) closes_good++;
    else closes_bad++;
    if (close_expected.size() == 0 || close_expected[0] != good) begin
      close_errors++;
      if (close_errors <= 10) begin
        string seen;
        string wanted;
        seen   = good ? "good" : "bad";
        wanted = (close_expected.size() == 0) ? "no frame" : (close_expected[0] ? "a good one" : "a bad one");
        $display("ERROR close %0d: engine closed a %s frame, expected %s", closes_good + closes_bad, seen, wanted);
      end
    end
    if (close_expected.size() != 0) void'(close_expected.pop_front());
  endfunction

  // a frame inside one word follows the close of the same cycle
  always @(negedge clk) begin
    if (frame_close) note_close(frame_good);
    if (frame_inner) note_close(1'b0);
  end

  function automatic void push_flags(input int count);
    for (int n = 0; n < count; n++) begin
      for (int i = 0; i < 8; i++) stream_bits.push_back((i != 0) && (i != 7));
    end
  endfunction

  function automatic void push_word(input logic [15:0] word);
    for (int i = 15; i >= 0; i--) stream_bits.push_back(word[i]);
  endfunction

  // end the stream on the flag that the last word began
  function automatic void push_word_part(input logic [3:0] bits);
    for (int i = 3; i >= 0; i--) stream_bits.push_back(bits[i]);
  endfunction

  // stuff the bits of one frame onto the stream
  function automatic void push_stuffed(input bit data[$]);
    int ones;
    ones = 0;
    foreach (data[i]) begin
      stream_bits.push_back(data[i]);
      ones = data[i] ? ones + 1 : 0;
      if (ones == 5) begin
        stream_bits.push_back(1'b0);
        ones = 0;
      end
    end
  endfunction

  // stuff a good frame of random octets and its FCS onto the stream
  function automatic void push_good(input int octets);
    bit data [$];
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    repeat (octets) begin
      logic [7:0] octet;
      octet = 8'($urandom);
      for (int k = 0; k < 8; k++) begin
        data.push_back(octet[k]);
        crc = (crc >> 1) ^ ((crc[0] ^ octet[k]) ? 32'hEDB8_8320 : 32'd0);
      end
    end
    crc = ~crc;
    for (int k = 0; k < 32; k++) data.push_back(crc[k]);
    push_stuffed(data);
  endfunction

  // Send the stream one word a cycle in line order, with a gap in about one cycle in eight unless
  // gaps is 0, then idle flags until every close has come out. The stream must end with a flag.
  // Ones then fill the last word, because a flag followed by seven ones or more opens no frame.
  task automatic send_stream(input bit gaps = 1'b1);
    int waited;
    stream_line_up = 1'b1;
    for (int i = 0; i < 7; i++) stream_bits.push_back(1'b1);
    while (stream_bits.size() % 16 != 0) stream_bits.push_back(1'b1);
    while (stream_bits.size() > 0) begin
      @(negedge clk);
      stream_valid = !gaps || ($urandom_range(0, 7) != 0);
      if (stream_valid) begin
        for (int i = 15; i >= 0; i--) stream_data[i] = stream_bits.pop_front();
      end
    end
    waited = 0;
    while (close_expected.size() > 0 && waited < 100) begin
      @(negedge clk);
      stream_valid = 1'b1;
      stream_data  = 16'h7E7E;
      waited++;
    end
    repeat (20) @(negedge clk);
    stream_valid   = 1'b0;
    stream_line_up = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Send the stream with a word in every cycle and cut the channel right after its last word, by
  // a calendar without the channel or by loss of frame. Idle flags follow once the slots are back,
  // and the line then goes down on a flag boundary.
  task automatic send_cut(input bit by_calendar);
    stream_line_up = 1'b1;
    while (stream_bits.size() > 0) begin
      @(negedge clk);
      stream_valid = 1'b1;
      for (int i = 15; i >= 0; i--) stream_data[i] = stream_bits.pop_front();
    end
    @(negedge clk);
    stream_valid = 1'b0;
    if (by_calendar) rx_cal_active = '0;
    else stream_line_up = 1'b0;
    repeat (8) @(negedge clk);
    rx_cal_active  = {64{3'd2}};
    stream_line_up = 1'b1;
    repeat (12) begin
      @(negedge clk);
      stream_valid = 1'b1;
      stream_data  = 16'h7E7E;
    end
    @(negedge clk);
    stream_valid   = 1'b0;
    stream_line_up = 1'b0;
    repeat (12) @(negedge clk);
  endtask

  // One bit at a time, as the line delivers it.
  task automatic model_word(input logic wide, input logic [15:0] data);
    int bits;
    logic b;
    bits              = wide ? 16 : 8;
    model_data        = 16'd0;
    model_count       = 0;
    model_event       = 1'b0;
    model_first_abort = 1'b0;
    model_first_at    = 0;
    model_last_abort  = 1'b0;
    model_last_at     = 0;
    for (int i = 0; i < bits; i++) begin
      b = data[15 - i];
      if (b) begin
        if (model_run < 5) begin
          model_data[15 - model_count] = 1'b1;
          model_count++;
        end else if (model_run == 6) begin
          note_event(1'b1);
        end
        if (model_run < 7) model_run++;
      end else begin
        if (model_run == 6) begin
          note_event(1'b0);
        end else if (model_run != 5) begin
          model_count++;
        end
        model_run = 0;
      end
    end
  endtask

  task automatic note_event(input logic is_abort);
    if (!model_event) begin
      model_first_abort = is_abort;
      model_first_at    = model_count;
    end
    model_event      = 1'b1;
    model_last_abort = is_abort;
    model_last_at    = model_count;
  endtask

  // check the registered result of the previous word
  task automatic check_output(input logic wide, input logic [15:0] data, input int carried);
    bit ok;
    ok = out_valid && (out_count == 5'(model_count)) && (out_data == model_data)
      && (out_event == model_event);
    if (model_event) begin
      ok = ok && (out_first_abort == model_first_abort) && (out_first_at == 5'(model_first_at))
        && (out_last_abort == model_last_abort) && (out_last_at == 5'(model_last_at));
    end
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL wide %0d word %04h carry %0d: count %0d/%0d data %04h/%04h event %0d/%0d first %0d@%0d/%0d@%0d last %0d@%0d/%0d@%0d",
                 wide, data, carried, out_count, model_count, out_data, model_data, out_event, model_event,
                 out_first_abort, out_first_at, model_first_abort, model_first_at,
                 out_last_abort, out_last_at, model_last_abort, model_last_at);
      end
    end
  endtask

  task automatic apply(input logic wide, input logic [15:0] data);
    int carried;
    carried  = model_run;
    in_valid = 1'b1;
    in_wide  = wide;
    in_data  = data;
    @(posedge clk);
    #1;
    model_word(wide, data);
    check_output(wide, data, carried);
  endtask

  // feed a byte that leaves exactly `run` ones at the end
  task automatic set_carry(input int run);
    logic [15:0] setup;
    setup = {8'((1 << run) - 1), 8'h00};
    apply(1'b0, setup);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    $display("byte words against every carried run");
    for (int run = 0; run < 8; run++) begin
      for (int value = 0; value < 256; value++) begin
        set_carry(run);
        apply(1'b0, {8'(value), 8'h00});
      end
    end
    $display("  %0d passed, %0d failed so far", passed, failed);

    for (int run = 0; run < 8; run++) begin
      $display("16-bit words after a carried run of %0d", run);
      for (int value = 0; value < 65536; value++) begin
        set_carry(run);
        apply(1'b1, 16'(value));
      end
      $display("  %0d passed, %0d failed so far", passed, failed);
    end

    $display("random stream of mixed widths");
    for (int n = 0; n < 200000; n++) begin
      logic [15:0] word;
      word = 16'($urandom);
      // bias towards long ones runs
      if ($urandom_range(0, 3) == 0) word = word | 16'($urandom);
      apply(1'($urandom_range(0, 3) != 0), word);
    end

    $display("restart clears the carried run");
    apply(1'b1, 16'h00FF);
    in_valid = 1'b0;
    restart  = 1'b1;
    @(posedge clk);
    #1 restart = 1'b0;
    model_run = 0;
    apply(1'b1, 16'hFC00);

    // The frame between the two flags of one word must be counted as bad
    $display("three-bit frame between two flags of one payload word");
    begin
      int bad_before;
      bad_before = closes_bad;
      close_errors = 0;
      repeat (4) push_word(16'h3F3F);
      push_word(16'h57E7);
      repeat (4) push_word(16'hE7E7);
      push_word_part(4'b1110);
      close_expected.push_back(1'b0);
      send_stream();
      if (closes_bad - bad_before == 1 && close_errors == 0 && close_expected.size() == 0) begin
        passed++;
        $display("  pass: one bad frame counted");
      end else begin
        failed++;
        $display("ERROR three-bit frame: %0d bad frames counted, expected 1, %0d closes out of order or missing",
                 closes_bad - bad_before, close_errors + close_expected.size());
      end
      close_expected.delete();
    end

    // Frames of 1 to 16 data bits, closed by a flag or by an abort after a final zero, among good
    // frames of 4 to 8 octets. Every short frame must close as bad and every good one as good.
    $display("short frames inside one payload word and across words");
    begin
      int short_inside = 0;
      int short_across = 0;
      int short_aborted = 0;
      int good_built = 0;
      int frames = 3000;
      int open_at;
      int close_at;
      int seed;
      close_errors = 0;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      void'($value$plusargs("short_frames=%d", frames));
      push_flags(2);
      for (int n = 0; n < frames; n++) begin
        bit data [$];
        int kind;
        kind = $urandom_range(0, 9);
        open_at = stream_bits.size() - 1;
        data = {};
        if (kind < 2) begin
          push_good($urandom_range(4, 8));
          push_flags(1);
          close_expected.push_back(1'b1);
          good_built++;
        end else begin
          int length;
          length = $urandom_range(1, 16);
          for (int i = 0; i < length; i++) data.push_back(1'($urandom_range(0, 1)));
          if (kind < 4) begin
            data[length - 1] = 1'b0;
            push_stuffed(data);
            for (int i = 0; i < 7; i++) stream_bits.push_back(1'b1);
            close_at = stream_bits.size() - 1;
            repeat ($urandom_range(0, 3)) stream_bits.push_back(1'b1);
            push_flags(1);
            short_aborted++;
          end else begin
            push_stuffed(data);
            push_flags(1);
            close_at = stream_bits.size() - 1;
          end
          if (open_at / 16 == close_at / 16) short_inside++;
          else short_across++;
          close_expected.push_back(1'b0);
        end
        if ($urandom_range(0, 2) == 0) push_flags($urandom_range(1, 2));
      end
      send_stream();
      $display("  %0d short frames inside one word, %0d across words, %0d of them aborted, %0d good frames",
               short_inside, short_across, short_aborted, good_built);
      if (close_errors == 0 && close_expected.size() == 0 && short_inside >= frames / 20 && short_across >= frames / 20) begin
        passed++;
        $display("  pass: every short frame counted as bad and every good frame passed");
      end else begin
        failed++;
        $display("ERROR short frames: %0d closes out of order, %0d expected closes missing, %0d good and %0d bad closes seen",
                 close_errors, close_expected.size(), closes_good, closes_bad);
      end
      close_expected.delete();
    end

    // Runs of 60 bad frames one flag apart, each closing flag opening the next, with a word in every
    // cycle and a good frame after each run. A word then often closes one frame and holds the next
    // whole. The last run of 400 one-bit frames closes more than one frame a cycle for 200 cycles.
    $display("runs of bad frames of 1, 1 to 4, 1 to 8 and 1 bit one flag apart, a word every cycle");
    begin
      int longest [4] = '{1, 4, 8, 1};
      int frames [4] = '{60, 60, 60, 400};
      int bad_before;
      int good_before;
      int bad_built;
      bad_before  = closes_bad;
      good_before = closes_good;
      bad_built   = 0;
      close_errors = 0;
      push_flags(2);
      foreach (longest[r]) begin
        repeat (frames[r]) begin
          bit data [$];
          data = {};
          repeat ($urandom_range(1, longest[r])) data.push_back(1'($urandom_range(0, 1)));
          push_stuffed(data);
          push_flags(1);
          close_expected.push_back(1'b0);
          bad_built++;
        end
        push_good($urandom_range(4, 40));
        push_flags(1);
        close_expected.push_back(1'b1);
      end
      send_stream(1'b0);
      $display("  %0d bad and %0d good frames counted of %0d bad and 4 good sent",
               closes_bad - bad_before, closes_good - good_before, bad_built);
      if (closes_bad - bad_before == bad_built && closes_good - good_before == 4 && close_errors == 0
          && close_expected.size() == 0) begin
        passed++;
        $display("  pass: every frame of the runs counted in order");
      end else begin
        failed++;
        $display("ERROR runs of bad frames: %0d closes out of order, %0d expected closes missing",
                 close_errors, close_expected.size());
      end
      close_expected.delete();
    end

    // Cut a frame of 0 to 20 data bits at a word boundary, by the loss of the channel's slots and by
    // loss of frame. A frame with a bit must be counted once. Neither a cut right after a flag nor
    // one in the idle ones after an abort counts.
    $display("frames of 0 to 20 bits cut by the loss of the channel's slots or by loss of frame");
    begin
      int missed;
      int extra;
      missed = 0;
      extra  = 0;
      for (int length = -1; length <= 20; length++) begin
        for (int by_calendar = 0; by_calendar < 2; by_calendar++) begin
          bit data [$];
          int bad_before;
          int wanted;
          string cut;
          close_errors = 0;
          push_flags(2);
          if (length < 0) begin
            // an abort and idle ones after the flag
            repeat (23) stream_bits.push_back(1'b1);
          end else begin
            data = {};
            repeat (length) data.push_back(1'($urandom_range(0, 1)));
            push_stuffed(data);
          end

          // end the frame on a word boundary behind idle ones
          while (stream_bits.size() % 16 != 0) stream_bits.push_front(1'b1);
          wanted = (length > 0) ? 1 : 0;
          if (length < 0) cut = "cut of idle ones";
          else cut = $sformatf("cut of a %0d-bit frame", length);
          if (by_calendar != 0) cut = {cut, " by the calendar"};
          else cut = {cut, " by loss of frame"};
          if (wanted != 0) close_expected.push_back(1'b0);
          bad_before = closes_bad;
          send_cut(by_calendar != 0);
          if (closes_bad - bad_before < wanted || close_expected.size() != 0) begin
            missed++;
            if (missed <= 10) begin
              $display("ERROR %s not counted", cut);
            end
          end else if (closes_bad - bad_before > wanted || close_errors != 0) begin
            extra++;
            if (extra <= 10) begin
              $display("ERROR %s counted %0d times", cut, closes_bad - bad_before);
            end
          end
          close_expected.delete();
        end
      end
      $display("  %0d cuts not counted, %0d counted in excess, of 44", missed, extra);
      if (missed == 0 && extra == 0) begin
        passed++;
        $display("  pass: every cut frame counted once, and no cut without a frame");
      end else begin
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
