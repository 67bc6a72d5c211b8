pointsman_osc: long paths at placement
======================================

The top misses the placement target (-0.31 ns on ``clk``) by 2.2 ns, and 4,470 endpoints fail. The
partition meets it with 0.295 ns to spare. The flow has no fix left for the top's worst paths: they
cross the die, and the RTL needs registers on them. This record lists them for the RTL owners.

The die is 4.59 x 2.30 mm rather than the planned 3.4 x 1.7 mm, because each level synthesizes to
about 2.2 times its planned cells (runs/cells.rst). The partitions are 1.89 mm tall, so the host and
AXI4-Lite pins at the north end of the east column lie about 1.9 mm from the switch band, and the
band is 4.6 mm long.

Worst setup paths on ``clk`` by start and end, slow corner, 5% OCV, ideal clocks:

======  =========  =========================================================  ========================================================
Slack   Endpoints  From                                                       To
======  =========  =========================================================  ========================================================
-2.526  6          ``host_out_tready`` (port)                                 ``u_switch.u_host_out.host_out_tid[*]``
-2.174  4          ``host_out_tready``                                        ``u_switch.u_host_out.host_out_tkeep[*]``
-2.075  2          ``host_out_tready``                                        ``u_switch.u_host_out.h_used[*]``
-2.019  1          ``host_out_tready``                                        ``u_switch.u_host_out.read_half``
-1.851  32         ``host_out_tready``                                        ``u_switch.u_host_out.host_out_tdata[*]``
-1.195  1          ``scan_en`` (port)                                         ``u_degree4/scan_en``
-1.019  4          ``u_switch.u_queue_manager.b_type[*]``                     ``u_switch.u_queue_manager.b_first[*]``
-0.919  18         ``u_reg_bus.partition[*]``                                 ``u_reg_bus.result_rdata[*]``
-0.830  128        ``scan_en``                                                ``u_switch.u_queue_manager.cell_final[*]``
-0.719  890        ``scan_en``                                                ``u_switch.u_queue_manager.next_cell[*]``
-0.704  32         ``u_switch.u_host_out.host_out_tdata[*]``                  ``host_out_tdata[*]`` (port)
-0.633  7          ``u_switch.u_queue_manager.queue_valid[*]``                ``u_switch.g_degree[*].u_egress.pending_bytes[*]``
-0.581  30         ``u_switch.u_scheduler.rr_pointer[*]``                     ``u_switch.u_scheduler.stage1_data[*]``
-0.570  2          ``u_switch.g_degree[*].u_ingress.u_fifo.read_pointer[1]``  ``u_switch.g_degree[*].u_ingress.u_writer.res_queue[*]``
======  =========  =========================================================  ========================================================

What each needs:

- ``host_out_tready`` enables every output register of ``u_host_out`` and its read state. With
  2.8 ns of input delay it has 3.1 ns to reach registers that the placer puts near the switch band,
  up to 4 mm from the pin. A register on ``tready`` (a skid buffer) at the pins, and pipeline stages
  between the east column and the switch band, would fix it.
- ``scan_en`` is timed at the core period in the flow's constraint mode, with 2.5 ns of input
  delay, and reaches every scan flip-flop of the top and the four partitions' pins. In the scan mode
  it has 50 ns. It needs either a register-free budget in the flow mode or a buffer tree that the
  clock tree step builds.
- The queue manager, the register bus read-back and the scheduler's round-robin pointer reach
  logic across the band. Their fan-out registers want copies near their readers, or a stage.

Runs of the same inputs gave the same figures to the picosecond, at four threads.

The hold slack (-0.708 ns) is left to the clock tree stage. The clock tree, routing and the
sign-off command were not run.
