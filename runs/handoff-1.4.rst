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

Runs
----

The build started from copies of the routed databases of an earlier build of
the same commits. ``make gds`` of ``base-eco`` and ``rev-eco`` found the
inputs of every stage unchanged, passed the digest check of release 1.3 on
both outlines and only wrote the GDS files again. Every session ran on 3
threads. The base views written once more on one thread were the same byte
for byte, GDS included, and so were those that ``make check-handoff-bad``
wrote again.

==================================================  ========  ==========================================
Step                                                Time (s)  Result
==================================================  ========  ==========================================
``make release-1.3-handoff LAYOUT_THREADS=3``       83        pass, views of both 1.3 outlines checked
``make handoff LAYOUT_THREADS=3``                   82        pass, views of both outlines checked
``make handoff-release-compare``                    45        FAIL on both outlines (below)
``make handoff-release-compare-bad``                21        passed (the comparison fails as it must)
``make check-handoff-bad``                          46        passed (the check fails as it must)
``make handoff-compare``, base and rev              6 and 5   pass
``make handoff-compare-bad``, base                  6         passed (the comparison fails as it must)
==================================================  ========  ==========================================

``handoff-compare`` read the whole sign-off runs of the changed layouts
through ``COMPARE_SIGNOFF_DIR``. Those runs read the same ``final.def`` as the
views (sha256 ``a69f1362...`` base, ``0154a36c...`` rev). Without the
variable the target reads ``build/signoff/hopak_sqt-base`` and ``-rev``,
where ``make signoff`` writes.

The models against sign-off's paths
-----------------------------------

Timed in the chip's conditions, the 1.4 models agree with sign-off's own port
paths within 28 ps (base) and 22 ps (rev) at slow and 8 ps at fast, with no
arc missing. Release 1.3 gave 29, 23 and 8 ps. The largest differences are
``s_axi_wdata[0]`` setup on base and ``s_axi_rdata[0]`` clock to output on
rev, both at slow.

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
abstract, size          3,828 by 1,939.14 um, unchanged         unchanged
abstract, obstructions  differ on Metal1 to Metal5              differ on Metal1 to Metal5
pin file                identical byte for byte, 1,277 rows     identical byte for byte, 1,277 rows
constraints             both modes identical byte for byte      both modes identical byte for byte
netlist                 260,490 cells, none added, removed or   236,958 cells, none added, removed or
                        changed, 50 new nets (all ``gating_``)  changed, 50 new nets (all ``gating_``)
moved cell pins         158 on 62 cells                         157 on 62 cells
model ports             1,277 in both, none missing or new      1,277 in both, none missing or new
model pin capacitance   4 output pins differ, by 0.08 fF at     6 output pins differ, by 0.08 fF at
                        most                                    most
parasitics, slow        565.7 to 568.5 pF                       584.2 to 587.7 pF
verdict                 FAIL                                    FAIL
======================  ======================================  ======================================

The verdict lines::

    VERDICT base: FAIL, LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5; slow model pins (0 missing, 0 new, 4 with another direction or capacitance); fast model pins (0 missing, 0 new, 4 with another direction or capacitance)
    VERDICT rev: FAIL, LEF obstructions on Metal1, Metal2, Metal3, Metal4, Metal5; slow model pins (0 missing, 0 new, 6 with another direction or capacitance); fast model pins (0 missing, 0 new, 6 with another direction or capacitance)

Obstructions
~~~~~~~~~~~~

The abstract's obstructions follow the block's own wires on Metal1 to Metal5,
so the new wires of the change and the nets that it routed again move them.
TopMetal1 and every pin are unchanged. Area in um2:

==========  ============  ===========  ============  ===========
Layer       base added    base gone    rev added     rev gone
==========  ============  ===========  ============  ===========
Metal1      5.3           16.5         815.0         0.0
Metal2      5,975.0       156.5        2,605.1       222.3
Metal3      1,227.7       5.2          4,018.5       198.9
Metal4      4,197.3       1,821.1      6,012.6       659.1
Metal5      3,238.8       412.3        7,617.9       217.7
TopMetal1   0             0            0             0
==========  ============  ===========  ============  ===========

On Metal1 to Metal5 the obstructions cover 2.9 to 6.7 mm2 of the 7.42 mm2
die, and the added area is under 0.3% of any layer's. The largest single piece is a Metal2 strip
of 4,248 um2 on base (x 1,572 to 1,585 um, y 1,400 to 1,771 um). A chip that
kept the 1.3 abstract could route through gaps that 1.4 now fills, so the 1.4
abstract must go with the 1.4 GDS.

Pin capacitances
~~~~~~~~~~~~~~~~

Only output pins differ, where the model gives the port net's own
capacitance. No input pin changed.

=======  ============================================  ==================================
Outline  Pins                                          Largest change at slow
=======  ============================================  ==================================
base     ``verdict_data[43]`` to ``[46]``              ``verdict_data[46]``, 3.832 to
                                                       3.915 fF
rev      ``verdict_data[33]``, ``[34]``, ``[37]``,     ``verdict_data[34]``, 80.759 to
         ``[45]``, ``[46]``, ``verdict_valid``         80.839 fF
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
clock to output                                   +642        +207        +1,071      +341
other ``verdict_data``, clock to output           44 ports,   28 ports,   45 ports,   35 ports,
                                                  -214 to     -67 to      -46 to      -15 to
                                                  +23         +8          +70         +22
``s_axi_araddr``, setup                           10 ports,   10 ports,   10 ports,   10 ports,
                                                  +31         +10         +21         +7
``s_axi_rdata``, clock to output                  4 ports,    2 ports,    1 port,     none
                                                  -10 to +3   -3 to +1    +3
clock pins, tree paths and minimum period         +8          +2          +7          +2
``mac3_tvalid``, hold                             none        none        +1.7        none
every other arc                                   under 1     under 1     under 1     under 1
================================================  ==========  ==========  ==========  ==========

The change taps the registers of ``verdict_data[45]`` to ``[47]`` and
``verdict_valid`` for its gating terms, four or five new loads each, in spare
cells of the classify clusters. On base the net of ``verdict_data[47]``
went from 78.5 to 185.6 fF at slow, and its clock-to-output arc from 3.063 to
3.704 ns at the table point of 0.33 ns clock slew and 23 fF load. The other
verdict bits move with their neighbours. The wires of ``verdict_data[35]`` on
base are unchanged, but in 1.3 they ran beside the tapped nets of bits 45 and
46 (37 and 30 fF of coupling), which now run elsewhere, so its net fell from
110.8 to 72.0 fF and its arc by 214 ps. We did not trace why the read address
setup grew by up to 31 ps.

In the chip's conditions (``sg13g2_buf_4`` drivers, 10 fF loads, propagated
clocks), ``make handoff-compare`` with the 1.3 views as ``HANDOFF_DIR`` gives
the 1.3 models' figures on the same sign-off folders:

==================================  ========  ========  ========  ========
Clock to output, max, at slow       base 1.3  base 1.4  rev 1.3   rev 1.4
==================================  ========  ========  ========  ========
``verdict_data[47]``                3.065     3.732     3.028     4.133
``verdict_valid``                   3.157     3.636     3.005     4.064
``tx_out_data[0]``                  2.774     2.774     2.817     2.817
``s_axi_rdata[0]``                  3.414     3.414     3.367     3.367
==================================  ========  ========  ========  ========

The figures count from the clock pin, with the tree's latency. Sign-off's
runs give ``verdict_data[47]`` 3.31 ns (base) and 2.88 ns (rev) of output
setup slack at slow against the 4.4 ns budget outside the block
(*HOPAK-SQT integration notes*, Port budgets). Timed the same way, the 1.3
models would leave 0.67 and 1.11 ns more.

Not checked
-----------

The GDS and SPEF files were not compared with release 1.3's beyond the
parasitic totals that the hand-off check prints. The comparison takes no
tolerance on pin capacitance, so the release fails it on output pin
capacitances of under 0.1 fF as well as on the obstructions.
