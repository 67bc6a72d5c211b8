osc_degree: SRAM clocked on the wrong edge
==========================================

After the partition's ports were buffered, the clock tree stage reported setup 2.58 ns short on
every read of all three SRAMs::

    cts: u_tx_ram.u_ram clock 0.852 ns, was 1.204, read registers 1.189 ns, lead 0.337 ns, through sg13g2_buf_8 from clknet_3_1_0_clk
    cts: slow corner setup wns -2.576 ns, tns -241.027 ns, hold wns 0.307 ns, tns 0.000 ns

    Startpoint: u_tx_ram.u_ram (rising edge-triggered flip-flop clocked by clk')
       3.125    3.125   clock clk' (rise edge)
       0.235    3.715 ^ clkbuf_3_1_0_clk/X (sg13g2_buf_16)
       0.194    3.908 ^ sram_clock_cell_2/X (sg13g2_buf_8)

Cause
-----

Each SRAM hangs on a cell of its own at the tree node whose arrival comes nearest the read
registers' mean arrival less 0.3 ns. The node ``clknet_3_1_0_clk`` carries the clock inverted
(three inverters above it), so the SRAM needs an inverter there. The stage tried the nodes by
swapping the cell's master between a buffer and an inverter, and ``swapMaster`` refuses a master
whose pins have other names (``X`` against ``Y``) without an error, so the buffer stayed.

Fix
---

The stage now makes the cell anew for every node that it tries, with the master that the node's
polarity asks for.

=============================  ========  ========
Figure (after the tree)        Before    After
=============================  ========  ========
Setup WNS, slow corner         -2.576    0.111
Setup TNS, slow corner         -241.027  0.000
Hold WNS, fast corner          0.099     0.098
=============================  ========  ========

The layout that osc_degree-signoff-1 judged was not affected: its three SRAMs hung on a node that
carries the clock true, and its timing showed no such path.
