pointsman_osc: the queue manager's cell tables in the switch band
=================================================================

The top of release 2.0 was rebuilt to global route by ``make LEVEL=pointsman_osc groute``, with
the outline derived from the synthesized area at 64%, once for each change of the queue manager
below and in a build of its own for each measurement. Detailed routing was not run.

The cause
---------

At the derived outline (die 4,335.84 x 2,169.72 um) the global route stopped with GRT-0116::

    [INFO GRT-9038] Overflow of the first routes: 160935 tracks on 51161 gcell edges, 30643 edges short of tracks.
    Total          2658271       1526685           57.43%             7 / 12 / 31679
    [INFO GRT-9011] Tightest area (3787.2, 504.0) (3816.0, 532.8) um: 172% of what detailed routing can fill; 15.7% of the die is above 100%.
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (2289.6, 2169.7) um: 1502 nets must cross its edge, and at these settings the router counts 1614 tracks across it.

Most of the overflow is horizontal (22,697 of 31,679 tracks), in the switch band. The nets of the
placed top were counted where they cross a north-south line through the band, each unnamed net
given to the nearest register that it reaches. The queue manager held the largest share at every
line, and its cell tables most of that:

=========  =====  ==============  ==================================================
Line       Nets   Queue manager   Its largest groups
=========  =====  ==============  ==================================================
1,000 um   1,715  871             ``cell_bytes`` 542, ``cell_single`` 220
2,290 um   1,931  656             ``next_cell`` 428
3,300 um   1,561  515             ``queue_count`` 159, ``c_select`` 124, ``b_select`` 87
=========  =====  ==============  ==================================================

Its 4,690 registers stood from 400 to 4,400 um, each table in a block of its own:
``cell_source`` at 400 to 1,200 um, far from the host egress that reads it, ``cell_bytes`` at
1,200 to 2,000 um and ``next_cell`` at 2,000 to 2,800 um. Summed over the band, the queue
manager's nets spanned 1.60 m of its 5.6 m east to west. A pop looked up its cell's link in one
cycle and the new head's single flag and byte count in the next, both once a pop lane, and the
host's source once more. The tables were written through seven decoders over the 128 cells.

Two measurements, not design changes, showed how much the look-ups weigh. With the second pop
lane's look-ups tied to the first lane's cell, the queue manager lost 3,189 cells and the first
routes fell to 114,749 tracks and the iterations to 318. Without the host source look-up it lost
4,457 cells, and the overflow fell to 121,580 and 119 tracks. Taking out 2,184 cells of counting
and headroom logic instead (the first change below) left the first routes where they were.

The fix
-------

Each link now carries the single flag, the byte count and the source of the frame that starts at
its next cell, written with the link when the frame joins its queue. A pop takes one look-up at
the popped cell, and the host one more for the source. When the head does not end its frame, the
next cell is the frame's last, and its byte count is the one that the queue kept when the frame
came to the head. The heads take their whole description in the edge that moves them, and the
tables are written through three decoders. The first change counts each queue's frees from its
own egress alone and selects a lane's queue limit and count before subtracting.

With both changes the queue manager stands in the east column beside the host egress, and the
global route finishes::

    [INFO GRT-9038] Overflow of the first routes: 103326 tracks on 33329 gcell edges, 19060 edges short of tracks.
    Total          2503651       1216011           48.57%             3 /  3 / 445
    groute: 674 tracks over capacity on 611 gcell edges handed to detailed routing
    groute: slow corner setup wns -0.811 ns, tns -70.949 ns, hold wns 0.302 ns, tns 0.000 ns

The queue manager's nets now cross the three lines 0, 109 and 136 times, of 1,229, 1,647 and
1,517 nets, and span 0.42 m of the band. Of the 674 tracks handed on, 519 lie in the east column
above 500 um, inside the link table (``next_bytes``, ``next_cell``, ``next_source`` and
``next_single``).

The runs
--------

Cells are from synthesis, of the queue manager alone and of the top. Overflow is given in tracks:
the first routes, after the iterations, and what the second route hands to detailed routing.

==========================================  =======  =========  ==========  =======  ======  =========  ============================
Change                                      QM       Top cells  Top area    First    Final   Handed on  Tightest area
==========================================  =======  =========  ==========  =======  ======  =========  ============================
Release 2.0 so far                          36,732   91,611     1,844,577   160,935  31,679  stopped    (3787.2, 504.0) um, 172%
Frees by own egress, headroom after select  34,548   90,175     1,829,014   161,647  25,590  stopped    (3931.2, 446.4) um, 151%
One look-up a pop (kept)                    34,588   89,352     1,823,661   103,326  445     674        (1382.4, 187.2) um, 116%
One link write port a lane (not kept)       33,663   88,816     1,828,551   113,188  920     597        (1742.4, 244.8) um, 118%
Link entries behind clock gates (not kept)  30,528   85,865     1,796,698   95,730   464     593        (1670.4, 259.2) um, 115%
==========================================  =======  =========  ==========  =======  ======  =========  ============================

The results move a good deal with small changes of the netlist, so the kept change and the one
after it were also run with a placement density of 0.69 in place of 0.70. The kept change gave
94,500, 65 and 134 tracks, the single write port 116,718, 832 and 1,906, so the single write port
was not kept. It took the dropped frames' first cells and the second-cell links through the
lanes' link decoders, and the 2% of area that it saved did not show in the route.

The clock gates were tried with ``test_mode`` as their test enable and were not kept: a gate for
each of the 128 links takes 4,060 cells off the queue manager, but the derived die shrinks with
them and the route gained little. They would also need ``scan_en`` brought to the switch and the
gates' handling checked through the clock tree and scan.

What was not run
----------------

Detailed routing, the routed repair and extraction were not run, so routed timing is unmeasured.
After the global route's repair the slow corner misses by 0.811 ns, on the admission path from
``b_select`` to ``spare_count``, which now selects the lane's limit and count before its
subtraction. The next paths are the link table's write data, ``c_source`` to ``next_source``,
on buffer chains across the table. The partition was routed with the views of this branch.

The switch testbench passes 32 of its 33 checks at seeds 1 to 4 (check 5 is this branch's known
miss), and the top's unit testbenches pass. The top bench passes 11 of its 12 runs. Its workload
run reads 0.9977 data words per payload slot on degree 3's payload channel, against 1.0, and
the commit before these changes reads the same figures in every line of that run.
