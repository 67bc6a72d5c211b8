Clock arrival across the hierarchy
==================================

The top's own layout report gives a ``clk`` skew of about 2.5 ns, because the tree feeds the
partitions' clock pins and the clock divider early on purpose. The figures below come from
flat timing instead (``make flat-timing``), which loads the top's netlist with every partition
copy's netlist and SPEF at each corner's capacitance. The arrival of the clock edge is read at
every register and SRAM clock pin, including the on-chip variation derate, so each partition
copy's own insertion is included. The full list of pins goes to
``build/pointsman_osc/reports/flat_MODE_CORNER_clocks.txt``.

The divider's register sources ``clk_axi`` and is clocked 1.3 ns ahead of the earliest leaf at the
slow corner. It is reported as the clock source and left out of the skew in func and mbist. In scan mode it is an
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
func   slow    clk      all           46,590  2.355          2.948        0.593
func   slow    clk      top           16,158  2.389          2.948        0.559
func   slow    clk      clock source  1       1.268          1.268        0.000
func   slow    clk      u_degree1     7,608   2.355          2.658        0.303
func   slow    clk      u_degree2     7,608   2.362          2.665        0.303
func   slow    clk      u_degree3     7,608   2.398          2.701        0.303
func   slow    clk      u_degree4     7,608   2.428          2.732        0.303
func   slow    clk_axi  all           157     2.914          2.948        0.034
func   slow    clk_axi  top           157     2.914          2.948        0.034
func   slow    tck      all           104     1.562          1.655        0.093
func   slow    tck      top           104     1.562          1.655        0.093
func   fast    clk      all           46,590  1.065          1.357        0.291
func   fast    clk      top           16,158  1.065          1.357        0.291
func   fast    clk      clock source  1       0.608          0.608        0.000
func   fast    clk      u_degree1     7,608   1.075          1.210        0.134
func   fast    clk      u_degree2     7,608   1.068          1.202        0.134
func   fast    clk      u_degree3     7,608   1.108          1.243        0.134
func   fast    clk      u_degree4     7,608   1.132          1.266        0.134
func   fast    clk_axi  all           157     1.318          1.357        0.039
func   fast    clk_axi  top           157     1.318          1.357        0.039
func   fast    tck      all           104     0.683          0.732        0.049
func   fast    tck      top           104     0.683          0.732        0.049
scan   slow    clk      all           46,591  1.268          2.840        1.571
scan   slow    clk      top           16,159  1.268          2.840        1.571
scan   slow    clk      u_degree1     7,608   2.355          2.658        0.303
scan   slow    clk      u_degree2     7,608   2.362          2.665        0.303
scan   slow    clk      u_degree3     7,608   2.398          2.701        0.303
scan   slow    clk      u_degree4     7,608   2.428          2.732        0.303
scan   slow    tck      all           104     1.562          1.655        0.093
scan   slow    tck      top           104     1.562          1.655        0.093
scan   fast    clk      all           46,591  0.608          1.297        0.690
scan   fast    clk      top           16,159  0.608          1.297        0.690
scan   fast    clk      u_degree1     7,608   1.075          1.210        0.134
scan   fast    clk      u_degree2     7,608   1.068          1.202        0.134
scan   fast    clk      u_degree3     7,608   1.108          1.243        0.134
scan   fast    clk      u_degree4     7,608   1.132          1.266        0.134
scan   fast    tck      all           104     0.683          0.732        0.049
scan   fast    tck      top           104     0.683          0.732        0.049
mbist  slow    clk      all           46,590  2.355          2.948        0.593
mbist  slow    clk      top           16,158  2.389          2.948        0.559
mbist  slow    clk      clock source  1       1.268          1.268        0.000
mbist  slow    clk      u_degree1     7,608   2.355          2.658        0.303
mbist  slow    clk      u_degree2     7,608   2.362          2.665        0.303
mbist  slow    clk      u_degree3     7,608   2.398          2.701        0.303
mbist  slow    clk      u_degree4     7,608   2.428          2.732        0.303
mbist  slow    clk_axi  all           157     2.914          2.948        0.034
mbist  slow    clk_axi  top           157     2.914          2.948        0.034
mbist  slow    tck      all           104     1.562          1.655        0.093
mbist  slow    tck      top           104     1.562          1.655        0.093
mbist  fast    clk      all           46,590  1.065          1.357        0.291
mbist  fast    clk      top           16,158  1.065          1.357        0.291
mbist  fast    clk      clock source  1       0.608          0.608        0.000
mbist  fast    clk      u_degree1     7,608   1.075          1.210        0.134
mbist  fast    clk      u_degree2     7,608   1.068          1.202        0.134
mbist  fast    clk      u_degree3     7,608   1.108          1.243        0.134
mbist  fast    clk      u_degree4     7,608   1.132          1.266        0.134
mbist  fast    clk_axi  all           157     1.318          1.357        0.039
mbist  fast    clk_axi  top           157     1.318          1.357        0.039
mbist  fast    tck      all           104     0.683          0.732        0.049
mbist  fast    tck      top           104     0.683          0.732        0.049
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  106             2.933      0.019          0.500
func   slow    clk      303             2.699      0.127          0.500
func   slow    tck      10              1.574      0.081          1.500
func   fast    clk_axi  106             1.340      0.022          0.500
func   fast    clk      303             1.224      0.069          0.500
func   fast    tck      10              0.690      0.043          1.500
scan   slow    clk      438             2.716      0.143          1.500
scan   slow    tck      10              1.574      0.081          1.500
scan   fast    clk      438             1.232      0.077          1.500
scan   fast    tck      10              0.690      0.043          1.500
mbist  slow    clk_axi  106             2.933      0.019          0.500
mbist  slow    clk      303             2.699      0.127          0.500
mbist  slow    tck      10              1.574      0.081          1.500
mbist  fast    clk_axi  106             1.340      0.022          0.500
mbist  fast    clk      303             1.224      0.069          0.500
mbist  fast    tck      10              0.690      0.043          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
