First synthesis: cells and area
===============================

Both levels were synthesized at the slow corner from the full RTL, the partition alone with
``osc_degree`` as its top and the top with ``osc_degree`` as a black box. Synthesis leaves buffer
trees for placement to rebuild, and the floorplan step removes them, so the counts are given with
and without those buffers. Areas are in um2 and include the SRAMs.

==============================  ==============  ==============
Figure                          ``osc_degree``  ``pointsman_osc``
==============================  ==============  ==============
Cells                           57,558          64,817
Buffers left for placement      3,256           3,444
Cells without those buffers     54,302          61,373
Flip-flops                      9,962           14,119
SRAMs                           3 (256x32)      4 (256x64)
Partition instances             0               4
Area                            1,073,001       1,509,815
Area without those buffers      1,044,263       1,478,308
SRAM area                       148,466         372,722
Standard-cell area              895,797         1,105,586
  without buffers
Plan                            25,000 cells    27,000 cells
==============================  ==============  ==============

Both levels come out at 2.2 to 2.3 times the plan. The sign-off limits allow 50,000 cells in the
partition and 54,000 at the top, so each level is over its limit before scan and repair add to
it. The flat design has about 4 x 54,302 + 61,373 = 278,600 cells without buffers.

Most of the area is flip-flops (about 49 um2 each, 64 um2 once they are scan flip-flops). These are
the units that hold the most of them:

==================================  ===========
Unit                                Flip-flops
==================================  ===========
``osc_degree``: ``u_tx_buffer``     2,007
``osc_degree``: ``u_degree_regs``   1,930
``osc_degree``: ``g_hdlc_rx``       1,542
``osc_degree``: ``u_rx_buffer``     1,106
``osc_degree``: ``g_hdlc_tx``       1,020
``osc_degree``: ``u_tx_framer``     919
``osc_degree``: ``u_rx_overhead``   889
``pointsman_osc``: ingress and
egress of the four degrees          5,896
``pointsman_osc``: queue manager    3,865
``pointsman_osc``: host ports       1,537
==================================  ===========

Sizes that follow
-----------------

The floorplan sizes each outline from the synthesized area, with every flip-flop counted at its
scan flip-flop's size. The figures below are from the latest run (pointsman_osc-place-7), whose
partition had 57,379 cells after later RTL edits:

=========================  ====================  ====================
Figure                     ``osc_degree``        ``pointsman_osc``
=========================  ====================  ====================
Own area at floorplan      1,188,563 um2         1,682,322 um2
Utilization target         62%                   64%
Die                        1,027.68 x 1,893.78   4,588.80 x 2,294.46
Die area                   1.95 mm2              10.5 mm2
Plan                       0.76 x 1.40 mm        3.4 x 1.7 mm
=========================  ====================  ====================

The top's die follows from the four partition outlines (7.78 mm2) and its own area at 64%. The
east column comes out 339 um wide and the switch band 363 um high, with the partitions 1.89 mm tall
between them and the north strip.

Sizing parameter
----------------

These counts are for ``PAYLOAD_CHANNELS`` = 4. With the parameter at 1, the partition synthesizes to
37,892 cells (35,787 without buffers, 7,253 flip-flops, 781,440 um2) and sizes to a die of
879.84 x 1,621.62 um. The top hardly changes (64,814 cells, 61,527 without buffers), because the
switch keeps seven queues for each degree whatever the parameter, and its die becomes 4,108.32 x
2,056.32 um.

The parameter was chosen from a synthesis of the partition at each value of its range, with the
RTL of commit 3cf861f to bb4bc15 (cells include the buffers that synthesis leaves for placement):

================  =======  =======  =======  =========  =========
PAYLOAD_CHANNELS  1        2        3        4          5
================  =======  =======  =======  =========  =========
Cells             37,892   44,275   51,333   57,379     63,718
Area (um2)        781,440  877,495  978,900  1,070,503  1,165,594
================  =======  =======  =======  =========  =========

Each payload channel costs about 6,500 cells (an HDLC engine each way, five counters and ring
state), so 1 comes nearest 25,000 and no value reaches it.

Later changes
-------------

After the switch's timing fixes (commit e87e8d6) the top synthesizes to 70,810 cells with 16,023
flip-flops (1,643,050 um2), and after the transmit underrun count (commit 7ad9bd2) the partition to
37,880 cells with 7,262 flip-flops (781,885 um2). The specification's limits name 50,000 and
54,000 cells as each level's planned size, and the sign-off's size check allows 1.5 times that.
