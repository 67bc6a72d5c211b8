Clock arrival across the hierarchy
==================================

The top's own layout report gives a ``clk`` skew of about 2 ns, because the tree feeds the
partitions' clock pins and the clock divider early on purpose. The figures below come from
flat timing instead (``make flat-timing``), which loads the top's netlist with every partition
copy's netlist and SPEF at each corner's capacitance. The arrival of the clock edge is read at
every register and SRAM clock pin, including the on-chip variation derate, so each partition
copy's own insertion is included. The full list of pins goes to
``build/pointsman_osc/reports/flat_MODE_CORNER_clocks.txt``.

The divider's register sources ``clk_axi`` and is clocked 1.3 ns ahead of the earliest leaf at the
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
func   slow    clk      all           46,023  2.958          3.754        0.796
func   slow    clk      top           16,043  3.231          3.754        0.523
func   slow    clk      clock source  1       1.320          1.320        0.000
func   slow    clk      u_degree1     7,495   3.139          3.466        0.328
func   slow    clk      u_degree2     7,495   3.160          3.487        0.328
func   slow    clk      u_degree3     7,495   3.121          3.449        0.328
func   slow    clk      u_degree4     7,495   2.958          3.285        0.328
func   slow    clk_axi  all           157     3.508          3.620        0.112
func   slow    clk_axi  top           157     3.508          3.620        0.112
func   slow    tck      all           104     1.272          1.309        0.037
func   slow    tck      top           104     1.272          1.309        0.037
func   fast    clk      all           46,023  1.268          1.606        0.338
func   fast    clk      top           16,043  1.375          1.606        0.231
func   fast    clk      clock source  1       0.575          0.575        0.000
func   fast    clk      u_degree1     7,495   1.386          1.529        0.143
func   fast    clk      u_degree2     7,495   1.400          1.543        0.143
func   fast    clk      u_degree3     7,495   1.378          1.520        0.143
func   fast    clk      u_degree4     7,495   1.268          1.411        0.143
func   fast    clk_axi  all           157     1.493          1.553        0.059
func   fast    clk_axi  top           157     1.493          1.553        0.059
func   fast    tck      all           104     0.538          0.552        0.013
func   fast    tck      top           104     0.538          0.552        0.013
scan   slow    clk      all           46,024  1.320          3.754        2.434
scan   slow    clk      top           16,044  1.320          3.754        2.434
scan   slow    clk      u_degree1     7,495   3.139          3.466        0.328
scan   slow    clk      u_degree2     7,495   3.160          3.487        0.328
scan   slow    clk      u_degree3     7,495   3.121          3.449        0.328
scan   slow    clk      u_degree4     7,495   2.958          3.285        0.328
scan   slow    tck      all           104     1.272          1.309        0.037
scan   slow    tck      top           104     1.272          1.309        0.037
scan   fast    clk      all           46,024  0.575          1.606        1.031
scan   fast    clk      top           16,044  0.575          1.606        1.031
scan   fast    clk      u_degree1     7,495   1.386          1.529        0.143
scan   fast    clk      u_degree2     7,495   1.400          1.543        0.143
scan   fast    clk      u_degree3     7,495   1.378          1.520        0.143
scan   fast    clk      u_degree4     7,495   1.268          1.411        0.143
scan   fast    tck      all           104     0.538          0.552        0.013
scan   fast    tck      top           104     0.538          0.552        0.013
mbist  slow    clk      all           46,023  2.958          3.754        0.796
mbist  slow    clk      top           16,043  3.231          3.754        0.523
mbist  slow    clk      clock source  1       1.320          1.320        0.000
mbist  slow    clk      u_degree1     7,495   3.139          3.466        0.328
mbist  slow    clk      u_degree2     7,495   3.160          3.487        0.328
mbist  slow    clk      u_degree3     7,495   3.121          3.449        0.328
mbist  slow    clk      u_degree4     7,495   2.958          3.285        0.328
mbist  slow    clk_axi  all           157     3.508          3.620        0.112
mbist  slow    clk_axi  top           157     3.508          3.620        0.112
mbist  slow    tck      all           104     1.272          1.309        0.037
mbist  slow    tck      top           104     1.272          1.309        0.037
mbist  fast    clk      all           46,023  1.268          1.606        0.338
mbist  fast    clk      top           16,043  1.375          1.606        0.231
mbist  fast    clk      clock source  1       0.575          0.575        0.000
mbist  fast    clk      u_degree1     7,495   1.386          1.529        0.143
mbist  fast    clk      u_degree2     7,495   1.400          1.543        0.143
mbist  fast    clk      u_degree3     7,495   1.378          1.520        0.143
mbist  fast    clk      u_degree4     7,495   1.268          1.411        0.143
mbist  fast    clk_axi  all           157     1.493          1.553        0.059
mbist  fast    clk_axi  top           157     1.493          1.553        0.059
mbist  fast    tck      all           104     0.538          0.552        0.013
mbist  fast    tck      top           104     0.538          0.552        0.013
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  107             3.538      0.081          0.500
func   slow    clk      300             3.352      0.190          0.500
func   slow    tck      10              1.278      0.030          1.500
func   fast    clk_axi  107             1.510      0.042          0.500
func   fast    clk      300             1.435      0.100          0.500
func   fast    tck      10              0.541      0.011          1.500
scan   slow    clk      436             3.432      0.270          1.500
scan   slow    tck      10              1.278      0.030          1.500
scan   fast    clk      436             1.470      0.115          1.500
scan   fast    tck      10              0.541      0.011          1.500
mbist  slow    clk_axi  107             3.538      0.081          0.500
mbist  slow    clk      300             3.352      0.190          0.500
mbist  slow    tck      10              1.278      0.030          1.500
mbist  fast    clk_axi  107             1.510      0.042          0.500
mbist  fast    clk      300             1.435      0.100          0.500
mbist  fast    tck      10              0.541      0.011          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
