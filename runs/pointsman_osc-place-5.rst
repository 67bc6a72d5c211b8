pointsman_osc: host port fence, refused
=======================================

The host ports' registers were spread from x = 83 um to 4,426 um, with ``u_host_out`` at a mean
x of 902 um, while their pins stand at the north end of the east column (x 4,247 to 4,580 um). The
run fenced the registers of ``u_host_in``, ``u_host_out`` and ``u_axil_slave`` (1,693 flip-flops)
in the east column, which the plan gives to the host and AXI4-Lite logic.

Global placement refused it::

    Regions that hold cells are closed to all others, whatever their type
    Utilization 101.795 % exceeds 100% in region top-level.

The placer closes a fenced area to every cell outside the fence, so the rest of the top lost the
east column and no longer fitted. The fence was taken out again. A smaller fence at the top of the
column would hold the port registers near their pins, but their paths to the queue manager and the
SRAMs would then cross the die unregistered, so it waits for the RTL (pointsman_osc-place-6).
