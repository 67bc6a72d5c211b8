pointsman_osc: pipelined switch and reset pins as tester inputs
================================================================

The top was placed again after the switch's long paths were pipelined in the RTL and the domain
reset pins were given the tester's budget in test mode. It reads the routed partition's abstract
and timing views (run osc_degree-route-5).

Cause
-----

Run pointsman_osc-place-13 missed the target of -0.31 ns by 0.32 ns. Apart from ``scan_en`` in
the flow's own mode, its worst paths were the switch's: ``host_out_tready`` enabling every host
output register 4 mm from the pins, the queue manager's ``spare_count``, the ingress FIFO's read
pointer into the wide cell register and the bank scheduler's round-robin pointer. An intermediate
placement of the pipelined switch then showed the reset pins through the test-mode bypass as the
worst group (-0.652 ns): the flow's mode timed them at the core period, although they reach the
flip-flops only in test mode, at the scan period.

Fix
---

The switch gained transport stages and a buffer at the host pins, registered request slots in the
queue manager, a registered FIFO head, registered arbitration and one register stage on bank read
data, and each SRAM wrapper its own copy of the last BIST stage. The constraints give
``rst_n`` and ``rst_axi_n`` the tester's 10 ns budget in the scan mode and eight core periods in
the flow's mode, and keep the one-period bound on their synchronizers in ``func`` and ``mbist``.

::

    floorplan: utilization 63.7% over the core less partitions
    global: 2903 buffers taken out of chains deeper than 12
    detail: setup wns -0.002 ns, tns -0.002 ns, hold wns -36.866 ns, utilization 89.2%
    detail: group clk            setup slack  -0.002 ns from u_switch.u_buf_ram0.u_ram/A_DOUT[4] to u_switch.u_buf_ram0.dout[4]$_DFF_P_/D
    detail: group asynchronous   setup slack   0.567 ns from u_switch.datapath_run$_DFF_PP0_/Q to u_switch.g_degree[0].u_ingress.u_fifo.read_pointer[1]$_DFF_PP0_/RESET_B

==================================  ==========================  ==========================
Figure                              pointsman_osc-place-13      pointsman_osc-place-14
==================================  ==========================  ==========================
Cells after synthesis               64,814                      70,810
Flip-flops                          14,119                      16,023
Worst setup slack, ``clk``          -0.628                      -0.002
Worst setup slack, all groups       -0.628                      -0.002
Total negative slack                -159.659                    -0.002
Floorplan check                     58 passed, 0 failed         58 passed, 0 failed
Layout check                        not run                     10 passed, 0 failed
==================================  ==========================  ==========================

Not checked
-----------

Hold is not judged before the clock tree, and the -36.9 ns figure comes from ideal clocks. The
placed utilization of 89.2% counts the repair buffers and the scan flip-flops, against 63.7% at
the floorplan, and leaves little room for the clock tree and routing at the top; the top is not
routed yet. The remaining miss of 2 ps is the SRAM read into its register, which the clock tree's
SRAM lead of about 0.3 ns is meant to cover.

Rerun after the reset fix
-------------------------

After the power-up reset fix of commit 9a4219f, the same flow in a clean checkout (the CI run at
commit c15443d, recorded as pointsman_osc-place-15) placed the top with +0.178 ns worst setup slack
on ``clk`` and no failing endpoint, from the queue manager's pop pointer to its cell register::

    detail: setup wns 0.178 ns, tns 0.000 ns, hold wns -38.042 ns, utilization 89.4%

The pending row for the top's placed slack was removed with it.
