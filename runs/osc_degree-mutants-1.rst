osc_degree: mutation check of the partition draw with the extended testbench
============================================================================

``signoff run signoff/osc_degree.toml --only lock,design,bench,coverage,mutants`` at commit
a5d864d, with its own output folder. The testbench's eleven runs took 29.8 s together.

::

    PASS  bench        14 of 14 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 92 s
    OPEN  mutants      1 of 2 items passed, 449 s
            fail all: 80 % (at least 85), 24 of 30 caught (9 others proved equivalent, 1 set aside)

================================  ====================  ====================
Figure                            osc_degree-signoff-6  osc_degree-mutants-1
================================  ====================  ====================
Mutants caught, all draw          20 of 30 (66.7%)      24 of 30 (80.0%)
Control draw                      75.0%                 75.0%
Lines / branches                  98.6% / 96.8%         98.6% / 96.8%
================================  ====================  ====================

The tests added for this run stall the marked degree's output stage around the frame mark, give a
payload channel a single calendar entry, leave a lone line DCC cell in its receive ring and
require a third cell through a DCC ring. The remaining survivors and the reasons they were not
caught are in ``signoff/pending``. Two behaviours seen while writing these tests were taken out
again and are not confirmed as faults: a frame flushed when its channel lost its transmit slots
leaked 35 octets and an abort once the slots returned, and a 5-byte all-ones frame on degree 4's
section DCC was counted as sent but not seen by the line monitor.
