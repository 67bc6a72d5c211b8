// HDLC receive destuffer

module hdlc_destuffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        in_valid,
  input  logic        in_wide,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [4:0]  out_count,
  output logic        out_event,
  output logic        out_first_abort,
  output logic [4:0]  out_first_at,
  output logic        out_last_abort,
  output logic [4:0]  out_last_at
);

  // Ones run before the next bit, saturated at 7 (7 means an abort run)
  logic [2:0] carry;

  logic [15:0] line_bit;
  logic [15:0] present;
  logic [16:0] ones_to;
  logic [16:0] run_ge5;
  logic [16:0] run_ge6;
  logic [16:0] run_ge7;
  logic [7:1]  carry_ge;
  logic [15:0] keep;
  logic [15:0] flag;
  logic [15:0] abort;
  logic [15:0] event_bit;
  logic [4:0]  kept_before [17];
  logic [15:0] packed_bits;
  logic [15:0] first_hot;
  logic [15:0] last_hot;
  logic [4:0]  first_at;
  logic [4:0]  last_at;
  logic        first_abort;
  logic        last_abort;
  logic [2:0]  run_out;
  logic [7:1]  end_ge;

  // unfold the word into line order
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      line_bit[j] = in_data[15 - j];
      present[j]  = (j < 8) || in_wide;
    end
  end

  // decode the carried run
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      carry_ge[k] = (carry >= 3'(k));
    end
  end

  // mark positions preceded only by ones within the word
  always_comb begin
    logic all_ones;
    all_ones   = 1'b1;
    ones_to[0] = 1'b1;
    for (int j = 1; j < 17; j++) begin
      all_ones   = all_ones & line_bit[j - 1];
      ones_to[j] = all_ones;
    end
  end

  // Each run test looks back at most seven bits, so no bit waits on the decision for the bit before it.
  always_comb begin
    for (int j = 0; j < 17; j++) begin
      run_ge5[j] = ones_back(line_bit, ones_to, carry_ge, j, 5);
      run_ge6[j] = ones_back(line_bit, ones_to, carry_ge, j, 6);
      run_ge7[j] = ones_back(line_bit, ones_to, carry_ge, j, 7);
    end
  end

  // classify every bit
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (line_bit[j]) begin
        keep[j]  = present[j] & ~run_ge5[j];
        flag[j]  = 1'b0;
        abort[j] = present[j] & run_ge6[j] & ~run_ge7[j];
      end else begin
        keep[j]  = present[j] & (~run_ge5[j] | run_ge7[j]);
        flag[j]  = present[j] & run_ge6[j] & ~run_ge7[j];
        abort[j] = 1'b0;
      end
      event_bit[j] = flag[j] | abort[j];
    end
  end

  // count kept bits ahead of each position
  always_comb begin
    kept_before[0] = 5'd0;
    for (int j = 1; j < 17; j++) begin
      kept_before[j] = kept_before[j - 1] + {4'd0, keep[j - 1]};
    end
  end

  // pack kept bits from the top
  always_comb begin
    packed_bits = 16'd0;
    for (int m = 0; m < 16; m++) begin
      for (int j = m; j < 16; j++) begin
        if (keep[j] && line_bit[j] && (kept_before[j] == 5'(m))) begin
          packed_bits[15 - m] = 1'b1;
        end
      end
    end
  end

  // locate the first and last flag or abort
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      first_hot[j] = event_bit[j] & ~(|(event_bit & ((16'd1 << j) - 16'd1)));
      last_hot[j]  = event_bit[j] & ~(|(event_bit & ~((16'd2 << j) - 16'd1)));
    end
  end

  always_comb begin
    first_at    = 5'd0;
    last_at     = 5'd0;
    first_abort = 1'b0;
    last_abort  = 1'b0;
    for (int j = 0; j < 16; j++) begin
      first_at    = first_at | (first_hot[j] ? kept_before[j] : 5'd0);
      last_at     = last_at | (last_hot[j] ? kept_before[j] : 5'd0);
      first_abort = first_abort | (first_hot[j] & abort[j]);
      last_abort  = last_abort | (last_hot[j] & abort[j]);
    end
  end

  // carry the run out of the last present bit
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      end_ge[k] = in_wide ? ones_back(line_bit, ones_to, carry_ge, 16, k) : ones_back(line_bit, ones_to, carry_ge, 8, k);
    end
    run_out = 3'(end_ge[1]) + 3'(end_ge[2]) + 3'(end_ge[3]) + 3'(end_ge[4])
            + 3'(end_ge[5]) + 3'(end_ge[6]) + 3'(end_ge[7]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 3'd0;
    end else if (restart) begin
      carry <= 3'd0;
    end else if (in_valid) begin
      carry <= run_out;
    end
  end

  // register the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    out_data        <= packed_bits;
    out_count       <= kept_before[16];
    out_event       <= |event_bit;
    out_first_abort <= first_abort;
    out_first_at    <= first_at;
    out_last_abort  <= last_abort;
    out_last_at     <= last_at;
  end

  // Run of at least `length` ones ends just before position `pos`, counting the carried run.
  function automatic logic ones_back(
    input logic [15:0] bits,
    input logic [16:0] leading,
    input logic [7:1]  carried,
    input int          pos,
    input int          length
  );
    logic result;
    if (pos >= length) begin
      result = 1'b1;
      for (int i = pos - length; i < pos; i++) begin
        result = result & bits[i];
      end
    end else begin
      result = leading[pos] & carried[length - pos];
    end
    return result;
  endfunction

endmodule
