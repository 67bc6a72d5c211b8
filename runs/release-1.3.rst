Release 1.3: repairs of release 1.2, laid out once
==================================================

Release 1.3 mends six faults of release 1.2, restores the peak-power window of the sign-off,
and lists the missing clock gating. Each repair has a test that fails on the release 1.2 RTL
(commit 857914a) and passes on the merged RTL (commit de52a07). Both levels were laid out once
from the merged RTL with the committed flow, and ``make signoff SIGNOFF_FLAGS=--record`` then ran
the sign-off command on both levels and the project's own checks.

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - Fault
     - Cause and repair
     - Test
     - Before / after
   * - host frames dropped for lack of cells
     - The queue manager applied the no-cells rule to the host as to a degree and decided the
       host's request as soon as one cell was free. The host's admission now waits until 2 cells
       stay unreserved after every admission ahead of it, and ``host_in_tready`` falls at a
       frame start while fewer than 2 are unreserved.
     - ``test=host_cells``
     - 77 of 80 host frames, DROP_NO_CELLS 7 for 4 lost degree frames / 80 of 80, counts exact
   * - a counted frame loses its FCS at a calendar cut
     - A flush cut every stage marked open, also behind the closing flag of the frame that
       TX_FRAMES had counted. A stage is now cut only while every newer stage holds bits of the
       same open frame.
     - ``hdlc_tx_tb`` flush case, ``test=calendar_cut``
     - 173 to 186 bad trials a seed, TX_FRAMES 20,509 for 20,508 frames / 0, equal
   * - transmit below line rate at 5 payload channels
     - Rings of 2 cells with 2 spares for 7 channels, and an egress that split frames across
       channels. From 2 payload channels on, the partition now grants credits against its free
       cells by each channel's calendar share (2 to 8 cells), the data communications channels
       hold 1 cell and lend it while idle, and the egress sends a frame's second cell first.
     - ``tests/backlog.sh 5``, ``tb/unit/run_rate.sh``
     - input B 0.6324 to 0.8891 / 1.0000; input A 0.8554 to 0.9723 / 0.9966 to 1.0000 (10 of
       12 cases still fail, listed as ``backlog-input-a``)
   * - a frame wholly inside one payload word is not counted
     - The receive engine closed the old frame before the word's first event and opened one after
       its last. It now finds the frame between them from the destuffer's bit counts and closes
       it as bad.
     - ``hdlc_destuffer_tb`` short-frame cases
     - 286 closes missing, the 3-bit frame uncounted / 0 missing
   * - partition registers keep their values through a memory test
     - The register block took the core reset. It now takes the datapath reset, as the switch's
       registers do.
     - ``test=bist_reset``, ``osc_degree_tb``
     - 29 errors (IRQ_ENABLE 0xFF, calendars and counters kept) / 0
   * - host frames of 13 to 20 bytes below one beat a cycle
     - The cell writer took a frame's first beat only after the previous admission had been
       answered. It now starts a frame while the request of a closed frame is unanswered.
     - ``test=host_ingress``
     - 0.680 at 13 bytes, 0.845 at 17 / 1.000 from 13 bytes
