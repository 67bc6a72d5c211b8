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
func   slow    clk      all           45,798  2.772          3.326        0.555
func   slow    clk      top           15,950  2.845          3.326        0.482
func   slow    clk      clock source  1       1.430          1.430        0.000
func   slow    clk      u_degree1     7,462   2.821          3.206        0.385
func   slow    clk      u_degree2     7,462   2.784          3.170        0.385
func   slow    clk      u_degree3     7,462   2.772          3.157        0.385
func   slow    clk      u_degree4     7,462   2.850          3.236        0.385
func   slow    clk_axi  all           157     3.162          3.200        0.038
func   slow    clk_axi  top           157     3.162          3.200        0.038
func   slow    tck      all           104     1.210          1.255        0.045
func   slow    tck      top           104     1.210          1.255        0.045
func   fast    clk      all           45,798  1.088          1.289        0.201
func   fast    clk      top           15,950  1.088          1.289        0.201
func   fast    clk      clock source  1       0.535          0.535        0.000
func   fast    clk      u_degree1     7,462   1.105          1.259        0.154
func   fast    clk      u_degree2     7,462   1.099          1.253        0.154
func   fast    clk      u_degree3     7,462   1.103          1.256        0.154
func   fast    clk      u_degree4     7,462   1.125          1.279        0.154
func   fast    clk_axi  all           157     1.240          1.253        0.013
func   fast    clk_axi  top           157     1.240          1.253        0.013
func   fast    tck      all           104     0.495          0.519        0.024
func   fast    tck      top           104     0.495          0.519        0.024
scan   slow    clk      all           45,799  1.430          3.326        1.897
scan   slow    clk      top           15,951  1.430          3.326        1.897
scan   slow    clk      u_degree1     7,462   2.821          3.206        0.385
scan   slow    clk      u_degree2     7,462   2.784          3.170        0.385
scan   slow    clk      u_degree3     7,462   2.772          3.157        0.385
scan   slow    clk      u_degree4     7,462   2.850          3.236        0.385
scan   slow    tck      all           104     1.210          1.255        0.045
scan   slow    tck      top           104     1.210          1.255        0.045
scan   fast    clk      all           45,799  0.535          1.289        0.754
scan   fast    clk      top           15,951  0.535          1.289        0.754
scan   fast    clk      u_degree1     7,462   1.105          1.259        0.154
scan   fast    clk      u_degree2     7,462   1.099          1.253        0.154
scan   fast    clk      u_degree3     7,462   1.103          1.256        0.154
scan   fast    clk      u_degree4     7,462   1.125          1.279        0.154
scan   fast    tck      all           104     0.495          0.519        0.024
scan   fast    tck      top           104     0.495          0.519        0.024
mbist  slow    clk      all           45,798  2.772          3.326        0.555
mbist  slow    clk      top           15,950  2.845          3.326        0.482
mbist  slow    clk      clock source  1       1.430          1.430        0.000
mbist  slow    clk      u_degree1     7,462   2.821          3.206        0.385
mbist  slow    clk      u_degree2     7,462   2.784          3.170        0.385
mbist  slow    clk      u_degree3     7,462   2.772          3.157        0.385
mbist  slow    clk      u_degree4     7,462   2.850          3.236        0.385
mbist  slow    clk_axi  all           157     3.162          3.200        0.038
mbist  slow    clk_axi  top           157     3.162          3.200        0.038
mbist  slow    tck      all           104     1.210          1.255        0.045
mbist  slow    tck      top           104     1.210          1.255        0.045
mbist  fast    clk      all           45,798  1.088          1.289        0.201
mbist  fast    clk      top           15,950  1.088          1.289        0.201
mbist  fast    clk      clock source  1       0.535          0.535        0.000
mbist  fast    clk      u_degree1     7,462   1.105          1.259        0.154
mbist  fast    clk      u_degree2     7,462   1.099          1.253        0.154
mbist  fast    clk      u_degree3     7,462   1.103          1.256        0.154
mbist  fast    clk      u_degree4     7,462   1.125          1.279        0.154
mbist  fast    clk_axi  all           157     1.240          1.253        0.013
mbist  fast    clk_axi  top           157     1.240          1.253        0.013
mbist  fast    tck      all           104     0.495          0.519        0.024
mbist  fast    tck      top           104     0.495          0.519        0.024
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  106             3.188      0.026          0.500
func   slow    clk      435             3.116      0.164          0.500
func   slow    tck      10              1.249      0.039          1.500
func   fast    clk_axi  106             1.250      0.011          0.500
func   fast    clk      435             1.231      0.051          0.500
func   fast    tck      10              0.516      0.021          1.500
scan   slow    clk      570             3.119      0.176          1.500
scan   slow    tck      10              1.249      0.039          1.500
scan   fast    clk      570             1.230      0.052          1.500
scan   fast    tck      10              0.516      0.021          1.500
mbist  slow    clk_axi  106             3.188      0.026          0.500
mbist  slow    clk      435             3.116      0.164          0.500
mbist  slow    tck      10              1.249      0.039          1.500
mbist  fast    clk_axi  106             1.250      0.011          0.500
mbist  fast    clk      435             1.231      0.051          0.500
mbist  fast    tck      10              0.516      0.021          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
