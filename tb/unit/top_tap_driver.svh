// JTAG bench driver

  // drive on the falling edge of tck and sample tdo on the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Shift a register from Run-Test/Idle and return to it. The first bit shifted is bit 0.
  task automatic tap_scan(
    input  bit          instruction,
    input  int          length,
    input  logic [31:0] data_in,
    output logic [31:0] data_out
  );
    data_out = '0;
    tap_step(1'b1, 1'b0);
    if (instruction) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    tap_scan(1'b1, 4, {28'h0, code}, out);
    captured = out[3:0];
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask
