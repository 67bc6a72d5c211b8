pointsman_osc: clean build
==========================

A build of both levels from an empty build folder with ``make ci`` gave the top other figures than
the same inputs built one level at a time: 64,538 cells against 64,817, and a worst path from
``u_switch.bist_pattern_2`` to ``A_BIST_DIN[63]`` at -3.937 ns.

Cause
-----

``make all`` builds the partition first and then calls make again for the top. The first make
exported ``SDC`` for the partition, and the second took it from the environment, because the
Makefile only set ``SDC`` where it was not set already. The top was synthesized and placed under the
partition's constraints.

Fix
---

The Makefile now sets ``SDC`` and ``RTL`` from ``LEVEL`` in every call, unless the command line
names them. The clean build and a build of the project's own folder then gave the same figures,
and a second build of the same inputs gave them again.

===============================  ==============  ==============
Figure                           Clean, before   Clean, after
===============================  ==============  ==============
Top cells after synthesis        64,538          64,817
Worst setup slack, ``clk``       -3.937          -1.635
Worst setup slack, all groups    -3.937          -1.843
Total negative slack             -15,076.004     -954.126
Worst hold slack                 -0.568          -0.705
Failing ``clk`` endpoints        not counted     3,815
===============================  ==============  ==============

Runs pointsman_osc-place-1 to -6 were made one level at a time and were not affected. The top's
figures after the fix differ from pointsman_osc-place-6 (-2.526 ns) because the partition's RTL
changed in between and its outline with it; the top's long paths move by about 1 ns with such a
change.

Worst paths on ``clk`` now, by start and end:

=======  =========  =================================================  =====================================================
Slack    Endpoints  From                                               To
=======  =========  =================================================  =====================================================
-1.635   15         ``host_out_tready`` (port)                         ``u_switch.u_host_out`` output and read registers
-1.371   13         ``u_switch.g_degree[*].u_egress.credit[2]``        ``u_switch.g_degree[*].u_egress.pending_bytes[*]``
-1.017   4          ``u_switch.bist_pattern_2``                        ``u_switch.u_buf_ram*.pattern_issue``
-0.920   7          ``u_switch.u_queue_manager.queue_valid[*]``        ``u_switch.g_degree[*].u_egress.pending_*``
-0.883   3          ``scan_en`` (port)                                 ``u_degree1/scan_en`` to ``u_degree3/scan_en``
-0.667   884        ``scan_en``                                        ``u_switch.u_queue_manager.next_cell[*]``
-0.628   16         ``u_switch.bist_pattern_2``                        ``u_switch.u_buf_ram0.u_ram/A_BIST_DIN[*]``
-0.622   83         ``u_switch.u_scheduler.rr_pointer[*]``             ``u_switch.u_scheduler.stage1_data[*]``
=======  =========  =================================================  =====================================================

The reset group's worst path (-1.843 ns, ``rst_n`` to ``u_reg_bus.cfg_req[0]/RESET_B``) runs
through the test-mode reset bypass, which the flow's constraint mode leaves open at the core period.
