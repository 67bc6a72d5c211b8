osc_degree: mutation check of the partition draw with the long DCC run
======================================================================

``signoff run signoff/osc_degree.toml --only lock,design,bench,coverage,mutants`` on the tree of
commit e0c8389, with its own output folder. The testbench's twelve runs took 45 s together.

::

    PASS  bench        15 of 15 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 140 s
    FAIL  mutants      2 of 3 items passed, 646 s
            fail pending/all: nothing fails under the pending row osc_degree:mutants:all: remove the row

The draw passes: 29 of 30 mutants caught (9 others proved equivalent, 1 set aside), and 15 of 20
in control logic. The only failing item was the stale pending row, which is removed with this
record.

================================  ====================  ====================
Figure                            osc_degree-mutants-1  osc_degree-mutants-2
================================  ====================  ====================
Mutants caught, all draw          24 of 30 (80.0%)      29 of 30 (96.7%)
Control draw                      15 of 20 (75.0%)      15 of 20 (75.0%)
Bench runs, time                  11, 29.8 s            12, 45 s
================================  ====================  ====================

Five survivors were caught as follows.

* ``hdlc_tx.sv:347``, bit 5 of the section DCC accumulator inverted. The bit toggles while the
  engine waits for its next DCC byte, so it only corrupts a frame when the wait varies. The long
  DCC run stalls degree 1's ``tx_ready`` in about one cycle in eight while it sends section DCC
  frames, and the line monitor then sees FCS errors.
* ``osc_degree.sv:109``, ``bist_men_ram`` stuck at 1. The March results do not change, because
  the enable is only read together with a read or write. The bench's SRAM models now check the
  datasheet rule that both memory enables are low in the cycle before and after each change of
  ``A_BIST_EN``, and the mutant breaks it at the start of every test.
* ``reset_sync.sv:13``, the first synchronizer stage stuck at 1. The partition then leaves reset
  one cycle early, so ``tx_valid`` rises 12 cycles after ``rst_n`` instead of the 13 that the
  specification now states.
* ``rx_buffer.sv:426``, the descriptor slot of an error cell on the line DCC. The long DCC run
  ends a 66-octet frame with an FCS error and aborts a 100-octet frame after octet 75, with their
  error cells in ring slots of both parities.
* ``hdlc_destuffer.sv:86``, the abort test of the section DCC inverted at a bit position outside
  the DCC byte. The line model now sends all ones in the other bytes of row 2 during the long DCC
  run, and the mutant then sees an abort in every section DCC word.

``rx_buffer.sv:230``, ``in_close[1]`` stuck at 1 for the descriptor write, still survives. It
writes an empty descriptor to the slot that the channel is filling, and the close of the frame
writes that slot again, so no output changes unless ``frame_good`` stays high after a good
frame. A 5-octet frame ahead of each two-cell frame did not show it.

Not run: gatesim, so the new SRAM models, the fault report and the release checks have not been
run on the netlists. The SRAM fault report covers 6 of the 16 SRAMs.
