Placement trial
===============

The first full-size netlist from synthesis (20,810 cells, 6,780 flops,
467,452 um2 of cells, ``WINDOW_BITS`` = 64) was taken through the layout flow
to global route with ``make global-route layout-reports layout-picture
check-floorplan check-floorplan-bad``. Every timing figure here is at the slow
corner (1.08 V, 125 C) with ideal clocks, the functional constraints (0.3 ns
setup uncertainty, 5% derate early and late), scan flops and clock gates in,
and wires estimated from the placement. On 8 threads the flow took 26 s
through global placement, the part that CI runs, and 24 s more to the reports.

.. image:: placement-trial.png
   :alt: placed hopak_sqt, upper macro row at the top, byte pair at the lower left

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
scan growth, from the library          98,413 um2 over 6,780 flops
cell area projected after layout       679,038 um2
core (die)                             3787.68 x 1893.78 um (3828.00 x 1939.14)
north strip                            113.40 um, from y = 1803.06 um
upper row's wide gap                   69.55 um, x = 1515.89 to 1585.44 um
utilization, base and revised          49.3% and 52.5% (limit 56%)
setup WNS and TNS, placed              +1.16 ns and 0
setup WNS, global-route wires          +1.21 ns
classify loop, worst                   7.30 ns arrival, +1.62 ns
counter stage, worst                   7.80 ns arrival, +1.24 ns
SRAM read into capture, worst          7.89 ns arrival, +1.16 ns
global route overflow                  0 (9,597 tracks after the first pass)
scan chains                            8, of 844 to 848 flops
scan_en tree                           1,170 buffers, 4 deep, fanout 8 at most
static IR drop, estimate               0.33% on VDD, 0.20% on VSS
=====================================  ==========================================

Design review finding R5 asked for the revised utilization on the first placed
scan netlist, before any pin is fixed: it is 52.5%, with 634,000 um2 of cells
against the 679,000 that sized the core, so the margin to 56% holds for now.

The loop and counter figures take the worst path into the registers of
``u_classify.u_classify_stage`` and ``u_classify.u_counter_stage``. The loop's
path runs from the registered forwarding select through the window shift into
window bit 43 of the new state, and the counter stage's from its select
through the loss add into the top bit of LOSS. Neither is near the period, so
nothing goes back to the RTL from this run. The worst endpoints of the design
are all read paths, where the macro's own clock-to-output takes most of the
cycle::

    u_classify.u_ram_loss.u_macro/A_DOUT[31]     7.879    7.879 ^
    u_classify.loss_capture[31]$_DFF_P_/D        0.013    7.892 ^
                                    -0.300    9.410   clock uncertainty
                                    -0.361    9.049   library setup time
                                              1.156   slack (MET)

The global route cleared its overflow in six extra rounds. Usage is 14.8% on
Metal2, 14.9% on Metal3, 8.9% on Metal4 and 13.9% on Metal5, and the tightest
spot, at 98% of what the router can fill, lies at the mouth of the open slot
below SEQ (1771, 1195 um). The IR figure comes from the grid analysis of the
placed design with every net toggling at 0.1 per cycle (64 mW, two thirds of
it in the macros) and each supply fed along its TopMetal1 straps.

What the trial changed
----------------------

The first sizing gave each pass-through column room for its 256 scan flops at
half density, and the floorplan stopped with ``upper row does not fit: 31.3 um
left for its wide gap``. At 65% density a column is 85 um wide and the gap
69.5 um, which also leaves room for the verdict pins above it.

With Metal5 straps in the core grid, the grid builder stopped with PDN-0179
after 104 warnings like ``Remaining channel (20.16, 22.46) - (3807.84, 38.02)
on Metal1 for nets: VSS``. Metal5 runs east to west like the rails, so the
builder finds no strap for the rails to reach. We moved the Metal5 straps into
a grid over each SRAM, where they join the Metal4 supply columns to TopMetal1,
and the rails now reach TopMetal1 by via stacks.

The first placement left four slew violations on the east pass-through stage,
the worst ``u_pass_through.east_stage[202]$_DFF_P_/D`` at 3.94 ns against
2.51. No cell can stand over the macros, and the halos had removed every row
from the gaps, so the repair could not cut the 3.8 mm wire. Each bit now gets
one buffer fenced into the rows of the upper row's wide gap, and the TopMetal1
straps are phased so that a VDD and a VSS strap land on those rows.

Timing-driven placement buffers ``scan_en`` for its fanout as a chain 27
buffers deep (28 after repair). The stitch stage now takes those repeaters out
and builds a tree by bisecting the loads, eight to a buffer. Timing repair
strung that tree out to 18 buffers again, because it treats the constant net
like a tie, so the tree is now kept from repair.

The worst path of the first placement was a LOSS read whose capture flop sat
564 um from its pin behind two buffers. The capture flops of every macro are
now fenced into a band along its pin edge, 30 um deep with the 20 um halo.

=======================================  ==================================  ==================================
Change                                   Before                              After
=======================================  ==================================  ==================================
pass-through column at 65% density       upper row did not fit (31.3 um)     wide gap 69.5 um
Metal5 straps only over the SRAMs        PDN-0179, 104 rail channels         grid built, 33 SRAM supply pins
                                                                             joined, no floating shape
one repeater a bit in the wide gap       4 slew violations, worst 3.94 ns    none
scan_en tree built by the flow           27 deep, 28 after repair            4 deep, kept through repair
capture flops fenced at their macros     WNS +0.84 ns (LOSS read path)       WNS +1.16 ns
=======================================  ==================================  ==================================

Checks
------

The floorplan check passes on the globally placed design and fails, as it
must, on the copy that ``tests/cases/floorplan_faults.py`` makes with
``tx_in_data[255]`` moved into the north strip and SEQ turned to MX. The
equivalence check proves the netlists after scan stitching and after placement
equal to the RTL with ``scan_en`` held at 0. Two copies of the flow with
damaged constraints stopped as intended, one on the verdict outputs left
unconstrained and one on a ``get_ports`` that matched nothing.

Not checked
-----------

No clock tree was built, so hold was not judged, and the nine hold buffers of
the pre-tree repair mean nothing yet. There is no detailed route, so DRC, antennas
and extracted timing are still to come. The IR figure rests on a uniform
activity rather than the bench's workload. ``signoff run --early`` was not run,
because the repository has no sign-off configuration yet. The placer raised
its target density to 0.65 and 0.67 inside the two pass-through fences
(GPL-0302), which holds but leaves those columns little room for repair
buffers. The netlist is two thirds of the planned 31,000 cells, and the outline
follows it, so the pins move if the synthesized area changes before they are
frozen.
