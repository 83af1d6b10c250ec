HOPAK-SQT design review
=======================

Before any design work, the plan of HOPAK-SQT was reviewed against the
requirements alone. The review worked concrete cases through it (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the hazards of the design itself), recomputed its
budgets, and kept only faults it could show with a failing case. The plan was
then fixed as the table says, and *HOPAK-SQT specification* describes the
fixed design. Each finding of high or medium severity has a test or run that
shows it cannot come back.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All state macros were read at E3 and the counters written at E8, so an
       op of the same stream 5 cycles behind read on the edge of the write,
       while only 1 to 4 cycles were forwarded. One port sending back-to-back
       80-byte frames gives that spacing on each frame, and INORDER ends near
       half the frame count. A clear followed 5 cycles later by a record of
       its stream is undone.
     - high
     - The counter macros are read at E4, so each word group is read four
       edges before it is written. The forwarding depth is stated as the
       write edge minus the read edge.
     - Bench run ``forwarding`` (same-stream spacings of 1 to 6 cycles on
       one port and across ports) and bench run ``commands`` (clears among
       records of their stream at periods of 2 to 7 cycles in every phase). The pipeline model, whose
       configuration with counters read at E3 fails.
   * - R2
     - The first frame set the window to 1, so bits 1 to 63 stood for
       sequences never sent. A clean stream 0, 1, 2 and so on shifts those
       zeros out and ends with LOSS = 63 (31 or 95 at the other widths),
       after each sweep and each clear. A difference S-E of exactly 2^31 fell
       under no rule.
     - high
     - A fill count F in FLAGS. Window bits at F and above stand for
       sequences before the first frame and are never counted lost. A
       difference of 2^31 or more is behind.
     - Bench run ``classify`` (a clean stream of 300 frames with LOSS 0, the
       same after a clear, frames older than the first, wrap-around and a
       jump of exactly 2^31). The classification model.
   * - R3
     - With a toggle handshake, an AXI reset alone after a completed command
       returns the request toggle to 0, and the core runs a command nobody
       wrote (the reset value of the command register, such as clear stream
       0) in mid-traffic. A core reset alone gives the AXI side a false
       acknowledge, or replays the last command after the sweep. An
       asynchronous reset can also change a crossing register between edges.
     - medium
     - A four-phase level handshake. The AXI side raises a request only while
       the acknowledge is low, the core runs a request that is still high
       after its sweep, and the request and acknowledge registers take their
       reset on a clock edge of their own domain.
     - Bench runs ``core_reset`` and ``axi_reset``, which reset each domain
       alone with a command in flight and with one just completed, and make
       an AXI access in the first cycle after each reset ends. The
       classification model, which resets either domain at any point.
   * - R4
     - A record is classified at its signature beat, but ``tuser`` comes with
       ``tlast``, up to 94 beats later for a 1,518-byte frame. A frame whose
       sequence has bit 20 flipped is classified in order, moves E by 2^20,
       adds 2^20 losses, and makes the next million good frames late.
     - medium
     - None in hardware, because the verdict is due before the frame ends.
       The rule is stated instead. An errored frame is classified like any
       other, adds no bytes, and counts in the ERRORED_FRAMES register of its
       port (*HOPAK-SQT interface*, section Byte counts and errored frames).
     - Bench run ``errored``, which checks their verdicts, the byte counts
       and the per-port error counters.
   * - R5
     - The core was sized with 11 macros from the first synthesis. At
       ``WINDOW_BITS`` = 96 there are 12, and the revision reaches 56.8%. At
       11 macros, scan flops (52.6 to 68.9 um2 each), the clock tree and
       repair grow the cells by about a third after sizing, and the revision
       reaches about 57.4%. The side pins are fixed by then, so this cannot
       be repaired after base sign-off.
     - high
     - Size with N = 9 + ``WINDOW_BITS``/32 macros, from the synthesized area
       with scan flops plus 20%, and check the revised utilization on the
       first placed scan netlist before any pin position is fixed.
     - The floorplan check in CI, which reports base and revised utilization
       from the placed design. The revised utilization stays under 56% in
       the *Placement trial* and the *First routed run* (*HOPAK-SQT
       specification*, section Outline revision).
   * - R6
     - The loss count was registered at E6, in series after the forwarding
       select and the 32-bit subtract. With the 64-bit popcount alone at
       about 4.2 ns, the path came to about 8.9 ns of logic, or 9.62 ns of
       the 9.71 ns cycle with derate and uncertainty, before any wire.
     - medium
     - E6 registers the window bits that leave and the gap count. The
       popcount and all counter adds happen at E7.
     - *Placement trial*, which reports the loop and the counter stage at
       the slow corner, and *First routed run*, where the worst setup path is
       a macro read (*HOPAK-SQT specification*, section Budgets).
   * - R7
     - Hold into ``A_ADDR``, ``B_ADDR`` and ``B_DIN`` is 0.91 to 1.09 ns at the
       slow corner for clock slews of 0.1 to 0.3 ns, not 0.85 ns. With the
       0.39 ns setup of a scan flop, the read path leaves about 1.1 ns, not
       1.4 ns.
     - low
     - Budgets corrected, and room left at the pin edges for about 1.1 ns of
       delay cells. None were needed. The clock tree skews the macro clocks
       against their registers, and with that skew every address and enable
       net met the flow's 0.1 ns hold margin, so no delay cells went into the
       address trunks.
     - *First routed run*, in which sign-off meets hold with margin at the
       slow and fast corners (*HOPAK-SQT specification*, section Budgets).
   * - R8
     - Three macros and two gaps are wider than half the core, so a row of
       five has no gap at the core centre. With the row centred, the gaps
       nearest it lie about 360 um to either side.
     - low
     - Each row widens the gap between its second and third macro, and the
       north pins are placed from the real position of that gap.
     - The floorplan check in CI (pin sides and macro placement), and the
       wide gap of the *Placement trial*.
   * - R9
     - A 1,518-byte frame is classified about 10 cycles in, but its bytes are
       added near cycle 100. A read-and-clear between the two gets the frame
       without its bytes.
     - low
     - None in hardware, because the length is known only at ``tlast``. The
       lag is stated in *HOPAK-SQT interface*, sections Byte counts and
       errored frames, and Commands.
     - Bench run ``commands``, which allows this lag and no other split
       (see R13).
   * - R10
     - With the pass-through stages under ``rst_n``, a core reset in
       mid-traffic zeroes the transmit bus of the traffic generator for as
       long as the reset lasts.
     - low
     - The pass-through stages have no reset.
     - Every bench run checks the pass-through on each cycle, and
       ``core_reset`` does so across core resets in mid-traffic.

Found by model checking
-----------------------

The model of the classification rules shows one more case, which the plan did
not cover. The design handles it, and the configuration of the model without
the fix is kept and must still fail (*HOPAK-SQT model checking*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The host writes a command and the engine takes it. An AXI reset drops
       the request, and the host writes a new command as soon as the reset
       ends. The old command finishes and raises the acknowledge, and the AXI
       side completes the new command without running it. A READ would then
       return the state of another stream.
     - medium
     - The engine finishes a command whose request fell while it ran, but
       never raises the acknowledge for it.
     - The classification model. Bench run ``axi_reset``, with an AXI reset
       during a command followed at once by a new command.

Second review
-------------

After the base outline was signed off, the plan was reviewed once more
against the requirements, again by working cases through it. All four cases
below hold for the plan as written. Three were already handled by the
design, and one (R13) was a fault of the RTL as well, fixed by moving the
RTL freeze (*HOPAK-SQT specification*, section RTL freeze). Each has a
directed bench check, and each check was seen to fail on an RTL copy that
has the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R11
     - A READ_CLEAR of stream 5 waits while records fill every read cycle.
       An AXI reset drops its request, and the host then writes a command
       for stream 9 while the acknowledge is still low, so the request rises
       again. When the old command ends, its acknowledge completes the new
       one. Stream 5's counters come back as stream 9's, and the clear of
       stream 9 never runs.
     - medium
     - Already in the design (M1 above). The engine withholds the
       acknowledge of a command whose request fell, and looks at the
       request again only after that command has ended. The interface now
       states that a command after an AXI reset gets only its own result.
     - Bench run ``axi_reset``, in which the two streams hold different
       counters and bytes and the second command is written while the first
       waits. It fails when the withheld acknowledge is removed.
   * - R12
     - The plan gives a clock-edge reset only to the request and the
       acknowledge. If the command register cleared at once, an AXI reset
       3 ns after the edge that raises a clear of stream 700 would leave the
       request high with stream 0 until the next ``axi_clk`` edge, and the
       core, sampling at 9.71 ns, would clear stream 0. A core reset that
       zeroed the held results while the acknowledge is high would give the
       host false zeros.
     - medium
     - Already in the design. The command register takes its reset on an
       ``axi_clk`` edge and is written only while BUSY is 0, the engine
       copies kind and stream when it takes a request, and the held results
       have no reset. Stated in the specification (Host commands) and the
       interface (Resets).
     - Bench run ``axi_reset`` (AXI resets 1 to 17 ns after the edge that
       takes a CLEAR, and in the next cycles, with other streams checked)
       and ``core_reset`` (54 core resets between edges around the end of a
       READ). They fail with a command register that clears at once to a
       CLEAR, and with results zeroed by a core reset.
   * - R13
     - The classify pipeline takes a clear of stream 7 at cycle T while the
       byte pipeline is busy with frame ends until T+3. A stream 7 frame
       with its signature in its last beat is classified at T+1, after the
       clear, but its frame end goes ahead of the waiting clear and adds its
       bytes at T+2, which the clear at T+4 erases. The stream shows the
       frame and not its bytes, for good.
     - high
     - The engine sends the op to both pipelines in one cycle, only when no
       record FIFO and no frame-end FIFO has an entry or an arrival. A
       frame end is never queued ahead of its own record, so a frame
       counted after a clear has its bytes after it too.
     - Bench run ``commands``, with 80 READ_CLEARs of such a stream against
       bunched frame ends on the other ports, each checked for bytes equal
       to the frame length times the frames counted. The RTL before the fix
       fails it (900 bytes for 16 frames of 60). The command entry model,
       whose configuration with separate entry fails.
   * - R14
     - The plan suppresses only the record and the verdict of a frame that
       arrives during the sweep. A 1,500-byte frame that starts in the sweep
       and completes its signature 20 cycles before its end, with its last
       beat 80 cycles after, would still add its bytes, so the stream holds
       1,500 bytes and no frame until a clear.
     - medium
     - Already in the design. A search unit decides at a frame's first beat
       whether tracking is on and otherwise ignores the whole frame,
       including its frame end and error count. The interface now states it.
     - Bench run ``core_reset``, with such frames (one errored) and frames
       whose signature completes just after the sweep, each read back. It
       fails when the search unit decides beat by beat.

Clock and reset change
----------------------

The closure hardening changed the physical plan in two places: the 22 macro
clock pins are clocked 0.5 ns ahead of the registers by buffer chains, and
both resets reach their flops through built trees (*HOPAK-SQT
specification*, sections Clock tree and Scan). The change was reviewed on the
signed-off layouts by working cases through the flow, sign-off's reports and
the SRAM's Liberty tables. No case breaks a sign-off limit. Checked without a
finding: macro input setup (worst +2.97 ns at slow), read-data hold at fast
(+6.38 ns or more), the macro's minimum pulse width and clock slew, paths
between macros and ``axi_clk`` registers (there are none), and the reset
trees' recovery, removal, scan bypass and fan-out limits.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - The timing model written for the chip gives ``clk`` a minimum clock
       tree path of 1.160 ns and a maximum of 1.890 ns (``base``, slow). The
       minimum is the early SRAM clock, the registers lie at 1.64 to 1.89 ns.
       A chip tree balanced to the midpoint of the two lands 0.23 ns early
       and uses most of the 0.3 ns setup uncertainty.
     - medium
     - The integration notes say which figure to balance to (the mean
       register arrival in their table) and that the minimum path is set by
       the SRAM clock pins, with the SRAM offset at each corner.
     - *HOPAK-SQT integration notes*, section Clocks; *Release 1.0* records
       both clock tree paths of each model.
   * - R16
     - The window was checked only on the clock tree stage's estimates. From
       there to the extracted wires WIN1 of ``rev`` moved from -0.477 to
       -0.423 ns, so a pin accepted at -0.36 ns would have signed off near
       -0.30 ns with nothing failing.
     - low
     - The clock tree stage holds the pins to +-0.10 ns, and the finish
       stage checks +-0.15 ns on the extracted wires with the kit's via
       resistance and stops outside it.
     - Every ``make gds``; the finish stage's check.
   * - R17
     - The derivation took every nanosecond of offset as a nanosecond more on
       the read. The chains share only the tree's top with the capture
       registers, so the 5% derate on the rest takes about a third: WIN1 of
       ``rev`` at -0.424 ns nominal saw -0.250 ns on its read.
     - low
     - The specification states the derated gain and the read figures that
       follow from it.
     - *HOPAK-SQT specification*, section Clock tree.
   * - R18
     - The mean register arrival was meant to leave the macros out, but the
       name pattern matched none of the 22 macro pins.
     - low
     - The mean now leaves out every pin of a block master.
     - The clock tree stage's log lists the mean without the macros.
   * - R19
     - The specification gave two read budgets 0.42 ns apart: 7.87 ns derated
       to 8.26 ns under Clock tree, 7.847 ns already derated under Budgets.
     - low
     - Both use the 7.847 ns of the Budgets table.
     - \-
   * - R20
     - The specification gave the reset trees as 4 and 3 levels deep, but
       repair buffers the net from the scan-mode select to the top buffer,
       so the built depths are 5 and 5 in ``base`` and 5 and 3 in ``rev``.
     - low
     - The specification gives the built depths.
     - ``make closure-report``.

Command entry change
--------------------

A review of release 1.0 read the RTL and the specifications against the
requirements and found the two cases below. The command entry rule changed
as a result, and release 1.1 carries the change into both signed-off layouts
as an ECO (*HOPAK-SQT specification*, sections Command entry bound and RTL
freeze). The changed plan was then reviewed again by a reviewer who had no
part in it, given the requirements and the changed plan alone, and the
findings from that review follow the two cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21
     - Every port receives 64-byte frames, four beats on consecutive
       cycles, the signature at offset 0, port p starting a frame at cycles
       7n+p. A record of port p is at its arbiter in the cycles equal to p+2
       modulo 7 and a frame end in those equal to p+5, so the four ports put
       a record or a frame end at an arbiter in every cycle, while each
       pipeline alone is idle three cycles in seven. A command could enter
       only in a cycle with no head at either arbiter, so BUSY stayed 1 and
       no READ or CLEAR completed while the traffic ran, just under line
       rate.
     - high
     - A command enters in the first cycle in which no FIFO holds an entry
       from an earlier cycle, and that cycle's arrivals wait one cycle behind
       it in their FIFOs. Both pipelines still take it in one cycle, so R13
       holds. The wait is bounded at line rate, and the FIFOs never hold more
       than two entries.
     - ``commands`` (the case at all seven phases, line-rate traffic with
       READ, CLEAR and READ_CLEAR, commands as fast as AXI4-Lite allows with
       the drop counters), failing on the 1.0 RTL (``make eco-bench-1.0``);
       the command entry model; ``model/entry_bound.py``.
   * - R22
     - Port 0 sends the first beat of a 48-byte frame, ``rst_n`` pulses,
       ``tvalid`` stays low for over 1,030 cycles, and after TRACKING is set
       the second beat arrives with a whole signature in lanes 0 to 9. The
       search unit has cleared its beat count, takes the beat as a first
       beat and tracks the frame, while the interface said that a frame
       whose first beat comes before TRACKING is ignored whole.
     - low
     - No RTL change. The ports carry no first-beat marker, so a search unit
       learns where a frame begins only from the ``tlast`` before it, and a
       register that kept that through a core reset would have no reset and
       start unknown at power-up. The interface now states the case: the
       tail of a frame that sends no beat between the reset and TRACKING is
       taken as a new frame.
     - ``core_reset``, with the case above and its stated outcome.
   * - R23
     - The changed plan argued that the two pipelines leave one cycle in
       seven free at line rate. Four ports that start mid-frame and then
       send near-regular minimum-size frames, one every 7 cycles with one
       gap of 6, keep an entry held at every edge for 34 cycles: their
       records and frame ends come in bursts three cycles apart that
       alternate between the pipelines.
     - medium
     - The bound comes from an exhaustive search that starts mid-frame as
       well as idle: 40 held cycles at most with the line-rate allowance
       below, so a command enters within 41 cycles.
     - ``make model`` (``model/entry_bound.py``, which must also fail when
       held to a wrong figure); the ``commands`` bench run with the 34-cycle
       traffic.
   * - R24
     - The line-rate rule had no minimum frame length. Four ports sending
       16-byte frames 3.3 cycles apart keep to it, give 1.21 records a
       cycle, drop records from cycle 76 on and keep a command out for good.
     - medium
     - A frame counts at 64 bytes at least, max(L, 64) + 20 bytes of wire
       time, so such traffic is above line rate.
     - The bench's line-rate monitor, which flags frames 6 cycles apart.
   * - R25
     - One cycle of phase allowed for each frame lets every port send every
       6 cycles, and the wait has no bound. One cycle over a whole run is
       tighter than a real receiver: IEEE 802.3 lets a received gap fall to
       5 bytes, and a sender may run 100 ppm fast.
     - medium
     - The allowance is counted over any run of frames, two cycles, at
       10 Gb/s plus 100 ppm. The search gives 40 held cycles there, and 34
       and 46 with one and three cycles.
     - ``make model``.
   * - R26
     - A record whose signature completes in a command's entry cycle waits
       one cycle behind the command, with no other port active: its verdict
       comes 9 cycles after the beat, which 1.0 never did.
     - medium
     - Within the 11 cycles, and a command that takes the cycle counts as
       competition. The interface states it.
     - Since release 1.2, the R26 case of the ``latency`` run: a READ and
       one record of its stream on one port, the record's last beat swept
       over 23 cycles around the command. Only the record in the entry cycle
       gets its verdict after 9 cycles, the others after 8, none after more
       than 11. It fails on the 1.0 entry rule.
   * - R27
     - The READ_CLEAR example (signature in the last beat, bytes equal to
       the counted frames) fails when a frame is errored: it is counted and
       adds no bytes.
     - low
     - The example is for error-free frames.
     - \-
   * - R28
     - Above line rate a full FIFO drops a record or a frame end on its
       own, so a frame is counted without bytes or the other way round,
       while the interface said no other split can occur.
     - low
     - The interface states the exception.
     - ``overflow``.
   * - R29
     - The BUSY bound does not hold for a command written during a core
       reset or the sweep, or for one accepted after an AXI reset behind an
       unanswered one.
     - low
     - Both exceptions are stated under Command timing.
     - ``core_reset``, ``axi_reset``.
   * - R30
     - The specification said an AXI reset lets the engine finish the ops
       it has sent; the interface, that the command runs to its end. For a
       CLEAR still waiting for its entry cycle they differ.
     - low
     - Both now say that the command runs to its end, unanswered.
     - ``axi_reset``.
   * - R31
     - The 16 KB limit on a frame in progress at the end of a core reset no
       longer means anything: any frame that sends a beat during the sweep
       is ignored whole.
     - low
     - The limit is gone from both documents.
     - ``core_reset``.
   * - R32
     - The derivation said an arbiter holds an entry only after a cycle with
       two heads, which is false when one port sends two records in a row.
     - low
     - The sentence is gone; the formula max(0, held + arrivals - 1) stays.
     - \-
   * - R33
     - The FIFO occupancy argument rested on 40 cycles between commands,
       which a host that writes COMMAND without reading STATUS does not
       keep.
     - low
     - The argument now rests on the entry rule: a command enters only when
       every FIFO is drained, so it delays an entry by one cycle at most.
     - ``mixed``, commands back to back with the drop counters.
   * - R34
     - The interface gave no outcome for CLEAR_STATISTICS in the cycle of a
       counted event (a drop or an errored frame).
     - low
     - The event is not counted; the row is in Where requests meet.
     - \-
   * - R35
     - COMMAND is accepted while the core is in reset, which looks like a
       port taking a transfer while the logic behind it is in reset.
     - low
     - The command lands in the AXI4-Lite slave's own register, which that
       reset does not touch, and runs once TRACKING is set; the interface
       says so.
     - ``core_reset``.

Spare cell pool
---------------

Release 1.2 adds a pool of spare cells for metal-only fixes (*HOPAK-SQT
specification*, section Late changes). A reviewer with no part in it, given
the requirements and that section alone, worked three late changes through
it: a one-gate fix in the classify stage, a new status bit in the host
interface, and a change of the size of release 1.1's in the arbiters. Delays
were measured on small netlists of kit cells at slow. The section was fixed
as the table says, before the pool was laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R36
     - A status bit set by a one-cycle core event and held in the
       ``axi_clk`` spare flop beside the host interface misses every event
       launched on an even ``clk`` edge. Held in a ``clk`` flop and cleared
       by the ``axi_clk`` read decode, it is cleared at the first ``clk``
       edge of the read, before the read data register takes it.
     - high
     - Clusters among registers of both clocks get a flop on each. The
       section gives the recipe: a ``clk`` flop, its clear taken at the
       ``clk`` edge that coincides with the read's ``axi_clk`` edge through a
       phase flop, two flops and four or five gates.
     - ``make check-spares`` (every cluster complete, flops on an ungated
       tree); the recipe is on paper and has no test.
   * - R37
     - A spare flop hung on the tree of the registers around it sits behind
       their clock gate, so it is clocked only when they are enabled, and
       moving it later is a clock tree change.
     - medium
     - Each spare flop is joined to its clock port before the tree is
       built, so it hangs on the ungated tree. The section says so.
     - ``make check-spares``, which fails on a spare flop whose clock
       passes anything but buffers.
   * - R38
     - The spare flop's ``RESET_B`` stays on its tie-high, so a new bit
       comes up unknown, and the first access after a reset reads X.
     - medium
     - The recipe moves ``RESET_B`` to the reset tree net of a neighbouring
       register of the same clock, and the interface gives the bit's reset.
     - \-
   * - R39
     - A spare flop off the chains breaks full scan, and one joined later
       between flops of the other clock needs a lockup latch that the pool
       does not have. The cut also differs between the outlines.
     - medium
     - The pool goes in before the chains are stitched, so every spare flop
       is in the chain that passes it, on its own clock, in both outlines. A
       fix rewires ``D`` alone, and scan patterns and the shift simulation
       are run again.
     - ``make check-spares`` (a spare flop's ``Q`` drives only scan data),
       and the scan shift flush of both routed outlines.
   * - R40
     - A fix that ANDs in a register 1 mm away adds a third run that the
       reach does not bound: 1.24 ns through an XOR2.
     - low
     - An input from beyond the reach comes through the buffer of the
       cluster nearest its source, and counts against the slack.
     - \-
   * - R41
     - At twice the reach an unbuffered XOR2 or OAI21 costs 1.34 and
       1.43 ns, over the 1.3 ns of slack that the section gave (1.1 ns on
       the routed layouts).
     - low
     - Only AND2, OR2 or MUX2 at twice the reach, or that cluster's buffer on
       the return leg.
     - \-
   * - R42
     - The slopes were given as 7.6 to 9.4 ns/pF; they are 4.5 (AND2, OR2,
       MUX2) to 10.8 (OAI21), and four gates in series cost 0.95 ns, not
       the 0.9 ns given for one.
     - low
     - Corrected, and the reach is sized for four gates in series.
     - \-
   * - R43
     - A cluster is 223 um2 by the kit's cell sizes, not 243, and the
       revision's total did not follow from its count.
     - low
     - Corrected, with the totals taken from the routed layouts.
     - ``make check-spares`` prints the totals.
   * - R44
     - "Two NAND2 and an inverter make any other two-input gate" is false
       for NOR, XOR and XNOR.
     - low
     - Restated: the cluster's own NOR2, XOR2 and MUX2 cover those.
     - \-
   * - R45
     - The reasons why the 1.1 change does not fit were wrong (41 clusters,
       a tripled NOR3, 3,000 cells): every kind is there in number, about
       ten clusters would do, and the limit is that only one to three lie
       within reach.
     - low
     - Replaced by the count of clusters within reach.
     - \-

Review of release 1.2
---------------------

A review of release 1.2 read the RTL against the interface and found no
functional fault that it could show, so release 1.3 changes no logic. It did
find two statements of the interface that name a cycle inside the block, which
a testbench cannot check from the document alone. The spare pool is unchanged
in release 1.3, so it had no new review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R46
     - The conflict table said that "the event in the cycle of the clear is
       not counted". A drop pulse reaches the statistics a cycle after its
       beat, so the cycle meant is not visible at the pins.
     - low
     - Stated at the pins: the clear falls at a given edge after the COMMAND
       write is taken, and each counter's event at a given edge after its
       beat, with the window in which the order is free.
     - Registers run: events of every register counted at W+1 to W+7 and
       drops of every port at W+4 and W+5 under traffic, and a
       CLEAR_STATISTICS behind a held command after an AXI reset, whose one
       clear edge must fall in its free window.
   * - R47
     - The reset section decided a frame's tracking "before TRACKING is
       set", an internal event; a frame whose first beat is sampled at the
       edge that sets TRACKING is tracked.
     - low
     - Stated at the pins: tracking starts at edge 1,025 after the first
       edge that samples ``rst_n`` high, and STATUS reads TRACKING 1 from the
       read whose address follows it.
     - Core reset run: 16 frames whose first beats fall at edges 1,021 to
       1,029, with their verdicts, counters and bytes, and every STATUS read
       checked against its address edge.

Review of gating SRAM accesses
------------------------------

Every tracked record reads and writes all eleven words of its stream, while
most records change only a few of them. Before a change that writes a word
only when it changes, the idea was reviewed against the classify pipeline,
the counter stage, the command engine and the initialization sweep. The five
faults below are mistakes that such a change invites. The bench was extended
to catch each, and each fault's patch in ``tests/cases/`` is a sign-off fault
that the bench must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - CLEAR, READ_CLEAR and the sweep carry sequence 0 and apply their zero
       only at the write data. A CLEAR of a stream whose E is 1000 is classed
       LATE, so an enable built from the class zeroes the LATE word alone.
       Forwarding hides this for four cycles, and a READ or a record five or
       more cycles later sees the old words.
     - high
     - Every gated enable is ORed with the clear term of its stage.
     - Classify run, full streams cleared: every counter and the byte count
       nonzero with sequence 0 in each of the four classes, then CLEAR and
       READ, READ_CLEAR and READ, and the next record FIRST. Faults
       ``enable_state_clear``, ``enable_window_clear`` and the clear term of
       each counter word (``enable_in_order_clear`` to
       ``enable_late_clear``).
   * - G2
     - The sweep op is classed against whatever the macros hold: state left
       by a core reset in mid-traffic, power-up contents or writes made while
       shifting. The simulator's memory model starts at zero, so power-up
       contents were never seen.
     - high
     - The sweep counts as a clear for every enable (G1).
     - Core reset run, full streams in all four classes reset in mid-traffic
       and read as zero; registers run, started from random registers and
       memories and reading 25 streams after TRACKING. The clear faults of
       G1, since the sweep sets the same clear term. The simulator puts the
       same random word at every address of a memory, so the random start
       does not vary the contents between streams. At the bench's seed the
       low byte word starts with bit 31 set, so the fault
       ``enable_bytes_high_sweep_leg`` is not caught and stands as an open
       item.
   * - G3
     - The counters are written a stage after the state words, while the
       registered class lines up with the state write. By the counter write
       it holds the next op's class. Sparse traffic passes, because the class
       register holds in idle cycles.
     - high
     - The counter enables take the class of the counter stage, which the
       verdict register's class field lines up with.
     - Forwarding run: one record a cycle whose class changes every cycle, on
       one stream and on two to four streams, with every counter checked.
       Fault ``enable_counter_next_class``.
   * - G4
     - A cheap term such as "in order and fill below 64" skips the write that
       takes the fill to 64. On one stream, sequences 0 to 9, then 100, then
       200: the last record reads a fill of 10 and counts 72 losses instead
       of 126.
     - medium
     - FLAGS is written whenever any of its fields changes.
     - Classify run, that sequence with the records six cycles apart,
       checked at the loss counter and the fill. Fault
       ``enable_flags_fill_limit``.
   * - G5
     - No existing net says that the low byte word carried. A term built from
       the count read from the macro misses the carry of a forwarded count,
       and a clear that skips the high word leaves the old one.
     - medium
     - A new register holds the carry of the count that the stage selected,
       ORed with the clear; in metal a spare flop.
     - Forwarding run: byte counts preloaded near 2^32 through the memory
       model, frame ends of one stream from four ports one to four cycles
       apart with the carry on the first to the fourth, then READ_CLEAR and
       READ. Faults ``enable_bytes_high_read_carry``,
       ``enable_bytes_high_op_term``, ``enable_bytes_high_clear_leg`` and
       ``enable_bytes_high_carry_alone``. Every preloaded high word is 3, so
       no carry starts from an even high word, and the fault
       ``enable_bytes_high_wrong_bit`` stands as an open item.

The words are also covered one by one. The faults
``enable_in_order_class``, ``enable_loss_class``, ``enable_duplicate_class``,
``enable_reordered_class`` and ``enable_late_class`` each enable one counter
word on a wrong class, ``enable_in_order_first`` leaves FIRST out of the
in-order word, and ``enable_state_first``, ``enable_window_first`` and
``enable_window_reordered`` leave a class out of the state and window
enables. The bench fails on each.

Review of the metal-only write gating plan
------------------------------------------

Release 1.4 makes the write gating in the metal layers of both routed 1.3
layouts. Its plan was read against the recipe (*HOPAK-SQT specification*,
section Write gating of the SRAM words), the ECO stage, the sign-off
configurations and the spare pool. The recipe's logic held through every op
kind, the sweep, the clears, forwarding and the resets. Five faults lay
between the plan's parts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The ECO variant started from its outline's routed database, which make
       builds from ``rtl/``. With the gated RTL and REVISION 3 there, the
       "1.3" start would be a new layout of the new logic, and the patch's
       names, the frozen check and the base-layer comparison would all refer
       to the wrong layout.
     - high
     - ``rtl/`` holds the 1.4 logic alone. The start is release 1.3 laid out
       again in a worktree of its own commit under ``build/``, and its final
       DEF and netlist must equal the digests recorded in
       ``runs/release-1.3.sha256`` before the patch runs.
     - ``make check-release-1.3``, a step of every ECO start and of ``make
       signoff``; ``make check-release-1.3-bad`` fails on a DEF with one
       character changed.
   * - W2
     - The 1.3 GDS differs between clones in its header dates, so its digest
       is never reproduced, and a comparison with a GDS rebuilt in the same
       run passes even when every stage was laid out again.
     - high
     - The comparison runs against the 1.3 GDS of the worktree only after the
       digest check of W1 has passed. GDS is written with fixed dates from
       1.4 on, and its digests are recorded.
     - ``make base-layer-xor`` on both outlines: the XOR of every layer below
       Metal1, fill cells included. ``make base-layer-xor-bad`` fails on a
       GDS with one cell moved.
   * - W3
     - The eleven ``gate_*`` faults each remove a write enable line that the
       recipe replaces, so they no longer apply to the gated RTL, and nothing
       would tie the locked bench to mistakes in the new enable terms.
     - high
     - A new set of 24 faults against the gated RTL, one for each term of the
       recipe, each run against the locked bench. The two that the bench
       misses (``enable_bytes_high_wrong_bit`` and
       ``enable_bytes_high_sweep_leg``) stay in the set and stood in
       ``signoff/pending`` with what the bench lacked, until the bench of
       release 1.4.1 caught them.
     - Sign-off's faults check on both 1.4 configurations (*Function
       sign-off of release 1.4* in ``runs/``), and on both 1.4.1
       configurations, 36 of 36 (*Release 1.4.1*).
   * - W4
     - In the base the recipe took cells from all five complete spare clusters
       within 200 um of ``u_classify.verdict_valid``, so registers there would
       have had no complete cluster in reach for the next fix.
     - medium
     - The planner lets a cluster give a cell only while every register keeps
       a complete cluster within 200 um, and the taken spares stand in a
       committed list per outline that the ECO stage and the spare check both
       read.
     - ``make check-spares`` on both changed layouts, with the taken spares
       listed and the reach of the rest reported.
   * - W5
     - The study's least saving and per-access figure were for exact enables.
       Under the recipe an in-order record writes seven words and drops four,
       and the access count binds RTL signals, so it cannot count on a routed
       netlist.
     - medium
     - The least saving is stated per class from the recipe's enables. The
       per-access figure counts accesses on the 1.4 RTL, which the
       equivalence proofs tie to both netlists, and combines them with each
       outline's own sign-off power table.
     - ``make sram-access-study`` on the 1.4 RTL, with a ``FIGURE`` line for
       each outline that fails above its goal (*SRAM accesses and write
       gating* in ``runs/``).

The same reading found that the ID revision bit can take a spare inverter
whose input stays on its own cluster's tie-low, so no tie net changes, and
that ``prior_clear`` and ``verdict_valid`` each gain five loads against the
library's fanout limit of eight. The planner checks every source's fanout;
with the new loads the largest is seven. A metal-only change adds no antenna
diode, so a long leg's antenna repair is a change of layer.

Review of the bench extension plan
----------------------------------

Release 1.4.1 extends the bench to what release 1.4 left unchecked and signs
off both 1.4 layouts unchanged. Its plan was read against sign-off's rules
for benches, gate-level runs, mutants and faults, the bench and its macro
model, the interface and the write gating table. The exact times that the
plan asks the bench to check are all stated in the interface. Five faults
lay between the plan's parts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The carry cases go into the forwarding run, where the preload is. If
       one fails on the released RTL, the bench check fails, gate-level
       simulation fails on every netlist, mutants cannot be scored, and the
       faults that only the forwarding run catches become misses.
     - high
     - The design does not change in this release. A case that finds the RTL
       wrong stays in and fails, the release stays open, and the record
       names every check that the failing run blocks.
     - The release record and ``signoff/pending``, if it happens. No case
       found the RTL wrong (*Function sign-off of release 1.4.1*).
   * - V2
     - The macros' write port is inside the design, which the bench may not
       reach, and the write gating table said BYTES_LO is written on every
       record, while byte writes follow frame ends. A count of writes per
       record class would fail the released RTL in the errored and overflow
       runs.
     - high
     - The macro model checks at its own pins that each write to DUP,
       REORDER, LATE and BYTES_HI changes the word or writes zero, at
       addresses already zeroed through the write port. The table's BYTES_LO
       row now says frame ends.
     - Mutants 29 and 91 and the planted faults ``put_back_duplicate_write``
       and ``put_back_high_write``.
   * - V3
     - The bench files stood in the shared lock, so the first edit to the
       bench would fail the lock check, while a clean clone without the lock
       folder reports the lock as not applicable.
     - high
     - The lock on the bench is lifted before the work starts, and the lock
       check is run in the working tree with the lock folder present.
     - ``signoff lock`` and sign-off's lock check in the working tree, both
       passing (*Function sign-off of release 1.4.1*).
   * - V4
     - Sign-off takes power from the whole workload run, and release 1.4 is
       0.74 and 0.71 mW under its power goals with layouts that cannot
       change. Clears, commands or idle time added to that run could fail a
       goal, and the recorded command wait comes from the same run.
     - high
     - The workload run's traffic and length stay as they are; checks may be
       added to it.
     - The goals and record checks on both outlines in the release run,
       with power 40.862 and 41.285 mW as in release 1.4 (*Release
       1.4.1*).
   * - V5
     - A random start of every address in the macro model would fight
       sign-off's own memory fill in gate-level runs, which replaces it or is
       overwritten depending on the order of initial blocks.
     - medium
     - The model's random start stays as it is. The sweep zeroes every word
       before any stream is tracked, and the sweep case with a carried count
       catches the fault that the start was meant to reach.
     - The forwarding run's core reset after carried counts, which fails on
       ``enable_bytes_high_sweep_leg`` at any seed.
