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
func   slow    clk      all           46,363  2.469          3.084        0.616
func   slow    clk      top           16,043  2.524          3.084        0.560
func   slow    clk      clock source  1       1.192          1.192        0.000
func   slow    clk      u_degree1     7,580   2.548          2.920        0.372
func   slow    clk      u_degree2     7,580   2.469          2.841        0.372
func   slow    clk      u_degree3     7,580   2.474          2.845        0.372
func   slow    clk      u_degree4     7,580   2.529          2.901        0.372
func   slow    clk_axi  all           157     2.979          3.084        0.105
func   slow    clk_axi  top           157     2.979          3.084        0.105
func   slow    tck      all           104     1.298          1.396        0.098
func   slow    tck      top           104     1.298          1.396        0.098
func   fast    clk      all           46,363  1.095          1.421        0.327
func   fast    clk      top           16,043  1.109          1.421        0.312
func   fast    clk      clock source  1       0.553          0.553        0.000
func   fast    clk      u_degree1     7,580   1.193          1.370        0.177
func   fast    clk      u_degree2     7,580   1.095          1.272        0.177
func   fast    clk      u_degree3     7,580   1.115          1.293        0.177
func   fast    clk      u_degree4     7,580   1.154          1.331        0.177
func   fast    clk_axi  all           157     1.357          1.421        0.065
func   fast    clk_axi  top           157     1.357          1.421        0.065
func   fast    tck      all           104     0.571          0.633        0.062
func   fast    tck      top           104     0.571          0.633        0.062
scan   slow    clk      all           46,364  1.192          3.016        1.824
scan   slow    clk      top           16,044  1.192          3.016        1.824
scan   slow    clk      u_degree1     7,580   2.548          2.920        0.372
scan   slow    clk      u_degree2     7,580   2.469          2.841        0.372
scan   slow    clk      u_degree3     7,580   2.474          2.845        0.372
scan   slow    clk      u_degree4     7,580   2.529          2.901        0.372
scan   slow    tck      all           104     1.298          1.396        0.098
scan   slow    tck      top           104     1.298          1.396        0.098
scan   fast    clk      all           46,364  0.553          1.381        0.828
scan   fast    clk      top           16,044  0.553          1.381        0.828
scan   fast    clk      u_degree1     7,580   1.193          1.370        0.177
scan   fast    clk      u_degree2     7,580   1.095          1.272        0.177
scan   fast    clk      u_degree3     7,580   1.115          1.293        0.177
scan   fast    clk      u_degree4     7,580   1.154          1.331        0.177
scan   fast    tck      all           104     0.571          0.633        0.062
scan   fast    tck      top           104     0.571          0.633        0.062
mbist  slow    clk      all           46,363  2.469          3.084        0.616
mbist  slow    clk      top           16,043  2.524          3.084        0.560
mbist  slow    clk      clock source  1       1.192          1.192        0.000
mbist  slow    clk      u_degree1     7,580   2.548          2.920        0.372
mbist  slow    clk      u_degree2     7,580   2.469          2.841        0.372
mbist  slow    clk      u_degree3     7,580   2.474          2.845        0.372
mbist  slow    clk      u_degree4     7,580   2.529          2.901        0.372
mbist  slow    clk_axi  all           157     2.979          3.084        0.105
mbist  slow    clk_axi  top           157     2.979          3.084        0.105
mbist  slow    tck      all           104     1.298          1.396        0.098
mbist  slow    tck      top           104     1.298          1.396        0.098
mbist  fast    clk      all           46,363  1.095          1.421        0.327
mbist  fast    clk      top           16,043  1.109          1.421        0.312
mbist  fast    clk      clock source  1       0.553          0.553        0.000
mbist  fast    clk      u_degree1     7,580   1.193          1.370        0.177
mbist  fast    clk      u_degree2     7,580   1.095          1.272        0.177
mbist  fast    clk      u_degree3     7,580   1.115          1.293        0.177
mbist  fast    clk      u_degree4     7,580   1.154          1.331        0.177
mbist  fast    clk_axi  all           157     1.357          1.421        0.065
mbist  fast    clk_axi  top           157     1.357          1.421        0.065
mbist  fast    tck      all           104     0.571          0.633        0.062
mbist  fast    tck      top           104     0.571          0.633        0.062
=====  ======  =======  ============  ======  =============  ===========  =========

.. end of table

Port registers
--------------

.. table clock-ports

=====  ======  =======  ==============  =========  =============  ==========
Mode   Corner  Clock    Port registers  Mean (ns)  Farthest (ns)  Limit (ns)
=====  ======  =======  ==============  =========  =============  ==========
func   slow    clk_axi  106             3.008      0.076          0.500
func   slow    clk      302             2.873      0.173          0.500
func   slow    tck      10              1.367      0.069          1.500
func   fast    clk_axi  106             1.372      0.050          0.500
func   fast    clk      302             1.313      0.097          0.500
func   fast    tck      10              0.603      0.032          1.500
scan   slow    clk      437             2.877      0.176          1.500
scan   slow    tck      10              1.367      0.069          1.500
scan   fast    clk      437             1.313      0.098          1.500
scan   fast    tck      10              0.603      0.032          1.500
mbist  slow    clk_axi  106             3.008      0.076          0.500
mbist  slow    clk      302             2.873      0.173          0.500
mbist  slow    tck      10              1.367      0.069          1.500
mbist  fast    clk_axi  106             1.372      0.050          0.500
mbist  fast    clk      302             1.313      0.097          0.500
mbist  fast    tck      10              0.603      0.032          1.500
=====  ======  =======  ==============  =========  =============  ==========

.. end of table
