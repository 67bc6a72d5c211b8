Clock arrival across the hierarchy
==================================

The top's own layout report gives a ``clk`` skew of about 2.5 ns, because the tree feeds the
partitions' clock pins and the clock divider early on purpose. The figures below come from
flat timing instead (``make flat-timing``), which loads the top's netlist with every partition
copy's netlist and SPEF at each corner's capacitance. The arrival of the clock edge is read at
every register and SRAM clock pin, including the on-chip variation derate, so each partition
copy's own insertion is included. The full list of pins goes to
``build/pointsman_osc/reports/flat_MODE_CORNER_clocks.txt``.

The divider's register sources ``clk_axi`` and is clocked 1.7 ns ahead of the earliest leaf at the
slow corner. It is
reported as the clock source and left out of the skew in func and mbist. In scan mode it is an
ordinary ``clk`` register and stays in, so the scan mode's skew includes it. No limit of the
specification applies to these figures, so they are reported and not checked.

The one limit on clock arrival is sign-off's port skew: registers on port paths must arrive
within 3% of the period or 0.5 ns, whichever is larger, of their clock's mean. Sign-off of the
top sees the partitions only through their views, so flat timing applies the same limit to the
port registers of both levels, the partitions' degree port registers included, and
``make flat-timing`` fails where one is farther. ``make check-flat-clock-bad`` shows it failing
on a spread of 0.6 ns.

.. table clock-arrival

=====  ======  =======  ============  ======  =============  ===========  =========
Mode   Corner  Clock    Registers     Pins    Earliest (ns)  Latest (ns)  Skew (ns)
=====  ======  =======  ============  ======  =============  ===========  =========
func   slow    clk      all           46,023  3.111          3.802        0.691
func   slow    clk      top           16,043  3.261          3.802        0.541
func   slow    clk      clock source  1       1.373          1.373        0.000
func   slow    clk      u_degree1     7,495   3.131          3.444        0.313
func   slow    clk      u_degree2     7,495   3.111          3.424        0.313
func   slow    clk      u_degree3     7,495   3.176          3.489        0.313
func   slow    clk      u_degree4     7,495   3.182          3.495        0.313
func   slow    clk_axi  all           157     3.551          3.614        0.062
func   slow    clk_axi  top           157     3.551          3.614        0.062
func   slow    tck      all           104     1.374          1.410        0.036
func   slow    tck      top           104     1.374          1.410        0.036
func   fast    clk      all           46,023  1.264          1.543        0.279
func   fast    clk      top           16,043  1.327          1.543        0.216
func   fast    clk      clock source  1       0.552          0.552        0.000
func   fast    clk      u_degree1     7,495   1.282          1.420        0.138
func   fast    clk      u_degree2     7,495   1.264          1.402        0.138
func   fast    clk      u_degree3     7,495   1.318          1.456        0.138
func   fast    clk      u_degree4     7,495   1.325          1.463        0.138
func   fast    clk_axi  all           157     1.511          1.538        0.027
func   fast    clk_axi  top           157     1.511          1.538        0.027
func   fast    tck      all           104     0.595          0.614        0.019
func   fast    tck      top           104     0.595          0.614        0.019
scan   slow    clk      all           46,024  1.373          3.802        2.429
scan   slow    clk      top           16,044  1.373          3.802        2.429
scan   slow    clk      u_degree1     7,495   3.131          3.444        0.313
scan   slow    clk      u_degree2     7,495   3.111          3.424        0.313
scan   slow    clk      u_degree3     7,495   3.176          3.489        0.313
scan   slow    clk      u_degree4     7,495   3.182          3.495        0.313
scan   slow    tck      all           104     1.374          1.410        0.036
scan   slow    tck      top           104     1.374          1.410        0.036
scan   fast    clk      all           46,024  0.552          1.565        1.013
scan   fast    clk      top           16,044  0.552          1.565        1.013
scan   fast    clk      u_degree1     7,495   1.282          1.420        0.138
scan   fast    clk      u_degree2     7,495   1.264          1.402        0.138
scan   fast    clk      u_degree3     7,495   1.318          1.456        0.138
scan   fast    clk      u_degree4     7,495   1.325          1.463        0.138
scan   fast    tck      all           104     0.595          0.614        0.019
scan   fast    tck      top           104     0.595          0.614        0.019
mbist  slow    clk      all           46,023  3.111          3.802        0.691
mbist  slow    clk      top           16,043  3.261          3.802        0.541
mbist  slow    clk      clock source  1       1.373          1.373        0.000
mbist  slow    clk      u_degree1     7,495   3.131          3.444        0.313
mbist  slow    clk      u_degree2     7,495   3.111          3.424        0.313
mbist  slow    clk      u_degree3     7,495   3.176          3.489        0.313
mbist  slow    clk      u_degree4     7,495   3.182          3.495        0.313
mbist  slow    clk_axi  all           157     3.551          3.614        0.062
mbist  slow    clk_axi  top           157     3.551          3.614        0.062
mbist  slow    tck      all           104     1.374          1.410        0.036
mbist  slow    tck      top           104     1.374          1.410        0.036
mbist  fast    clk      all           46,023  1.264          1.543        0.279
mbist  fast    clk      top           16,043  1.327          1.543        0.216
mbist  fast    clk      clock source  1       0.552          0.552        0.000
mbist  fast    clk      u_degree1     7,495   1.282          1.420        0.138
mbist  fast    clk      u_degree2     7,495   1.264          1.402        0.138
mbist  fast    clk      u_degree3     7,495   1.318          1.456        0.138
mbist  fast    clk      u_degree4     7,495   1.325          1.463        0.138
mbist  fast    clk_axi  all           157     1.511          1.538        0.027
mbist  fast    clk_axi  top           157     1.511          1.538        0.027
mbist  fast    tck      all           104     0.595          0.614        0.019
mbist  fast    tck      top           104     0.595          0.614        0.019
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  106             3.581      0.033          0.500
func   slow    clk      301             3.494      0.152          0.500
func   slow    tck      10              1.381      0.030          1.500
func   fast    clk_axi  106             1.531      0.019          0.500
func   fast    clk      301             1.440      0.063          0.500
func   fast    tck      10              0.601      0.013          1.500
scan   slow    clk      436             3.536      0.194          1.500
scan   slow    tck      10              1.381      0.030          1.500
scan   fast    clk      436             1.473      0.096          1.500
scan   fast    tck      10              0.601      0.013          1.500
mbist  slow    clk_axi  106             3.581      0.033          0.500
mbist  slow    clk      301             3.494      0.152          0.500
mbist  slow    tck      10              1.381      0.030          1.500
mbist  fast    clk_axi  106             1.531      0.019          0.500
mbist  fast    clk      301             1.440      0.063          0.500
mbist  fast    tck      10              0.601      0.013          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
