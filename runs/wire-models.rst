Wire models
===========

Up to release 1.1, placement, the clock tree and global-route repair
estimated wires with the flow platform's fitted RC figures, and only the
finish stage took the kit's via resistance. The fitted figures give every via
2 ohm, a tenth of the 20 ohm that the technology LEF states and sign-off's
extraction uses, and give Metal2 to Metal5 about five times the LEF's sheet
resistance per micron (2.5 against 0.52 ohm/um) to make up for it. The
finish stage and the hand-off views set the vias to the LEF's values by
typed-in numbers and left the metal at the fitted figures.

Release 1.2 gives every stage one set of figures, read from the kit's files
when the stage starts (``set_wire_models`` in ``flow/setup.tcl``):

===============  ====================  =======================================
Layer            Resistance            Capacitance
===============  ====================  =======================================
Metal1           0.84 ohm/um           0.134 fF/um
Metal2, Metal3,  0.52 ohm/um           0.141 fF/um (Metal5 0.136)
Metal4, Metal5
Via1 to Via4     20 ohm a cut          \-
TopVia1, 2       4 and 2.2 ohm a cut   \-
===============  ====================  =======================================

Resistance is the LEF's sheet resistance at the layer's width and its cut
resistance, as sign-off takes them. Capacitance is the value of the kit's
extraction rules for the layer's densest pattern: a minimum-width wire between
the layers below and above it, with neighbours at minimum spacing, coupling
and ground together. The finish stage extracts with the same rules file,
from the kit, where sign-off reads it.

First attempt: the LEF's capacitance
------------------------------------

The first run took the capacitance from the LEF as well (area and edge
capacitance at the layer's width, 0.089 to 0.093 fF/um). Placement and
repair then saw a third less load than the extraction finds. The finish
stage's extraction of that base layout gave 514.6 pF of wire over 3,775,642
um, 0.136 fF/um, and its worst setup path fell to +0.71 ns at slow, against
+1.55 ns in release 1.1. The path ran through a ``sg13g2_nand3_1`` driving a
net of 103 fF with a slew of 1.40 ns, which repair had left alone because it
estimated the net a third lighter::

    4    0.103    1.403    1.190    3.747 v _21691_/Y (sg13g2_nand3_1)
    ...
                                     0.706   slack (MET)

The rules' densest pattern (0.134 to 0.141 fF/um) matches the extracted
mean, and with it the same path closed with the rest.

Old and new models on one layout
--------------------------------

The base was laid out twice from the same 1.2 netlist and scripts at 8
threads, once with the platform's figures (``LAYOUT_WIRE_MODELS=platform``,
``build/layout/base-platform``) and once with the kit's. The stage figures
come from each stage's own report (``flow/stage_slack.py``), the last row
from ``signoff run --only slack`` on the old layout's final DEF and from the
whole sign-off run of the new one (*Release 1.2*). Slack in ns; hold at
placement is with ideal clocks.

=================  =============  =============  =============  =============
Stage              Setup, slow    Hold, slow     Setup, fast    Hold, fast
                   old / new      old / new      old / new      old / new
=================  =============  =============  =============  =============
placement          +1.22 / +1.23  -0.51 / -0.53  \-             \-
after the tree     +1.52 / +1.63  +0.14 / +0.22  +3.75 / +3.90  +0.10 / +0.10
global route       +1.49 / +1.57  +0.19 / +0.24  +3.99 / +3.94  +0.10 / +0.10
finish, extracted  +1.50 / +1.62  +0.23 / +0.28  +3.94 / +3.93  +0.10 / +0.05
sign-off           +1.55 / +1.45  +0.28 / +0.28  +3.46 / +3.43  +0.09 / +0.08
=================  =============  =============  =============  =============

The old figures gave a 0.05 ns too pessimistic setup estimate at global route
(+1.49 against +1.55 at sign-off); the new ones give a 0.12 ns optimistic one
(+1.57 against +1.45). Both layouts were repaired to the same hold margin, so
hold reads the same at the end. What the change moved:

* The tree builder built a different ``clk`` tree: 1,321 buffers with a
  latency of 2.05 to 2.14 ns at slow under the new figures, 1,853 cells,
  mostly inverters, with 1.63 to 1.76 ns under the old. Why it chose a slower
  tree was not traced. The macro clock chains follow the tree, and the far
  macros missed their offset from the taps that were left (*Release 1.2*), so
  the chains' stages were lengthened from 350 to 500 um (*HOPAK-SQT
  specification*, section Clock tree), which also serves the old figures.
* Hold repair put in 1,513 cells under the new figures against 674 under the
  old, and setup and design repair 3,641 against 4,162 (``flow/cell_inventory.py``).
  The added hold cells cost 5,900 um2 and the repair saved 4,600 um2; the
  cell count was not traced further.
* At sign-off the old layout has 0.10 ns more setup slack and the same hold.
  Its worst setup path is the LOSS read into its capture register; the new
  one's is the classify loop, from the forwarding select to the class
  register.
* The estimates now err on the optimistic side by about 0.12 ns of setup at
  global route, where they erred by 0.05 ns on the pessimistic side. The
  capacitance is right on average, so the difference lies in the resistance,
  where the fitted figures priced each micron of wire high enough to cover
  detours and vias.

The release keeps the new figures, because they are the kit's and the ones
sign-off measures with, and because the finish stage now uses the same
resistances as sign-off (the old finish stage extracted with the fitted metal
resistance and the kit's vias, a mix of the two). The 0.12 ns of optimism is
within the margin that the layouts close with, and is stated here so that a
later run does not take the estimates at face value.
