HOPAK-SQT integration notes
===========================

HOPAK-SQT is delivered as one hard block, ``hopak_sqt``, in two outlines. The
``base`` outline is 3828.00 x 1939.14 um, as sized from synthesis. The ``rev``
outline is the same block with a strip of 113.40 um removed along the north
edge, so it is 3828.00 x 1825.74 um with the same origin in the south-west
corner. The capture block to the north takes the strip when its deeper packet
buffer is approved. Both outlines meet every limit of the specification in
release 1.4, and the chip can take either (*Release 1.4* in ``runs/``).
*HOPAK-SQT specification*, sections Floorplan and Outline revision, derives
both sizes.

The ports and their behaviour are specified in *HOPAK-SQT interface*. These
notes cover what the chip must provide around the block.

Clocks
------

=============  =========  ==========  =============================================
Clock          Frequency  Period      Source
=============  =========  ==========  =============================================
``clk``        103 MHz    9.71 ns     chip clock generator
``axi_clk``    51.5 MHz   19.42 ns    the same generator, ``clk`` divided by two
=============  =========  ==========  =============================================

The two clocks must arrive edge-aligned at the block pins, each rising edge of
``axi_clk`` on a rising edge of ``clk``. ``axi_clk`` is ``clk`` divided by two
at the generator, so the chip must keep the two in phase at our pins. We time
them as synchronous clocks, and paths between them are ordinary single-cycle
paths with no synchronizer. Our constraints take both clocks as ideal and
aligned at the pins, with an uncertainty of 0.3 ns for setup and 50 ps for
hold. Any skew between the two clocks at our pins, together with the jitter of
the generator, must fit in that uncertainty.

Inside the block both trees are balanced to the same insertion delay, and the
chip balances its own tree against that latency. The table gives the mean
register arrival from each clock pin, which sign-off's port budgets are
counted from. Balance the chip's tree to these figures. The SRAM clock pins
are clocked ahead of the registers on purpose (*HOPAK-SQT specification*,
section Clock tree), by about 0.5 ns at slow and 0.2 ns at fast, and no port
path starts or ends at an SRAM.

=======  ===========  =========  ==========  =========
Outline  Clock        Slow (ns)  Typ. (ns)   Fast (ns)
=======  ===========  =========  ==========  =========
base     ``clk``      1.912      1.210       0.814
base     ``axi_clk``  1.915      1.228       0.838
rev      ``clk``      1.905      1.206       0.813
rev      ``axi_clk``  1.910      1.201       0.803
=======  ===========  =========  ==========  =========

These are the mean clock arrivals at the port registers in sign-off's port
skew check of the release 1.4 runs (*Release 1.4* in ``runs/``), where the
port registers of each clock lie within 0.15 ns of their mean. Release 1.4
keeps the trees of release 1.3, and the arrivals moved by 1 ps at most.

The timing models carry the latency in their clock pins as a minimum and a
maximum clock tree path. The minimum is the arrival at the early SRAM clock
pins, not at a register, so a chip tree balanced to the midpoint of the two
would land about 0.3 ns early at slow. In the 1.3 models of ``clk`` at slow
the two paths are 1.23 and 1.95 ns in the base and 1.28 and 1.97 ns in the
revision, against the register arrivals above.

The AXI4-Lite master must be clocked by the same ``axi_clk``, or by ``clk``
with its transfers launched on the edges that ``axi_clk`` shares, so that the
port budgets below hold. In scan shift both clocks run at 25 MHz (40 ns).

Resets
------

=============  ===========  ===========================================
Reset          Domain       Alone, it resets
=============  ===========  ===========================================
``rst_n``      ``clk``      the core, followed by a 1,024-cycle sweep
``axi_rst_n``  ``axi_clk``  the AXI4-Lite slave, while tracking goes on
=============  ===========  ===========================================

Both resets are active low, and *HOPAK-SQT interface*, section Resets, gives
their effects in full. They may be asserted asynchronously, and each is
released inside the block through a two-stage synchronizer on its own clock,
so the chip can release them at any time. The clock must run while a reset is
released. There is no required order between the two. At power-up both should
be asserted together until the clocks are stable, and they may then be
released in either order. After ``rst_n`` rises the core needs the sweep
(1,024 cycles plus the synchronizer, about 10 us) before it tracks, and STATUS
shows TRACKING. The AXI4-Lite slave raises its ready outputs at the second
``axi_clk`` edge after the first one that samples ``axi_rst_n`` high, so it
takes a transfer from the third.

Either reset can be applied alone at any time. A core reset does not stop the
transmit pass-through, and an AXI reset does not stop tracking.

Pins and outline
----------------

==========================  ====  =========  =============================================
Group                       Pins  Edge       Placement
==========================  ====  =========  =============================================
``mac0_*`` to ``mac3_*``    588   south      in the MACs' port order, port 0 at the west end
``clk``, ``rst_n``          2     south      centre
scan                        18    south      between the MAC groups
``verdict_*``               49    north      above the widened gap of the upper macro row
``tx_in_data``              256   west       at the height of the upper macro row
``s_axi_*``                 106   west       at the height of the south band
``axi_clk``, ``axi_rst_n``  2     west       with the AXI4-Lite group
``tx_out_data``             256   east       at the height of the upper macro row
==========================  ====  =========  =============================================

The south, east and west pins have the same coordinates in both outlines, and
none lies in the strip that the revision removes. The north pins keep their
order and x positions and move down with the north edge by the height of the
strip. The pin files of both outlines are delivered, so the chip can route to
either.

Signals use Metal1 to Metal5. TopMetal2 is left free over the whole block for
the chip, and the block uses TopMetal1 only for its supply straps. The block
has filler cells in its free row sites but no metal or active fill, so the
chip's fill must cover it on every layer that has a density rule, and density
is checked at the chip. The block's own DRC is clean under the kit's main and
extra rules (*Release 1.0* in ``runs/``).

Port budgets
------------

Each budget is the part of the cycle (9.71 ns for ``clk``, 19.42 ns for
``axi_clk``, 40 ns in shift) that the chip may use outside the block. The
block uses the rest, less the 0.3 ns setup uncertainty. Every port is
constrained as driven by ``sg13g2_buf_4`` and loaded with 10 fF, so the chip
drivers and loads must be no weaker and no heavier.

===========================  =========  ===============  =====================
Port group                   Clock      Outside (chip)   Inside (block)
===========================  =========  ===============  =====================
MAC receive, input           ``clk``    3.9 ns           5.51 ns
pass-through in              ``clk``    4.9 ns           4.51 ns
pass-through out             ``clk``    4.9 ns           4.51 ns
verdict record, output       ``clk``    4.4 ns           5.01 ns
AXI4-Lite, input and output  axi_clk    8.7 ns           10.42 ns
scan in and out (shift)      40 ns      10 ns            29.7 ns
===========================  =========  ===============  =====================

The MAC ports are adjacent to the south edge. The pass-through bus has a block
at each end, so it has two register stages inside (``tx_out_data`` follows
``tx_in_data`` by two ``clk`` cycles) and the middle 3.8 mm gets a full cycle.
The reset inputs are asynchronous and have no budget. In shift mode
``scan_en`` and ``scan_mode`` are constant, and the functional ports, which
hold still there, are timed with the same 10 ns outside as ``scan_in`` and
``scan_out``.

Power
-----

The supply pins VDD and VSS are the TopMetal1 straps of the block. The chip
grid connects to them from TopMetal2. Below them, the Metal1 rails that feed
the cells reach TopMetal1 by via stacks, and Metal5 straps over each SRAM join
its Metal4 supply columns to TopMetal1. Metal5 carries no supply over the
rows. We sign off static IR drop within 3% of 1.2 V (36 mV) on each rail,
measured from the TopMetal1 pins. The drop of the chip grid up to those pins
adds to ours, so the chip must keep its own share outside that budget.

Release 1.4, from its release run:

=======  ===========  ===========  ====================
Outline  VDD drop     VSS drop     Power, workload
=======  ===========  ===========  ====================
base     0.141%         0.130%         40.86 mW
rev      0.275%         0.127%         41.29 mW
=======  ===========  ===========  ====================

If the chip holds the total drop to the cells at 3%, its own grid may drop
up to 2.85% at the pins of ``base`` and 2.72% at those of ``rev``.

The activity for power analysis comes from the bench workload run with all
four ports at full load. Sign-off computes power and drop at the typical
corner, and the SRAM's power comes from the kit's Liberty model of the macro,
so both figures are estimates for the chip's power budget.

These power figures are low for the SRAMs. Sign-off weights each state of the
macro's Liberty by the product of its pins' duties, as if the pins were
independent, while the block joins each port's enables, so a read or write
made on a fraction p of the cycles is charged on p squared of them. Charged
once per access, the eleven macros draw 39.9 mW in the workload instead of
14.6 mW, and the block 66.2 mW (base) and 66.6 mW (rev), at typical and
from the Liberty alone (*SRAM accesses and write gating* in ``runs/``).
Budget the block's supply at those figures.

The workload's figures depend on its traffic, because release 1.4 drops the
SRAM writes that would store the word already there, and how many those are
depends on the mix of records. Plain in-order traffic saves least: four of
the eleven writes of each record and its frame end, 6.03 mW at the
workload's 25.6 M records/s and 14.02 mW at the ports' worst case of
59.5 M minimum-size frames/s, charged per access. The drop was computed at
sign-off's power. Scaled by the same ratio, as a rough estimate, it stays under 0.5% on each
rail.

Scan
----

=================  =====  =====  ==================================================
Port               Width  Dir    Use
=================  =====  =====  ==================================================
``scan_en``        1      in     shift enable, 0 in functional use
``scan_mode``      1      in     test mode, 0 in functional use
``scan_in``        8      in     chain inputs
``scan_out``       8      out    chain outputs
=================  =====  =====  ==================================================

============  ===========  =============  ============================
Mode          ``scan_en``  ``scan_mode``  Clocks
============  ===========  =============  ============================
``func``      0            0              103 MHz and 51.5 MHz
``shift``     1            1              both at 25 MHz
============  ===========  =============  ============================

There are eight chains, stitched by location. With ``scan_mode`` 1 the reset
pins drive the flops directly, bypassing the synchronizers, and the clock
gates are held open while ``scan_en`` is 1. ``axi_clk`` flops sit behind a
lockup latch, so both clocks can shift together. Both outlines have the same
chains in the same order (eight chains of 866 to 871 flops, the spare flops
included), because ``rev`` is built from the scan-inserted netlist of
``base`` and keeps its stitch.

Release 1.4.1
-------------

Release 1.4.1 changes only the testbench and the documents. Its GDS, final
DEF and netlist of each outline equal release 1.4's, which ``make signoff``
checks against the recorded digests before sign-off runs, so the 1.4 views,
models and figures stand for the chip. ID still reads 0x5351_0340. The
interface now also states when a record and a frame end reach their FIFOs
and when the core takes a command, times that the design already kept.

Release 1.4
-----------

Release 1.4 writes each SRAM word only when its op changes it or a clear
zeroes it (*HOPAK-SQT specification*, section Write gating of the SRAM
words). The change was made in the metal layers of both routed 1.3 layouts,
with 51 cells of the spare pool in each, and every cell, fill cell, pin and
layer below Metal1 is that of release 1.3. For the chip:

* ID reads 0x5351_0340 (REVISION 3). Nothing else that software can see
  changed.
* The outlines, every pin and the pin file equal release 1.3's, and so do the
  abstract's pins with their antenna figures. The abstract's obstructions on
  Metal1 to Metal5 follow the block's wires, so they moved with the new ones
  (at most 0.8% of a layer's area), and TopMetal1 is unchanged. Use the 1.4
  abstract with the 1.4 GDS.
* Workload power at typical fell from 44.23 to 40.86 mW (base) and from
  44.66 to 41.29 mW (revision) by sign-off's figure, and from 72.6 to 66.2
  and from 73.0 to 66.6 mW with each SRAM access charged once (Power, above).
* The clock latency at the port registers is that of release 1.3 within
  1 ps. The new loads on the verdict registers of ``verdict_data[45]`` to
  ``[47]`` and ``verdict_valid`` lengthen their clock-to-output arcs by up to
  0.57 ns (base) and 0.96 ns (revision) at slow, and up to 0.18 and 0.31 ns
  at fast. Sign-off still meets the verdict budget: ``verdict_data[47]``
  is the revision's worst output path with 3.01 ns of slack at slow, and
  every output of the base keeps 3.33 ns or more. Every other arc moved by 0.22 ns or less, most by under
  a picosecond (*Hand-off views of release 1.4* in ``runs/``).
* Output pin capacitances in the models moved by up to 0.09 fF (base) and
  0.30 fF (revision) with the coupling of the new wires.

Release 1.3
-----------

Release 1.3 lays both outlines out again from the logic of release 1.2, to
recover area and power: tie cells are shared, the scan enable tree is sized
for its slew, the clock tree aims at a looser slew that sign-off allows, and
hold is repaired with less in hand. For the chip:

* The outlines and every pin are those of release 1.2 and 1.1
  (``make check-pin-file``: 1,277 of 1,277 equal in each outline).
* ID still reads 0x5351_0240 (REVISION 2), since no logic changed.
* The clock latency at the port registers moved with the new trees, against
  release 1.2: by -0.15 ns at slow and -0.07 ns at fast in the base, and by
  +0.11 and +0.03 ns in the revision. The chip's tree must be balanced again
  to the table above. The timing models' arcs move with it: against the 1.2
  models, the mean setup arc of the base grew by 0.30 ns at slow and its hold
  and clock-to-output arcs fell by 0.28 and 0.19 ns, and the revision's moved
  the other way by 0.27, 0.30 and 0.11 ns; at fast the moves are about a third
  as large. Every port still meets the block's share of its cycle in
  sign-off's port budgets, and the models lie within 29 ps of sign-off's own
  paths (*Release 1.3* in ``runs/``).
* Workload power at typical is 44.23 mW (base) and 44.66 mW (revision),
  against 45.32 and 45.22 mW in release 1.2. The chip's power budget for the
  block can come down by that much, but not by the 3% that this release
  aimed at.

Release 1.2
-----------

Release 1.2 lays both outlines out again from synthesis of the 1.1 RTL with
one change, a REVISION field in ID, and adds a pool of spare cells for later
metal-only fixes. For the chip:

* The outlines, the pins, their layers and shapes are those of release 1.1:
  every pin of each outline equals the hand-off pin file of release 1.1
  (``signoff/pins/``) to the database unit (``make check-pin-file``). The
  supply pins on TopMetal1 keep their places too, since the grid script did
  not change.
* ID reads 0x5351_0240 (REVISION 2), against 0x5351_0040 in releases 1.0 and
  1.1. Software that finds REVISION 2 or more can rely on the command timing
  of *HOPAK-SQT interface*, section Command timing.
* The clock latency at the port registers moved, because the cells were
  placed and the trees built anew: by +0.31 ns at slow and +0.12 ns at fast in
  the base, and by -0.13 and -0.04 ns in the revision, against release 1.1.
  The chip's tree must be balanced again to the table above. The timing
  models' arcs move with it: against the 1.1 models, the mean setup arc of
  the base fell by 0.30 ns at slow and its hold and clock-to-output arcs grew
  by 0.31 and 0.19 ns, and the revision's moved the other way by 0.22, 0.22
  and 0.07 ns. Single AXI4-Lite arcs moved by up to 1.6 ns, and every port
  still meets the block's share of its cycle in sign-off's port budgets
  (``flow/compare_models.py``, first table entries; *Release 1.2*).
* A later metal-only release changes no pin, no base layer and no timing arc
  outside the cone of its fix, and raises REVISION, as every change of logic
  does. A release that lays out the same logic again keeps REVISION.

Release 1.1
-----------

Release 1.1 changes when a host command enters the pipelines, so that it
completes within a bound under line-rate traffic (*HOPAK-SQT interface*,
sections Throughput, FIFOs and arbitration and Command timing). The change
was made as an ECO on the routed layouts of release 1.0: new cells went into
free sites, and no cell, pin, clock tree buffer, supply strap or edge of the
outline moved. For the chip:

* The outlines, the pins and their shapes, the supply pins and the clock
  latency at the port registers are those of release 1.0, and the macro
  clocks keep their offset.
* The timing models' port arcs moved by 7 ps at most at slow and 2 ps at
  fast on the 24 arcs that ``make handoff-compare`` times on each outline, since
  the change lies inside the block, away from every port path (*Release 1.1*
  in ``runs/``).
* Software may poll counters during a test. A READ, CLEAR or READ_CLEAR
  completes within about 0.6 us at line rate on all four ports; in release
  1.0 it could wait for as long as the traffic ran.
* A record whose signature completes in a command's entry cycle gets its
  verdict one cycle later, 9 cycles after the beat.

Hand-off views
--------------

``make handoff`` writes a full set of views for each outline into
``build/handoff/base/`` and ``build/handoff/rev/``, from the routed layouts
of ``make signoff``. Each view is read back once written
(``handoff_check.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - Corner, mode
     - Content and what it rests on
   * - ``hopak_sqt.gds``
     - \-
     - layout of the block merged with the kit's layouts of the cells and of
       the SRAM macro
   * - ``hopak_sqt.lef``
     - \-
     - abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1,
       and the TopMetal1 supply straps as pins
   * - ``hopak_sqt_slow.lib``
     - slow, 1.08 V, 125 C, ``func``
     - timing model on the slow SPEF below, with the kit's slow Liberty of
       the cells and of the SRAM
   * - ``hopak_sqt_fast.lib``
     - fast, 1.32 V, -40 C, ``func``
     - timing model on the fast SPEF, with the kit's fast Liberty of the cells
       and of the SRAM (the SRAM's fast view is characterized at -55 C)
   * - ``hopak_sqt.v``
     - \-
     - flat, scan-inserted gate-level Verilog of the routed block
   * - ``hopak_sqt_slow.spef``
     - slow
     - parasitics of the routed block, capacitance 1.12 times the extracted
       value and resistance as extracted
   * - ``hopak_sqt_fast.spef``
     - fast
     - the same extraction with 0.88 times the capacitance
   * - ``hopak_sqt_func.sdc``, ``hopak_sqt_shift.sdc``
     - ``func``, ``shift``
     - constraints of each mode as the layout tool read them, with port
       budgets counted from the built tree
   * - ``hopak_sqt_pins.csv``
     - \-
     - one row for each pin shape (columns below)

The two SPEF files rest on the wires that sign-off gives each corner. The
routed block is extracted once with the kit's pattern rules and the technology
LEF's via resistances (20 ohm a cut on Via1 to Via4). Every capacitance,
couplings included, is then scaled by 1.12 for the slow file and 0.88 for the
fast one, and the resistance stays as extracted. Each timing model is written
in a session of its own from its corner's SPEF and from the functional
constraints without the ports' driving cell, so a port's arcs hold no driver
delay. The setup and hold arcs include our 5% derates, the clock-to-output
arcs do not, so the chip's own derate applies to those. The clock pins carry
the tree's latency as minimum and maximum clock tree paths, so the models must
be timed with propagated clocks. Timed that way they agreed with sign-off's
own port paths within 21 ps at both corners, and within 51 ps on
``s_axi_rdata[0]`` at slow (*Hand-off corners* in ``runs/``, on the layouts
before the closure hardening; ``make handoff-compare`` repeats the comparison
on the current ones). Shift mode has no timing model.

===========  ===================================================================
Column       Content
===========  ===================================================================
pin          port name, one bit a row
direction    input or output
layer        metal layer of the pin shape
x, y         centre of the pin shape in um, from the die's south-west corner
edge         south, north, east or west
===========  ===================================================================

The two outlines share the RTL and the scan-inserted netlist, and the ``rev``
netlist is proved equivalent to the RTL and to the ``base`` scan netlist. The
figures that each outline reached at sign-off are in ``runs/signoff.csv``.
