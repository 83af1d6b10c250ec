Sign-off of the base outline
============================

The routed base layout of the *First routed run* was signed off with
``signoff run signoff/hopak_sqt.toml -j 12 --record``, which wrote the main
figures to ``runs/signoff.csv``. The layout is the one that ``make gds``
builds from commit 5ddf2d4 (RTL of commit c71afad). A second build of the
whole chain in a clean clone gave a ``final.def`` equal to it line for line,
dates aside. The run took about 25 minutes on 12 cores.

::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 287 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  routing      6 of 6 items passed, 830 s
    PASS  lvs          10 of 10 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1332 s
    SIGNOFF PASS hopak_sqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup slack, func, slow / typ / fast   +1.143 / +3.472 / +3.648 ns
hold slack, func, slow / typ / fast    +0.273 / +0.160 / +0.093 ns
setup and hold slack, shift, worst     +3.611 ns and +0.093 ns
clock latency, skew, port skew         2.317 ns, 0.217 ns, 0.092 ns
clock slew at typical                  64 ps
power, workload                        50.4 mW (22.8 mW in the macros)
static IR drop                         0.165% (1.98 mV)
DRC, router violations, antennas       0, 0, 0
LVS                                    10 of 10 items
cells, synthesized and placed          20,750 and 31,692
utilization                            50.0%
=====================================  ==========================================

What the run leaves out
-----------------------

These are the command's own notes, and each is a limit of this sign-off:

* The kit's extra DRC rules were not run. ``[decks] extra_rules = false`` is
  set because those decks had not finished after 90 minutes on one core each
  in an earlier whole run of the same GDS. Of the six extra decks, five had
  ended there with no marker, and one (``extra4``) never finished. Density was
  not checked.
* 44 of 24,159 compare points of the RTL check (frame length bits of the
  search units and counter history bits) rest on 20,000 random cycles rather
  than a proof.
* The IR drop is static, with the supply ideal at the 75 VDD and 76 VSS pin
  shapes on TopMetal1. The chip's own drop above the block comes on top.
* Power comes from the workload run without cell delays, so glitch power is
  left out.
* The scan outputs are not compared by the equivalence checks; the project's
  scan shift flush covers the chains.

Before this run, an earlier whole run of the same layout failed only the
structure check, on the scan lockup latch, the constant low bit of the
AXI4-Lite responses and 28 AXI4-Lite inputs that whole-word registers never
read. Each now has an ``[[allow]]`` entry with its reason.
