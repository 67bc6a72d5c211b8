Clock arrival across the hierarchy
==================================

The top's own layout report gives a ``clk`` setup skew of 1.58 ns at the slow corner, because
the tree feeds the partitions' clock pins and the clock divider early on purpose. The figures
below come from flat timing instead (``make flat-timing`` in the sign-off run of commit 92d5600,
on the layouts of runs osc_degree-route-22 and pointsman_osc-route-26; ``make reports`` writes
the tables), which loads the top's netlist with every partition
copy's netlist and SPEF at each corner's capacitance. The arrival of the clock edge is read at
every register and SRAM clock pin, including the on-chip variation derate, so each partition
copy's own insertion is included. The full list of pins goes to
``build/pointsman_osc/reports/flat_MODE_CORNER_clocks.txt``.

The divider's register sources ``clk_axi`` and is clocked 0.44 ns ahead of the earliest leaf at
the slow corner (1.603 ns against 2.039 ns). It is reported as the clock source and left out of the skew in func and mbist. In scan mode it is an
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
func   slow    clk      all           46,746  2.039          3.097        1.057
func   slow    clk      top           16,158  2.039          3.097        1.057
func   slow    clk      clock source  1       1.603          1.603        0.000
func   slow    clk      u_degree1     7,647   2.493          2.795        0.302
func   slow    clk      u_degree2     7,647   2.510          2.812        0.302
func   slow    clk      u_degree3     7,647   2.505          2.807        0.302
func   slow    clk      u_degree4     7,647   2.434          2.736        0.302
func   slow    clk_axi  all           157     3.021          3.097        0.075
func   slow    clk_axi  top           157     3.021          3.097        0.075
func   slow    tck      all           104     1.389          1.515        0.125
func   slow    tck      top           104     1.389          1.515        0.125
func   fast    clk      all           46,746  1.044          1.490        0.446
func   fast    clk      top           16,158  1.044          1.490        0.446
func   fast    clk      clock source  1       0.802          0.802        0.000
func   fast    clk      u_degree1     7,647   1.260          1.403        0.143
func   fast    clk      u_degree2     7,647   1.262          1.405        0.143
func   fast    clk      u_degree3     7,647   1.198          1.341        0.143
func   fast    clk      u_degree4     7,647   1.161          1.304        0.143
func   fast    clk_axi  all           157     1.438          1.490        0.052
func   fast    clk_axi  top           157     1.438          1.490        0.052
func   fast    tck      all           104     0.638          0.709        0.071
func   fast    tck      top           104     0.638          0.709        0.071
scan   slow    clk      all           46,747  1.603          3.003        1.400
scan   slow    clk      top           16,159  1.603          3.003        1.400
scan   slow    clk      u_degree1     7,647   2.493          2.795        0.302
scan   slow    clk      u_degree2     7,647   2.510          2.812        0.302
scan   slow    clk      u_degree3     7,647   2.505          2.807        0.302
scan   slow    clk      u_degree4     7,647   2.434          2.736        0.302
scan   slow    tck      all           104     1.389          1.515        0.125
scan   slow    tck      top           104     1.389          1.515        0.125
scan   fast    clk      all           46,747  0.802          1.453        0.651
scan   fast    clk      top           16,159  0.802          1.453        0.651
scan   fast    clk      u_degree1     7,647   1.260          1.403        0.143
scan   fast    clk      u_degree2     7,647   1.262          1.405        0.143
scan   fast    clk      u_degree3     7,647   1.198          1.341        0.143
scan   fast    clk      u_degree4     7,647   1.161          1.304        0.143
scan   fast    tck      all           104     0.638          0.709        0.071
scan   fast    tck      top           104     0.638          0.709        0.071
mbist  slow    clk      all           46,746  2.039          3.097        1.057
mbist  slow    clk      top           16,158  2.039          3.097        1.057
mbist  slow    clk      clock source  1       1.603          1.603        0.000
mbist  slow    clk      u_degree1     7,647   2.493          2.795        0.302
mbist  slow    clk      u_degree2     7,647   2.510          2.812        0.302
mbist  slow    clk      u_degree3     7,647   2.505          2.807        0.302
mbist  slow    clk      u_degree4     7,647   2.434          2.736        0.302
mbist  slow    clk_axi  all           157     3.021          3.097        0.075
mbist  slow    clk_axi  top           157     3.021          3.097        0.075
mbist  slow    tck      all           104     1.389          1.515        0.125
mbist  slow    tck      top           104     1.389          1.515        0.125
mbist  fast    clk      all           46,746  1.044          1.490        0.446
mbist  fast    clk      top           16,158  1.044          1.490        0.446
mbist  fast    clk      clock source  1       0.802          0.802        0.000
mbist  fast    clk      u_degree1     7,647   1.260          1.403        0.143
mbist  fast    clk      u_degree2     7,647   1.262          1.405        0.143
mbist  fast    clk      u_degree3     7,647   1.198          1.341        0.143
mbist  fast    clk      u_degree4     7,647   1.161          1.304        0.143
mbist  fast    clk_axi  all           157     1.438          1.490        0.052
mbist  fast    clk_axi  top           157     1.438          1.490        0.052
mbist  fast    tck      all           104     0.638          0.709        0.071
mbist  fast    tck      top           104     0.638          0.709        0.071
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  106             3.067      0.046          0.500
func   slow    clk      303             2.760      0.215          0.500
func   slow    tck      10              1.407      0.108          1.500
func   fast    clk_axi  106             1.469      0.030          0.500
func   fast    clk      303             1.307      0.141          0.500
func   fast    tck      10              0.648      0.060          1.500
scan   slow    clk      438             2.792      0.183          1.500
scan   slow    tck      10              1.407      0.108          1.500
scan   fast    clk      438             1.326      0.121          1.500
scan   fast    tck      10              0.648      0.060          1.500
mbist  slow    clk_axi  106             3.067      0.046          0.500
mbist  slow    clk      303             2.760      0.215          0.500
mbist  slow    tck      10              1.407      0.108          1.500
mbist  fast    clk_axi  106             1.469      0.030          0.500
mbist  fast    clk      303             1.307      0.141          0.500
mbist  fast    tck      10              0.648      0.060          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
