HOPAK-SQT specification
=======================

HOPAK-SQT tracks the sequence numbers of test streams on the four 10GbE
receive ports of a network test analyzer. A search unit on each port finds the
test signature in a frame and turns it into a record. One classify pipeline
takes a record per cycle, looks up the state of its stream in SRAM, classifies
the frame, writes the new state back and sends a 48-bit verdict to the capture
block in the north. The host reads and clears streams over AXI4-Lite.

The block is IHP SG13G2 at 103 MHz, with eleven 1024x32 two-port SRAMs. The
netlist from synthesis for the signed-off base layout has 20,784 cells and
6,778 flops at ``WINDOW_BITS`` = 64. The requirements' figure of about 31,000
cells was an estimate that no window width reaches (19,450, 20,730 and 22,332
cells at 32, 64 and 96 bits in the first synthesis). The ``cells`` limit of
the sign-off is therefore a ceiling, 42,000 cells, twice the synthesized size
at 64 bits, because synthesis settings alone move the count by about half.
After layout the block holds about 32,000 cells, with the tie cells, port
buffers, clock trees, scan-enable and reset trees and hold cells added.
Nothing was added to the design or cut from it to move either count. It is
laid out flat as one level, ``hopak_sqt``. At this size a flat layout runs in
minutes, and hardening the search units would only add abstracts and antenna
work at their edges. We build it twice, as variant ``base`` in the full
outline and as variant ``rev`` in the shorter outline that remains once the
capture block grows.

What is seen at the ports and registers (the classification rule, the verdict
format, the register map, the commands and the reset behaviour) is fixed in
*HOPAK-SQT interface*, and this document does not repeat it. Here we describe
how the block does it.

Units
-----

====================  =========  ====================================================
Unit                  Instances  Job
====================  =========  ====================================================
port input register   4          registers each MAC port next to its pins
signature search      4          finds the signature, extracts stream and sequence,
                                 emits a record, and at ``tlast`` a frame end with
                                 the length
record FIFO           4          four records a port, drops and counts on overflow
frame-end FIFO        4          four frame ends a port, drops and counts on overflow
merge arbiter         1          round robin over the record FIFOs, host ops and
                                 the sweep in cycles with no record
classify pipeline     1          reads, classifies, counts and writes back stream
                                 state
byte arbiter          1          round robin over the frame-end FIFOs
byte pipeline         1          adds frame lengths to the 64-bit byte counts
initialization sweep  1          zeroes all 1,024 streams after a core reset
command engine        1          core side of host commands
host interface        1          AXI4-Lite slave and registers on ``axi_clk``
statistics            1          per-port drop and error counters, unknown streams
pass-through          1          ``tx_in_data`` to ``tx_out_data`` through two
                                 registers
====================  =========  ====================================================

Record path
-----------

Each search unit keeps the last 9 bytes of the previous beat, so it sees a
25-byte window and can compare the magic at all 16 start offsets of a beat,
including signatures that straddle two beats. It takes the lowest match that
starts within the first 128 bytes of the frame. The record (stream ID and
sequence) is registered on the next edge and goes to the record FIFO of its
port. When the FIFO is empty and the arbiter picks that port, the record
bypasses the FIFO.

The merge arbiter serves one record per cycle in round-robin order. That gives
103 M records/s, against the ports' worst case of 4 x 14.88 = 59.5 M
minimum-size frames/s, so the pipeline has 73% headroom at line rate. In the
bench workload all four ports send back-to-back 64-byte frames at one beat a
cycle. Each port then makes a record every 4 cycles, the round robin serves
each port within 4 cycles, and a FIFO holds at most one record. The four
entries absorb bursts of shorter frames. Host ops take the op register in
cycles with no record, and the initialization sweep takes it before tracking
starts.

The byte path is the same again for frame ends, with a separate arbiter and
pipeline on the two byte-count macros, so frame ends do not take a classify
slot.

Classify pipeline
-----------------

We count edges from E0, the edge at which the port input register samples the
beat that completes a signature.

=====  ============================================  ======================================
Edge   Classify words (SEQ, FLAGS, WIN)              Counter words
=====  ============================================  ======================================
E1     search result and record registered
E2     op register (kind, port, stream, sequence)
E3     port A samples the read address
E4     read data captured next to each macro         port A samples the read address
E5     transported to the classify logic,            read data captured next to each macro
       forwarding select registered
E6     result registered (E, FLAGS, window, class,   transported to the counter logic,
       leaving bits, gap count)                      forwarding select registered
E7     written through port B, first copy            result registered (loss popcount and
                                                     all adds), verdict registered
                                                     next to the north pins
E8     second copy                                   written through port B, first copy
E9     third copy                                    second copy
E10                                                  third copy
=====  ============================================  ======================================

The capture block samples the verdict at E8, so the latency is 8 cycles of the
11 allowed. We keep the three spare cycles for a second search stage or a
longer transport, should placement ask for them.

The same-stream loop is one cycle, from the forwarding select at E5 to the
result register at E6. It holds the select, the 32-bit serial compare of the
sequence against E, the window shift and the bit set. The loss popcount, the
counter adds and the verdict format come a cycle later, because the popcount
alone would have filled most of the cycle (see *HOPAK-SQT design review*, R6).

Forwarding
----------

Each word group is read four edges before it is written (E3 and E7 for the
classify words, E4 and E8 for the counters). Take an op B that follows an op A
of the same stream by c cycles. B reads the classify words at A's E3 + c.

* For c = 1 to 3, B reads before A's write lands and gets an old word.
* For c = 4, B's read and A's write meet on one address at one edge. The macro
  has no collision handling, so the read data is undefined.
* For c = 5 or more, B reads the word that A wrote.

So the classify stage of B takes the result of A from the register where it
waits for the write. That is the result register for c = 1, and its first,
second and third copy for c = 2, 3 and 4. With several older ops of the stream
in flight, the newest wins. In general the forwarding depth is the write edge
minus the read edge, and it must be recomputed whenever a transport stage is
added.

For example, one port sending back-to-back 80-byte frames of one stream makes
a record every 5 cycles. Each record then reads at E3 + 5 = E8, one edge after
the previous write, and needs no forwarding. If the counters were read at E3
as well, this same traffic would meet the counter write at E8 on each frame
and lose about half of the counts (*HOPAK-SQT design review*, R1).

The stream compares are made a cycle ahead, on the op at E4 against the ops
that will be 1 to 4 cycles older, and the result is registered as a select of
five bits (read data and four sources). Only an AND-OR of registered values
then lies in the loop. A clear, a read-and-clear and a sweep op keep the old
state in their result register, because a read-and-clear must return it, and
the zero is applied at the write port. A newer op that matches such an op
therefore gets a select of all zeros, and the AND-OR gives the zero state. The
counter stage uses the same select one cycle later, since its sources are the
same ops. There are no stalls anywhere in the pipeline.

Classification
--------------

The rule is the one in *HOPAK-SQT interface*, section Classification. The
state of a stream is its expected sequence E (SEQ), the seen bit and the fill
count F (FLAGS), and the window (WIN0 and up). The fill count keeps a new
stream from counting its empty window as losses. Bits at F and above stand for
sequences before the first frame of the stream and are never counted lost.
Records with a stream ID of 1,024 or more read and write nothing and pass
through the pipeline as UNKNOWN.

Host commands
-------------

Commands cross from ``axi_clk`` to ``clk`` by a four-phase level handshake.
The AXI side raises the request only while the acknowledge is low, and keeps
kind and stream stable while the request is high. The command engine takes a
request that is high while the acknowledge is low, once tracking has started,
and copies kind and stream into its own register. For a stream command it
sends the op to both pipelines in the same cycle, the first one in which no
record FIFO and no frame-end FIFO holds an entry from an earlier cycle. The op
takes that cycle in both arbiters, so a record or frame end that arrives in
it is written into its FIFO and goes through behind the op. The engine then
waits for both results, holds them for the AXI side and raises the
acknowledge.
CLEAR_STATISTICS needs no op and clears the statistics registers at once. The
acknowledge falls once the request is low. Because a command op enters a
pipeline like a record, it sees all records classified before it and none
after it.

The common entry cycle keeps the byte count of a stream consistent with its
counters across a clear. A frame's record is registered at or before the beat
that makes its frame end, in the same cycle when the signature ends in the
last beat. With every FIFO empty at the edge before the entry cycle, and that
cycle's arrivals held behind the op, a frame whose record comes with or after
the op has its frame end after it too. If the pipelines took the op in their
own cycles, a busy byte arbiter could take a clear after the classify
pipeline, and the bytes of a frame counted after the clear would be added
before it and erased. If the arbiters let an arrival of the entry cycle
through an empty FIFO, a frame whose record and frame end both arrive in that
cycle would be counted and added before the op. The command entry model shows
both cases, and none with the rule above (see *HOPAK-SQT model checking*).

If the request falls while the engine runs a command (an AXI reset), the
command runs to its end, its op entering the pipelines if it had not yet, but
the engine never raises the acknowledge for it. Otherwise a late acknowledge would answer the next command,
which the host may write as soon as its reset ends. The classification model
shows this case (see *HOPAK-SQT model checking*). The request and acknowledge
registers take their reset on a clock edge of their domain, so a reset of the
other domain cannot change them between edges. The command register on the
AXI side does the same, and is written only while BUSY is 0, so kind and
stream never change while the request is high. The held results on the core
side have no reset and are loaded only while the engine waits for a result,
so they never change while the acknowledge is high. A core reset drops the running
command, and a request still high afterwards is taken again once tracking has
started.

Command entry bound
~~~~~~~~~~~~~~~~~~~

Release 1.0 let a command in only in a cycle with no head at either arbiter,
arrivals included. Four ports at line rate can fill every cycle with a record
or a frame end while each pipeline alone is idle three cycles in seven, and a
command then waited without bound (*HOPAK-SQT design review*, R21). Since
release 1.1 the command waits only while some FIFO holds an entry from an
earlier cycle, and arrivals are no longer a reason to wait.

Each arbiter pops one entry a cycle, so the entries that a pipeline holds
after a cycle are max(0, held + arrivals - 1), whatever the round robin
does, and a command waits exactly while the record pipeline or the byte
pipeline has had more arrivals than cycles over some stretch that ends at the
edge. Each port sends at most one record and one frame end for each frame, in
that order and within the frame's own cycles. At line rate (the definition is
in *HOPAK-SQT interface*, section Throughput, FIFOs and arbitration) a
minimum-size frame and its gap take 6.92 cycles, so each pipeline gets four
arrivals in 6.92 cycles on average. The two pipelines together get more than
one arrival a cycle, so a simple count bounds nothing, and the order of each
port's records and frame ends is what ends every run of held entries.

The bound was found by an exhaustive search (``model/entry_bound.py``, run by
``make model``). It starts from every cycle in which nothing is held, with
each port idle or in the middle of a frame with its frame end due and the
most credit that the line rate allows, and follows every legal choice of all
four ports, record and frame end in any cycle of the frame, ``tvalid`` gaps
included, for as long as something stays held. Only minimum-size frames need
searching: a four-beat frame with gaps can place its record and frame end
anywhere a longer one can, and its successor may start sooner. With two
cycles of phase and 100 ppm the longest run of held entries is 40 cycles (the
search takes 2 minutes), so a stream command enters at most 41 cycles after
the engine takes it. With one cycle of phase and no clock offset the search finds 34, so the
allowance matters: a run of 34 held cycles comes from four ports that start
mid-frame and then send near-regular frames, one every 7 cycles with one gap
of 6, whose records and frame ends come in bursts three cycles apart that
alternate between the pipelines.

FIFO occupancy follows from the round robin. A command enters only when every
FIFO has been drained of older entries, so it delays an entry by at most the
one cycle in which that entry arrived. An entry at the head of its FIFO then
waits for at most the three other ports and that one cycle, and leaves within
four cycles. A port's second record can come one cycle after its first
(signature in the last beat, the next frame's in its first), but its third
comes at least 6.92 - 2 cycles after its first, when the first has left. So
a FIFO never holds more than two entries at line rate, half its depth, and
nothing is dropped however often the host sends commands. The ``mixed`` bench
run checks the drop counters under line-rate traffic with commands sent as
fast as AXI4-Lite allows.

Memories
--------

Every memory is ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind one wrapper,
addressed by stream number. Port A reads and port B writes. The bit masks are
tied high, the BIST inputs low, and ``A_DLY`` and ``B_DLY`` high.

=============================  ====================================  ==================
Macro                          Content                               Read by
=============================  ====================================  ==================
SEQ                            expected sequence E                   classify words
FLAGS                          bit 0 seen, bits 15:8 fill count F    classify words
WIN0 to WIN(W/32-1)            window, bit i for sequence E-1-i      classify words
INORDER, LOSS, DUP, REORDER,   32-bit counters                       counter words
LATE
BYTES_LO, BYTES_HI             64-bit byte count                     byte pipeline
=============================  ====================================  ==================

That makes N = 9 + WINDOW_BITS/32 macros, 10, 11 or 12. The width was to be
the one that brings the design nearest 31,000 cells with 11 macros. Synthesis
of all three widths brought none of them near it (*Synthesis and
constraints*, section Window width). 96 comes nearest and still needs a
twelfth macro, so we keep ``WINDOW_BITS`` = 64 and N = 11. The throughput
does not depend on the width.

Clocks, resets and modes
------------------------

``clk`` (103 MHz, 9.71 ns) and ``axi_clk`` (51.5 MHz, 19.42 ns) come from the
clock generator of the chip and are edge-aligned at our pins, so each rising
``axi_clk`` edge falls on a rising ``clk`` edge. We time them together as
synchronous clocks and balance both trees to the same insertion delay. A
``clk`` register that samples an ``axi_clk`` register sees each value for two
core cycles, so requests cross as levels, not as one-cycle pulses.

Each reset is synchronized in its domain by a reset synchronizer behind a
wrapper (asynchronous assertion, release after two edges), and ``scan_mode``
bypasses it. A core reset alone stops tracking, empties the pipelines and
FIFOs, and is followed by a sweep of 1,024 cycles (9.9 us) that writes all
streams to zero through the classify and byte pipelines. A frame in progress
when the reset ended is ignored whole if a beat of it arrives before the
sweep ends; the interface states what happens to one that sends none. An AXI
reset alone drops the AXI transaction
in progress and the result of a command in flight, while tracking goes on. The
pass-through registers have no reset, so the transmit bus runs through either
reset.

In mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both
are 1 and both clocks run at 25 MHz (40 ns). Each register bank that has a
valid or an enable is clock-gated through one wrapper around
``sg13g2_slgcp_1``, whose test enable opens the gate in shift. The
pass-through has no valid and runs ungated.

Floorplan
---------

We size the core from synthesis:

   cell area after layout = 1.2 x (synthesized area + scan growth)

   core area = 2 x (cell area after layout + N x 264,167 um2)

with a width of twice the height, on whole rows and sites. The scan growth is
the area that the scan twins add to the flops, and the extra 20% leaves room
for the clock tree, hold cells and repair. For the netlist of the *Placement
trial* that gives 1.2 x (467,452 + 98,413) = 679,038 um2 of cells. With 2.906
mm2 for the 11 macros the core comes to 7.170 mm2, which the row and site grid
makes 3787.68 x 1893.78 um (7.173 mm2). The projection came close. The trial
placed about 634,000 um2 of cells, and the routed block holds 683,356 um2
(*First routed run*), 0.6% over the projection. We checked it on that first
placed netlist before any pin was fixed, because the revision keeps the side
pins.

A macro is 685.49 x 385.37 um. Five fit in a row with 40 um gaps (3,587 um of
the 3,788 um core width), and six do not (4,313 um). From south to north,
with the heights of the *First routed run*:

==================  ===========  ==================================================
Band                Height (um)  Content
==================  ===========  ==================================================
south band          828          port input registers at their pins, search units
                                 above their ports, FIFOs and both arbiters at the
                                 centre, BYTES_LO and BYTES_HI with the byte
                                 pipeline under the lower row's west half
lower macro row     385          four state macros, MX, pins facing north, the
                                 fifth slot open at the centre for the op bus
state channel       182          capture and transport registers along each macro's
                                 pin edge, classify and counter logic at the centre
upper macro row     385          five state macros, R0, pins facing south
north strip         113          standard cells only, ceded in the revision
==================  ===========  ==================================================

The nine state macros face the state channel. SEQ, FLAGS and WIN, which the
loop reads, take the positions nearest the centre of the channel. A row of
five has no gap at its exact centre, so each row widens the gap between its
second and third macro. In the upper row this gap carries the verdict bus, and
the north pins are placed above its real position. That is x = 1515.89 to
1585.44 um, a gap of 69.55 um whose middle lies 363 um west of the core centre
(*Placement trial*). At ``WINDOW_BITS`` = 96 the lower row is full and widens
the same gap for the op bus.

The 256-bit pass-through flies west to east over the upper macro row on
Metal5, which the macros leave free. No cell can stand over a macro, and the
halos take the rows out of the 40 um gaps, so each bit gets one repeater
fenced into the rows of the wide gap (*Placement trial*). The first register
of each bit sits in a fenced column by the west pins and the second by the
east pins, and the pins lie at the upper row's height, below the north strip.
This keeps the bus out of the south band, where the 512 MAC data bits
converge.

=====  ==================================================  ====
Edge   Ports                                               Pins
=====  ==================================================  ====
south  MAC ports 0 to 3 from west to east, ``clk`` and     608
       ``rst_n`` at the centre, scan ports between the
       MAC groups
north  ``verdict_data`` and ``verdict_valid`` above the    49
       widened gap of the upper row
west   ``tx_in_data`` at the upper row height, AXI4-Lite,  364
       ``axi_clk`` and ``axi_rst_n`` at the south band
       height
east   ``tx_out_data`` at the upper row height             256
=====  ==================================================  ====

Outline revision
----------------

The revision cedes a strip along the north edge that removes one tenth of the
area free for standard cells:

   strip height = 0.1 x (core area - N x 264,167 um2) / core width

rounded up to whole rows of 3.78 um. That is 0.1 x (7.173 - 2.906) mm2 /
3787.68 um = 112.7 um, or 30 rows, so the strip is 113.40 um high from
y = 1803.06 um (*Placement trial*). The revised core is 3787.68 x 1780.38 um
(6.744 mm2). It ran at 52.5% with the cells placed in the *Placement trial*
and at 53.2% with those of the *First routed run*, against the 56% allowed.
Built and routed, it runs at 53.3% (*Release 1.0* in ``runs/``). With the
core fixed, the revision reaches 56% when the cells grow to 0.871 mm2, 27%
more than the routed base holds.

=====================================  =================  =================
Figure                                 ``base``           ``rev``
=====================================  =================  =================
core (um)                              3787.68x1893.78    3787.68x1780.38
core area (mm2)                        7.173              6.744
utilization, *Placement trial*         49.3%              52.5% (projected)
utilization, signed-off layout         50.0%              53.3%
cell area at 56%                                          0.871 mm2
=====================================  =================  =================

The revision starts from the base's scan-inserted netlist, the one the base
flow writes after stitching the chains and before placement repair
(``5_scan_stitch``). Every flop is a scan flop there, and the eight chains,
the lockup latch, the ``scan_en`` and reset trees and the pass-through
repeaters are in.
The core and die top drop by the strip, so the upper macro row, whose top lay
at the strip's bottom, keeps its place. Macros are placed again by the same
script and land at the base's coordinates. South, east and west pins are
copied from the base's DEF, and north pins keep their order and x positions
on the lowered edge. The chains keep the base's order. From there the grid,
placement, clock tree, routing and finish are the base's stages, with two
differences:

* In the base, about half of the buffers on the east pass-through segments
  stood in the north strip. Without it they all fell into the channel below
  the upper row and overflowed its gaps by 470 tracks, so the revision fences
  them with the east stage and keeps their nets from further buffering.
* Placement repair swaps no pins, so it only sizes and buffers. With pin
  swaps it also rebuilds small cones of logic, which the frozen logic check
  of the sign-off counts as changes to the netlist.

The revision's sign-off configuration names the base's scan netlist in its
``[frozen]`` table (logic and pin order). The equivalence tool proves the
revision's netlist equal to the RTL and to the base's scan netlist (``make
equiv-base``, which CI runs on the placed revision). A project check holds
every kept pin to the base's DEF (``make check-pins LAYOUT_VARIANT=rev``).

Power grid
----------

Standard cells take their supply from Metal1 rails, which reach the TopMetal1
straps of the block by via stacks. Metal5 straps lie only over the SRAMs,
where they join the macros' Metal4 supply columns to TopMetal1. We keep Metal5
off the rows because it runs east to west like the rails, and the grid builder
stops when no strap crosses them (*Placement trial*). TopMetal1 straps carry
the supply pins of the block. Signals use Metal1 to Metal5, and nothing of
ours is on TopMetal2, which belongs to the chip. Static IR drop must stay
within 3% on VDD and on VSS, 36 mV of the 1.2 V supply. The grid analysis of
the *Placement trial* estimates 0.33% on VDD and 0.20% on VSS, with every net
toggling at 0.1 per cycle instead of the bench workload's activity.

Clock tree
----------

The ``clk`` tree is built for the registers and clock gates alone, with no
more than eight sinks on a net, since Liberty's fanout limit of eight holds on
clock nets too. The ``axi_clk`` tree is then brought to the same mean register
arrival at slow by buffers at its root. Figures for both outlines are in
*Closure hardening* in ``runs/``. The Liberty model carries the latency, so
the chip can balance its tree against it.

The builder's own aim for the slew at the registers is 84 ps at slow. On the
kit's wire models that takes ``buf_4`` and ``buf_8`` to drive a leaf of
seven or eight registers and about 120 um of wire, and in release 1.2 the
tree grew to 26,911 um2 and 10 to 12 levels in the base. Sign-off holds the
registers' clock slew to 150 ps at typical, and Liberty's transition limit is
2.5 ns, so since release 1.3 the tree aims at 130 ps at slow, which comes to
under 100 ps at typical. Most leaves are then ``buf_2`` and ``buf_4``, and the
tree is 8 to 10 levels deep. A looser aim (160 ps) made each level slower and brought back
both latency and power, and a skew limit made the builder give up the buffer
families and grow the tree (*Area and power recovery* in ``runs/``).

The 22 macro clock pins (``A_CLK`` and ``B_CLK`` of eleven macros) are not
balanced with the registers. They are clocked early by a set offset, because
the SRAM read path is the longest register path of the block and an early
macro clock lengthens it at the expense of paths that have time to spare.
Each macro gets a chain of buffers from a net of the ungated ``clk`` tree,
one buffer every 500 um at most and the last beside its clock pins. The clock
tree stage picks the tap for each macro by trying the tree nets whose arrival
plus the chain's delay comes nearest the target, and it stops with an error
if any macro clock pin lies more than 0.10 ns from the target. The finish
stage checks the window of 0.15 ns again on the extracted wires and stops
outside it. The offset is measured at slow as the late arrival at the pin
minus the mean late arrival over the ``clk`` registers, the macros left out.

The offset follows from three paths at slow, with 0.3 ns of setup
uncertainty, 50 ps of hold uncertainty and 5% derate:

* Read. The macro's clock-to-output is 7.45 to 7.87 ns by load and clock
  slew, 7.847 ns derated at a 0.2 ns clock slew (Budgets), and the capture
  register next to the pins needs 0.325 ns of setup, so with a balanced clock
  1.24 ns is left for the wire and the skew. The routed base had 1.06 ns on
  its worst read (LOSS, clocked level with the registers), while the worst
  path that neither starts nor ends at a macro had 1.31 ns. An early macro
  clock adds to the read, but not one for one: a chain shares only the top
  of the tree with the capture registers, and the 5% derate on the rest of
  both clock paths takes about a third of the offset. WIN1 of ``rev``, at
  -0.42 ns, gains 0.25 ns on its read.
* Address and write. These paths start at registers and end at the macro, so
  they lose what the read gains. The macro's setup on ``A_ADDR``, ``B_ADDR``
  and ``B_DIN`` is negative at slow (-0.9 to -0.2 ns) and 0.3 to 0.85 ns on
  the enables, and the worst of these paths had 2.64 ns to spare in the
  routed base. They would allow an offset of about 2 ns.
* Hold at the macro inputs. The address and data inputs need 0.9 to 1.1 ns of
  hold after the macro clock at slow (0.3 to 0.44 ns at fast). A register's
  clock-to-output and the wire give about 0.5 ns of that, and the rest comes
  from delay cells. An early macro clock removes that much of the hold need,
  at slow and, scaled by the faster cells, at fast.

We set the offset to -0.50 ns with a window of +-0.15 ns. At -0.35 ns, the
late edge of the window, the worst read gains about 0.23 ns after derate and
sits near 1.3 ns, level with the logic's worst paths, and the hold need at
the macro inputs at slow drops by a third. At -0.65 ns the address and write
paths keep about 2 ns. A larger offset would buy hold cells only, at the cost
of a longer chain from higher in the tree, whose clock path has still less in
common with the registers' and so carries more derate. The window is as wide
as two buffers of a chain, the step in which the tap search moves the
arrival. At fast the pins lie 0.15 to 0.25 ns early, which no window holds.

Hold repair
-----------

Hold is repaired three times: on placement estimates once the tree is built,
on global routes, and on extracted wires after detailed routing, where the
touched nets are routed again. The first pass keeps 0.1 ns in hand and the
other two 0.05 ns, and sign-off asks for +0.05 ns at both corners. Hold is
decided at fast. At slow the worst register hold slack is about 0.3 ns.

Most hold cells are there for a reason that no margin changes. The MAC and
pass-through inputs have a minimum input delay of 0.0 ns from the mean clock
arrival, and their registers clock up to 0.14 ns after the mean at fast, so
each needs 0.24 to 0.29 ns of delay, which the repair gets by sizing the port
buffer into a ``dlygate4sd3``. The macros' address and write data inputs need
0.3 to 0.44 ns of hold after their clock at fast, less what the early macro
clock (section Clock tree) takes back. The rest are on short paths between
neighbouring registers, the scan chains' ``Q`` to ``SCD`` among them, which
the flow's functional constraints also time.

Release 1.2 kept 0.1 ns in hand on placement and global routes. We timed its
final netlist under each of the flow's wire models and set every endpoint
against sign-off's hold at fast (endpoints that sign-off puts under 0.15 ns):

=========  ==========  ====================  =======  =================  ==============
Outline    Wires       Endpoints             Mean     Worst optimistic   Padded beyond
                                                                         sign-off's need
=========  ==========  ====================  =======  =================  ==============
base       placement   1,551                 +0.003   +0.090             120
base       global      1,551                 +0.002   +0.081             82
base       extracted   1,551                 +0.003   +0.039             0
rev        placement   1,435                 +0.014   +0.149             217
rev        global      1,435                 +0.007   +0.143             265
rev        extracted   1,435                 +0.004   +0.049             0
=========  ==========  ====================  =======  =================  ==============

The estimates are right on average. On global routes no margin near 0.1 ns
covers their worst error, and what that pass pads is never taken back, while
the pass on extracted wires is within 0.05 ns of sign-off. So the pass on
global routes keeps 0.05 ns and leaves the rest to the last. The first pass
keeps 0.1 ns for the ports: it is the pass that turns each MAC and
pass-through port buffer into a delay cell, one cell a port, and with 0.05 ns
those came out short, so that the last pass added a buffer behind them (942
cells in the base against 533). The last pass reads the constraints again on
the extracted wires first, because the port budgets count from a register
clock pin at the mean arrival that the constraints pick on the wires loaded
when they are read. Taking every margin to 0.0 but the last did not pay: the
last pass then added 949 cells. Barring plain buffers from the repair cut the
count by a third but added area, because most endpoints need under 0.055 ns,
where one ``buf_1`` is the cheapest cell (*Area and power recovery* in
``runs/``).

Scan
----

Scan replaces all flops once the floorplan exists. Eight chains are stitched
by location after a first global placement, from ``scan_in[7:0]`` to
``scan_out[7:0]``, and hold 842 to 848 flops each (*Second review*). Since
release 1.2 the spare flops of the pool (section Late changes) are stitched
with the rest, and the chains hold 866 to 871 flops (*Release 1.2*). The
``axi_clk`` flops form the tail of chain 2 behind one lockup latch, and no
chain ends on the first stage of a synchronizer. ``scan_out`` is tied low in
the RTL, and the layout connects the chains.

Three nets reach most of the flops and are built as trees by script once the
chains are stitched, because placement and timing repair would otherwise
string them out as chains of buffers. In every tree a buffer drives eight
loads at most and stands at their centre, and repair leaves the tree alone.

``scan_en`` reaches its 7,063 loads (the flops' ``SCE`` and the clock gates'
test enables) through a tree 4 deep. It changes only between shift and
capture, with a whole 40 ns shift cycle to settle, and both modes hold it
constant, so slew, capacitance and fanout are its only limits. Its loads are
split eight to a leaf, every leaf full but one, and the tree is built of
inverters, an even number on every path. Every cell starts as ``inv_1`` and
takes the next size while a load sees a slew over 1.25 ns at slow, half the
library's limit, which leaves room for the routed wire. The clock tree stage
checks the tree once more, because the tree builder moves clock gates to
their registers, and a leaf that reaches a moved gate's test enable stretches
with it (over a millimetre for one gate of the base). Since release 1.3 that
gives 883 ``inv_1`` leaves and 127 inverters above them, 1,010 cells and
about 5,600 um2. Release 1.2 built the same tree with ``buf_4`` leaves and
``buf_8`` above them, split by halves, into 1,170 buffers and 18,307 um2.
Split by count, a leaf can still take loads from both sides of an empty
stretch of the core, so the longest leaves span several hundred um.

Each reset has a tree of its own from the scan-mode select behind its
synchronizer, built 4 deep for the 602 loads of ``rst_n`` and 3 deep for the
351 of ``axi_rst_n``, with ``buf_4`` leaves and ``buf_8`` or ``buf_16`` above
them. We keep those sizes. A reset pin is asynchronous, so a pulse coupled
onto a reset net at any time clears its flops, and the layout tool's noise
check already names six reset tree nets that switching neighbours could move
(the worst by 0.70 of the supply, a level-2 net of the core reset that spans
2 mm). Smaller drivers would hold those nets less firmly, and the trees hold
220 cells and 3,491 um2 in all. In functional mode the largest slew on them
is 0.36 ns at slow.
Repair may still buffer the short net from the select to the top buffer, so
the depth from the select to a flop is up to 5 (*Closure hardening*). Before
the reset trees were built, the reset nets grew to 28 buffers in series in the
base and 23 in the revision, and in shift mode ``axi_rst_n`` reached its
flops of the revision 7.85 ns after the pin (*Closure hardening*).

Tie cells
---------

A tie cell holds an input at a constant level through a transistor instead of
a direct join to a supply rail. The block ties 2,865 macro inputs: the bit
masks and ``A_DLY``, ``B_DLY`` high, and the BIST inputs, port A's write
data and enables and a few write data bits of port B low. Design repair gives
each of them a tie cell of its own, beside the pin, which in release 1.2 came
to 2,862 tie cells and 20,771 um2. The RESET_B pins of the 5,858 flops without
a reset are not among them: they are held high through a tree of inverters
that timing-driven placement builds from one tie cell. An ``inv_1`` leaf
(5.44 um2) costs less than a tie cell (7.26 um2), so we keep that tree.

Since release 1.3, neighbouring pins of one level share a tie cell, up to the
library's fanout limit of eight. The bound on a shared net comes from coupled
noise. A tie net holds its level only through the tie's output resistance,
so an aggressor that switches beside it pulls it for a while. Every macro
input behind a tie is sampled at the macro's clock, and a flip that lands on
an edge would write a wrong mask bit or start BIST. We bound the net so that
its neighbours can move it by at most a quarter of the supply, half the way
to an input's switching point, with both neighbours at minimum spacing
switching the same way along the whole net. The worst case takes the slow corner:

* output resistance of the tie: 2.5 kohm (``sg13g2_tiehi``) and 1.3 kohm
  (``sg13g2_tielo``), from the kit's transistor models
  (``scripts/tie_resistance.sh``, 10 to 20 uA drawn out of the output);
* Metal2 at minimum spacing: 0.115 fF/um of coupling to each neighbour and
  0.026 fF/um to ground, from the kit's extraction rules;
* two pins of 3.5 fF, the smallest macro input;
* aggressor edges of 0.1 ns, the clock tree's leaf slew at slow, sharper than
  the data nets'.

A tie of resistance R then sees a peak of (R Cc / t) (1 - exp(-t / (R C)))
of the supply, where Cc is the coupling, C the net's whole capacitance and t
the edge. A quarter of the supply is reached at 48 um of wire behind a
tie-high and 91 um behind a tie-low. The layout holds the half-perimeter of a
shared tie and its pins to 45 um (tie-high) and 90 um (tie-low). The tie
nearest the group's centre drives it, and the others are removed. Shared
ties and their nets are kept from repair, which would split them again. The
spare pool keeps its own ties (section Late changes).

On the macros' pin edge the tied pins of one data bit lie within 18 um: two
bit masks high, and five BIST or write-data pins low. A tie-low therefore
takes a bit and a half, eight pins, and a tie-high the two bit masks that
stand 3 um apart at the boundary of two bits. In release 1.3 the 2,865 pins
share 666 tie cells (4,834 um2) in each outline, and the largest
half-perimeter in the routed base is 44.9 um behind a tie-high and 65.4 um
behind a tie-low (``make added-cells-report``, *Area and power recovery* in
``runs/``).

Late changes
------------

A fault found after the masks are made is cheapest to fix in the metal
layers alone. Release 1.2 carries a pool of spare cells for that: small
clusters of unconnected gates and one scan flop, spread over every unit, so
that a late fix can be wired from cells that are already on the wafer. The
ECO stage (``flow/eco.tcl``) takes a spare of a kind near a register, joins
it, and with ``ECO_METAL_ONLY=1`` stops if any cell is added, moved or
resized.

The changes that this block is likely to need late are small:

* a term in a classify rule, a counter's enable or an arbiter's select, which
  is one to four gates of AND, OR, NAND, NOR, AOI or OAI and an inverter,
  beside the classify pipeline, the counter stage, an arbiter or the command
  engine;
* a wrong bit in a compare, an increment or a pointer, which is an XOR or a
  MUX2 in a search unit, a FIFO or the byte pipeline;
* a new status or control bit in the host interface, which is a flop and four
  or five gates (below);
* a register bit that must be held, which is a scan flop;
* a long wire that such a fix adds, which is a buffer.

The one late change measured so far, the command entry of release 1.1, took
285 new cells and a full mask set. By kind it used 78 AND2, 49 MUX2, 49 XOR2,
40 NOR3, 36 OR2, 16 inverters, 11 NAND2 and six others. By place, 184 went
into the eight FIFOs of the four search units (23 each), 56 to the merge
arbiter's op register (41 AND2 and 12 MUX2 among them), 32 to the byte
arbiter's and 13 to the command engine.

Cluster
~~~~~~~

====================  ======  ===========================================
Cell                  Count   For
====================  ======  ===========================================
``sg13g2_inv_1``      2       inversions, and a polarity fix
``sg13g2_nand2_1``    2       terms
``sg13g2_nor2_1``     2       terms
``sg13g2_and2_1``     1       an enable
``sg13g2_or2_1``      1       a set or a clear
``sg13g2_xor2_1``     1       a compare or an increment bit
``sg13g2_mux2_1``     1       a select, or a bit into a read multiplexer
``sg13g2_a21oi_1``    1       an AND-OR term
``sg13g2_o21ai_1``    1       an OR-AND term
``sg13g2_buf_4``      1       a long wire
``sg13g2_sdfrbpq_1``  1 or 2  a register bit, one on each clock around it
``sg13g2_tielo``      4       the inputs, eight at most on each
``sg13g2_tiehi``      1       the flops' resets
====================  ======  ===========================================

A cluster has 14 spare cells and five tie cells in 223 um2, and one more
flop (53 um2) where registers of both clocks stand within its reach. Every
spare input is on a tie net and every gate output is left open. The flops
are part of the scan chains: the pool goes in before the chains are stitched,
so each spare flop takes its place in the chain that passes it, with
``SCE`` on ``scan_en``, ``D`` tied low and ``RESET_B`` tied high. Its clock
pin hangs on the ungated tree of its clock, since it is joined to the clock
pin before the tree is built. A fix therefore rewires only ``D``, and
``RESET_B`` where the new bit needs a reset, which it takes from the reset
tree net of a neighbouring register of the same clock. The chains keep their
length, but the scan patterns and the shift simulation are run again after
any fix. The spare gates, the tie cells and the tie nets are kept from
repair, which would remove or buffer them. The flops are left free, because
the clock tree builder stops on a kept sink, so repair may size them up, as
it did three in the base.

The spare flops take 0.75 mW of the workload's power at typical, because
their clock runs. A tied-off clock gate for each cluster (``sg13g2_slgcp_1``
with its gate input on a tie-low and its test enable on ``scan_en``) would
save about 0.40 mW for 4,564 um2, but in functional mode a gate with both
enables low leaves its flop unclocked, and that flop's ``SCD`` and the next
flop's become unconstrained endpoints, which the flow's checks and sign-off's
fail. The flops therefore stay on the ungated tree (*Area and power
recovery* in ``runs/``).

Reach and placement
~~~~~~~~~~~~~~~~~~~

A fix puts spare gates into a path and adds two legs of wire, from the
path's driver to the cluster and back. At slow, the spare gates slow by 4.5
ns/pF (AND2, OR2, MUX2) to 10.8 ns/pF (OAI21), the old driver by about as
much, and the kit's wires carry about 0.14 fF/um. A leg of 200 um therefore
adds 0.1 to 0.3 ns at each end. With the gates' own delay, one spare gate at
200 um costs 0.4 ns (AND2) to 0.8 ns (OAI21), and four gates in series in one
cluster cost 0.95 ns. The 1.2 layouts leave at least 1.1 ns of setup slack at
slow on every path (*Release 1.2* in ``runs/``), so the pool is held to a
reach of 200 um: every register of every unit lies within 200 um (Manhattan,
from cell centre to cell centre) of every cell of some complete cluster.

Two runs are not bounded by the reach. A fix that takes an input from a
register farther than the reach brings it through the buffer of the cluster
nearest that register, and its delay counts against the same slack. A gate
taken from a second cluster, at up to twice the reach, must be an AND2, OR2
or MUX2, whose outputs are buffered, or drive its return leg through that
cluster's buffer. Unbuffered, an XOR2 or OAI21 over three runs of 400 um
costs 1.34 and 1.43 ns, more than the slack.

The pool is placed after the first global placement of the base, by the
registers that it gave each unit, found by name: the four search units
(``g_port[n]``, port input, search, record and frame-end FIFOs), the merge
arbiter and classify pipeline, the byte arbiter and byte pipeline, the host
interface with the command engine, statistics and resets, and the two
pass-through stages. The core is divided into squares of 130 um, and each
square that holds registers gets a cluster at the register nearest its
centre, its anchor. A register left farther than 130 um from every cluster
gets one of its own. The placement after the chains are stitched moves
registers by up to about 50 um, and legal placement spreads a cluster over
about 20 um, which the last 70 um of reach allow for. Squares without
registers get nothing, so the empty lower right of the core, where no fix
would reach, holds no spares. A cluster that falls in a pass-through fence
joins the fence. The revision takes the clusters with the base's netlist and
moves each to where it placed the cluster's anchor. A project check (``make
check-spares``) reads the routed layout and fails if a register lies beyond
the reach of a complete cluster, a spare input is not tied, a spare gate's
output is connected, or a spare flop is off the chains or off the ungated
tree.

The pool as placed in release 1.2 (``make check-spares`` on each routed
outline). "Clusters" counts the complete clusters within reach of any
register of the unit, "fewest" the fewest within reach of one register, and
"farthest" the largest distance from a register to its nearest complete
cluster.

==========================  =========  ==========  ==========  =============
Unit                        Registers  Clusters    Fewest      Farthest (um)
                                       base / rev  base / rev  base / rev
==========================  =========  ==========  ==========  =============
search unit 0               611        40 / 37     2 / 2       135 / 142
search unit 1               611        26 / 28     2 / 2       134 / 161
search unit 2               611        26 / 27     2 / 1       136 / 139
search unit 3               611        31 / 30     1 / 2       131 / 137
merge arbiter and classify  2,052      94 / 93     1 / 1       140 / 191
byte arbiter and pipeline   610        28 / 29     1 / 1       140 / 152
host interface and command  1,160      72 / 77     1 / 1       170 / 154
pass-through, west stage    256        6 / 5       1 / 1       129 / 106
pass-through, east stage    256        11 / 9      3 / 3       91 / 94
==========================  =========  ==========  ==========  =============

Both outlines hold the same 148 clusters, since the revision is built from
the base's scan netlist: 2,109 spare cells (37 clusters have a flop on each
clock) and 740 tie cells, 35,380 um2, which is 0.5% of the base's core and
lies inside the utilization of each outline (50.5% and 53.9%).

What the pool absorbs
~~~~~~~~~~~~~~~~~~~~~

Every register has at least one complete cluster within reach, so any
single spot can take a fix of two inverters, two NAND2, two NOR2, one each of
AND2, OR2, XOR2, MUX2, AOI21, OAI21 and buffer, and a flop. Across a unit
the pool holds the clusters of the table, from five in the west pass-through
stage to over 90 around the classify pipeline. The kinds cover the fixes
listed above with the cluster's own NOR2, XOR2 and MUX2, and a MUX2 with an
inverter also makes an XOR. A NAND2 and a NOR2 do not make each other
without more gates.

A new status bit set by a core event and read over AXI4-Lite shows the
limits. Its flop must be on ``clk``, because an ``axi_clk`` flop samples a
one-cycle core event on only every other ``clk`` edge. The read decode is an
``axi_clk`` register, high for two ``clk`` cycles, so a clear from it must
act at one ``clk`` edge only, the one that coincides with the read's
``axi_clk`` edge, or the bit is cleared before the read data register takes
it. That needs a ``clk`` flop that toggles each cycle as a phase, an AND for
the clear, a MUX2 or an OR2 with an AND2 for set, clear and hold, and an
AND2 and an OR2 into the read data: two flops and four or five gates. Beside
the host interface the clusters hold both a ``clk`` and an ``axi_clk`` flop,
so the second ``clk`` flop comes from the next cluster, within twice the
reach. The new bit's reset and its place in the register map go into the
interface.

The 1.1 change would not have fitted. Over the whole pool every kind it used
is there in number (148 AND2 against 78, 148 MUX2 against 49, 148 XOR2
against 49), so the limit is where the clusters stand. A cluster can give
about six AND functions (its AND2, two NAND2 with the inverters, the MUX2
with an input tied, and an AOI21 or OAI21 with a NOR2 as inverter) and one
or two MUX2 functions, so the 41 AND2 and 12 MUX2 at the merge arbiter's op
register need about ten clusters. Within 200 um of one of its registers there
are one to three (the channel is about 200 um tall), and about six within
twice the reach, at delays over the slack. A FIFO's 23 cells do not fit
where a single cluster of 14 lies within reach, as it does for some
registers of every search unit. The pool is not sized for a change of that
kind: it rebuilt the load of two op registers and the pointers of eight
FIFOs, which is a change of a datapath rather than a fix. A change of that
size is made with new cells and base layers, as release 1.1 was.

Budgets
-------

The clock uncertainty is 0.3 ns for setup and 50 ps for hold. Budgets are at
the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Path
     - Budget
     - Measured
     - Run
   * - SRAM read to capture register
     - 9.71 - 0.3 - 7.847 clock-to-output - 0.325 setup = 1.24 ns of wire
       and skew, plus the 0.5 ns macro clock offset
     - +1.550 ns (``rev`` +1.365 ns)
     - *Release 1.0*
   * - classify loop
     - 9.71 - 0.3 - 0.39 scan flop setup = 9.02 ns
     - 7.30 ns, +1.62 ns
     - *Placement trial*
   * - counter stage
     - 9.02 ns
     - 7.80 ns, +1.24 ns
     - *Placement trial*
   * - MAC pin to input register
     - 9.71 - 3.9 - 0.3 = 5.51 ns
     - met
     - *Release 1.0*
   * - pass-through pin to register
     - 9.71 - 4.9 - 0.3 = 4.51 ns, the same out
     - met
     - *Release 1.0*
   * - pass-through middle segment (3.8 mm)
     - one full cycle
     - met
     - *Release 1.0*
   * - verdict register to north pin
     - 9.71 - 4.4 - 0.3 = 5.01 ns
     - met
     - *Release 1.0*
   * - AXI4-Lite pin to register
     - 19.42 - 8.7 - 0.3 = 10.42 ns, the same out
     - met
     - *Release 1.0*
   * - scan shift
     - one 40 ns cycle
     - +6.17 ns (``rev`` +7.28 ns)
     - *Release 1.0*
   * - hold
     - positive after 50 ps uncertainty, slow and fast
     - +0.303 ns at slow, +0.085 ns at fast (``rev`` +0.254 and +0.095 ns)
     - *Release 1.0*
   * - latency
     - 8 of 11 cycles without contention
     - 8 cycles
     - bench run ``latency``
   * - throughput
     - one record per cycle, sustained
     - 1.0 record per cycle
     - bench run ``workload``

The worst setup path of each routed outline is still an SRAM read into its
capture register (REORDERED in ``base``, WIN1 in ``rev``), so every path
marked met has at least 1.365 ns to spare. Timing in the routed runs is the
sign-off command's own, on its own extraction with 5% derate.

Hold into ``A_ADDR``, ``B_ADDR`` and ``B_DIN`` needs 0.3 to 0.44 ns at the
fast corner and 0.91 to 1.09 ns at the slow corner for clock slews of 0.1 to
0.3 ns. Room is left at the macros' pin edges for about 1.1 ns of delay cells
on those inputs. With the macro clocks 0.5 ns early, every macro address and
enable net met the flow's 0.1 ns hold margin after the tree, so no delay cells
went into the address trunks, and hold repair put 186 cells (``base``) and 226
(``rev``) on the other macro inputs, against 283 and 290 with the builder's
macro clocks (*Closure hardening*). The worst hold check of ``rev`` at fast is
a write data input of BYTES_LO (+0.095 ns).

Verification
------------

The self-checking testbench and its reference model are written from
*HOPAK-SQT interface* alone, independently of the RTL. The bench has twelve
runs: ``workload``, ``latency``, ``signature``, ``classify``, ``forwarding``,
``commands``, ``core_reset``, ``axi_reset``, ``errored``, ``overflow``,
``registers`` and ``mixed``. Together they take about 7 s in Verilator. The
workload run prints ``FIGURE records_per_cycle`` over a saturated window, and
the latency run, which has no contention, prints
``FIGURE verdict_latency_cycles``. Every run prints
``FIGURE line_rate_command_wait_cycles``, the longest wait of a stream command
for its entry cycle while the traffic around the command kept to line rate,
which sign-off holds to the bound of 41. Coverage and mutants come from the function
sign-off that CI runs, and the scan shift flush is one of the project's own
checks in CI.

==================================  =====================================
Check                               Result
==================================  =====================================
bench, twelve runs                  all pass
line coverage                       100% (509 of 509)
branch coverage                     99.5% (183 of 184)
mutants caught, all                 26 of 30
mutants caught, control             18 of 20
scan shift flush                    passes on all eight chains
==================================  =====================================

The one branch not reached is the ``scan_mode`` bypass of the reset
synchronizer, which the functional bench never selects.

The classification rule and the pipeline's forwarding are model-checked
(*HOPAK-SQT model checking*). Writing the models settled these points of the
design:

* A record is classified once, and the counters of a stream add up to the
  records since its last clear, in any interleaving of records, clears and
  resets of either domain.
* The engine withholds the acknowledge of a command whose request fell, as
  stated under Host commands.
* The core must see the request fall after an AXI reset. It does, because the
  request stays low through the reset and the two ``axi_clk`` cycles after it,
  which is at least four core cycles.
* Forwarding from four older results, newest first, with the zero select for
  clears and the counter select one cycle behind, gives each op the state
  left by the op before it of its stream. Three results are not enough, and
  neither are four if the counters are read at E3.

RTL freeze
----------

The RTL of release 1.0 is frozen at commit e95aaca, the last commit that
changed ``rtl/``.
The base layout, its sign-off runs and the revised outline are built from it.

The freeze was first set at commit c71afad, after the first sign-off of the
base outline. A second review of the plan then showed that a clear could
erase the bytes of a frame counted after it (R13 in *HOPAK-SQT design
review*). The revised outline had not been built yet, so we fixed the RTL
itself, moved the freeze, and rebuilt and signed off the base outline again
from the new netlist. From now on an RTL change needs a reason from a report,
a review finding or a failing test, and is made as an ECO patch so the frozen
design still rebuilds.

Release 1.1 lifted the freeze for one change, with R21 of *HOPAK-SQT design
review* as its reason: under four ports just under line rate a host command
never entered the pipelines. The fix was an RTL patch, frozen at commit
e24f124 and applied by make to a copy, and the layouts of release 1.1 are the
1.0 layouts with the change made as an ECO on their routed databases. That
release rebuilds from its own commit, dde91fa.

Release 1.2 folds the patch into ``rtl/`` (commit ecc9476, no change of
logic) and lifts the freeze once more, for the ID revision field (commit
816d1ef, which is the freeze of release 1.2). The reason is a review of
release 1.1: software cannot tell a part of release 1.0, whose commands can
wait without bound, from one of release 1.1, since both read ID 0x5351_0040
(*HOPAK-SQT interface*, section AXI4-Lite registers). No other logic changed.
Both outlines are laid out again from synthesis of the frozen RTL.

Release 1.3 changes no logic and keeps the freeze of release 1.2. One
comment in the package changed, the one that gives the rule for REVISION,
because it still said that every release raises the field. Synthesis of the
new source gives a netlist byte for byte equal to that of release 1.2.
