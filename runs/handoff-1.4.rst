Hand-off views of release 1.4
=============================

Release 1.4 changes only the metal of the routed 1.3 layouts of both outlines
(*HOPAK-SQT specification*, Late changes, "Write gating of the SRAM words").
``make handoff`` now writes each outline's views from its changed layout
(``base-eco``, ``rev-eco``) into ``build/handoff/base`` and
``build/handoff/rev``, the folders of earlier releases. The hand-off targets
of one outline take ``LAYOUT_VARIANT=base`` or ``rev`` and run on the changed
layout of that outline. We compared the views with those of release 1.3,
which ``make release-1.3-handoff`` writes in the worktree of commit 06f689c
with that commit's own scripts, after the digest check of its routed layouts.

The figures below are from the layouts of commit c050c9a, whose ECO route
holds the block's pin nets (*Release 1.4* in ``runs/``), with the GDS
digests given there. An earlier route, which let the revision's router move
``verdict_data[37]``, changed that pin's antenna figures in the abstract.

Runs
----

Every session ran on 2 threads, beside the sign-off runs.

==================================================  ========  ==========================================
Step                                                Time (s)  Result
==================================================  ========  ==========================================
``make release-1.3-handoff LAYOUT_THREADS=2``       about 80  pass, views of both 1.3 outlines checked
``make handoff LAYOUT_THREADS=2``                   about 80  pass, views of both outlines checked
``make handoff-release-compare``                    about 45  FAIL on both outlines (below)
``make handoff-compare``, base and rev              about 10  pass
==================================================  ========  ==========================================

The release run of *Release 1.4* repeats these steps in a clean clone, with
the failing cases of the checks.

The models against sign-off's paths
-----------------------------------

``make handoff-compare`` on each outline times the models in the chip's
conditions (``sg13g2_buf_4`` drivers, 10 fF loads, propagated clocks)
against sign-off's own port paths of the working tree's sign-off runs
(commit 39b50a3), which read the same layouts. The 1.4 models agree within
28 ps (base) and 22 ps (rev) at slow and 9 ps at fast, with no arc missing;
release 1.3 gave 29, 23 and 8 ps. The largest differences are
``s_axi_wdata[0]`` setup on base and ``s_axi_rdata[0]`` clock to output on
rev, both at slow.

The same comparison with the 1.3 views as ``HANDOFF_DIR``, on the same
sign-off runs, gives the old models' figures beside the new:

==================================  ========  ========  ========  ========
Clock to output, max, at slow (ns)  base 1.3  base 1.4  rev 1.3   rev 1.4
==================================  ========  ========  ========  ========
``verdict_data[47]``                3.065     3.655     3.028     4.007
``verdict_valid``                   3.157     3.650     3.005     3.898
``tx_out_data[0]``                  2.774     2.774     2.817     2.817
``s_axi_rdata[0]``                  3.414     3.414     3.367     3.367
==================================  ========  ========  ========  ========

The figures count from the clock pin, with the tree's latency. Sign-off
gives ``verdict_data[47]`` of the revision 3.01 ns of output setup slack at
slow against the 4.4 ns budget outside the block (*HOPAK-SQT integration
notes*, Port budgets), the worst of its outputs, and every output of the
base keeps 3.33 ns or more. Timed the same way, the 1.3 models would leave
0.59 ns (base) and 0.98 ns (rev) more on ``verdict_data[47]``.

Against release 1.3
-------------------

``flow/handoff_release_compare.py`` reads the abstract, the pin file, the
netlist and both timing models of each release. It fails on any difference
of a pin, a shape, the size or an obstruction of the abstract, on any row of
the pin file, and on a port or pin capacitance of a model. Obstructions are
compared as the area that each layer covers, so the same area cut into other
rectangles would pass. Every arc whose delay or constraint moves by more than
1 ps at any table point is listed with its largest move. Where the model
writer chose other index points for a table, the 1.3 table is read between
its own points.

======================  ======================================  ======================================
View                    base                                    rev
======================  ======================================  ======================================
abstract, pins          1,279 pins, the same shapes, layers,    the same
                        directions and antenna figures
abstract, size          3,828 by 1,939.14 um, unchanged         3,828 by 1,825.74 um, unchanged
abstract, obstructions  differ on Metal1 to Metal5              differ on Metal1 to Metal5
pin file                identical byte for byte, 1,277 rows     identical byte for byte, 1,277 rows
constraints             both modes identical byte for byte      both modes identical byte for byte
netlist                 260,490 cells, none added, removed or   236,958 cells, none added, removed or
                        changed, 50 new nets (all ``gating_``)  changed, 50 new nets (all ``gating_``)
moved cell pins         158 on 62 cells                         157 on 62 cells
model ports             1,277 in both, none missing or new      1,277 in both, none missing or new
model pin capacitance   7 output pins differ at slow and 5 at   23 output pins differ, by 0.30 fF at
                        fast, by 0.09 fF at most                most
parasitics, slow        565.7 to 567.8 pF                       584.2 to 586.9 pF
verdict                 FAIL                                    FAIL
======================  ======================================  ======================================

The verdict lines::

    VERDICT base: FAIL, LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5; slow model pins (0 missing, 0 new, 7 with another direction or capacitance); fast model pins (0 missing, 0 new, 5 with another direction or capacitance)
    VERDICT rev: FAIL, LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5; slow model pins (0 missing, 0 new, 23 with another direction or capacitance); fast model pins (0 missing, 0 new, 23 with another direction or capacitance)

The failure stands in ``signoff/pending`` as ``handoff-release-abstract``.

Obstructions
~~~~~~~~~~~~

The abstract's obstructions follow the block's own wires on Metal1 to Metal5,
so the new wires of the change and the nets that it routed again move them.
A metal-only change cannot keep them, since its new wires need room on those
layers. TopMetal1 and every pin are unchanged. Area in um2:

==========  ============  ===========  ============  ===========
Layer       base added    base gone    rev added     rev gone
==========  ============  ===========  ============  ===========
Metal1      0.0           18.5         1.3           3.9
Metal2      190.9         856.6        5.1           343.3
Metal3      38.4          48.9         146.2         204.5
Metal4      7,917.3       1,937.4      12,542.5      185.7
Metal5      19,731.7      756.1        23,554.4      22.2
TopMetal1   0             0            0             0
==========  ============  ===========  ============  ===========

On Metal1 to Metal5 the obstructions cover 2.9 to 6.7 mm2 of the die, and
the added area is at most 0.8% of a layer's. The largest single piece is a
Metal5 strip of 5,470 um2 on base (x 1,682.5 to 2,958.9 um, y 1,389.9 to
1,397.4 um), the long leg of the in-order and loss write enables. A chip that
kept the 1.3 abstract could route through gaps that 1.4 now fills, so the 1.4
abstract must go with the 1.4 GDS. The chip routes only TopMetal2 over the
block (*HOPAK-SQT integration notes*), where nothing changed.

Pin capacitances
~~~~~~~~~~~~~~~~

Only output pins differ, where the model gives the port net's own
capacitance, coupling included. No input pin changed, and no pin net was
laid again: the changes come from new wires beside the port nets.

=======  ============================================  ==================================
Outline  Pins                                          Largest change at slow
=======  ============================================  ==================================
base     ``verdict_data[34]``, ``[35]``, ``[41]``,     ``verdict_data[46]``, 3.832 to
         ``[43]`` to ``[46]``                          3.926 fF
rev      ``verdict_valid`` and 22 bits of              ``verdict_data[37]``, 54.016 to
         ``verdict_data``                              53.716 fF, and ``[47]``, 49.911 to
                                                       50.191 fF
=======  ============================================  ==================================

Arcs
~~~~

Every arc that moved by more than 1 ps, by port group, with the largest move
in ps at any table point. Each clock-to-output arc appears twice in a model,
once more with the early times, and is counted once here.

================================================  ==========  ==========  ==========  ==========
Port group and arc                                base slow   base fast   rev slow    rev fast
================================================  ==========  ==========  ==========  ==========
``verdict_data[45..47]``, ``verdict_valid``,      4 ports,    4 ports,    4 ports,    4 ports,
clock to output                                   +387 to     +129 to     +850 to     +279 to
                                                  +567        +185        +962        +307
other ``verdict_data``, clock to output           45 ports,   33 ports,   38 ports,   20 ports,
                                                  -218 to     -68 to      -52 to      -17 to
                                                  +42         +15         +33         +11
``s_axi_araddr``, setup                           10 ports,   10 ports,   10 ports,   1 port,
                                                  +38 to +41  +14 to +16  +7          +2
``s_axi_awaddr``, setup                           none        none        10 ports,   none
                                                                          +1
``s_axi_arvalid``, setup and hold                 none        none        +15 and -7  +5 and -1
``s_axi_rdata``, clock to output                  13 ports,   5 ports,    6 ports,    3 ports,
                                                  -9 to +13   -3 to +4    +1 to +21   +1 to +7
minimum period of ``axi_clk``                     +10         +4          +15         +5
minimum period of ``clk``, clock tree paths       +2          +1          +1          under 1
every other arc                                   under 1     under 1     under 1     under 1
================================================  ==========  ==========  ==========  ==========

The change taps the registers of ``verdict_data[45]`` to ``[47]`` and
``verdict_valid`` for its gating terms, four or five new loads each, in spare
cells of the classify clusters. The new loads and their Metal4 and Metal5
legs hang on the nets that drive those output pins, so the registers' clock
to output grows by up to 0.57 ns (base) and 0.96 ns (rev) at slow. The other
verdict bits move with the coupling of the wires beside them, in both
directions. We did not trace why the read address setup of the base grew by
up to 41 ps.

Not checked
-----------

The GDS and SPEF files were not compared with release 1.3's beyond the
parasitic totals that the hand-off check prints. The comparison takes no
tolerance on pin capacitance, so the release fails it on output pin
capacitances of under 0.3 fF as well as on the obstructions.
