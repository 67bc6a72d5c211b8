pointsman_osc: one payload channel
==================================

The design package was changed to ``PAYLOAD_CHANNELS`` = 1, the lowest value of its range. Both
levels were built again from an empty folder with ``make ci``.

==================================  ==============  ==================
Figure                              Before (4)      After (1)
==================================  ==============  ==================
Partition cells, without buffers    54,302          35,787
Partition flip-flops                9,962           7,253
Partition die                       1,027.68 x      879.84 x 1,621.62
                                    1,893.78
Top cells, without buffers          61,373          61,527
Top die                             4,588.80 x      4,108.32 x 2,056.32
                                    2,294.46
Partition, worst ``clk`` slack      0.295           0.298
Partition, worst slack, all groups  0.008           0.266
Top, worst ``clk`` slack            -1.497          -0.628
Top, total negative slack           -1,346.853      -159.659
Top, failing ``clk`` endpoints      4,949           1,609
==================================  ==============  ==================

The partition meets setup at placement with room to spare, and its worst path is the read of
``u_tx_ram``. The top misses the target of -0.31 ns by 0.32 ns. Its worst path is ``scan_en`` to
``u_degree1/scan_en``, under the flow's constraint mode; the worst functional ones start at the queue
manager's ``spare_count`` (-0.458 ns, to ``b_bytes``) and at ``host_out_tready`` (-0.215 ns).

Two flow faults showed on the smaller die and were fixed:

- The port buffer of ``clk_axi_out``, the easternmost north pin, stood 207 um from its pin, because
  the search for a free site did not try the last site of a row. The check failed on it
  (``north pin buffers``); the buffer now stands 0.96 um from its pin, like the others.
- The top reads the partition's views; its make now asks the partition's make for them every time,
  so that a changed partition is placed again before the top uses it.

The clock tree, routing and the sign-off command were not run.
