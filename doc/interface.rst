HOPAK-SQT interface
===================

HOPAK-SQT watches the four MAC receive ports for test frames, tracks the
sequence numbers of 1,024 streams, and sends one verdict record for every
test frame to the capture block. The host reads and clears per-stream state
over AXI4-Lite. This document gives everything that can be seen at the ports
and registers, so a testbench can be written from it alone.

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite group, which is
synchronous to ``axi_clk``. Resets are active low.

================================  =====  ===  ==========  =========================================
Port                              Width  Dir  Clock       Purpose
================================  =====  ===  ==========  =========================================
``clk``                           1      in               core clock, 103 MHz
``rst_n``                         1      in   async       core reset
``axi_clk``                       1      in               AXI4-Lite clock, ``clk`` divided by two
``axi_rst_n``                     1      in   async       AXI4-Lite reset
``macN_tdata`` (N = 0 to 3)       128    in   clk         receive data, byte lane L in bits 8L+7:8L
``macN_tkeep``                    16     in   clk         byte lane valid
``macN_tlast``                    1      in   clk         last beat of a frame
``macN_tuser``                    1      in   clk         frame error, read on the last beat
``macN_tvalid``                   1      in   clk         beat valid; there is no ready
``tx_in_data``                    256    in   clk         transmit bus from the traffic generator
``tx_out_data``                   256    out  clk         the same bus, two cycles later
``verdict_data``                  48     out  clk         verdict record
``verdict_valid``                 1      out  clk         one cycle for each verdict
``s_axi_*``                       106    \    axi_clk     AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``                       1      in               scan shift enable, 0 in functional use
``scan_mode``                     1      in               scan mode, 0 in functional use
``scan_in``                       8      in               scan chain inputs
``scan_out``                      8      out              scan chain outputs
================================  =====  ===  ==========  =========================================

The AXI4-Lite group has ``awaddr``, ``awvalid``, ``awready``, ``wdata``,
``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and
``rready``, with no protection signals. The block has one parameter,
``WINDOW_BITS`` (32, 64 or 96), which is 64 in the delivered design.

Clocks
------

``clk`` runs at 103 MHz (9.71 ns). ``axi_clk`` runs at half that rate and is
edge-aligned with it, so every rising edge of ``axi_clk`` falls on a rising
edge of ``clk``. The two clocks are synchronous and no path between them is
asynchronous.

Test frames
-----------

A frame on a MAC port is the sequence of beats with ``tvalid`` high up to and
including the beat with ``tlast``. ``tvalid`` may drop between beats of a
frame. The byte in lane L of the frame's beat n has frame offset 16n + L.
A lane whose ``tkeep`` bit is 0 holds no byte. Normal MAC traffic has every
lane valid except at the end of the last beat.

The test signature is ten bytes at frame offsets o to o+9:

=========  =====  ==================================================
Offset     Bytes  Content
=========  =====  ==================================================
o          4      magic, 0xD3 0xA5 0x6C 0x1E in this order
o+4        2      stream ID, most significant byte first
o+6        4      sequence number, most significant byte first
=========  =====  ==================================================

A frame carries a signature at o when the four magic bytes match, o is 0 to
127, and all ten bytes lie in the frame with their ``tkeep`` bits set. A
signature may straddle two beats. Only the lowest such o counts, and later
matches in the same frame are ignored. A frame that ends inside a signature
carries none at that offset. Frames without a signature are ignored
altogether.

Each signature becomes a record (port, stream ID, sequence number) on the
cycle after its last byte is sampled. The record is classified whatever
``tuser`` says later, because the verdict is due before the frame ends.

Classification
--------------

Each stream below 1,024 has an expected sequence E, a seen bit, a fill
count F and a window of W = ``WINDOW_BITS`` bits. Bit i of the window stands
for sequence E-1-i. All arithmetic on sequences is modulo 2^32. After a
sweep or a clear every word of the stream is zero, so the seen bit is 0.

For a record with stream ID s and sequence S:

================================  ==========  =============================================================
Case                              Class       Effect
================================  ==========  =============================================================
s >= 1024                         UNKNOWN     no state changes; UNKNOWN_STREAMS counts it
seen bit 0                        FIRST       E = S+1, window = 1, F = 1, seen = 1; IN_ORDER + 1
d = S-E below 2^31                IN_ORDER    k = d+1 (see below); IN_ORDER + 1, LOSS + lost
b = E-1-S below W, bit b set      DUPLICATE   no state changes; DUPLICATE + 1
b = E-1-S below W, bit b clear    REORDERED   bit b is set; REORDERED + 1
otherwise                         LATE        no state changes; LATE + 1
================================  ==========  =============================================================

A difference d of exactly 2^31 is behind, so that record is REORDERED,
DUPLICATE or LATE by the rows below it.

An in-order record moves the window by k = d+1 places: the new window is
(window << k) | 1, cut to W bits, E becomes S+1, and F becomes min(F+k, W).
Window bits at positions below F are sequences that have been due since the
stream's first frame, and bits at F and above stand for sequences before the
first frame. The number lost by this record is the number of zero bits i
with i < F and i+k >= W, which leave the window now, plus k-W when k > W, for
the skipped sequences that fall past the window at once. So a clean stream
never counts a loss, and a gap is counted only when its sequences leave the
window unseen. A record behind E sets its bit even beyond F, and F stays.

For example, with W = 64 and a new stream, sequences 10, 11, 13 give FIRST,
IN_ORDER and IN_ORDER, with E = 14 and sequence 12 at window bit 1. Sequence
12 then gives REORDERED, a second 12 gives DUPLICATE, and 9 gives REORDERED
(bit 4, beyond F = 4). If 12 had never come, it would be counted lost by the
in-order record that moves it out of the window, with LOSS + 1.

Counters wrap modulo 2^32 and the byte count modulo 2^64.

Verdict record
--------------

Each record gives one verdict, with ``verdict_valid`` high for one cycle.

============  =====================================================
Bits          Field
============  =====================================================
47:45         class: 0 IN_ORDER, 1 FIRST, 2 DUPLICATE, 3 REORDERED,
              4 LATE, 5 UNKNOWN
44:43         port
42:27         stream ID
26:0          sequence number, bits 26:0
============  =====================================================

When no other record competes, ``verdict_valid`` is sampled high by the
capture block 8 cycles after the edge that samples the beat completing the
signature. The specification allows at most 11. Verdicts of one port leave
in the order of their frames. Records of different ports are merged in the
round-robin order below, and verdicts leave in the order in which they were
classified, each one reflecting every earlier verdict of its stream.

Throughput, FIFOs and arbitration
---------------------------------

The classify pipeline takes one record per cycle, which covers four ports
sending back-to-back 64-byte frames at one beat a cycle. Each port has a
record FIFO of four entries and a frame-end FIFO of four entries. A record
that arrives while its FIFO holds four records and none leaves in that cycle
is dropped and counted in the port's RECORD_DROPS; it gets no verdict. The
same holds for frame ends and FRAME_END_DROPS, whose bytes are then not
counted.

Every record takes an entry in its port's record FIFO, whatever its stream ID
and whatever ``tuser`` says at the end of its frame. A frame end is made at
the last beat only for a frame whose bytes are added (see Byte counts and
errored frames). An errored frame or a frame of an unknown stream therefore
never counts in FRAME_END_DROPS and never takes a turn of the byte arbiter
below. A dropped UNKNOWN record counts in RECORD_DROPS and, having no
verdict, not in UNKNOWN_STREAMS.

================================  ============  ===============
Frame with a signature            Record entry  Frame-end entry
================================  ============  ===============
stream below 1,024, ``tuser`` 0   yes           yes
stream below 1,024, ``tuser`` 1   yes           no
stream 1,024 or more              yes           no
================================  ============  ===============

The merge arbiter serves one record per cycle from the FIFO heads, taking
the first port with a record in the order p+1, p+2, p+3, p, where p is the
port served last (port 0 comes first after a reset). A record that meets an
empty FIFO and wins arbitration goes through without delay. The byte arbiter
serves the frame-end FIFOs one frame end per cycle in the same round-robin
order, with its own last-served port (port 0 first after a reset), and a
frame end that meets an empty FIFO and wins goes through in the same way.

A host stream command enters both pipelines in the same cycle, the first
cycle in which no record FIFO and no frame-end FIFO holds an entry from an
earlier cycle. It takes that cycle in both arbiters, so a record or frame end
that arrives in it is held in its FIFO and goes through one cycle later, behind
the command. A record arrives in the cycle that ends two edges after its port
samples the beat that completes the signature, and a frame end in the cycle
that ends two edges after the port samples the frame's last beat. Its verdict then comes 9 cycles after the beat instead of 8,
because the command competes with it for the cycle; the 11 cycles of the
specification are for records that meet no other record and no command.

Traffic at or below line rate lets a command in quickly. A frame of L bytes
takes max(L, 64) + 20 bytes of wire time: the 20 bytes are the preamble and
the gap, and a frame that reaches the block without its check sequence is
counted at the 64 bytes that it had on the wire at least. A port is at or
below line rate when, over any run of its frames, the first beat of the last
one comes no earlier than the wire time of those before it at 10 Gb/s plus
100 ppm, less two cycles. The two cycles cover the clock phase and the gap
that a receiving MAC may shorten (IEEE 802.3 lets it fall to 5 bytes while
the average stays 12). A minimum-size frame takes 6.92 cycles, so 64-byte
frames every 7 cycles are just under line rate, and frames every 6 cycles
are above it.

Under any such traffic on all four ports, with ``tvalid`` dropping between
beats or not, a stream command enters at most 41 cycles after the command
engine takes it, and no FIFO holds more than two entries, so no record and no
frame end is dropped however often the host issues commands. The
specification derives both figures. Traffic above line rate, such as
back-to-back 64-byte frames on every port, is classified at one record per
cycle, but a command may then wait as long as the FIFOs stay busy.

Byte counts and errored frames
------------------------------

At the last beat of a frame that carries a signature with a stream ID below
1,024, the frame's length is added to the stream's byte count, provided
``tuser`` is 0 on that beat. The length is the number of bytes with ``tkeep``
set in the whole frame, held at 65,535 for longer frames. An errored frame
(``tuser`` 1 on its last beat) that carries a signature is classified
normally, adds no bytes and counts once in its port's ERRORED_FRAMES. It
counts there whatever its stream ID, and also when its record was dropped. It
has no frame end, so a full frame-end FIFO never touches that count. Bytes
are added at the frame's end, while its verdict comes early, so a stream's
byte count can lag its frame counters by one frame for each port.

AXI4-Lite registers
-------------------

The slave follows AXI4-Lite. It takes one write and one read at a time, and
the two channels are independent. A write is accepted when both its address
and its data are valid, so the master must not wait for ``awready`` before
raising ``wvalid``. Byte strobes are ignored and every write writes the
whole register. Address bits 1:0 are ignored. A response is OKAY (0) except
as noted, and SLVERR (2) for an address outside the map and for a write to a
read-only register. Reads of an unmapped address return 0. A read returns
the register as it stood just before the edge that takes its address
(``arvalid`` and ``arready`` sampled high).

=======  ==================  ====  ============================================================
Offset   Register            Type  Content
=======  ==================  ====  ============================================================
0x000    ID                  RO    bits 31:16 0x5351, bits 15:8 REVISION, bits 7:0 ``WINDOW_BITS``
0x004    STATUS              RO    bit 0 TRACKING, bit 1 BUSY
0x008    COMMAND             RW    bits 1:0 kind, bits 25:16 stream; a write starts a command,
                                   a read returns the last accepted write, 0 after an AXI reset
0x010    RESULT_EXPECTED     RO    expected sequence E
0x014    RESULT_FLAGS        RO    bit 0 seen, bits 15:8 fill count F
0x018    RESULT_WINDOW0      RO    window bits 31:0
0x01C    RESULT_WINDOW1      RO    window bits 63:32 (0 below W = 64)
0x020    RESULT_WINDOW2      RO    window bits 95:64 (0 below W = 96)
0x024    RESULT_IN_ORDER     RO    in-order counter, FIRST included
0x028    RESULT_LOSS         RO    loss counter
0x02C    RESULT_DUPLICATE    RO    duplicate counter
0x030    RESULT_REORDERED    RO    reordered counter
0x034    RESULT_LATE         RO    late counter
0x038    RESULT_BYTES_LOW    RO    byte count, bits 31:0
0x03C    RESULT_BYTES_HIGH   RO    byte count, bits 63:32
0x040    RECORD_DROPS n      RO    at 0x040 + 16n, records dropped on port n
0x044    FRAME_END_DROPS n   RO    at 0x044 + 16n, frame ends dropped on port n
0x048    ERRORED_FRAMES n    RO    at 0x048 + 16n, errored frames with a signature on port n
0x080    UNKNOWN_STREAMS     RO    records with a stream ID of 1,024 or more
=======  ==================  ====  ============================================================

Bits that the table does not name read 0.

REVISION follows the logic that software can see. From release 1.2 on,
every change of logic raises it, a metal-only fix included, and a new layout
of the same logic keeps it. It reads 0 on releases 1.0 and 1.1, 2 on
releases 1.2 and 1.3, since 1.3 lays out the logic of 1.2 again, and 3 on
release 1.4, whose write gating is a change of logic made in metal. ID
therefore reads 0x5351_0040 on the first two, 0x5351_0240 on 1.2 and 1.3 and
0x5351_0340 on 1.4 with ``WINDOW_BITS`` = 64. Nothing else that software can
see differs between 1.3 and 1.4. Software should apply the command timing below only
where REVISION is 2 or more. A part that reads 0 may be release 1.0, whose
stream commands can wait without bound under line-rate traffic, so there
software should read counters only while traffic pauses, or give each
command a time-out of its own.

TRACKING is 1 once the core is out of reset and its initialization sweep has
ended. BUSY is 1 from an accepted COMMAND write until that command has
completed. The statistics registers (0x040 to 0x080) count from 0, wrap at
2^32, and are cleared by a core reset and by the CLEAR_STATISTICS command.

Commands
--------

=====  ==================  ===============================================================
Kind   Command             Effect
=====  ==================  ===============================================================
0      READ                loads the stream's state and counters into RESULT_*
1      CLEAR               sets every word of the stream to zero; RESULT_* keep their values
2      READ_CLEAR          loads RESULT_* with the state that the clear replaces
3      CLEAR_STATISTICS    clears the statistics registers; the stream field is ignored
=====  ==================  ===============================================================

Let W be the edge at which the COMMAND write is taken (``awready`` and
``wready`` sampled high). A COMMAND write while BUSY is 1 is ignored and
answered with SLVERR. Otherwise it is accepted, and the host polls STATUS
until BUSY falls. A STATUS read whose address is taken at W still returns
BUSY 0, so the first STATUS read after W is the first one whose address is
taken at W+2 or later, and it returns BUSY 1. A command waits while the core
is in reset or sweeping, and runs once TRACKING is set. The core takes a
command at edge T = W+3, or at edge 1,026 if tracking has not started by then
(edges are numbered as under Resets), and a stream command enters in the
first cycle from the one that ends at T+1 in which no FIFO holds an entry
from an earlier cycle (see Throughput, FIFOs and arbitration). Without held
entries its entry cycle therefore ends at W+4, and the first record held
behind it is one whose completing beat is sampled at W+2.

A stream command ends at N+7, where N is the edge that ends its entry cycle,
and a CLEAR_STATISTICS ends at T+1. BUSY falls, and RESULT_* take their new
values, at the first ``axi_clk`` edge after the edge at which the command
ends. A READ without held entries, for example, ends at W+11, so STATUS
reads BUSY 1 with its address taken at W+12 and 0 from W+14 on. With one
held cycle the READ ends at W+12 and BUSY reads 0 from W+16 on. For a
CLEAR_STATISTICS taken at W+3, STATUS reads BUSY 1 at W+6 and 0 from W+8 on.
The RESULT_* registers hold the last READ or READ_CLEAR until the next one,
and are read as 0 after an AXI reset.

CLEAR_STATISTICS zeroes the statistics registers at one ``clk`` edge. An
event counted at that edge or earlier is cleared with the rest, and one
counted after it stays in the new count. The clear falls at edge T+1, which
is W+4, or 1,027 if that is later. The one exception follows an AXI reset
and is given below. The clear never falls later than R-3, where R is the
edge that takes the address of the first STATUS read after W that returns
BUSY 0. Each event is counted at a fixed edge:

===================  ==================================================================
Register             Event counted at
===================  ==================================================================
RECORD_DROPS n       3 edges after port n samples the beat that completes the signature
FRAME_END_DROPS n    3 edges after port n samples the frame's last beat
ERRORED_FRAMES n     2 edges after port n samples the frame's last beat
UNKNOWN_STREAMS      the edge at which ``verdict_valid`` of its verdict is sampled high
===================  ==================================================================

For example, with the clear at W+4, a record dropped from a beat that port 0
samples at W+1 is cleared, and one from a beat sampled at W+2 is counted
after the clear. An errored frame counts after the clear when its last beat
is sampled at W+3 or later, and an UNKNOWN verdict when ``verdict_valid`` is
sampled high at W+5 or later.

After an AXI reset, the command that was in flight may still run (see
Resets), and a command written after the reset waits for it. Here W0 is the
edge that took the write of the command in flight, T the edge at which the
core took it (W0+3, or 1,026 if tracking had not started) and N the edge
that ends its entry cycle, while W is the new command's. The reset cancels
the command in flight if ``axi_rst_n`` falls before the last ``axi_clk``
edge ahead of T. Otherwise it runs to its end, at T+1 for a
CLEAR_STATISTICS and at N+7 for a stream command. A command written after
the reset is taken at the edge after the one in flight ends, if that is
later than W+3, so a new clear falls at N+9. Without held entries that edge
is never the later one, because W comes at least six edges after T. For
example, a READ that waits 30 cycles for its entry cycle behind held records
has N = W0+34 and ends at W0+41, so a CLEAR_STATISTICS written at
W = W0+12 is taken at W0+42 and clears at W0+43, which is W+31.

A stream command enters the classify pipeline and the byte pipeline in the
same cycle, as stated under arbitration. In each pipeline it sees every
record that was classified before it and none after it, so a READ_CLEAR
together with the counters read later always adds up to every record of the
stream. A record that follows a CLEAR, however closely, sees a new stream and
gets the class FIRST.

The byte count splits at the same point. A record or frame end that reached
its FIFO before the cycle in which the command entered is taken before the
command, and one that reaches it in that cycle or later is taken after it.
The bytes of a frame whose verdict comes after the command are therefore
always added after it. The bytes of a frame whose verdict comes before the
command are added before it if the frame's last beat had arrived by then,
and after it otherwise. That is the lag of one frame per port stated above,
and no other split can occur while no FIFO drops. For example, if every
frame of stream 7 carries its signature in its last beat and none is
errored, each READ_CLEAR of stream 7 returns a byte count equal to the sum
of the lengths of exactly the frames counted in the counters it returns. A
full FIFO drops a record or a frame end on its own, so above line rate a
frame can be counted without its bytes, or its bytes added without a count.

Command timing
--------------

Without traffic, BUSY of a stream command falls at W+12 and that of a
CLEAR_STATISTICS at W+6 (see Commands). Under traffic at or below line rate
a stream command enters at most 41 cycles after the core takes it (N at most
W+44), so its BUSY falls by W+52. Software that polls STATUS every 6 cycles can therefore
count on a READ, CLEAR or READ_CLEAR to complete within 62 ``clk`` cycles,
about 0.6 us, while the analyzer runs at line rate, and can poll counters
during a test.
Two cases take longer. A command written while the core is in reset or
sweeping waits for TRACKING (over 1,024 cycles). A command accepted after an
AXI reset may first wait for the one that was in flight, so it can take
twice as long.

Where requests meet
-------------------

==========================================  ==================================================================
Case                                        Outcome
==========================================  ==================================================================
records of one stream at any spacing        classified in arbitration order, each on the state left by the one before
records of one stream on several ports      the same, in the round-robin order
records in the same cycle on several ports  round-robin order; at most one per cycle enters the pipeline
a command and records of its stream         the command takes effect between two verdicts of the stream, as above
SRAM read and write of one address          never seen outside; every operation reads the latest state
STATUS read while a COMMAND write lands     BUSY as before the write if the read's address is taken at W, 1 if later
AXI read and write together                 served independently; a read of RESULT_* while a command runs returns the old value
CLEAR_STATISTICS and a counted event        cleared if counted at or before the clear's edge, given under Commands
command written after an AXI reset          taken at the edge after the command in flight ends, given under Commands
core reset as a command ends                completed if BUSY falls by the next clk edge, else run again after the sweep, given under Resets
==========================================  ==================================================================

Resets
------

``rst_n`` resets the core alone. While it is low and until tracking starts,
no record, verdict or byte count is made, the FIFOs and pipelines are empty,
and the statistics read 0. When it rises, the core runs a 1,024-cycle sweep
that zeroes every stream, then starts tracking. We number the ``clk`` edges
from the first one that samples ``rst_n`` high, which is edge 0. Tracking
starts at edge 1,025, after the two synchronizer stages and the sweep. A
STATUS read whose address is taken at edge 1,025 or earlier returns TRACKING
0, and one taken later returns 1.

A frame whose first beat is sampled at the port at edge 1,025 or later is
tracked. A frame whose first beat is sampled earlier is ignored whole, up to
its ``tlast``. It gives no record, no verdict, no bytes, no ERRORED_FRAMES
count and no RECORD_DROPS or FRAME_END_DROPS count, even when its signature
or its last beat comes after edge 1,025. A search unit decides this once per
frame, at the first beat. It learns where frames begin only from the
``tlast`` of the frame before, and a core reset clears that. The port
register is held in reset up to edge 1, so the search unit takes the first
beat sampled at edge 2 or later as a first beat. A frame that was in
progress when the reset ended is therefore ignored whole if one of its beats
is sampled at an edge from 2 to 1,024, as one is whenever ``tvalid`` stays
high. If the MAC holds ``tvalid`` low in the middle of a frame at every edge
from 2 to 1,024, the rest of that frame is taken as a new frame, and a
signature in it is tracked. The ports carry no first-beat marker, and a
register that kept frame boundaries through a core reset would need no reset
and start unknown at power-up, so the block does not guard against this
case. A command pending during a core reset waits, and runs after the sweep.
The AXI4-Lite slave goes on answering, and RESULT_* keep their values. It
also accepts a COMMAND write while the core is in reset, because the command
is held in the slave's own register, which that reset does not touch, and
runs once TRACKING is set.

``axi_rst_n`` resets the AXI4-Lite slave alone. While it is low, no ready or
valid output is asserted. The slave raises its ready outputs at the second
``axi_clk`` edge after the first one that samples ``axi_rst_n`` high, so it
takes a transfer from the third. A transaction in progress is dropped
without a response. A command in flight is either executed completely or not
at all, and its result is lost. BUSY reads 0 after the reset, and a new
command is accepted at once. Tracking goes on throughout.

A command accepted after an AXI reset is answered only with its own result.
If the command that was in flight still waits for its entry cycle, it runs to
its end first, unanswered, and the new one runs after it, so the new
command's RESULT_* and its effect are those of its own stream. An AXI reset
never starts a command that was not written, and never changes the kind or
stream of a command in flight, whatever its timing against the clock edges.

The same holds for a core reset. It never makes BUSY fall early and never
loads RESULT_* with a value that the command did not read. A command whose
BUSY falls no later than the first ``clk`` edge after the core reset is
asserted has completed, and a READ or READ_CLEAR holds the state from before
the reset in RESULT_*. One that the reset cuts earlier, even after it has
ended in the core, is taken again at edge 1,026, as a command written during
the reset would be, so a READ returns the state then and a CLEAR_STATISTICS
clears at edge 1,027. A READ without held entries, for example, ends at W+11
and BUSY falls at W+12, so a core reset asserted between W+11 and W+12 still
lets BUSY fall at W+12 with the state from before the reset, and one asserted
between W+10 and W+11 makes the READ run again. With one held cycle the READ
ends at W+12 and BUSY falls at W+14, and a reset asserted between W+12 and
W+13 still makes it run again. A CLEAR_STATISTICS taken at W+3 ends at W+4
and BUSY falls at W+6, so a core reset asserted before W+5 makes it clear at
edge 1,027.

Neither reset touches the transmit pass-through.

Transmit pass-through
---------------------

``tx_out_data`` repeats ``tx_in_data`` two ``clk`` cycles later. The two
register stages have no reset, so the bus runs on through either reset.

Scan
----

In functional use ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` 1
the reset pins drive the registers directly, and with ``scan_en`` 1 the
eight chains shift from ``scan_in`` to ``scan_out`` at 25 MHz. In the RTL
the chains are not yet stitched and ``scan_out`` is 0.
