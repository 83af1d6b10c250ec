Area and power recovery
=======================

Release 1.2 added 15,119 cells and 163,559 um2 to the base over its 468,184
um2 of synthesized logic, and 16,747 cells and 170,140 um2 to the revision.
This record finds why each kind of added cell is there, changes the stages
where the cells come from, and says what was kept and why. The testbench is
locked for this work, and the RTL changes in one comment only.

Every figure of release 1.2 below comes from the clean clone of its release
run (d7c8b00), read with the reports that this release adds:
``make added-cells-report`` (tie cells by the pins they hold, the scan enable
and reset trees by level, hold cells by the endpoints they serve, cells by
kind) and ``flow/power_groups.py`` on sign-off's power table. Trials ran on
copies of the layout from the stage that changed, and most were judged at
the clock tree or route stage and with ``signoff run --only power,slack``.

Diagnosis
---------

Tie cells
~~~~~~~~~

The 2,862 tie cells of the base hold macro inputs only, each one pin. Design
repair split the synthesized netlist's two ties, which timing-driven global
placement had buffered out, into one tie for each pin::

  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2862, moved 0, removed 813 buffers behind them.

  logic sg13g2_tiehi 1                        728
  logic sg13g2_tielo 1                       2136
  logic sg13g2_tielo 2                          1
  sg13g2_tiehi macro A_BM                     352
  sg13g2_tielo macro A_DIN                    352
  sg13g2_tielo macro A_BIST_BM                352
  ...
  sg13g2_tielo nets: 2137, half-perimeter median 34.9 um, largest 891.6 um
  sg13g2_tiehi nets: 728, half-perimeter median 33.3 um, largest 51.5 um

No flop reset is on a tie cell. The ``RESET_B`` pins of the 5,858 flops
without a reset are held high through a tree of inverters that global
placement built from one tie (``rebuffer1454``, ``rebuffer863`` ... down to
``inv_1`` leaves of about four flops each); it is counted under setup and
design repair below. No limit asked for one tie a pin: the library puts its
fanout limit of eight on the tie's output, and nothing else. The bound that
matters is coupled noise on a net that only the tie holds, derived in the
specification (section Tie cells).

Scan enable and reset trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch stage built these trees with fixed sizes, split by halves::

  scan_en_tree level 1: 1024 drivers (sg13g2_buf_4 1024), loads 6 to 7 (mean 6.9), span up to 2074 um
  scan_en_tree level 2: 128 drivers (sg13g2_buf_8 128), loads 8 to 8 (mean 8.0), span up to 1628 um
  scan_en_tree level 3: 16 drivers (sg13g2_buf_8 16), loads 8 to 8 (mean 8.0), span up to 1659 um
  scan_en_tree level 4: 2 drivers (sg13g2_buf_8 2), loads 8 to 8 (mean 8.0), span up to 2510 um
  core_reset_tree level 1: 128 drivers (sg13g2_buf_4 128), loads 4 to 5 (mean 4.7), span up to 666 um
  host_reset_tree level 1: 64 drivers (sg13g2_buf_4 64), loads 5 to 6 (mean 5.5), span up to 1150 um
  scan_en_tree: largest slew at slow 0.697 ns

Splitting 7,063 loads by halves leaves 1,024 leaves of six or seven, where
884 of eight would do, and no limit asked for ``buf_4``. ``scan_en`` is
constant in both of sign-off's modes and changes only between shift and
capture, so slew, capacitance and fanout are its only limits. The reset
trees carry the functional reset from its synchronizer (recovery and removal
within the 9.71 ns cycle) and the scan-mode reset from the pin (10 ns in
shift mode); their largest slew is 0.36 ns at slow. The layout tool's noise
check names six reset tree nets that switching neighbours could move, the
worst by 0.70 of the supply::

  [WARNING RSZ-9971] Switching neighbours could flip 6 net(s) ahead of set or reset pins: core_reset_tree_2_15_out may move by 0.70 of the supply.

Clock tree
~~~~~~~~~~

The builder sized the leaves for its own slew aim, not for a limit::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8 pin(s) at most (-sink_clustering_size).
  [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1.
  [INFO CTS-0901]  Latency 2050.9 - 2138.4 ps, skew 87.6 ps, largest slew at a register 102.8 ps, wire 240117 um

Sign-off's limit is 150 ps at typical (68 ps measured). With buffers only, a
leaf of seven registers and 90 to 140 um of wire needed a ``buf_4`` or
``buf_8``, so the leaf cells alone grew from 14,528 um2 in release 1.1 (an
``inv_4`` tree) to 19,224 um2, 4,696 of the 5,078 um2 of growth. The spare
flops added 147 sinks to ``clk`` and 38 to ``axi_clk`` (2.3%), a few hundred
um2. The new wire models raised the latency, mostly through Metal5, which
carries the trunk and is 1.6 times heavier in the kit's rules than in the
platform's; they did not set the area, because the same netlist on the old
models built 26,488 um2. The revision's builder took inverters, which it does
not explain in its log. Levels of the base: 10 to 12, with 588 cells at level
11 and 284 at level 12.

Hold cells
~~~~~~~~~~

Hold cells by the endpoints they serve (release 1.2 base at fast, on
``final.spef``; port buffers that the repair sized into delay cells are
counted with them):

==============================  =====  ========  ==========  ======================================
Group                           Cells  um2       Median      Cause
                                                 skew (ns)
==============================  =====  ========  ==========  ======================================
MAC input registers             583    9,234     0.068       minimum input delay 0.0 ns from the
                                                             mean arrival, registers clocked after it
pass-through input registers    263    4,231     0.142       the same
AXI4-Lite input registers       3      36        0.085       the same, with more path
SRAM address and write data     166    1,960     -0.131      the macro's own hold (0.34 to 0.40 ns
                                                             at fast), less the early macro clock
scan data inputs (SCD)          526    3,859     0.124       skew between chain neighbours
other register D pins           566    4,182     0.087       skew, and early estimates (below)
output ports                    249    1,865     0.058       minimum output delay 0.0 ns
==============================  =====  ========  ==========  ======================================

The revision had 1,037 more: 519 at the MAC inputs (a ``buf_1`` behind 514
of the ``dlygate4sd3`` port cells, because it needed 0.286 ns against the
base's 0.240 ns), 449 on other D pins, 86 at the pass-through inputs and 66 at
the macros, and 77 fewer on the chains. Its inverter tree had more skew on
functional paths, 173 D endpoints over 0.1 ns at fast against one in the
base, while the chains' skew was the same in both. Its estimates were also
further off: the global-route pass padded 265 endpoints that sign-off put
above 0.1 ns, against 82 in the base. The table of estimates against
sign-off is in the specification (section Hold repair).

Setup and design repair
~~~~~~~~~~~~~~~~~~~~~~~

By name and stage (base, release 1.2):

===========================  =====  ======================================================
Cells                        Count  From
===========================  =====  ======================================================
``rebuffer*`` inverters      1,590  global placement's repair: the ``RESET_B`` tree of the
                                    5,858 flops without a reset (1,456 ``inv_1`` leaves)
``rebuffer*`` buffers        1,650  global placement's repair on long nets, and setup repair
                                    (which removed 663 and added 359 at placement, removed
                                    207 and added 173 after the tree)
``fanout*``                  212    design repair, fanout (38 nets at placement)
``load_slew*``               101    design repair, slew (6 nets at placement) and
                                    long wires
``max_cap*``                 10     design repair, capacitance (14 nets at
                                    placement)
``remap*`` and others        78     setup repair's rebuilt logic (53 cones)
===========================  =====  ======================================================

Setup repair at placement started at +1.034 ns and ended at +1.233 ns with
0.1% less area, so it bought slack that no path needed but cost nothing. The
buffers of global placement serve long nets; with its repair turned off,
design repair put 1,341 buffers back on 1,115 nets and the base came out
5,500 um2 larger, because the ``RESET_B`` tree then became tie cells.

Power
~~~~~

Sign-off's power table by group (``flow/power_groups.py``), release 1.2 base,
typical, workload activity:

=======================  ======  =======  =========  =========
Group                    Cells   mW       Internal   Switching
=======================  ======  =======  =========  =========
SRAM macros              11      17.924   17.913     0.004
functional flops         6,266   8.569    8.030      0.535
pass-through flops       512     5.466    3.480      1.985
clock tree               1,359   7.092    3.464      3.627
port buffers             1,499   4.120    1.177      2.943
other logic and buffers  19,517  0.967    0.202      0.762
spare flops              185     0.757    0.757      0.000
clock gates              100     0.213    0.184      0.028
hold cells               1,513   0.210    0.094      0.116
total                            45.319
=======================  ======  =======  =========  =========

The clock tree's switching is mostly the registers' clock pins (about 3 mW of
its 3.6 mW) and its internal power mostly the leaves. Of the port buffers,
the 256 pass-through repeaters take 2.84 mW, nearly all the switching of the
3.8 mm wires they drive, and the delay cells at the MAC and pass-through
inputs about 1 mW. Leakage is 16 uW in all, so cells removed for area save
almost no power.

Changes
-------

Each change is written into the stage where its cells come from.

* Tie cells (placement stage). Once the ties stand legally, neighbouring
  pins of one level share a tie, up to eight, while the half-perimeter of the
  tie and its pins stays within 45 um behind a tie-high and 90 um behind a
  tie-low. The bounds come from coupled noise at slow with the ties' output
  resistance of 2.5 and 1.3 kohm (``scripts/tie_resistance.sh``, the kit's
  transistor models). Shared ties and their nets are kept from repair. The
  spare pool keeps its own ties and rules.
* Scan enable tree (scan stitch stage). Eight loads to a cell, every leaf full
  but one, of inverters from ``inv_1`` up, each taking the next size while a
  load sees more than 1.25 ns of slew at slow, with an even number of
  inverters on every path. The functional constraints hold ``scan_en`` at 0,
  so the stage lifts that case while it sizes the tree. The revision keeps the
  tree of the base's scan netlist, and the spare check follows the inverters.
* Clock tree. The builder aims at 130 ps at slow (``-max_slew``), under 100
  ps at typical against sign-off's 150 ps. Design repair and the constraints
  on the built tree come before the macro chains. A macro that lies outside
  the stage's window once every chain is hung, because chains that share a
  tap slow it, or after setup repair, is hung again.
* Hold repair. The pass on global routes keeps 0.05 ns in hand where it kept
  0.1 ns, and the pass on extracted wires reads the constraints again first,
  so that the port budgets count from the mean arrival on those wires. The
  first pass keeps 0.1 ns, for the port delay cells that it makes.
* The scan enable tree once more after the clock tree, because the tree
  builder moves clock gates and stretches the leaves that reach them: one
  cell in each outline took the next size.

Kept, with their reason
~~~~~~~~~~~~~~~~~~~~~~~

* The reset trees, sized as in release 1.2 (3,491 um2). Their pins are
  asynchronous, and the layout tool already names six of their nets that
  neighbours could move; smaller drivers hold them less firmly.
* The ``RESET_B`` inverter tree of global placement (about 9,500 um2): a tie
  cell for each group of flops costs more than an ``inv_1`` leaf.
* The delay cells at the MAC and pass-through inputs: the minimum input delay
  of 0.0 ns needs them, and no margin changes that.
* The spare pool, its flops on the ungated tree and its ties.
* The buffers of global placement's repair and setup repair, which serve
  long nets and cost nothing in area at placement.

Tried and not kept
~~~~~~~~~~~~~~~~~~

Base layouts of the working tree, judged with ``signoff run --only
power,slack`` where they routed. Cell area is the change against the layout
that each trial started from, which had the shared ties and the clock tree's
new aim:

==============================================  =========  =========  =============================================
Trial                                           Power mW   Cell um2   Outcome
==============================================  =========  =========  =============================================
chain buffers ``buf_4`` in place of ``buf_8``   \-         \-         the tap search found no tap early enough for
                                                                      six macro pins of the shallower tree
global placement without its repair             \-         +5,500     the ``RESET_B`` tree became 1,490 tie cells
setup repair with ``-recover_power``            \-         -534       stage failed at the macro chains, and the
                                                                      placement gain was small
hold margins 0.0, 0.0, 0.05                     44.62      +2,000     the last pass added 949 cells, 1,770 in all
hold margins 0.05 in every pass                 44.33      +820       with the ports read again on extracted wires,
                                                                      the last pass added 942 cells against 533
hold repair of misses only on placement         \-         +430       1,543 hold cells against 1,477
clock buffers 500 um apart at most              44.43      +400       an inverter tree; 0.09 mW
clock tree aim 145 ps                           \-         \-         stage failed at the macro chains
input registers clocked 0.2 ns early            44.69      +2,600     port delay cells -0.54 mW, but 1,245 more hold
                                                                      cells behind the registers (+0.47 mW) and a
                                                                      tree with 0.3 ns of skew (+0.22 mW)
pass-through input registers alone early        \-         +7,800     a tree with 0.27 ns of skew, 2,578 hold cells
registers lined up for their clock (placement)  \-         +10,500    3,004 hold cells
clock nets at double spacing                    44.12      +1,400     -0.05 mW, and hold fell to +0.037 ns
pass-through wires at double spacing, Metal5    \-         \-         global route did not converge (833 tracks of
                                                                      overflow)
clock tree evened out on global routes          \-         0          the builder undid its round
spare flops behind a tied-off clock gate        \-         +4,564     not built: see below
==============================================  =========  =========  =============================================

The spare pool's flops stay on the ungated tree. One ``sg13g2_slgcp_1``
per cluster, its gate input on a tie-low and its test enable on ``scan_en``,
would save about 0.40 mW by sign-off's power model (2.7 uW a gate, measured on
the release 1.2 base) for 4,564 um2. In functional mode, though, a gate whose
enables are both held low stops the clock, and the flop behind it is not
clocked. The flow's timing found that flop's ``SCD`` and the next flop's
``SCD`` unconstrained at once, which stops the flow's checks and sign-off's
``constrained`` check, and only an exception on each could hide it. We keep
the pool as it is, so it needs no new review.

Results
-------

Both outlines of the working tree at 3158419, each with the whole ``signoff
run`` (``runs/signoff.csv``); the release run from a clean clone gave the
same figures (*Release 1.3*). Cells that layout added over the synthesized
netlist, by kind, cells and um2 (``make added-cells-report``):

=============================  ==================  ==================  ==================  ==================
Kind                           Base 1.2            Base 1.3            Revision 1.2        Revision 1.3
=============================  ==================  ==================  ==================  ==================
tie cells                      2,862 / 20,771      666 / 4,834         2,862 / 20,771      666 / 4,834
scan enable tree               1,170 / 18,307      1,010 / 5,626       1,170 / 18,307      1,010 / 5,626
clock tree                     1,321 / 26,911      1,324 / 20,817      1,636 / 22,466      1,382 / 21,261
macro clock chains             38 / 896            40 / 943            50 / 1,179          54 / 1,274
hold delay cells               1,513 / 11,883      1,777 / 14,023      2,534 / 19,312      1,077 / 8,535
port buffers                   1,501 / 20,216      1,501 / 20,592      1,501 / 20,613      1,501 / 20,229
setup and design repair        3,641 / 25,652      3,684 / 25,868      3,920 / 28,568      4,059 / 29,763
reset trees                    220 / 3,491         220 / 3,491         220 / 3,491         220 / 3,491
spare cells and their ties     2,849 / 35,385      2,849 / 35,385      2,849 / 35,379      2,849 / 35,381
lockup latch, antenna diodes   4 / 47              4 / 47              5 / 52              4 / 47
all added                      15,119 / 163,559    13,075 / 131,626    16,747 / 170,140    12,822 / 130,441
=============================  ==================  ==================  ==================  ==================

Sign-off's figures:

=============================  ==========  ==========  ==========  ==========
Figure                         Base 1.2    Base 1.3    Rev. 1.2    Rev. 1.3
=============================  ==========  ==========  ==========  ==========
cell area (um2)                719,375     686,857     726,159     686,509
goal (um2)                     \-          690,600     \-          697,100
power, typical (mW)            45.32       44.23       45.22       44.66
goal (mW)                      \-          43.96       \-          43.86
setup at slow (ns)             +1.449      +1.451      +1.136      +1.143
hold, worst corner (ns)        +0.084      +0.090      +0.081      +0.090
clock latency at slow (ns)     2.084       1.914       1.832       1.909
clock slew at typical (ps)     68          89          72          94
utilization                    50.5%       50.1%       53.9%       53.3%
routed cells                   34,574      32,491      36,223      32,294
=============================  ==========  ==========  ==========  ==========

Power by group, mW (``flow/power_groups.py``):

=======================  ========  ========  ========  ========
Group                    Base 1.2  Base 1.3  Rev. 1.2  Rev. 1.3
=======================  ========  ========  ========  ========
SRAM macros              17.924    17.924    17.926    17.926
functional flops         8.569     8.530     8.544     8.520
pass-through flops       5.466     5.408     5.441     5.422
clock tree               7.092     6.082     6.789     6.600
port buffers             4.120     4.082     4.140     4.047
other logic and buffers  0.967     0.958     0.955     0.947
spare flops              0.757     0.753     0.757     0.753
clock gates              0.213     0.212     0.204     0.210
hold cells               0.210     0.282     0.460     0.231
total                    45.319    44.232    45.215    44.655
=======================  ========  ========  ========  ========

Both area goals are met, with 3,743 and 10,591 um2 to spare. The power goals
are not: the base is 0.27 mW over and the revision 0.80 mW. Nearly all of the
saving is in the clock tree, and the rest of the power sits in the SRAMs,
the flops and the pass-through's long wires, which no layout change here
reached. The two outlines drew different trees from one setting: 6.08 mW in
the base and 6.60 mW in the revision, with 1,324 and 1,382 cells. Setup
stays above the 1.1 ns that the spare pool's reach is derived from, in the
revision by 43 ps.

What went up: the base's hold cells, by 264 cells and 0.07 mW. Its new tree
clocks the pass-through input registers 0.21 ns after the mean at fast
(0.14 ns before), so 98 of them took a buffer behind their delay cell, and
the output ports took 101 more. The revision's fell by 1,457.

Not traced or not checked: why the builder gives the two outlines trees of
different power from the same setting; the routed scan enable leaf of the
revision at 1.27 ns of slew, over the tree's own aim and within Liberty's
2.5 ns (sign-off does not time the net); the six reset tree nets that the
layout tool's noise check names, which are as in release 1.2.
