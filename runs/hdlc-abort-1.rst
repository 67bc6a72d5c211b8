Receive engine: frames cut before their first octet
===================================================

The long DCC run (``tb/run_bench.sh dcc_long``) now sends, ahead of its other DCC frames, frames
cut after a few data bits on both DCCs of every degree: aborts after 0 to 8, 16 and 24 bits, a
single one followed by the abort, and flags after 1 to 7 bits. The specification, section HDLC,
counts each of them in RX_BAD except the abort directly after the flag and the single one, whose
bits all belong to the abort.

Before the fix
--------------

On the tree of commit 2d91711 the run failed at every DCC of every degree. Only the aborts after
16 and 24 bits were counted::

    [cycle 36745] dcc_long: degree 1 section DCC cut frames: 0b+abort 4b+abort 8b+abort 1b+flag 5b+flag, RX_BAD[0] must read 5
    [cycle 36745] dcc_long: degree 2 section DCC cut frames: 1b+abort 5b+abort 16b+abort 2b+flag 6b+flag, RX_BAD[0] must read 6
    ERROR [cycle 246599] degree 1 RX_BAD[0] (1060) reads 00000001, expected 00000005
    ERROR [cycle 246653] degree 1 RX_BAD[1] (1064) reads 00000000, expected 00000003
    ERROR [cycle 246707] degree 2 RX_BAD[0] (2060) reads 00000002, expected 00000006
    ERROR [cycle 246761] degree 2 RX_BAD[1] (2064) reads 00000001, expected 00000005
    ERROR [cycle 246815] degree 3 RX_BAD[0] (3060) reads 00000002, expected 00000006
    ERROR [cycle 246869] degree 3 RX_BAD[1] (3064) reads 00000002, expected 00000006
    ERROR [cycle 246923] degree 4 RX_BAD[0] (4060) reads 00000000, expected 00000003
    ERROR [cycle 246977] degree 4 RX_BAD[1] (4064) reads 00000001, expected 00000005

RX_FRAMES, RX_DROPS and DROP_BAD read as expected, because none of these frames reaches a cell.

Cause
-----

``hdlc_rx`` decided whether a frame existed from the octets it had taken. It takes an octet only
when it holds 14 kept bits, the octet and the six bits that may still turn out to be the closing
flag's zero and five ones. An abort leaves five kept ones, so a frame of up to 8 data bits ended
by an abort, and one of up to 7 data bits ended by a flag, was closed without a close pulse and
never reached RX_BAD. The destuffer reports the kept bits ahead of each flag or abort correctly.

The bench's reference model had a related gap. It counted an abort only when a data bit had been
delivered, and a data zero is held until the next bit decides it, so a single zero followed by
an abort was not counted. The model self-test now sends the same cut frames and failed on the
old model (``MODEL FAIL cut frame count 47 of 48``).

Fix
---

At a flag or abort, a frame that has taken no octet now exists when it holds more kept bits than
the closing pattern leaves, 6 for a flag and 5 for an abort. It is then closed as bad in the same
cycle as any other bad frame. The change is one 6-bit compare on the joined bit count in
``hdlc_rx``, beside the octet count. The destuffer is unchanged.

Results
-------

On the tree of commit 2b73fc8 all twelve bench runs pass (``tb/run_bench.sh``, 50.8 s of runs
after a 492 s build), and so do the receive unit benches (``tb/unit/run_rx.sh``: 1,252,674 checks
in ``hdlc_destuffer_tb`` and 70,573 in ``rx_path_tb``, none failed). The long DCC run ends at
cycle 247,301 with 0 errors and DROP_BAD still 2.

``hdlc_rx`` with its destuffer was synthesized alone at the slow corner (1.08 V, 125 C) with a
6.25 ns clock and timed in OpenSTA, before and after the change.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
dcc_long errors                     8           0
dcc_long run time                   16.1 s      13.8 s
Cells                               1,837       1,821
Slack to ``octet_close``            1.79 ns     1.84 ns
Slack to ``pending``                1.15 ns     1.20 ns
Slack to the destuffer's outputs    1.16 ns     0.95 ns
==================================  ==========  ==========

The destuffer's path lost 0.21 ns although its logic did not change. Both netlists come from one
flat synthesis of the engine, which restructured the unchanged destuffer differently, so the
figure should be checked again after placement.

Not checked
-----------

A payload channel can still drop a frame of at most eight data bits when the frame opens and
closes within one 16-bit word, because the destuffer reports only the first and last flag or
abort of a word. Loss of frame and loss of the last slot still close a frame only once it has
taken an octet. Both are listed in the verification plan. The timing figures come from a
synthesis of ``hdlc_rx`` alone, without placement.
