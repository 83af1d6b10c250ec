Second review: one command entry, and the base outline signed off again
=======================================================================

A second review of the plan worked four cases through it (R11 to R14 in
*HOPAK-SQT design review*). Each got a directed bench check first, and the
checks were run on the RTL of the first freeze (commit c71afad) and on the
fixed RTL (commit e95aaca).

Cause
-----

Three cases were already handled by the design. The fourth, R13, was a real
fault. The command engine raised one request to each pipeline, and each
arbiter took it in its own idle cycle. With frame ends bunched at the byte
arbiter, the classify pipeline could take a clear a few cycles before the
byte pipeline did. A frame whose signature sits in its last beat then had
its record classified after the clear and its bytes added before it, where
the clear erased them. The new check in the ``commands`` run clears such a
stream 80 times against bunched frame ends on the other three ports and
expects every READ_CLEAR to return the frame length times the frames it
counted. On the old RTL::

    BENCH FAIL cycle 12133: READ_CLEAR returned 900 bytes for 16 frames of 60 bytes
    BENCH FAIL cycle 12251: READ_CLEAR returned 960 bytes for 15 frames of 60 bytes

The reference model, tightened to the same rule, failed 11 more results of
the older checks in that run on the old RTL (first: ``READ_CLEAR of stream
600 returned bytes 176, model 224``).

Fix
---

The engine now keeps one pending request and releases it to both arbiters
in the same cycle, and only in a cycle in which no record FIFO and no
frame-end FIFO has an entry or an arrival. A frame's record is registered
at or before its frame end, so with every FIFO empty a frame counted after
the op has its bytes after it as well. The fixed RTL passes all twelve runs
in Verilator and in the four-state simulator. Each of the four new checks was
also seen to fail on an RTL copy with the fault it looks for (acknowledge not
withheld, command register cleared at once to a CLEAR, results zeroed by a
core reset, the search unit deciding beat by beat).

The revised outline had not been built, so the RTL freeze moved to commit
e95aaca and the base outline was rebuilt from synthesis with the flow
unchanged. The floorplan came out the same size, since the cell area moved
by less than a row of the core's height.

Sign-off
--------

``signoff run signoff/hopak_sqt.toml -j 8 --record`` on the rebuilt layout,
with the bench of commit 30a1ed1, took 23 minutes::

    PASS  bench        16 of 16 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  slack        39 of 39 items passed, 319 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  routing      6 of 6 items passed, 663 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  ir           2 of 2 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 844 s
    SIGNOFF PASS hopak_sqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift flush (eight chains of 842 to 848 flops), the four-state
reset check and the floorplan check passed on the same build.

======================================  ==========================  ==========================
Figure                                  First sign-off (c71afad)    Now (e95aaca)
======================================  ==========================  ==========================
cells, synthesized and placed           20,750 and 31,692           20,784 and 31,994
registers                               6,779                       6,778
setup slack, func, slow                 +1.143 ns                   +1.041 ns
hold slack, func, slow / fast           +0.273 / +0.093 ns          +0.257 / +0.084 ns
setup slack, shift, slow                +3.611 ns                   +4.456 ns
clock skew, port skew                   0.217 ns, 0.092 ns          0.245 ns, 0.114 ns
power, workload                         50.4 mW                     49.5 mW
static IR drop                          0.165%                      0.209% (2.51 mV)
cell area, utilization                  683,356 um2, 50.0%          681,605 um2, 50.0%
DRC, LVS, antennas                      0, 10 of 10, 0              0, 10 of 10, 0
coverage, lines and branches            100%, 99.5%                 100%, 99.5%
mutants, all and control                26 of 30, 18 of 20          26 of 30, 18 of 20
======================================  ==========================  ==========================

The worst setup path is still an SRAM read into its capture register, now
from the LOSS macro (``u_classify.loss_capture[30]``, +1.041 ns) where it was
the FLAGS macro before. The six surviving mutants are the same six as
before, under new numbers.

Not checked
-----------

The whole run left out the kit's extra DRC rules again (``[decks]
extra_rules = false``). They were run alone afterwards on the same GDS and
found no marker (*Extra DRC rules*). Density was not checked. 42 of 24,156
compare points of the RTL check rest on 20,000 random cycles rather than a
proof. The model's byte split is loose in one place: a frame that starts
between the end of the sweep and the cycle at which the bench sees TRACKING
may have its bytes counted or not, independently of its verdict.

The layout picture in the README, ``signoff-base.png``, is drawn from this
run's GDS by ``make routed-picture`` (``flow/gds_picture.py``, then cut to
eight colours).
