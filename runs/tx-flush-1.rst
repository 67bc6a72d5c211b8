Transmit engine: frames cut by the loss of the last slot
========================================================

The second part of the dcc run (``tb/run_bench.sh dcc``) gives payload channel 2 of degrees 2 and
4 every transmit entry, removes the entries while a 128-byte frame is on the line and restores
them one line frame later. The specification, sections HDLC and Transmit, now states what the
channel must then carry: an abort and flags, and never an octet of the flushed frame.

Before the fix
--------------

On the tree of commit 2a06445 the run failed on both degrees. Each had a frame partly on the line
when its slots went, and after the return the channel sent that frame's next 9 or 10 octets and
then an abort::

    [cycle 167575] dcc: degree 2: slots gone at cycle 167575 with 25 octets and 5 bits of a frame on the line ( 5a 00 02 7a ...)
    [cycle 167575] dcc: degree 4: slots gone at cycle 167575 with 69 octets and 6 bits of a frame on the line ( 5a 00 02 79 ...)
    [cycle 172201] dcc: channel 2 of degrees 2 and 4: 556 frames fed, 556 sent, flushed or discarded (8 at egress)
    ERROR [cycle 190021] degree 2 channel 2: 10 octets ending as abort by cycle 187092 after the slots returned at cycle 187015 ( da 47 39 ee 89 f9 63 4e ...; data and FCS bits 207 on (octet 25) of frame 634 )
    ERROR [cycle 190057] degree 4 channel 2: 9 octets ending as abort by cycle 187092 after the slots returned at cycle 187015 ( 80 5a cb 48 a1 92 7d 34 ...; data and FCS bits 562 on (octet 70) of frame 633 )

The counts agree in this run, because neither frame had passed its last beat. The transmit
engine's unit bench now flushes a 24-octet frame at each of 40 points with the slots stopped. On
the old engine it failed at the three points where the last beat had been taken but the closing
flag not composed. The buffer counted that frame neither sent nor flushed, and the engine then sent
it whole and counted it in TX_FRAMES::

    unit 0: frame of 226 bits, expected 302, first difference at bit 2
    step 12: sent before 0, closing 0, sent 2, good 1, aborts 0, mismatches 2
    step 13: sent before 0, closing 0, sent 2, good 1, aborts 0, mismatches 2
    step 14: sent before 0, closing 0, sent 2, good 1, aborts 0, mismatches 2
    FAIL: flush sweep: every step as expected

Cause
-----

``hdlc_tx`` holds up to about 100 bits between the composer and the line: the composed pair, the
stuffing stage, the placed chunk and the 48-bit accumulator. A channel without slots takes no
bits, so these stages stop full. The flush only moved the composer to an abort state, which
queued the abort behind the held bits, so the frame's tail went out first when the slots
returned. A frame in its FCS states was not cut at all, and the buffer's flush count covered only
frames whose last beat the engine had not yet taken.

Fix
---

Each stage now carries a mark for bits of a frame whose closing flag is not composed, and the
accumulator counts its marked bits at the tail. A flush cuts the frame when the newest pair is
marked. The marked stages and the accumulator from the first marked bit to its end become ones,
and the composer then sends a flag. Bits of a closed frame ahead of them are kept, so that a frame
already counted in TX_FRAMES still goes out whole. ``hdlc_tx`` reports ``frame_closing`` while it
is in the FCS states, and ``tx_buffer`` counts that frame once in TX_FLUSHED at the flush. The
unused abort state is gone. The dcc run now also checks that exactly one abort follows the
return, through an abort count in the reference receiver.

Results
-------

All twelve bench runs pass (``tb/run_bench.sh``, 65.4 s of runs after a 1,027 s build). In the
dcc run both degrees again lose their slots with a frame on the line, each counts two frames in
TX_FLUSHED, and after the return each channel carries one abort and then flags::

    [cycle 172201] dcc: channel 2 of degrees 2 and 4: 556 frames fed, 556 sent, flushed or discarded (8 at egress)
    [cycle 190021] dcc: degree 2: 1 abort(s) and 5714 flags on channel 2 in the 3006 cycles after its slots returned at cycle 187015
    [cycle 190057] dcc: degree 4: 1 abort(s) and 5786 flags on channel 2 in the 3042 cycles after its slots returned at cycle 187015

The transmit unit benches pass (``tb/unit/run_tx.sh``: 58, 43, 34 and 16 checks, none failed).
The flush sweep cuts 14 of its 40 frames with one abort, 3 of them after the last beat, and 25
frames closed before the flush arrive whole. ``tb/unit/run_rate.sh 1`` reads 1.0000 data words
per payload slot in all six cases.

That bench run was built before a last one-line change, which keeps the flag after an underrun
abort when a flush arrives in the same pair. The unit benches and the rate bench were run again
on the final engine and pass, but the whole bench was not.

``hdlc_tx`` was synthesized alone at the slow corner (1.08 V, 125 C) with a 6.25 ns clock, before
and after the change.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
dcc errors                          2           0
Cells of one ``hdlc_tx``            1,336       1,504
Registers of one ``hdlc_tx``        167         177
Area of one ``hdlc_tx``             19,307 um2  21,173 um2
Estimated slack                     0.08 ns     0.02 ns
==================================  ==========  ==========

Each partition has seven engines, so the change adds about 1,200 cells to a partition. The
latest path now runs from ``acc_bits`` through the cut mask into ``acc``. If placement shows it
short, the mask can be formed from the registered ``acc_bits`` and ``acc_open`` and shifted with
the slot, which takes the subtraction off that path.

Not checked
-----------

A frame whose closing flag is composed between the calendar change and the flush, a few cycles
later, counts as sent and its tail goes out after the return. The bench would report that tail
as a remnant, but no run has been seen to reach it. The layouts, gate-level runs and equivalence
proofs predate the change and must be run again on a new netlist.
