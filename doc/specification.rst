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
included, for as long as something stays held. Every frame is charged the
wire time of a 64-byte frame, which is also what a shorter one counts at, so
frames of one to three beats are legal at line rate and the search takes them
too. A one-beat frame makes its record and frame end in the cycle of its only
beat. Longer frames need no search of their own, since a frame with gaps can
place its record and frame end anywhere a longer one can, and its successor
may start sooner. With two cycles of phase and 100 ppm the longest run of
held entries is 40 cycles, with frames of one beat and up as with four-beat
frames alone (the search takes about 4 minutes), so a stream command enters
at most 41 cycles after the engine takes it. With one cycle of phase and no
clock offset the search finds 34, so the allowance matters: a run of 34 held
cycles comes from four ports that start mid-frame and then send near-regular
frames, one every 7 cycles with one gap of 6, whose records and frame ends
come in bursts three cycles apart that alternate between the pipelines.

FIFO occupancy follows from the round robin. A command enters only when every
FIFO has been drained of older entries, so it delays an entry by at most the
one cycle in which that entry arrived. An entry at the head of its FIFO then
waits for at most the three other ports and that one cycle, and leaves within
four cycles. A port's second record can come one cycle after its first
(signature in the last beat, the next frame's in its first), and so can its
second frame end (a one-beat frame right behind a longer one), but its third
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
``scan_out[7:0]``. The spare flops of the pool (section Late changes) are
stitched with the rest, and the chains hold 866 to 871 flops each
(*Release 1.4*). The ``axi_clk`` flops form the tail of chain 2 behind one
lockup latch, and no chain ends on the first stage of a synchronizer.
``scan_out`` is tied low in the RTL, and the layout connects the chains.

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
2 mm). Simulated with their neighbours on the routed layouts of release 1.3,
the twelve nets that it names in the two outlines dip by 0.19 of the supply
at most at a reset pin, where a flop needs 0.52 to clear, so none of them can
clear a flop (*Reset tree noise* in ``runs/``). The check takes every
neighbour at minimum spacing along the whole net with sharp edges, which few
of these wires have. Smaller drivers would hold those nets less firmly, and
the trees hold 220 cells and 3,491 um2 in all. In functional mode the largest slew on them
is 0.36 ns at slow.
Repair may still buffer the short net from the select to the top buffer, so
the depth from the select to a flop is up to 5 (*Closure hardening*). Before
the reset trees were built, the reset nets grew to 28 buffers in series in the
base and 23 in the revision, and in shift mode ``axi_rst_n`` reached its
flops of the revision 7.85 ns after the pin (*Closure hardening*).

``make scan-patterns`` grades the stuck-at faults of a netlist with random
scan patterns. The netlist is cut at the scan flops, with ``scan_mode`` at
1, both resets released and the SRAM outputs unknown, and the target fails
below the bar that ``SCAN_PATTERNS_BAR`` sets. Random patterns miss most of
the faults in the signature searches, whose compare of the 32-bit magic
they almost never match (*Scan patterns* in ``runs/``).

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

A change made from the pool lists the spares that it takes, with one row for
each pin that it connects (``SPARES_TAKEN``). A row gives an instance, a pin
and the net that the change puts the pin on, either the net that a driver pin
drives in the start layout (``u_bytes.count_write$_DFF_PP0_/Q``) or a new net
(``=seq_write``, named ``gating_seq_write`` in the layout) that exactly one
listed output drives. The check then holds every listed pin to the net of its
row and the unlisted pins of a taken spare to the pool's rules, and it counts
a cluster with a taken cell as incomplete. The reach that it reports after a
change is therefore that of the clusters left whole, and it still fails
above 200 um.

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

Write gating of the SRAM words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In both routed 1.3 layouts every op of a known stream writes its state and
counter words back through port B, whether a word changed or not. This change
writes a word only when the op changes it or zeroes it. It is made in the
metal layers of both layouts from spare cells of the pool. The same change
raises the ID REVISION field from 2 to 3 in metal, and the RTL takes the
same logic, so that the changed netlists can be proved equal to it. Reads
stay as they are.

The eleven macros take 17.9 mW of sign-off's power figure in both outlines,
and most of their writes store the word that is already there. In the
workload run that sign-off takes its activity from, 12,641 of 33,793 writes
are of that kind and come from records and reads, so the change can drop
them. The writes of the sweep and the clears stay (*SRAM accesses and write
gating* in ``runs/``). The macro's typical Liberty charges 58.92 pJ for a
write, 48.27 pJ for a read and nothing for an idle edge, so the dropped
writes are worth 9.49 mW in that run. Under the recipe's enables below, the
least saving is plain in-order traffic, which drops four of the eleven
writes of a record and its frame end: 6.03 mW at the workload's 25.6 M
records/s and 14.02 mW at the ports' worst case of 59.5 M records/s.

Sign-off's power step knows each macro pin's duty but not which pins are
high together, and it weights each ``when`` state of the Liberty by the
product of its pins' duties. The wrapper joins ``A_MEN`` with ``A_REN`` and
``B_MEN`` with ``B_WEN``, so an access made on a fraction p of the cycles is
charged on p squared of them. In the workload p is 0.38, and sign-off's
17.9 mW for the macros is 46.3 mW when each access is charged once, and the
block is then about 72.6 mW (base) and 73.0 mW (rev), not 44.2 and 44.7 mW. By
sign-off's method the change takes 5.12 mW off each outline (to 39.1 and
39.5 mW), and by the access count 9.49 mW (to 63.1 and 63.5 mW), if every
unchanged write is dropped. The recipe below writes LOSS on every in-order
record and the window words on every record that can move the window, so it
drops 8,549 of the 12,641 and takes 3.37 mW by sign-off's method (to 40.9 and
41.3 mW) and 6.42 mW by the access count (to 66.2 and 66.6 mW). The RTL of the
recipe, counted in the same run, gave those writes exactly. All are
estimates from the typical Liberty that leave out the added gates. Tying
``A_REN`` and ``B_WEN`` high, with ``A_MEN`` and ``B_MEN`` alone as the
enables, would let sign-off charge each access once; the Liberty charges
0.36 and 0.53 pJ for an idle edge with those pins high.

In in-order traffic a record then writes SEQ, FLAGS, WIN0, WIN1, INORDER and
LOSS and skips DUP, REORDER and LATE, and its frame end writes BYTES_LO
alone. That is 7 of the 11 writes of a record and its frame end. BYTES_HI is
written once a stream's byte count crosses a multiple of 2^32, and on clears.

The figures below come from ``make gating-study`` on each outline of the
release 1.3 build, with the parasitics of its sign-off run. The distances
are Manhattan, from cell centre to cell centre, or to the centre of a macro
pin. A value written ``a / b`` is ``base`` / ``rev``.

Why only the writes
^^^^^^^^^^^^^^^^^^^

No op's class is known before its reads start. The classify macros (SEQ,
FLAGS, WIN0, WIN1) sample their read address at E3 straight from the op
register, the counter macros at E4 from ``stage3_op``, and the class is
registered at E6 (``stage6_class``). A read that is skipped leaves the
capture register at the macro with whatever the read port then shows, at
best the last word it read, which belongs to another stream. When no older op of the stream is in flight, the
forwarding select takes that word as the stream's state. The op is then
classified against it, and its result goes into the update register and its
copies, from where it is forwarded to the next ops of the stream and
written back.

Conditions
^^^^^^^^^^

A clear, a read-and-clear and the initialization sweep keep the old state in
their result register and apply the zero at the write port, so every
condition is ORed with the clear term of its stage (*HOPAK-SQT design
review*, G1 and G2). The state words are written at E7, and the class that
lines up with them is ``stage6_class``. The counters are written at E8, when
``stage6_class`` already holds the next op's class, so their condition takes
the class field of the verdict register, which is loaded from
``stage6_class`` one stage later (G3). The verdict register loads on records
alone, so the counter conditions also need ``verdict_valid``.

==========  ===================================  ==================================================
Word        Written when                         Write enable
==========  ===================================  ==================================================
SEQ, FLAGS  a first or in-order record, a clear  ``update_valid && (update_clear || stage6_record
                                                 && stage6_class inside {FIRST, IN_ORDER})``
WIN0, WIN1  a first, in-order or reordered       the same with ``{FIRST, IN_ORDER, REORDERED}``
            record, a clear
INORDER     a first or in-order record, a clear  ``prior_valid && prior_clear || prior_valid &&
                                                 verdict_valid && class inside {FIRST, IN_ORDER}``
LOSS        an in-order record, a clear          the same with ``class == IN_ORDER``
DUP         a duplicate, a clear                 the same with ``class == DUPLICATE``
REORDER     a reordered record, a clear          the same with ``class == REORDERED``
LATE        a late record, a clear               the same with ``class == LATE``
BYTES_LO    every frame end, a clear             ``count_write``, unchanged
BYTES_HI    a carry out of the low word,         ``count_write && !(count_bytes[31] || high_kept)``
            a clear
==========  ===================================  ==================================================

``class`` is ``verdict_data[47:45]``. A few points need care:

* FLAGS is written on every record that moves E, which includes the step that
  takes the fill count to 64 (G4). A cheaper term such as "in order and fill
  below 64" skips that step.
* A duplicate finds its bit already set and a late record lies outside the
  window, so neither changes WIN0 or WIN1.
* LOSS moves on some in-order records only. The exact term is the OR of the
  64 leaving bits and the 31-bit gap count, registered at E7, which is about a
  dozen gates and a flop at the counter stage. That is a change of the base
  layers, so the metal change writes LOSS on every in-order record.
* BYTES_LO changes on every frame end, since a counted frame carries at
  least the 10-byte signature, and reads already skip it (``count_write`` is
  low for ``OP_READ``). The byte words follow frame ends, not records, so
  their writes do not match the records one for one. An errored frame and a
  frame of an unknown stream have a record but no frame end, a frame end
  dropped at a full FIFO is never written, and a frame whose record was
  dropped still has its bytes written.
* A frame length is under 2^16, so the low byte word carried exactly when its
  old bit 31 was 1 and its new bit 31 is 0. The old bit is the forwarded
  count ``stored_bytes[31]`` of E5 to E6, which no register holds at the
  write (G5). A new register, ``high_kept``, takes ``!(stored_bytes[31] ||
  transport_op.kind[2] || transport_op.kind[1])`` at E6, so it is 1 when the
  op is a record or a read whose old bit 31 was 0. Keeping the old bit,
  rather than the carry itself, leaves the adder's bit 31, which ends the
  byte loop, without new gates.

Nets of the routed netlists
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The logic of both outlines has the same names, since the revision is built
from the base's scan netlist. Only the repair buffers differ.

=================  ===========================================================  ==============  ==============
Signal             Routed pin                                                   base (x, y)     rev (x, y)
=================  ===========================================================  ==============  ==============
update_valid       ``u_classify.u_classify_stage.history_valid[0]``             1663.0, 1302.2  1725.4, 1264.4
update_clear       ``u_classify.u_classify_stage.g_history[0].g_update.clear``  1673.5, 1298.4  1711.4, 1256.8
stage6_class[2:0]  ``u_classify.stage6_class[0]`` to ``[2]``                    1760 to 1790,   1812 to 1827,
                                                                                1253 to 1276    1230 to 1242
stage6_record      ``_18000_/X``, AND2 of ``stage6_valid`` and                  1569.8, 1287.1  1735.0, 1302.2
                   the kind decode
prior_valid        ``u_classify.u_classify_stage.history_valid[1]``             1667.3, 1313.5  1719.1, 1279.5
prior_clear        ``u_classify.u_classify_stage.g_history[1].g_copy.clear``    1524.7, 1294.7  1575.6, 1256.8
verdict_valid      ``u_classify.verdict_valid``                                 1567.9, 1332.5  1640.9, 1306.0
verdict class      ``u_classify.verdict_data[45]`` to ``[47]``                  1565 to 1594,   1597 to 1646,
                                                                                1363 to 1382    1351 to 1355
count_write        ``u_bytes.count_write``                                      1021.2, 387.4   1018.3, 383.7
count_bytes[31]    ``u_bytes.count_bytes[31]``                                  1418.2, 376.1   1396.1, 376.1
stored_bytes[31]   ``_21877_/Y``, NAND3 of the forwarding terms                 1404.7, 361.0   1387.4, 368.6
record or read     ``_21685_/Y``, NOR2 of ``u_bytes.transport_op[27]``          1458.7, 485.7   1454.4, 459.3
                   and ``[28]``
=================  ===========================================================  ==============  ==============

A register's instance is its RTL name with ``$_DFF_P_`` added, or
``$_DFF_PP0_`` where it has a reset. ``stored_bytes[31]`` is found as the net
on the D pin of ``u_bytes.result_bytes[31]``, which the host result takes
from it.

B_MEN and B_WEN of each macro lie on one net and move together. Each enable
register reaches its macros through a tree of repair buffers, and some
leaves are shared, so the gating splits them at the macro: each macro's pin
pair moves to an AND2 of its own, whose other input is the leaf that drove
it.

=========  ====================  ===============================  ===============================  ==================
Word       Enable register       Leaf driver, base                Leaf driver, rev                 Leaf shared with
=========  ====================  ===============================  ===============================  ==================
SEQ        ``update_valid``      ``load_slew11511`` (buf_4)       ``rebuffer3275`` (inv_4)         other loads
FLAGS      ``update_valid``      ``rebuffer3275`` (inv_8)         ``rebuffer4888`` (buf_4)         WIN1
WIN0       ``update_valid``      ``rebuffer3276`` (inv_8)         ``rebuffer3272`` (inv_1)         other loads / none
WIN1       ``update_valid``      ``rebuffer3275`` (inv_8)         ``rebuffer4888`` (buf_4)         FLAGS
INORDER    ``prior_valid``       ``rebuffer5834`` (buf_2)         ``rebuffer2482`` (buf_4)         LOSS
LOSS       ``prior_valid``       ``rebuffer5834`` (buf_2)         ``rebuffer2482`` (buf_4)         INORDER
DUP        ``prior_valid``       ``rebuffer3283`` (inv_2)         ``rebuffer2481`` (inv_2)         none
REORDER    ``prior_valid``       ``load_slew10752`` (buf_2)       ``rebuffer3280`` (inv_16)        LATE
LATE       ``prior_valid``       ``load_slew10752`` (buf_2)       ``rebuffer3280`` (inv_16)        REORDER
BYTES_HI   ``count_write``       ``rebuffer3205`` (inv_1)         ``rebuffer5519`` (inv_4)         none
=========  ====================  ===============================  ===============================  ==================

Where a macro has a branch of its own that carries the register's value
uninverted, the AND2 drives the input of the branch's first cell instead,
and the branch carries the gated enable to the pins. That is the case for
BYTES_HI in both outlines (``rebuffer3204/A`` and ``rebuffer5518/A``, beside
``count_write``) and for WIN0 in ``rev`` (``rebuffer3273/A``).

Gates and spares
^^^^^^^^^^^^^^^^

Each condition is built once, in the complete cluster whose largest
distance to the condition's sources is smallest, and drives the AND2 of each
of its words through that cluster's buffer. The AND2 is taken from the
complete cluster nearest the macro's pins, or the branch input above. The
functions are written with ``c2 c1 c0`` for the class bits.

=====================  ==================================================  ===============================
Condition              Cells (output, function)                            Cluster, base / rev
=====================  ==================================================  ===============================
first or in order      NOR2 (c2, c1), A21OI (stage6_record, that,          ``spare_classify_36`` (1644,
                       update_clear), INV, BUF_4                           1255) / ``spare_classify_46``
                                                                           (1796, 1230)
window moves           INV (c1), NOR2 (that, c0), NOR2 (c2, that),         ``spare_classify_46`` (1772,
                       A21OI (stage6_record, that, update_clear), INV,     1266) / ``spare_classify_36``
                       BUF_4                                               (1680, 1209)
in order (INORDER)     NOR2 (c2, c1), A21OI (verdict_valid, that,          ``spare_classify_145`` (1578,
                       prior_clear), INV, BUF_4                            1331) / same (1629, 1307)
loss                   NOR2 (c2, c1), INV, NOR2 (that, c0), A21OI          ``spare_classify_17`` (1508,
                       (verdict_valid, that, prior_clear), INV, BUF_4      1384) / ``spare_classify_134``
                                                                           (1477, 1383)
duplicate              NOR2 (c2, c0), AND2 (that, c1), A21OI, INV, BUF_4   ``spare_classify_25`` (1514,
                                                                           1256) / same (1547, 1190)
reordered              NAND2 (c1, c0), NOR2 (that, c2), A21OI, INV, BUF_4  ``spare_classify_28`` (1649,
                                                                           1382) / ``spare_classify_131``
                                                                           (1449, 1382)
late                   NOR2 (c1, c0), AND2 (that, c2), A21OI, INV, BUF_4   ``spare_classify_12`` (1378,
                                                                           1382) / ``spare_classify_28``
                                                                           (1764, 1384)
carry (BYTES_HI)       INV (``_21685_/Y``), NOR2 (stored_bytes[31], that)  ``spare_search0_18`` (1517,
                       into the flop's D, flop, NOR2 (count_bytes[31],     350) / same (1523, 330)
                       Q), BUF_4
=====================  ==================================================  ===============================

========  ===================================  ===================================
Word      AND2, base                           AND2, rev
========  ===================================  ===================================
SEQ       ``spare_classify_49`` (1893, 1382)   ``spare_classify_49`` (1914, 1366)
FLAGS     ``spare_classify_84`` (2689, 1374)   ``spare_classify_78`` (2544, 1382)
WIN0      ``spare_classify_137`` (1118, 1382)  ``spare_classify_137`` (1206, 1385)
WIN1      ``spare_classify_85`` (2685, 1272)   ``spare_classify_85`` (2730, 1272)
INORDER   ``spare_classify_99`` (3320, 1385)   ``spare_classify_91`` (3375, 1382)
LOSS      ``spare_classify_103`` (3407, 1272)  ``spare_classify_96`` (3460, 1268)
DUP       ``spare_classify_139`` (1125, 1276)  ``spare_classify_136`` (1013, 1268)
REORDER   ``spare_classify_83`` (355, 1276)    ``spare_classify_125`` (377, 1272)
LATE      ``spare_classify_118`` (474, 1378)   ``spare_classify_83`` (474, 1291)
BYTES_HI  ``spare_bytes_135`` (999, 350)       ``spare_bytes_135`` (1010, 338)
========  ===================================  ===================================

The change takes 50 spare cells in each outline: 12 AND2, 11 NOR2, 10
inverters, 8 BUF_4, 7 A21OI, 1 NAND2 and 1 flop. ``make gating-study``
writes every cell with its position (``plan.json``). A patch names each cell
by passing it as its own ``near`` to ``take_spare``, which then returns that
cell.

Distances
^^^^^^^^^

The reach of the pool is 200 um (*Reach and placement*). The source leg is
the longest from a source register or gate to the condition's cells, the
condition leg runs from the condition's buffer to the word's AND2, and the
valid and enable legs run from the old sink point of the enable to the AND2
and back.

=========  ===============  ===============  ===============  ===============
Word       Source leg (um)  Condition leg    Valid leg (um)   Enable leg (um)
                            (um)
=========  ===============  ===============  ===============  ===============
SEQ        166 / 130        378 / 253        55 / 53          56 / 54
FLAGS      166 / 130        1166 / 898       95 / 129         97 / 131
WIN0       228 / 179        777 / 655        75 / 55          76 / 55
WIN1       228 / 179        908 / 1120       74 / 43          75 / 45
INORDER    95 / 109         1790 / 1823      74 / 49          75 / 50
LOSS       110 / 235        2003 / 2089      77 / 44          78 / 46
DUP        190 / 262        417 / 616        94 / 91          95 / 92
REORDER    222 / 274        1386 / 1185      49 / 66          50 / 68
LATE       242 / 321        907 / 1380       83 / 169         84 / 170
BYTES_HI   186 / 187        527 / 527        66 / 74          66 / 74
=========  ===============  ===============  ===============  ===============

Every condition leg and some source legs lie beyond the reach. The macros
stand along the channel, up to 1.9 mm from its centre, and the registers that
decide their writes sit at the centre.

The verdict registers do not sit by the north pins in the routed layouts.
They stand at the foot of the verdict gap, 566 to 612 um from their pins in
``base`` and 496 to 586 um in ``rev``, and output buffers at the pins carry
the long nets.

================  ==========================  ==============================================
Register          Nearest complete cluster    Distance to B_MEN (um), INORDER, LOSS, DUP,
                  (um)                        REORDER, LATE
================  ==========================  ==============================================
verdict_data[45]  52 / 81                     1820, 2016, 652, 1378, 1183 /
                                              1829, 1972, 644, 1369, 1227
verdict_data[46]  60 / 76                     1838, 2026, 635, 1360, 1173 /
                                              1831, 1966, 641, 1367, 1232
verdict_data[47]  48 / 60                     1825, 1983, 648, 1373, 1216 /
                                              1784, 1919, 689, 1414, 1280
verdict_valid     12 / 12                     1881, 1978, 592, 1317, 1220 /
                                              1834, 1879, 638, 1363, 1320
================  ==========================  ==============================================

The nearest complete cluster is ``spare_classify_145`` in both outlines.

Timing
^^^^^^

The routed timing is OpenSTA's, on the routed DEF, the sign-off run's SPEF
of each corner and ``sdc/hopak_sqt_func.sdc``. It reproduces the sign-off's
worst slack at both corners (setup +1.45 and +1.14 ns at slow, hold +0.09 ns
at fast for ``base`` and ``rev``). The new paths are estimated from it.

* Each new leg is a wire of the flow's own model on Metal2 and Metal3, 0.515
  ohm/um and 0.1406 fF/um, with its Elmore delay and slew.
* Each spare gate takes its Liberty delay and slew at the load and input
  slew that the estimate gives, the worse edge and arc for setup and the
  better for hold, with the 5% derate of the SDC.
* An old driver that gets a new leg is slowed by the difference of its
  Liberty delay at the old and the new load.
* The macro's setup and hold are taken again at the new slew, and the new
  paths get no credit for a clock path shared with the old one.

The arrival of each source at its routed pin, in ns:

================  ===========  ===========  ===========  ===========
Source            Late, slow   Early, slow  Late, fast   Early, fast
================  ===========  ===========  ===========  ===========
update_valid      2.35 / 2.94  2.12 / 2.60  1.00 / 1.16  0.90 / 1.03
update_clear      2.66 / 2.62  2.38 / 2.34  1.07 / 1.08  0.96 / 0.97
stage6_class      2.67 / 2.62  2.30 / 2.30  1.07 / 1.08  0.93 / 0.95
stage6_record     4.10 / 4.45  2.68 / 2.69  1.56 / 1.72  1.09 / 1.07
prior_valid       3.16 / 2.83  2.75 / 2.52  1.25 / 1.13  1.09 / 1.01
prior_clear       2.39 / 2.43  2.15 / 2.19  0.98 / 1.02  0.88 / 0.92
verdict_valid     2.81 / 2.54  2.49 / 2.29  1.15 / 1.03  1.02 / 0.93
verdict class     2.84 / 2.56  2.45 / 2.27  1.12 / 1.06  0.97 / 0.95
count_write       2.43 / 2.48  2.19 / 2.24  1.04 / 1.04  0.94 / 0.94
count_bytes[31]   2.49 / 2.40  2.25 / 2.17  1.05 / 1.04  0.95 / 0.94
stored_bytes[31]  4.98 / 4.72  2.62 / 2.56  2.01 / 1.88  1.10 / 1.06
record or read    3.01 / 3.51  2.46 / 2.65  1.25 / 1.35  1.05 / 1.05
================  ===========  ===========  ===========  ===========

The required times at each macro's enable, in ns, the worse of B_MEN and
B_WEN:

=========  =============  =============  =============  =============
Macro      Setup, slow    Hold, slow     Setup, fast    Hold, fast
=========  =============  =============  =============  =============
SEQ        10.28 / 10.24  1.74 / 1.74    9.75 / 9.76    0.76 / 0.79
FLAGS      10.17 / 10.39  1.68 / 1.74    9.73 / 9.84    0.78 / 0.78
WIN0       10.23 / 10.31  1.68 / 1.75    9.73 / 9.78    0.75 / 0.78
WIN1       10.15 / 10.41  1.66 / 1.76    9.73 / 9.84    0.77 / 0.78
INORDER    10.18 / 10.25  1.59 / 1.72    9.76 / 9.75    0.73 / 0.74
LOSS       10.18 / 10.26  1.58 / 1.72    9.76 / 9.75    0.73 / 0.74
DUP        10.27 / 10.21  1.60 / 1.64    9.72 / 9.75    0.73 / 0.76
REORDER    10.40 / 10.21  1.77 / 1.72    9.77 / 9.72    0.78 / 0.77
LATE       10.34 / 10.22  1.70 / 1.72    9.75 / 9.72    0.76 / 0.77
BYTES_HI   10.24 / 10.13  1.70 / 1.63    9.79 / 9.73    0.82 / 0.77
=========  =============  =============  =============  =============

The estimated slack of each gated enable, in ns, with the routed slack of
today's enable in the last two columns:

=========  ===========  ===========  ===========  ===========  =============  =============
Word       Setup, slow  Hold, slow   Setup, fast  Hold, fast   Today, setup   Today, hold
                                                               slow           fast
=========  ===========  ===========  ===========  ===========  =============  =============
SEQ        4.71 / 4.51  1.46 / 1.35  7.60 / 7.53  0.53 / 0.47  6.86 / 6.88    0.49 / 0.40
FLAGS      4.46 / 4.40  1.68 / 1.52  7.48 / 7.47  0.61 / 0.58  6.07 / 5.64    0.68 / 0.74
WIN0       4.60 / 4.11  1.01 / 1.42  7.54 / 7.39  0.37 / 0.44  7.37 / 7.07    0.30 / 0.37
WIN1       4.52 / 4.54  1.65 / 1.40  7.52 / 7.52  0.58 / 0.55  6.05 / 5.67    0.68 / 0.74
INORDER    4.13 / 4.88  1.81 / 1.87  7.50 / 7.73  0.75 / 0.84  4.53 / 5.19    1.02 / 0.89
LOSS       4.12 / 4.90  1.88 / 1.95  7.50 / 7.59  0.80 / 0.90  4.53 / 5.19    1.03 / 0.89
DUP        4.99 / 5.53  1.39 / 1.55  7.72 / 7.85  0.52 / 0.59  5.52 / 6.06    0.85 / 0.67
REORDER    5.02 / 5.58  1.42 / 1.63  7.73 / 7.79  0.58 / 0.68  5.37 / 6.07    0.90 / 0.69
LATE       4.87 / 5.22  1.44 / 1.93  7.66 / 7.64  0.56 / 0.81  5.31 / 6.07    0.92 / 0.69
BYTES_HI   5.98 / 6.04  1.40 / 1.46  8.08 / 8.06  0.43 / 0.46  6.90 / 6.86    0.37 / 0.39
=========  ===========  ===========  ===========  ===========  =============  =============

The D input of the carry flop has +5.34 / +5.47 ns of setup slack at slow
and +0.33 / +0.36 ns of hold at fast. The slowest new pin sees a slew of
1.33 / 1.46 ns at slow (the A21OI inputs on ``verdict_valid`` in ``base``,
the carry cluster's inverter behind ``_21685_`` in ``rev``), within
Liberty's 2.5 ns, and no new or loaded driver exceeds its load limit. The
enables reach the macros with a slew of 0.35 ns at most, against the
macro's limit of 0.595 ns.

A condition's buffer and 1.8 mm of leg cost about 0.6 ns at slow. The reach
of 200 um was set for a fix in a path with 1.1 ns to spare, and these
enables keep 4.1 ns or more, so the long legs fit. Every path through an old
driver that gets a new leg slows by the new load. The largest effects at
slow are 0.53 / 0.71 ns on ``prior_clear`` (worst setup slack through it
from +2.75 to +2.22 / from +3.24 to +2.52 ns), 0.39 to 0.66 ns on the
verdict registers (down to +3.39 / +3.37 ns, their output paths included)
and 0.21 / 0.27 ns on ``stored_bytes[31]`` in the byte loop (from +3.37 to
+3.16 / from +3.29 to +3.01 ns).

RTL
^^^

The RTL takes the same logic, written so that each term matches the metal
gates exactly. In ``hopak_classify_pipeline.sv`` the declaration and
assignment of ``stage6_record`` move up to the op stages, since the state
enables use it, and the state macros take:

.. code-block:: systemverilog

   // A state word is written when a record moves it or a clear zeroes it. The class register
   // lines up with the update register.
   logic state_moves;
   logic window_moves;
   logic state_write;
   logic window_write;

   assign state_moves = stage6_record && stage6_class inside {CLASS_FIRST, CLASS_IN_ORDER};
   assign window_moves = stage6_record && stage6_class inside {CLASS_FIRST, CLASS_IN_ORDER, CLASS_REORDERED};
   assign state_write = update_valid && (update_clear || state_moves);
   assign window_write = update_valid && (update_clear || window_moves);

``u_ram_seq`` and ``u_ram_flags`` take ``.write_enable (state_write)`` and
``u_ram_window`` takes ``.write_enable (window_write)``. After
``counter_write_data``:

.. code-block:: systemverilog

   // A counter word is written when its counter moves or a clear zeroes it. The verdict register
   // holds the class of the op whose counters are written, one stage after stage6_class. The loss
   // word is written on every in-order record, whether or not anything was lost.
   logic [2:0] counted_class;
   logic       counter_clear;
   logic       in_order_write;
   logic       loss_write;
   logic       duplicate_write;
   logic       reordered_write;
   logic       late_write;

   assign counted_class = verdict_data[47:45];
   assign counter_clear = prior_valid && prior_clear;
   assign in_order_write = counter_clear || prior_valid && verdict_valid && counted_class inside {CLASS_FIRST, CLASS_IN_ORDER};
   assign loss_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_IN_ORDER;
   assign duplicate_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_DUPLICATE;
   assign reordered_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_REORDERED;
   assign late_write = counter_clear || prior_valid && verdict_valid && counted_class == CLASS_LATE;

and each counter macro takes its own enable in place of ``prior_valid``. In
``hopak_byte_pipeline.sv``, ``high_write`` is declared with the other
signals, ``u_ram_bytes_high`` takes ``.write_enable (high_write)``, and
before ``pending_bytes[0]``:

.. code-block:: systemverilog

   // The high word changes only when the low word carries or the op zeroes the count. A length
   // is under 2^16, so the low word carried exactly when its bit 31 went from 1 to 0. The register
   // holds 1 when the old bit 31 was 0 and the op is a record or a read, and has no reset, since
   // count_write is low after a reset.
   logic high_kept;

   always_ff @(posedge clk) begin
     high_kept <= !(stored_bytes[31] || transport_op.kind[2] || transport_op.kind[1]);
   end

   assign high_write = count_write && !(count_bytes[31] || high_kept);

In ``hopak_pkg.sv``, ``REVISION`` becomes ``8'd3``. The bench takes the
revision it expects from the bench's ``HOPAK_EXPECTED_REVISION`` setting in
``design.json``, which the change raises to 3 with the package. A bench
built without the setting fails every run.

Carry flop
^^^^^^^^^^

``high_kept`` is the clk flop of ``spare_search0_18``
(``spare_search0_18_sdfrbpq_1_0``, at (1528, 346) / (1536, 327)), in both
outlines. It hangs on the ungated ``clk`` tree, nine buffers from the port
with no clock gate, as ``high_kept``'s ``always_ff @(posedge clk)`` needs.
Its RESET_B stays on the cluster's tie-high, so the flop has no reset. Its
output is only used ANDed with ``count_write``, which is reset, and the edge
that first raises ``count_write`` also loads the flop from the same op.

The flop is number 157 of the chain from ``scan_in[3]``, after
``g_port[0].u_frame_end_fifo.g_entry[2].stored[2]``, and its Q drives the
next flop's SCD through a hold buffer. The change rewires D alone, and Q
keeps its chain net and gains the NOR2 as a second load. In shift, SCE
selects SCD, so the chains keep their length and order, and ``make
scan-shift`` needs no new input: the base's stitch log gives the same
lengths, and the netlist holds the same number of scan flops.
``join_spare`` in ``flow/eco.tcl`` connects every output of a spare to a new
net, which on a flop would take Q off its chain. The patch must therefore
move the flop's D from its tie-low net with the tie net's keep mark lifted
for the move, as ``join_spare`` does for gate inputs, and take Q's own net
as the NOR2's input. The scan patterns are run again after the change, as
after any fix.

ID revision
^^^^^^^^^^^

REVISION 2 to 3 changes bit 0 of the field, which is bit 8 of ID, from 0 to
1. Bit 0 is ``u_host.g_revision[0].u_bit``. Its tie-low ``u_low`` drives net
``_04356_`` into ``_18338_/A1`` (an A221OI of the read data multiplexer),
and its tie-high ``u_high`` drives net ``_14781_``, which has no load. The
names are the same in both outlines. The metal move joins ``_18338_/A1`` to
``_14781_`` and leaves ``u_low`` without a load. ``scripts/check_revision.py``
reads each bit from whichever of its two cells has loads and compares the
field with ``REVISION`` in the package. On copies of both routed netlists
with this move it reads 0x03 and passes against ``8'd3``, and fails on bit 0
against the unchanged package.

The placement did not keep the two cells of a bit together. The unused
cell of every bit lies 460 to 640 um from the used one, and ``u_high`` of bit
0 lies 643 / 552 um from its new load. By the model of *Tie cells* with one
load pin of 3.5 fF, a tie net reaches a quarter of the supply at 48 um of
wire behind a tie-high and at about 90 um behind a tie-low.

=============================================  ===============  ==============  ===================
Wiring of bit 0                                Tie net (um)     Peak coupled,   check_revision
                                                                of VDD
=============================================  ===============  ==============  ===================
``_18338_/A1`` on ``_14781_`` (tie-high)       643 / 552        0.78 / 0.77     reads 0x03
``spare_classify_52_buf_4_0`` on ``_14781_``,  177 / 91         0.57 / 0.41     reads 0x03
driving ``_18338_/A1``
nearest spare inverter on ``_04356_``          55 / 105         0.16 / 0.29     reads bit 0 as 0,
(tie-low), driving ``_18338_/A1``                                               fails
=============================================  ===============  ==============  ===================

The inverter (``spare_host_35_inv_1_0`` / ``spare_host_24_inv_1_0``) keeps
the tie net within the bound in ``base`` and 15 um over it in ``rev``, and
check_revision would have to read the field through a gate to accept it.
Of the two wirings that the check accepts, the buffered one has the shorter
tie net, and neither meets the bound. A coupled pulse on the field's net can
give a wrong bit 8 only when it meets the edge at which a read of ID is
registered. Which wiring the change takes, or whether check_revision learns
to follow a gate, must be settled before the patch is written.

Other tie-high cells lie near ``_18338_`` as well (cell centres, Manhattan,
from the final DEF of each outline): the tie-high of ID bit 1
(``u_host.g_revision[1].u_bit.u_high``) at 59.8 / 11.9 um, and the pool's
``spare_host_35_tie_high`` at 60.5 / 106.4 um. In the revision, a join to the
tie-high net of bit 1 would stay near the bound, but check_revision reads
each bit from its own two cells, so it would need to read the field from the
multiplexer's inputs instead.

``check_revision.py`` now reads the field at those inputs. The pin of each
bit comes from a map made from the loads of the field's constant cells in
the routed 1.3 netlists (``make revision-map``), which give the same eight
pins in both outlines, bit 0 at ``_18338_/A1``. The check follows the net at
each pin back through buffers and inverters to a tie cell and counts the
inversions, and a bit driven by anything else (a flop, another gate, a port
or nothing) fails. On copies of both routed netlists in which
``spare_host_35_inv_1_0`` / ``spare_host_24_inv_1_0`` drives ``_18338_/A1``
from its own cluster's tie-low, it reads 0x03 and passes against ``8'd3``.
The unchanged netlists read 0x02 and pass against ``8'd2``. A netlist from a
new synthesis names the multiplexer cells afresh, so CI reads the synthesized
netlist with a map made from its own constant cells.

Checks of the recipe
^^^^^^^^^^^^^^^^^^^^

``make gating-study`` also writes a copy of each routed netlist with the
planned cells wired in and the revision bit moved (``final_gated.v``). The
checks below ran in a copy of the project whose RTL holds the statements
above: ``make equiv`` with ``NETLIST`` set to the copy, ``make scan-shift``
with ``SCAN_NETLIST`` set to it, ``scripts/check_revision.py`` on it, and
``make bench``. On those copies:

=======================================================  ===================================
Check                                                    Result, base / rev
=======================================================  ===================================
equivalence check, changed RTL against the copy           equivalent / equivalent
equivalence check, release RTL with ``REVISION = 8'd3``   base: not equivalent, as it must be
equivalence check, counters on ``stage6_class`` (G3)      base: no proof (exit 2), a failure
scan shift (``make scan-shift``), eight chains            pass / pass
``check_revision.py`` against ``REVISION = 8'd3``         0x03, pass / pass
bench, changed RTL with ``REVISION = 2``, twelve runs     all pass
bench, counters on ``stage6_class`` (G3)                  11 of 12 runs fail
bench, no clear term on the counters (G1)                 6 of 12 runs fail
bench, BYTES_HI never written                             forwarding and registers fail
=======================================================  ===================================

The bench rows are the extended bench (*Bench for write gating* in ``runs/``),
except the G3 and G1 rows, which were run on the bench of release 1.3; the
extended bench also fails on each of the eleven gating faults of
``tests/cases/``. With the bench of release 1.3, BYTES_HI never written
passed every run, since no byte count came near 2^32.

As built in release 1.4
^^^^^^^^^^^^^^^^^^^^^^^

The tables above are the study made before the change. Release 1.4 made it
in the metal layers of both routed 1.3 layouts, and it differs from the
study in the points below. The figures of its sign-off runs are in *Release
1.4* in ``runs/``.

The start is release 1.3 itself. ``make`` lays it out again in a worktree of
commit 06f689c under ``build/release-1.3``, with that commit's own scripts,
and ``make check-release-1.3`` holds its final DEF and netlist of each
outline to the digests in ``runs/release-1.3.sha256`` before the ECO stage
reads it. ``rtl/`` holds only the 1.4 logic, so the start can never be a new
layout of the gated RTL.

The spares are chosen by ``scripts/measure_gating_distances.py``, which
writes the connection list of each outline, ``eco/write_gating_base.txt``
and ``eco/write_gating_rev.txt``. The ECO stage joins exactly those pins,
and ``make check-spares`` holds the routed layout to the same list. The
planner keeps the study's conditions and gates, with three rules added:

* A cluster may give a cell only while every register keeps a complete
  cluster within the reach of 200 um. In the study the base took cells from
  all five complete clusters within reach of ``u_classify.verdict_valid``, so
  the DUP, REORDER and LATE conditions now come from clusters a little
  further out (``spare_classify_14``, ``spare_host_24`` and
  ``spare_classify_141`` in ``base``). After the change 130 of the 148
  clusters stay complete in each outline, and the farthest register lies
  191.6 um (``base``) and 194.2 um (``rev``) from one.
* No source may drive more than the library's fanout limit of eight. With
  the new loads the largest fanout is seven (``update_clear``,
  ``u_classify.stage6_class[0]`` and ``[2]``, ``verdict_valid`` and the class
  bits of the verdict register), so no spare buffer was needed.
* ID revision bit 0 is driven by the spare inverter nearest ``_18338_``
  whose input stays on its own cluster's tie-low: ``spare_host_24_inv_1_1``
  at 126 um in ``base`` and ``spare_host_34_inv_1_1`` at 176 um in ``rev``.
  No tie net gains a load, and the old tie-low of bit 0 is left without
  one. ``check_revision.py`` follows the inverter back to its tie.

Each outline takes 51 spare cells: the study's 50 and the inverter. The
carry flop is ``spare_search0_18_sdfrbpq_1_0`` as planned, with its D moved
and its Q left on its scan chain.

The ECO stage keeps every cell and fill cell in place and routes only what
the list changes. Its first route gave the revision's worst setup path, into
``u_classify.stage6_class[0]``, 34 ps less slack (1.143 to 1.109 ns): the new
leg of ``verdict_data[47]`` ran on the Metal4 track beside that path's net
``_02001_`` and added 1.7 fF of coupling to it. The change's signal nets are
therefore routed on Metal4 and Metal5 where they can, at twice the spacing
there, which keeps them clear of the logic's own Metal2 and Metal3 wiring.
The router then lays 130 (``base``) and 155 (``rev``) old nets again to
make room, with the same pins, and the worst setup slack is within 6 ps of
release 1.3's in both outlines. A long leg's antenna repair is a change of
layer, since no diode can be added.

The nets on the block's pins are routed first and give way last. Without
that, the revision's route moved ``verdict_data[37]`` off Metal4, which
changed its pin's partial metal area in the abstract. Now no pin net is laid
again, and every pin of the abstract, antenna figures included, equals
release 1.3's.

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
``registers`` and ``mixed``. Together they take about 10 s in Verilator. The
workload run prints ``FIGURE records_per_cycle`` over a saturated window, and
the latency run, which has no contention, prints
``FIGURE verdict_latency_cycles``. Every run prints
``FIGURE line_rate_command_wait_cycles``, the longest wait of a stream command
for its entry cycle while the traffic around the command kept to line rate,
which sign-off holds to the bound of 41. Coverage and mutants come from the function
sign-off that CI runs, and the scan shift flush is one of the project's own
checks in CI.

The SRAMs are simulated with the kit's core model under a wrapper of our own
(``tb/sram_macro_model.sv``), which every simulation uses, sign-off's too. It
can set the byte count of chosen streams at a given time, so that the
forwarding run reaches a carry into the high byte word, which traffic cannot
reach within the bench's time. It sets two groups of streams, one whose
high word is odd and one whose first carry takes it from 0 to 1. The same
model checks at its own write port that every write to the DUP, REORDER,
LATE and BYTES_HI macros changes the word or writes zero, from the first
zero written at each address, so a write that the gating should have dropped
fails the run although nothing changes at the ports. The registers run
starts from random registers and memories, and the bench checks that the
start was random. The expected ID revision is the bench's
``HOPAK_EXPECTED_REVISION`` setting in ``design.json``, which a release sets
with the package's ``REVISION``. Every run prints how many checks it made.

The bench holds the interface's exact times: a command's entry cycle, the
clear edge of CLEAR_STATISTICS (W+4, 1,027 before tracking, N+9 behind a
command cut by an AXI reset), BUSY at W and W+2, and each statistics event at
its own edge. Thirty-six planted faults must each fail it: the command entry
rule of release 1.0, 24 ways of writing the gating's enables wrong, two
put-back writes, and nine ways of missing an interface outcome or time
(*Function sign-off of release 1.4.1* in ``runs/``).

==================================  =====================================
Check                               Result, release 1.4.1
==================================  =====================================
bench, twelve runs                  all pass
planted faults                      36 of 36 caught
line coverage                       100% (511 of 511)
branch coverage                     99.5% (183 of 184)
mutants caught, all                 28 of 30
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
