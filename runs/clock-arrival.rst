Clock arrival across the hierarchy
==================================

The top's own layout report gives a ``clk`` skew of about 2 ns, because the tree feeds the
partitions' clock pins and the clock divider early on purpose. The figures below come from
flat timing instead (``make flat-timing``), which loads the top's netlist with every partition
copy's netlist and SPEF at each corner's capacitance. The arrival of the clock edge is read at
every register and SRAM clock pin, including the on-chip variation derate, so each partition
copy's own insertion is included. The full list of pins goes to
``build/pointsman_osc/reports/flat_MODE_CORNER_clocks.txt``.

The divider's register sources ``clk_axi`` and is clocked 1.4 ns ahead of the earliest leaf at the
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
func   slow    clk      all           46,023  2.948          3.771        0.824
func   slow    clk      top           16,043  3.199          3.771        0.572
func   slow    clk      clock source  1       1.533          1.533        0.000
func   slow    clk      u_degree1     7,495   3.110          3.438        0.328
func   slow    clk      u_degree2     7,495   3.129          3.457        0.328
func   slow    clk      u_degree3     7,495   3.043          3.370        0.328
func   slow    clk      u_degree4     7,495   2.948          3.275        0.328
func   slow    clk_axi  all           157     3.659          3.771        0.112
func   slow    clk_axi  top           157     3.659          3.771        0.112
func   slow    tck      all           104     1.246          1.294        0.048
func   slow    tck      top           104     1.246          1.294        0.048
func   fast    clk      all           46,023  1.281          1.596        0.316
func   fast    clk      top           16,043  1.351          1.596        0.246
func   fast    clk      clock source  1       0.655          0.655        0.000
func   fast    clk      u_degree1     7,495   1.360          1.503        0.143
func   fast    clk      u_degree2     7,495   1.371          1.513        0.143
func   fast    clk      u_degree3     7,495   1.310          1.453        0.143
func   fast    clk      u_degree4     7,495   1.281          1.424        0.143
func   fast    clk_axi  all           157     1.545          1.596        0.052
func   fast    clk_axi  top           157     1.545          1.596        0.052
func   fast    tck      all           104     0.525          0.544        0.019
func   fast    tck      top           104     0.525          0.544        0.019
scan   slow    clk      all           46,024  1.533          3.655        2.122
scan   slow    clk      top           16,044  1.533          3.655        2.122
scan   slow    clk      u_degree1     7,495   3.110          3.438        0.328
scan   slow    clk      u_degree2     7,495   3.129          3.457        0.328
scan   slow    clk      u_degree3     7,495   3.043          3.370        0.328
scan   slow    clk      u_degree4     7,495   2.948          3.275        0.328
scan   slow    tck      all           104     1.246          1.294        0.048
scan   slow    tck      top           104     1.246          1.294        0.048
scan   fast    clk      all           46,024  0.655          1.557        0.902
scan   fast    clk      top           16,044  0.655          1.557        0.902
scan   fast    clk      u_degree1     7,495   1.360          1.503        0.143
scan   fast    clk      u_degree2     7,495   1.371          1.513        0.143
scan   fast    clk      u_degree3     7,495   1.310          1.453        0.143
scan   fast    clk      u_degree4     7,495   1.281          1.424        0.143
scan   fast    tck      all           104     0.525          0.544        0.019
scan   fast    tck      top           104     0.525          0.544        0.019
mbist  slow    clk      all           46,023  2.948          3.771        0.824
mbist  slow    clk      top           16,043  3.199          3.771        0.572
mbist  slow    clk      clock source  1       1.533          1.533        0.000
mbist  slow    clk      u_degree1     7,495   3.110          3.438        0.328
mbist  slow    clk      u_degree2     7,495   3.129          3.457        0.328
mbist  slow    clk      u_degree3     7,495   3.043          3.370        0.328
mbist  slow    clk      u_degree4     7,495   2.948          3.275        0.328
mbist  slow    clk_axi  all           157     3.659          3.771        0.112
mbist  slow    clk_axi  top           157     3.659          3.771        0.112
mbist  slow    tck      all           104     1.246          1.294        0.048
mbist  slow    tck      top           104     1.246          1.294        0.048
mbist  fast    clk      all           46,023  1.281          1.596        0.316
mbist  fast    clk      top           16,043  1.351          1.596        0.246
mbist  fast    clk      clock source  1       0.655          0.655        0.000
mbist  fast    clk      u_degree1     7,495   1.360          1.503        0.143
mbist  fast    clk      u_degree2     7,495   1.371          1.513        0.143
mbist  fast    clk      u_degree3     7,495   1.310          1.453        0.143
mbist  fast    clk      u_degree4     7,495   1.281          1.424        0.143
mbist  fast    clk_axi  all           157     1.545          1.596        0.052
mbist  fast    clk_axi  top           157     1.545          1.596        0.052
mbist  fast    tck      all           104     0.525          0.544        0.019
mbist  fast    tck      top           104     0.525          0.544        0.019
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  107             3.706      0.065          0.500
func   slow    clk      300             3.363      0.184          0.500
func   slow    tck      10              1.254      0.039          1.500
func   fast    clk_axi  107             1.569      0.028          0.500
func   fast    clk      300             1.435      0.073          0.500
func   fast    tck      10              0.529      0.015          1.500
scan   slow    clk      436             3.431      0.252          1.500
scan   slow    tck      10              1.254      0.039          1.500
scan   fast    clk      436             1.458      0.091          1.500
scan   fast    tck      10              0.529      0.015          1.500
mbist  slow    clk_axi  107             3.706      0.065          0.500
mbist  slow    clk      300             3.363      0.184          0.500
mbist  slow    tck      10              1.254      0.039          1.500
mbist  fast    clk_axi  107             1.569      0.028          0.500
mbist  fast    clk      300             1.435      0.073          0.500
mbist  fast    tck      10              0.529      0.015          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
