Memory BIST on the final netlists
=================================

The testbench's ``tap_bist`` test starts the March C- test through the TAP in the middle of a
frame, waits for it to end and reads the status back through the TAP. The status holds busy and
done in bits 1 and 0 and the 16 SRAMs' fail flags in bits 17 to 2. The test passes when done is
set, every fail flag is clear, no port moved data during the test and traffic resumes after it.
The core clock runs at 6.25 ns (160 MHz).

``make bist-netlist`` runs it on the final routed netlists of both levels together, in four
states from X with the kit's cell and SRAM models and no specify blocks. The sign-off gate-level
runs are listed too. Each of them takes one level's routed netlist and the other level's RTL,
and starts from all ones and from three random states. The SRAM models are the kit's functional
models, so the March test checks the BIST logic and its connections, not the memories'
timing. ``make reports`` writes the tables below, here from the sign-off run of commit 92d5600
(runs osc_degree-signoff-23 and pointsman_osc-signoff-17, on the layouts of runs
osc_degree-route-22 and pointsman_osc-route-26).

.. table bist-runs

====================================  ===========  ===========  ===========  ========================  ======  ======
Netlists                              Start state  Clock (MHz)  BIST cycles  Status                    Errors  Result
====================================  ===========  ===========  ===========  ========================  ======  ======
routed, both levels                   X            160          5440         done, 0 of 16 fail flags  0       pass
routed osc_degree, RTL top            ones         160          5440         done, 0 of 16 fail flags  0       pass
routed osc_degree, RTL top            seed1        160          5440         done, 0 of 16 fail flags  0       pass
routed osc_degree, RTL top            seed2        160          5440         done, 0 of 16 fail flags  0       pass
routed osc_degree, RTL top            seed3        160          5440         done, 0 of 16 fail flags  0       pass
routed pointsman_osc, RTL partitions  ones         160          5440         done, 0 of 16 fail flags  0       pass
routed pointsman_osc, RTL partitions  seed1        160          5440         done, 0 of 16 fail flags  0       pass
routed pointsman_osc, RTL partitions  seed2        160          5440         done, 0 of 16 fail flags  0       pass
routed pointsman_osc, RTL partitions  seed3        160          5440         done, 0 of 16 fail flags  0       pass
====================================  ===========  ===========  ===========  ========================  ======  ======

.. end of table

From the run on both routed netlists::

    [cycle 6523] tap_bist: BIST started mid-frame
    [cycle 12099] tap_bist: BIST finished after about 5440 cycles, status 00002
    bench: tap_bist finished at cycle 16095 with 0 errors
    BENCH PASS

Forced fault
------------

The bench's ``test=tap_bist`` run then forces a stuck-at bit into one SRAM's model at a time,
through the bench's SRAM models, runs the test again and requires exactly that SRAM's fail flag
through the TAP and the AXI4-Lite port. ``make bist-netlist`` runs it on both routed netlists
together; the table lists each forced fault of that run.

.. table bist-fault

===================  ===========================  ===========  ===========  ======================  ======
SRAM with the fault  Fault                        Flags (TAP)  Flags (AXI)  SRAMs reported failing  Result
===================  ===========================  ===========  ===========  ======================  ======
u_degree1.u_rx_ram0  stuck-at-1, word 0 bit 0     0001         0001         u_degree1.u_rx_ram0     pass
u_degree1.u_rx_ram1  stuck-at-0, word 77 bit 31   0002         0002         u_degree1.u_rx_ram1     pass
u_degree1.u_tx_ram   stuck-at-1, word 255 bit 9   0004         0004         u_degree1.u_tx_ram      pass
u_degree3.u_tx_ram   stuck-at-0, word 128 bit 17  0100         0100         u_degree3.u_tx_ram      pass
u_switch.u_buf_ram0  stuck-at-1, word 3 bit 63    1000         1000         u_switch.u_buf_ram0     pass
u_switch.u_buf_ram3  stuck-at-0, word 200 bit 40  8000         8000         u_switch.u_buf_ram3     pass
===================  ===========================  ===========  ===========  ======================  ======

.. end of table
