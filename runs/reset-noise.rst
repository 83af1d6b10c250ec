Reset tree noise
================

The reset trees carry ``rst_n`` and ``axi_rst_n`` from the scan-mode select
behind each synchronizer to the flops' asynchronous ``RESET_B`` pins, through
``buf_8`` and ``buf_16`` cells above ``buf_4`` leaves (*HOPAK-SQT
specification*, section Scan). In both outlines of release 1.3 the layout
tool's repair warns that switching neighbours could move six of these nets,
the worst by 0.69 of the supply in the base and 0.71 in the revision. A reset
pin has no clock, so a pulse that reaches its level clears the flop whenever
it comes. We measured the named nets on the routed layouts of release 1.3 and
simulated each one with its neighbours. None of them can clear a flop, and no
metal change is needed.

Named nets
----------

The warning gives the number of nets and the worst one. We found the rest by
taking the named net off the design in a trial and running the check again
until it stayed quiet (``tools/reset_noise_report.tcl``). That reproduced the
route stage's warnings with the same counts and figures. On the global-route
estimates the check names six nets in each outline, and on the extracted
wires of the final layout three in the base and one in the revision:

=======  ==========================  ======  ============  =========
Outline  Net                         Driver  Global route  Extracted
=======  ==========================  ======  ============  =========
base     core_reset_tree_2_15_out    buf_8   0.69          0.66
base     host_reset_tree_2_1_out     buf_8   0.68          0.65
base     host_reset_tree_1_1_out     buf_4   0.66          0.62
base     host_reset_tree_1_10_out    buf_4   0.64          not named
base     host_reset_tree_2_0_out     buf_8   0.63          not named
base     core_reset_tree_2_0_out     buf_8   0.63          not named
rev      host_reset_tree_2_1_out     buf_8   0.71          0.69
rev      host_reset_tree_1_1_out     buf_4   0.65          not named
rev      core_reset_tree_2_15_out    buf_8   0.64          not named
rev      host_reset_tree_1_0_out     buf_4   0.63          not named
rev      core_reset_tree_2_0_out     buf_8   0.63          not named
rev      host_reset_tree_1_10_out    buf_4   0.62          not named
=======  ==========================  ======  ============  =========

The figures are the check's move as a share of the supply. A level-2 net
drives eight ``buf_4`` leaves, and a level-1 net drives ``RESET_B`` pins and a
few gates that take the reset as data. All twelve nets are studied below on
the final wires.

Coupling
--------

Sign-off's SPEF can't be used for this, because it books almost all coupling
as ground. It gives the twelve nets 0.6 to 14 fF of coupling out of 100 to
280 fF. The kit's extraction rules give 0.115 fF/um of coupling at the
minimum spacing of 0.21 um and none from 0.42 um on, where the neighbour's
share goes to ground. The reset nets run 880 to 2,390 um, mostly on Metal3 to
Metal5, and only 6 to 114 um of each has a neighbour on the next track. We
extracted the base once more without sign-off's 0.1 fF threshold
(``scripts/extract_couplings.tcl``), and the block's coupling stayed at
44.9 pF against 398.5 pF to ground, exactly as in sign-off's SPEF. The
threshold is therefore not the cause.

The layout tool's own extraction of the same wires (``final.spef``, written by
the finish stage) keeps couplings at wider spacings. Each net's total stays
within 3% of sign-off's, and 16% to 49% of it is coupling. For example
``g_port[3].u_search.record[44]`` runs 496 um beside
``core_reset_tree_2_15_out`` on Metal5, 1.26 um away, and couples 15.6 fF
(0.031 fF/um). We took the couplings from that extraction, scaled to slow by
sign-off's factor of 1.12, and the total capacitance from sign-off's slow
SPEF. Neither extraction is calibrated for coupling at these spacings, so
every net was also simulated with its whole capacitance moved to its
aggressors ("all coupled" below). No layout can couple more than that.

Aggressors
----------

OpenSTA timed every coupled net of the twelve victims on the routed netlist,
in functional mode, with sign-off's SPEF at slow and at fast
(``scripts/aggressor_windows.tcl``). The largest are mostly register outputs
and the repeaters behind them. Their falling arrivals begin 2.3 to 3.7 ns after
the clock edge at the port at slow (0.9 to 1.4 ns at fast), and their slews
run from 0.10 to 1.15 ns at slow and 0.04 to 0.41 ns at fast. Their windows
overlap, so they can switch together. Three of the largest are quiet in
functional mode. ``host_reset_tree_2_0_out``, beside two nets of the
revision, moves only with the reset that it shares with them,
``scan_en_tree_1_103_out`` only between shift and capture, and ``net525`` has
no arrival at all. They were simulated as switching all the same.

Driver resistance
-----------------

A dip pulls the driver's output down while its pull-up holds it. ngspice on
the kit's models gives the hold resistance of the tree's buffers with 10 to
20 uA drawn from the output, and from the current that pulls it down by a
quarter and by half of the supply (``scripts/reset_driver_resistance.sh``):

======  ======  =======  ========  ========
Corner  Cell    Small    Down 1/4  Down 1/2
======  ======  =======  ========  ========
slow    buf_4   632 ohm  848 ohm   1205 ohm
slow    buf_8   314 ohm  424 ohm   602 ohm
slow    buf_16  156 ohm  212 ohm   301 ohm
fast    buf_4   286 ohm  363 ohm   494 ohm
fast    buf_8   143 ohm  182 ohm   247 ohm
fast    buf_16  72 ohm   91 ohm    124 ohm
======  ======  =======  ========  ========

Glitch
------

The estimate is the specification's formula for a tie net (*HOPAK-SQT
specification*, section Tie cells), (R Cc / t) (1 - exp(-t / (R C))), with
the small-signal R at slow, the extracted Cc and C, and t the whole ramp of
the sharpest of the three largest aggressors. The simulation
(``scripts/reset_noise.py glitch``) builds each victim's RC tree from the
extraction, with its real driver and loads from the kit's transistor
netlists. A level-2 net gets its leaf buffers, each with its leaf net lumped
and one flop behind it, and a level-1 net gets its flops. Every flop first
takes a 1 on a clock edge. Every aggressor is then a falling ramp at the
sharpest slew on its net, all at the same instant, so the windows are not
used to spread them.

Base:

============================  ======  ======  ===  =========  ====================================================================  ==========  ===  ==================  =====  ==========  =======
Net                           Driver  Length  C    Cc         Largest aggressor                                                     Window      R    Peak                Width  Reset pins  Verdict
============================  ======  ======  ===  =========  ====================================================================  ==========  ===  ==================  =====  ==========  =======
``core_reset_tree_2_15_out``  buf_8   2274    247  0.9 / 55   ``g_port[3].u_search.record[44]`` (15.6)                              2.34-2.59   314  0.03 / 0.06 / 0.10  0.29   0.000       holds
``host_reset_tree_2_1_out``   buf_8   2194    273  2.9 / 133  ``u_classify.u_counter_stage.g_history[0].counters_held[57]`` (18.6)  2.67-2.95   314  0.13 / 0.12 / 0.17  0.16   0.001       holds
``host_reset_tree_1_1_out``   buf_4   1317    144  1.0 / 48   ``net5915`` (7.0)                                                     2.70-14.08  632  0.06 / 0.06 / 0.07  0.29   0.074       holds
``host_reset_tree_1_10_out``  buf_4   920     100  3.1 / 25   ``net4551`` (4.3)                                                     3.21-4.45   632  0.02 / 0.04 / 0.04  0.20   0.030       holds
``host_reset_tree_2_0_out``   buf_8   1669    189  0.8 / 57   ``net4572`` (17.4)                                                    3.05-4.82   314  0.03 / 0.07 / 0.09  0.19   0.000       holds
``core_reset_tree_2_0_out``   buf_8   1544    174  1.4 / 63   ``net7247`` (24.4)                                                    2.75-3.04   314  0.04 / 0.06 / 0.09  0.32   0.000       holds
============================  ======  ======  ===  =========  ====================================================================  ==========  ===  ==================  =====  ==========  =======

Revision:

============================  ======  ======  ===  ==========  ==================================  ==========  ===  ==================  =====  ==========  =======
Net                           Driver  Length  C    Cc          Largest aggressor                   Window      R    Peak                Width  Reset pins  Verdict
============================  ======  ======  ===  ==========  ==================================  ==========  ===  ==================  =====  ==========  =======
``host_reset_tree_2_1_out``   buf_8   2393    278  13.7 / 109  ``host_reset_tree_2_0_out`` (18.8)  3.40-3.76   314  0.16 / 0.19 / 0.23  0.24   0.000       holds
``host_reset_tree_1_1_out``   buf_4   1148    128  3.8 / 54    ``host_reset_tree_2_0_out`` (31.1)  3.40-3.76   632  0.14 / 0.14 / 0.19  0.09   0.193       holds
``core_reset_tree_2_15_out``  buf_8   1722    185  3.2 / 30    ``_03964_`` (3.3)                   2.35-6.69   314  0.05 / 0.05 / 0.07  0.17   0.000       holds
``host_reset_tree_1_0_out``   buf_4   1065    126  2.9 / 49    ``net3086`` (14.2)                  2.28-2.52   632  0.16 / 0.11 / 0.13  0.12   0.126       holds
``core_reset_tree_2_0_out``   buf_8   1461    178  3.4 / 79    ``net6645`` (11.9)                  2.56-2.83   314  0.05 / 0.09 / 0.11  0.26   0.000       holds
``host_reset_tree_1_10_out``  buf_4   877     102  0.6 / 38    ``net5143`` (13.4)                  2.30-11.59  632  0.04 / 0.05 / 0.08  0.15   0.045       holds
============================  ======  ======  ===  ==========  ==================================  ==========  ===  ==================  =====  ==========  =======

C is the net's capacitance in sign-off's slow SPEF and Cc its coupling there
and in the layout tool's extraction, both in fF. The window is the largest
aggressor's falling arrival at slow, in ns from the clock edge at the port,
and R the driver's small-signal hold resistance at slow. Peak is the deepest
dip at a pin of the net as a share of the supply: the estimate, then the
simulation at slow and at fast. The width is taken at half depth in the
deeper of the two simulations. Reset pins gives the deepest dip at a flop's
``RESET_B`` or at a leaf buffer's output.

Every pin of the twelve nets stays above 0.77 of the supply. The outputs of
the leaf buffers move by 0.001 of the supply at most, because a dip at a
buffer's input does nothing short of its switching level. The deepest dip at
a ``RESET_B`` pin is 0.19 of the supply, on ``host_reset_tree_1_1_out`` of
the revision at fast.

With all of each net's capacitance moved to its aggressors, in the base:

============================  ===========  =========  ===========  ==========  ==========  ==========  =====
Net                           Check        Tie bound  All coupled  Peak, slow  Peak, fast  Reset pins  Flops
============================  ===========  =========  ===========  ==========  ==========  ==========  =====
``core_reset_tree_2_15_out``  0.69 / 0.66  0.67       x4.58        0.27        0.39        0.000       hold
``host_reset_tree_2_1_out``   0.68 / 0.65  0.66       x2.08        0.26        0.36        0.001       hold
``host_reset_tree_1_1_out``   0.66 / 0.62  0.68       x3.06        0.18        0.23        0.229       hold
``host_reset_tree_1_10_out``  0.64 / -     0.61       x4.15        0.15        0.18        0.130       hold
``host_reset_tree_2_0_out``   0.63 / -     0.61       x3.34        0.24        0.31        0.000       hold
``core_reset_tree_2_0_out``   0.63 / -     0.59       x2.83        0.18        0.24        0.000       hold
============================  ===========  =========  ===========  ==========  ==========  ==========  =====

and in the revision:

============================  ===========  =========  ===========  ==========  ==========  ==========  =====
Net                           Check        Tie bound  All coupled  Peak, slow  Peak, fast  Reset pins  Flops
============================  ===========  =========  ===========  ==========  ==========  ==========  =====
``host_reset_tree_2_1_out``   0.71 / 0.69  0.68       x2.57        0.47        0.55        0.006       hold
``host_reset_tree_1_1_out``   0.65 / -     0.65       x2.38        0.36        0.48        0.479       hold
``core_reset_tree_2_15_out``  0.64 / -     0.61       x6.33        0.34        0.40        0.000       hold
``host_reset_tree_1_0_out``   0.63 / -     0.64       x2.65        0.32        0.34        0.345       hold
``core_reset_tree_2_0_out``   0.63 / -     0.58       x2.29        0.21        0.27        0.000       hold
``host_reset_tree_1_10_out``  0.62 / -     0.60       x2.69        0.14        0.23        0.124       hold
============================  ===========  =========  ===========  ==========  ==========  ==========  =====

Check gives the check's figure on the estimates and on extracted wires. The
tie bound is the formula above with both neighbours at minimum spacing along
the whole net and 0.1 ns edges. Then come the coupling factor at which all
capacitance is coupled, the deepest dip at the net's pins, and the deepest
dip at the reset pins. Every flop holds even then. The revision's
``host_reset_tree_1_1_out`` comes within 0.04 of the supply of the clearing
level at fast. On its ``host_reset_tree_2_1_out`` the dip at the leaf inputs
(0.55 at fast) passes the buffers' level, but is too short to turn them, and
their outputs move by 0.006.

Reset pin levels
----------------

We ramped ``RESET_B`` down over 100 ns in ngspice and noted where a flop that
holds 1 clears, and where a ``buf_4`` input turns the buffer's output. We
then narrowed a full-depth pulse with 30 ps edges until it no longer cleared
the flop. The Liberty's ``min_pulse_width`` of ``RESET_B`` at its sharpest
slew is given beside it.

======  ==============  ====================  ====================  =========  ========
Corner  Flop            RESET_B clears at     buf_4 input turns at  Pulse      Liberty
======  ==============  ====================  ====================  =========  ========
slow    sdfrbpq_1       0.469 (0.506 V)       0.504 (0.544 V)       0.168 ns   0.176 ns
slow    sdfrbpq_2       0.463 (0.500 V)       0.504 (0.544 V)       0.217 ns   0.198 ns
fast    sdfrbpq_1       0.479 (0.632 V)       0.517 (0.683 V)       0.073 ns   0.080 ns
fast    sdfrbpq_2       0.476 (0.628 V)       0.517 (0.683 V)       0.092 ns   0.089 ns
======  ==============  ====================  ====================  =========  ========

Levels are shares of the supply. The reset trees drive ``sdfrbpq_1`` flops
and a few ``sdfrbpq_2``. A flop needs a dip of 0.52 to 0.54 of the supply
at its pin, and a leaf buffer 0.48 to 0.50 at its input, for 0.07 to 0.22 ns.
The deepest dips found at the extracted coupling are 0.19 at a pin and 0.23
at a leaf input, so each threshold is more than twice the dip.

The reset nets are high whenever the logic runs, and a dip is the only
concern. While a reset is asserted the nets are low and the register outputs
beside them are held, though the pass-through and the other clock's logic
may still switch. A rising pulse of the same size would leave the reset
asserted. In shift mode the trees carry the reset pins through the scan-mode
select and stay high too. The shift clock switches the same cells with the
same slews, and the simulation aligned every edge anyway.

Why the check warns
-------------------

The check's figures come out close to the tie bound, within 0.06 of the
supply on every net named on extracted wires. It assumes neighbours at
minimum spacing on both sides along the whole net, all switching with sharp
edges. On the layout only 6 to 114 um of each net has a neighbour on the next
track, the extracted coupling is 16% to 49% of the capacitance, the
aggressors' edges take 0.10 to 1.15 ns at slow, and a level-2 net reaches
the flops only through a buffer that needs half the supply at its input.

Remedy
------

None is needed. If a later layout ever lets one of these nets clear flops,
the metal-only fixes are a reroute of the net with a free track on each side
where it runs beside switching wires, or a spare ``buf_4`` of the pool near
the far end of the net, which splits the wire that one driver holds.

Commands
--------

Each outline ran from the build of the release 1.3 clean clone, with 4
threads::

    make reset-noise LAYOUT_VARIANT=base LAYOUT_DIR=<release>/build/layout/base \
        NOISE_SIGNOFF_DIR=<release>/build/signoff/hopak_sqt-base
    make reset-noise LAYOUT_VARIANT=rev LAYOUT_DIR=<release>/build/layout/rev \
        NOISE_SIGNOFF_DIR=<release>/build/signoff/hopak_sqt-rev

The target lists the check's nets in the layout tool on ``9_route_global`` and
``final``, surveys the DEF and both SPEF files (``scripts/reset_noise.py
survey``), times the aggressors, and then runs the driver resistance, the
glitch simulations at coupling factors 1, 2, 3 and all, the pin levels and the
tables. It writes into ``build/noise/``. Two runs of each outline gave the
same tables, in 723 and 587 s for the base and 489 and 509 s for the revision.
The threshold comparison ran once for each outline::

    ROUTED_DEF=<release>/build/layout/base/final.def COUPLED_SPEF=build/noise/coupled_base.spef \
        openroad -no_splash -no_init -threads 1 -exit scripts/extract_couplings.tcl

with ``TECH_LEF``, ``CELL_LEF``, ``SRAM_LEF`` and ``EXTRACTION_RULES`` set as
the layout takes them (the revision gave 45.8 pF of coupling in both files).

Each script stops on a bad input. These runs were made to see that:

============================================  ==============================================  ====
Input                                         Result                                          Exit
============================================  ==============================================  ====
``make reset-noise`` on a missing layout      missing ``9_route_global.odb``                  2
net report on ``3_pdn``, which has no routes  stops at the global-route estimate              1
windows of a net that the netlist lacks       1 net not found                                 1
survey with a missing slow SPEF               missing input                                   1
glitch with a load renamed in the survey      pin not in the extracted tree                   1
glitch, all coupled, wire R x10, 5 ps edges   five flops cleared at slow and at fast          1
driver resistance with no kit                 cannot read the cell netlist                    1
extraction of a missing DEF                   cannot read ``ROUTED_DEF``                      1
levels of a flop the kit lacks                no transistor netlist                           1
table without the levels                      missing input                                   1
============================================  ==============================================  ====

Not checked
-----------

* The leaf nets behind the level-2 victims were lumped with no coupling of
  their own. The check does not name them, and none was simulated.
* The victims' drivers had an ideal high input, so a dip on the level above
  was not carried down.
* The coupling comes from the layout tool's extraction, not sign-off's. The
  all-coupled runs bound it, but no field solver checked it.
* Aggressor windows were timed in functional mode only, not in shift mode,
  and the typical corner was not simulated.
* Supply noise and IR drop at the drivers and flops were left out.
* Nets that the check does not name were not studied.
