// Reset and clock-run control

module reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_axi_n,
  input  logic       test_mode,
  input  logic       bist_hold,
  output logic       core_rst_n,
  output logic       axi_rst_n,
  output logic       core_block,
  output logic       axi_block,
  output logic       divider_run,
  output logic       axi_launch,
  output logic [3:0] partition_rst_n,
  output logic [3:0] partition_hold,
  output logic       switch_rst_n,
  output logic       switch_hold,
  output logic       bist_rst_n,
  output logic       bist_stop,
  output logic       partition_ready,
  output logic       switch_ready
);

  logic       core_sampled;
  logic       axi_sampled;
  logic [5:1] core_history;
  logic [5:1] axi_history;
  logic       core_rst_q;
  logic       core_rst_next;
  logic       axi_rst_q;
  logic       core_block_q;
  logic       axi_block_q;
  logic       run_q;
  logic       axi_phase;
  logic [3:0] partition_rst_q;
  logic [3:0] partition_hold_q;
  logic       switch_rst_q;
  logic       switch_hold_q;
  logic [7:0] exit_wait;
  logic       bist_rst_q;
  logic [3:0] partition_ready_pipe;
  logic [2:0] switch_ready_pipe;

  // sample both reset pins on the free-running clock
  sync_2ff u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sampled)
  );

  sync_2ff u_axi_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_axi_n),
    .q     (axi_sampled)
  );

  // These registers generate the resets, so they have none themselves. Their history makes every
  // block window cover its reset by one cycle on each side, even for a one-cycle dip of a pin.
  always_ff @(posedge clk) begin
    core_history <= {core_history[4:1], core_sampled};
    axi_history  <= {axi_history[4:1], axi_sampled};
  end

  // Follow the divider with a register of its own. Signals read in the clk_axi domain change
  // only on clk edges where clk_axi falls or stays low, so no clk_axi flop samples a value that
  // changes on its own edge.
  always_ff @(posedge clk) begin
    axi_phase <= run_q & ~axi_phase;
  end

  assign axi_launch = test_mode | axi_phase | ~run_q;

  // Assert the AXI reset two cycles after the pin and release it five or six cycles after.
  // The block rises one cycle ahead of the reset and falls one cycle after it.
  always_ff @(posedge clk) begin
    axi_rst_q   <= (&axi_history[4:1]) & (axi_rst_q | axi_launch);
    axi_block_q <= ~(axi_sampled & (&axi_history)) | ~axi_rst_q;
  end

  // Change the core block only on launch edges and assert the core reset only behind it.
  always_ff @(posedge clk) begin
    if (axi_launch) begin
      core_block_q <= ~(core_sampled & (&core_history)) | ~core_rst_q;
    end
    core_rst_q <= core_rst_next;
  end

  assign core_rst_next = ~(core_block_q & ~(&core_history[4:1]));

  // Run the divider from the first sample of a released pin until a few cycles after both domain
  // resets are asserted. The AXI domain then sees two clk_axi edges before its reset ends.
  always_ff @(posedge clk) begin
    run_q <= core_sampled | (|core_history) | axi_sampled | (|axi_history);
  end

  assign core_block  = core_block_q;
  assign axi_block   = axi_block_q;
  assign divider_run = run_q;

  // bypass the synchronized resets in test mode
  assign core_rst_n = test_mode ? rst_n : core_rst_q;
  assign axi_rst_n  = test_mode ? rst_axi_n : axi_rst_q;

  // A core reset during a memory test stops the test first. The BIST
  // controller, its command stages and the blocks that hold them see the reset
  // eight cycles late, once the controller has run its exit and A_BIST_EN is
  // low with both enables low around it. Without a test they see it with the
  // core. The wait also starts once the pin has been seen low four times. The
  // core reset is low by then in normal operation, so this only shortens the
  // power-up case, where the core reset register is still unknown.
  always_ff @(posedge clk) begin
    exit_wait  <= {exit_wait[6:0], core_rst_q & (|core_history[4:1])};
    bist_rst_q <= core_rst_next | (bist_hold & (|exit_wait));
  end

  assign bist_rst_n = test_mode ? rst_n : bist_rst_q;
  assign bist_stop  = ~core_rst_n;

  // register the partition and switch resets and holds
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      partition_rst_q  <= '0;
      partition_hold_q <= '0;
      switch_rst_q     <= 1'b0;
      switch_hold_q    <= 1'b0;
    end else begin
      partition_rst_q  <= '1;
      partition_hold_q <= {4{bist_hold}};
      switch_rst_q     <= 1'b1;
      switch_hold_q    <= bist_hold;
    end
  end

  assign partition_rst_n = test_mode ? {4{rst_n}} : partition_rst_q;
  assign partition_hold  = test_mode ? 4'b0000 : partition_hold_q;
  assign switch_rst_n    = test_mode ? rst_n : switch_rst_q;
  assign switch_hold     = test_mode ? 1'b0 : switch_hold_q;

  // Track when the targets answer register requests. A partition synchronizes its reset again,
  // so its register bus wakes about four cycles after its reset register.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_ready_pipe <= '0;
      switch_ready_pipe    <= '0;
    end else begin
      partition_ready_pipe <= {partition_ready_pipe[2:0], partition_rst_q[0] & ~partition_hold_q[0]};
      switch_ready_pipe    <= {switch_ready_pipe[1:0], switch_rst_q & ~switch_hold_q};
    end
  end

  // drop readiness one cycle after a hold starts
  assign partition_ready = &partition_ready_pipe;
  assign switch_ready    = &switch_ready_pipe & switch_rst_q & ~switch_hold_q;

endmodule
