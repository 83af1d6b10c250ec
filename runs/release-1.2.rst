Release 1.2
===========

Release 1.2 is commit d7c8b00. It lays both outlines out again from synthesis
of the release 1.1 RTL, with the ID revision field as the one change of
logic, a pool of spare cells, and the kit's wire models in every stage
(*Wire models*). A fresh clone of the commit, with an empty ``HOME`` and its
own ``build/``, ran the following on 15 cores, beside the two ``make
drc-extra`` runs below:

===============================================  ========  ========================================
Step                                             Time (s)  Result
===============================================  ========  ========================================
``make signoff``: synthesis, both layouts,       1,817     pass
sign-off runs on 5 cores each, the project's
13 checks
``make handoff``, both outlines                  60        pass
``make handoff-compare``, base and rev           4 and 4   pass
``make check-handoff-bad``, base                 34        passed (the check fails as it must)
``make handoff-compare-bad``, base               4         passed (the comparison fails as it must)
===============================================  ========  ========================================

The clone built everything from synthesis. Both final DEFs came out byte for
byte equal to the working tree's, from which the figures in
``runs/signoff.csv`` were recorded, and the GDS files differ only in the
dates of their library and cell headers (every other GDS record gave the
same digest). The finish stage routed the base's one open net again in the
clone too.

A first clean clone, of c658b00, gave both ``SIGNOFF PASS`` verdicts but
ended with ``project checks: FAIL (12 of 13 passed, 13 listed)``: the make
rule for the per-outline checks cut ``-rev`` from every place in the target's
name, so ``check-revision-rev`` ran a target called ``checkision``. The
checks had been run one by one in the working tree, never through that rule.
Commit d7c8b00 fixes the rule and changes nothing else, and its own clean
clone gave the results above.

Verdicts
--------

The end of ``make signoff``:

::

    scan-shift-base: pass
    scan-shift-rev: pass
    xcheck: pass
    check-floorplan-base: pass
    check-floorplan-rev: pass
    check-pins-final: pass
    equiv-rev-final: pass
    check-pin-file-base: pass
    check-pin-file-rev: pass
    check-spares-base: pass
    check-spares-rev: pass
    check-revision-base: pass
    check-revision-rev: pass

    == verdicts
    base: SIGNOFF PASS hopak_sqt-base: 30 passed; not applicable: lock, frozen, rebuilt, levels
    rev: SIGNOFF PASS hopak_sqt-rev: 31 passed; not applicable: lock, rebuilt, levels
    project checks: PASS (13 of 13)

The record check passed on both outlines (18 of 18 figures within 2% of
``runs/signoff.csv``), and every figure came out equal: setup +1.449 and
+1.136 ns, hold +0.084 and +0.081 ns, cell area 719,375 and 726,159 um2,
wire 3.820 and 3.939 m, power 45.32 and 45.22 mW, 20,865 synthesized cells.

The working tree's runs, from which ``runs/signoff.csv`` was recorded, gave
the same verdicts. The lock check passed there, beside the locked limits; the
clone has no lock folder beside it. Coverage was 100% of 509 lines and 183 of
184 branches, mutants 26 of 30 and 18 of 20 with the same six survivors, the
``faults`` check saw the bench fail on the 1.0 entry rule, and the goal on
the bench's line-rate command wait read 38 cycles against 41 on both
outlines. The revision's ``[frozen]`` table held its logic and pin order to
the base's scan netlist (0 changes each), and ``equiv-rev-final`` proved its
routed netlist equal to that netlist.

Before and after
----------------

Release 1.1 against release 1.2, from the whole sign-off runs of each
(``runs/signoff.csv`` of c628534 and of this release):

=================================  ==============  ==============  ==============  ==============
Figure                             base 1.1        base 1.2        rev 1.1         rev 1.2
=================================  ==============  ==============  ==============  ==============
setup at slow (ns)                 +1.550          +1.449          +1.365          +1.136
hold, worst corner (ns)            +0.086          +0.084          +0.095          +0.081
shift setup at slow (ns)           +6.160          +6.123          +7.243          +7.374
shift hold (ns)                    +0.086          +0.084          +0.095          +0.081
IR drop, VDD and VSS               0.226%, 0.091%  0.131%, 0.134%  0.410%, 0.196%  0.245%, 0.119%
synthesized cells                  20,738          20,865          20,738          20,865
placed cells                       32,378          34,574          33,484          36,223
cell area (um2)                    687,728         719,375         694,884         726,159
utilization, with SRAMs            50.1%           50.5%           53.4%           53.9%
wire (m)                           3.853           3.820           3.886           3.939
power, workload (mW)               43.84           45.32           43.91           45.22
=================================  ==============  ==============  ==============  ==============

Figures that got worse, and why:

* Setup at slow lost 0.10 ns in the base and 0.23 ns in the revision. The
  base's worst path is now the classify loop (forwarding select to the class
  register, +1.449 ns); 1.1's was the REORDERED read. The revision's is the
  counter stage's loss add (``gap_count`` to ``counters_held``, 48 cells of
  logic, +1.136 ns); 1.1's was the WIN1 read. Both paths are inside the
  logic that the specification's budgets give about 7.3 and 7.1 ns; they were
  placed anew among the spare clusters and under the new wire models, which
  estimate about 0.12 ns too well at global route (*Wire models*). Both
  still leave over a tenth of the period. Why the revision's counter add came
  out 0.31 ns below the base's worst path was not traced.
* Hold at the fast corner lost 2 and 14 ps, to +0.084 and +0.081 ns; the
  flow repairs to a margin of 0.1 ns on estimates, and extraction takes some
  of it.
* The base's VSS drop grew from 0.091% to 0.134%, with its worst point at a
  pass-through repeater in the upper row's wide gap, where 256 repeaters
  switch with the bus every cycle.
* Cell area grew by 4.6% and 4.5%: 35,380 um2 of spare and tie cells in
  both. Placed cells grew by 2,196 and 2,739, of which 2,849 are the pool's.
  Against the 1.0 layouts, which 1.1 kept but for its ECO cells, setup and
  design repair put in 511 and 675 fewer cells (4,472 and 4,864 um2 less),
  and the base's ``clk`` tree is built of larger buffers (26,911 against
  21,833 um2).
* Power rose by 1.5 and 1.3 mW (3%). The 185 spare flops sit on the ungated
  tree and are clocked every cycle, and the base's ``clk`` tree is larger;
  how the rise splits between them was not measured.

The revision's shift setup improved, and both outlines' VDD drops fell.

Cells added by layout
---------------------

``flow/cell_inventory.py`` counts the cells of each routed netlist that the
synthesized netlist does not hold, by kind and with their area. This is for
a later area and power recovery; this release recovers nothing.

Synthesis gives 20,865 cells of 468,184 um2. Layout removed 1,410 of them in
the base (1,030 buffers, 305 inverters and 75 gates that repair took out or
rebuilt) and 1,389 in the revision, and added these:

=============================  ======  ==========  ========  ==============  ========================================================
Kind                           Base    Base (um2)  Revision  Revision (um2)  Main cells, base
=============================  ======  ==========  ========  ==============  ========================================================
spare tie cells                740     5,371       740       5,371           tielo 592, tiehi 148
spare cells                    2,109   30,014      2,109     30,008          inv 296, nand2 296, nor2 296, sdfrbpq 185
port buffers                   1,501   20,216      1,501     20,613          dlygate4sd3 688, buf 658, dlygate4sd2 153, dlygate4sd1 2
clock tree                     1,321   26,911      1,636     22,466          buf 1321
macro clock chains             38      896         50        1,179           buf 38
scan enable tree               1,170   18,307      1,170     18,307          buf 1170
reset trees                    220     3,491       220       3,491           buf 220
scan lockup latch and its tie  2       36          2         36              dllrq 1, tiehi 1
hold delay cells               1,513   11,883      2,534     19,312          buf 1397, dlygate4sd2 60, dlygate4sd1 30, dlygate4sd3 26
setup and design repair        3,641   25,652      3,920     28,568          buf 1973, inv 1596, nor2b 8, dlygate4sd3 6
antenna diodes                 2       11          3         16              antennanp 2
tie cells                      2,862   20,771      2,862     20,771          tielo 2136, tiehi 726
all added                      15,119  163,559     16,747    170,140
=============================  ======  ==========  ========  ==============  ========================================================

Port buffers include the buffers of ``buffer_ports`` that hold repair sized
into delay cells for hold at the MAC and AXI4-Lite inputs, and the 256
pass-through repeaters in the upper row's wide gap. Tie cells are one for
each tied macro pin (bit masks high, BIST inputs low) and the scan flops
without a reset. The revision's clock tree is built of inverters where the
base's is of buffers, and it needed 1,021 more hold cells than the base,
which was not traced further.

IR drop
-------

Sign-off feeds each supply over its 75 or 76 TopMetal1 straps, 50.4 um apart,
and the Metal1 rails reach them through via stacks. In both outlines the
worst VDD point lies at an edge of the core:

* In the base it is at the north-east corner (3792 to 3806 um, 1818 um), in
  the north strip beside the core's east edge, at the clock leaf buffer
  ``clkbuf_leaf_162_clk``, 1.57 mV (0.131%).
* In the revision it is at the west edge (20 to 27 um, 1418 um), in the two
  rows of the west pass-through column just under the first macro of the
  upper row, 2.94 mV (0.245%). The revision placed 47 cells in those rows,
  18 of them hold buffers on the pass-through data, which switches every
  cycle, and a spare cluster; the base has 24 cells there and a drop of
  1.48 mV. The revision's strip is gone, so the column is the corner of its
  core, and its rails end there.

The drop is a twelfth of the 3% limit in the revision and a twentieth in the
base. A chip that adds its own grid's drop on top has the rest of the limit
(*HOPAK-SQT integration notes*).

Spare pool, revision field and pins
-----------------------------------

``make check-spares`` on both routed outlines found all 148 clusters
complete, every register within 170 um (base) and 191 um (revision) of one,
every spare input tied and every spare gate output open, every spare flop in
a chain on the ungated tree. ``make check-revision`` read 0x02 from the
tie cells that drive the ID field in both routed netlists. ``make
check-pin-file`` found all 1,277 pins of each outline equal to the hand-off
pin file of release 1.1 (608 south, 49 north, 364 west, 256 east), and
``check-pins-final`` every kept pin of the revision equal to the base's. Each
check failed on its bad input (``-bad`` targets), as it must.

An open that only sign-off saw
------------------------------

The first whole sign-off of the base failed one check::

    FAIL  parasitics   0 of 3 items passed, 813 s
            fail slow_1p08V_125C: 1 of 33863 loaded nets have no or partial parasitics (unrouted or open?): spare_search3_66_low_0

The net is a spare cluster's tie net of nine pins. In sign-off's SPEF its
driver's node had no resistor to the rest of the net, while the layout
tool's own extraction of the same DEF joined every pin. OpenROAD reading the
DEF reproduced the open, and the routing and LVS checks found none, so the
wiring is joined on the wafer and only the DEF reading splits it. Removing
the router's patch shapes from the net did not join it; routing the net
afresh did. The finish stage now extracts the written DEF in OpenROAD
(``flow/def_opens.tcl``), lists every net whose pins the wiring does not
join (``flow/spef_opens.py``) and routes those again, up to three rounds. In
this release it routed the one net once in the base, and found none in the
revision.

Hand-off views
--------------

``make handoff`` wrote the GDS, abstract, slow and fast timing models and
SPEF, netlist, the SDC of each mode and the pin file of both outlines, and
read each back. ``make handoff-compare`` timed each model against sign-off's
port paths on 24 arcs at each corner, beside the routed block timed flat on
sign-off's own SPEF. The largest differences were 22 ps (base, slow,
``tx_out_data[0]``), 7 ps (base, fast), 34 ps (rev, slow, ``s_axi_rdata[0]``)
and 12 ps (rev, fast), and sign-off's path table held every arc, so no flat
timing had to stand in for one.

Against the release 1.1 views, the models moved with the new trees
(``flow/compare_models.py``, first table entries). At slow, the base's clock
tree paths grew by 0.27 to 0.30 ns on average, its setup arcs fell by 0.30 ns
and its hold and clock-to-output arcs grew by 0.31 and 0.19 ns; the
revision's moved the other way, by 0.12 to 0.18, 0.22, 0.22 and 0.07 ns. At
fast the moves are about a third as large. Single AXI4-Lite arcs moved by up
to 1.6 ns. The integration notes give the new latency table.

Extra DRC rules
---------------

``make drc-extra`` ran the drc check alone with the kit's extra rules on the
GDS files of both outlines, on 4 cores each, beside the other runs. Both
passed: 862 rules, no marker (base 7,187 s, rev 7,285 s)::

    PASS  drc          3 of 3 items passed, 7187 s
    PASS  drc          3 of 3 items passed, 7285 s

The GDS that each run checked (sign-off's merge of the layout with the kit's
cells) gave the same digest, header dates aside, as the one that the release
clone's own drc check merged, so these runs checked the released layouts.

Density was not checked; the chip fills the block.

CI
--

``bash .ci/run`` on a clean clone of c658b00 with an empty ``HOME`` passed
all eight steps (``8 passed, 0 failed``) in about 11 minutes on 4 cores,
beside the release run. The function step now includes the planted 1.0
entry rule, and the last step reads the ID revision field from the
synthesized netlist and sees the check fail on a netlist with one bit moved.
d7c8b00 changes only a make rule that CI does not use. On a clean clone of
2707ef8, which adds only documents and records to the release commit, the
eight steps passed again in 339 s on 8 cores.

Not run
-------

``make model`` is not part of the release run and did not change.

The ECO stage (``flow/eco.tcl``) is not part of the release run either. After
the release it was run once on the routed base, metal-only, with this patch
script, which joins the nearest spare inverter to a register's output and
leaves its new net without a load::

    set register [register_inst "u_host.command_kind\[0\]"]
    set spare [take_spare sg13g2_inv_1 $register]
    set inverted [join_spare $spare [list A [register_q "u_host.command_kind\[0\]"]]]

The first run stopped with ``ODB-0369``, because the database refuses to
rewire a cell that the pool keeps from repair; a4198c1 clears the mark on
the taken spare. The second run (``make gds LAYOUT_VARIANT=base-eco
ECO_PATCH=... ECO_METAL_ONLY=1``) took ``spare_search0_11_inv_1_0``, 152 um
from the register, and ended::

    ECO: 0 cells added (0 of the patch, 0 from repair), 0 removed, 0 moved or resized, 3 nets routed again

The finish stage passed on it, and every component line of its DEF, fill
included, equals the base's, so only metal changed. The probe's open net
would fail sign-off, so it was not signed off, and the script is not kept in
the project: it changes the function. No real change has used the pool yet.
