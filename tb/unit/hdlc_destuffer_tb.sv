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

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
