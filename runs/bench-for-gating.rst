Bench for write gating
======================

The next change writes each SRAM word only when it changes, in metal on both
routed 1.3 layouts (*HOPAK-SQT specification*, section Write gating of the
SRAM words). Its bench is this one, to be locked unchanged before the change
starts. So the bench was extended first: it now catches the mistakes that
gating writes invites (G1 to G5 in *HOPAK-SQT design review*), checks the
two interface edges that it left open (R46, R47), and takes the expected ID
revision from the design description. No RTL or layout changed, and the
figures of release 1.3 stand.

Every new case sits in one of the twelve runs. Two runs got plusargs: the
forwarding run preloads byte counts, and the registers run starts from
random registers and memories.

What changed
------------

The diff of the bench against release 1.3 (06f689c), hunk by hunk. No check
was removed or loosened. Two were made stricter: a frame's tracking at the
start of tracking, and the TRACKING bit of STATUS.

==========================================  ==================================================================
Change                                      Reason
==========================================  ==================================================================
``design.json``: bench ``defines`` with     the expected ID revision is stated once, outside the bench;
``HOPAK_EXPECTED_REVISION`` = 2             sign-off passes it to the simulator, and both make files read it
``design.json``: forwarding run gets        byte counts of streams 960 to 975 set to 0x3_FFFF_FF00 at
``+byte_preload_*``                         20,000 ns, after TRACKING and before the streams are used (G5)
``design.json``: registers run gets         registers and memories start random (G2)
``+verilator+rand+reset+2``
``tb/sram_macro_model.sv`` (new)            the kit's core under a wrapper of our own with the byte preload;
                                            it is the macro's model for every simulation, sign-off's too
``tb/bench.mk``: runs, plusargs and         stated once, as sign-off reads them; a run missing from
defines from ``design.json``                ``design.json`` fails
``tb/bench.mk``: ``--x-initial unique``,    built and seeded as sign-off builds and runs the bench, which also
``--x-assign unique``, seed 1               makes the random start repeat
``tools/simulation.mk``                     the four-state runs take the same plusargs and defines
bench: ``TRACKING_START`` = 1025            tracking starts at edge 1,025 after the release (R47)
bench: revision from the define             a bench built without it fails every run with a line that says so
bench: statistics event edges               RECORD_DROPS and FRAME_END_DROPS count 3 edges after their beat,
                                            ERRORED_FRAMES 2, UNKNOWN_STREAMS at the verdict edge (R46)
bench: frame status exact at 1,025          stricter: a frame whose first beat falls before edge 1,025 is
                                            ignored and from 1,025 on tracked; the bench used to take either
                                            outcome up to the edge after it read TRACKING
bench: events noted at their edges          each statistics event is kept with the edge that counts it
bench: core reset empties the event list    a core reset zeroes the statistics
bench: every STATUS read checks TRACKING    added check (R47); the old check stays
against its address edge
bench: random start check                   an unwritten bench variable must read nonzero (it is printed);
                                            RESULT registers, the statistics and 25 streams after TRACKING
                                            must read zero (G2)
bench: R of the interface                   the address edge of the first STATUS read after W with BUSY 0,
                                            which closes the free window of a clear
bench: CLEAR_STATISTICS in the model        the model clears at W+4, or at one edge of the window W+4 to R-3
                                            that fits all 13 registers; without traffic the result is the
                                            same as before
bench: full streams and the clear checks    every word of a stream nonzero, sequence 0 in each of the four
                                            classes, then CLEAR and READ, READ_CLEAR and READ (G1)
classify run: ``clear_full_streams``        G1; the record after the clear must be FIRST
classify run: ``fill_limit_loss``           sequences 0 to 9, 100, 200 six cycles apart on one stream: LOSS
                                            126 and fill 64 (G4)
forwarding run: ``class_change_records``    one record a cycle whose class changes every cycle, on one stream
                                            and on two to four, every counter checked (G3)
forwarding run:                             frame ends of one stream from four ports one to four cycles
``preloaded_byte_counts``                   apart, with the carry on the first to the fourth, then READ_CLEAR
                                            and READ (G5); fails without the preload plusargs
core reset run:                             full streams in the four classes, a core reset in mid-traffic,
``reset_clears_full_streams``               every stream read as zero before any new frame (G2)
core reset run:                             16 frames whose first beats fall at edges 1,021 to 1,029: known,
``frames_at_tracking_start``                errored and unknown streams, multi-beat frames whose signature or
                                            last beat comes after 1,025; verdicts, counters and bytes (R47)
``saturate`` gets an optional event mix     unknown streams and errored frames under load; the existing calls
                                            and their random sequence are unchanged
registers run:                              events of every register at W+1 to W+7 and drops of every port at
``clear_statistics_under_traffic``          W+4 and W+5 under four records a cycle (R46)
registers run:                              a clear accepted after an AXI reset behind a held READ; one clear
``clear_statistics_behind_held_command``    edge from W+4 to R-3 must fit all registers (R46 free window)
==========================================  ==================================================================

Each new check was seen to fail once on a changed copy of the bench, run on
the RTL: the clear edge taken as W+3 or W+5, tracking from 1,024 or 1,026,
drops counted at +4, errored frames at +1, unknown verdicts at +1, the free
window taken as exact, the window cut to W+104, a random start forced to
zero, and the forwarding run without its preload.

Faults
------

Eleven patches in ``tests/cases/`` each drop one SRAM write where it matters,
the way a gated enable would get it wrong, and are sign-off faults that the
bench must fail. From the function sign-off of a clean clone of 632351a
(``make ci-function``, 8 cores, 371 s)::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 180 s
    PASS  faults       12 of 12 items passed, 190 s

=========================  ===========================================  ============================
Patch                      Fault                                        First catch (sign-off)
=========================  ===========================================  ============================
``gate_in_order_word``     INORDER not written on in-order and first    workload
                           records
``gate_duplicate_word``    DUP not written on duplicates                classify
``gate_reordered_word``    REORDER not written on reordered records     workload
``gate_late_word``         LATE not written on late records             signature
``gate_loss_word``         LOSS not written when a loss is counted      classify
``gate_bytes_high_carry``  BYTES_HI not written on a carry of a         forwarding, stream 964
                           forwarded count (G5)
``gate_flags_fill_limit``  FLAGS not written when the fill reaches 64   workload
                           (G4)
``gate_host_clear``        a CLEAR writes only its class's counter      classify
                           (G1)
``gate_read_clear``        the same for READ_CLEAR (G1)                 classify
``gate_sweep``             the same for the sweep (G2)                  core reset
``gate_next_class``        counter writes take the next op's class      workload
                           (G3)
``entry_rule_1_0``         the command entry rule of release 1.0        workload
=========================  ===========================================  ============================

Run one by one on the whole bench, the carry fault fails the forwarding run
only, from stream 964, where the carry comes from a forwarded count; the
streams whose carry comes from the memory (960 to 963) pass on it. The sweep
fault fails the core reset run and the random start. The other patches fail
four to twelve runs each.

The gated RTL that the specification's recipe gives (with REVISION left at
2) passes all twelve runs, so the bench does not hold the design to writes
that the change drops. With BYTES_HI never written, the forwarding and
registers runs fail.

Coverage, mutants and time
--------------------------

Coverage is unchanged at 100% of 509 lines and 183 of 184 branches; the
branch not taken is the ``scan_mode`` bypass of the reset synchronizer. The
mutant draws give 26 of 30 and 18 of 20, with the six survivors of release
1.2 (0, 11, 23, 26, 99 and 104 in *Testbench, coverage and mutants*). The
new cases did not reach any of them. Survivor 11, a statistics counter
clocked on the other edge, still shows nothing at the pins now that the
interface gives each event's edge: the counter moves half a cycle early, and
the clear and every read take it at rising edges, so an event lands on the
same side of the clear either way.

The twelve runs take 8.5 s of simulation in sign-off's build (9.5 s of wall
time), against the limit of 40 s for all runs together. The core reset run is
the longest at 2.7 s.

==========  =======
Run         Seconds
==========  =======
workload    0.37
latency     0.43
signature   1.09
classify    0.44
forwarding  0.75
commands    1.19
core_reset  2.73
axi_reset   0.76
errored     0.22
overflow    0.39
registers   0.47
mixed       0.66
==========  =======

Interface gaps and weaknesses
-----------------------------

Writing the cases from *HOPAK-SQT interface* alone found four places where it
is silent. The bench leaves each open rather than read it from the RTL:

* whether an errored frame or one of an unknown stream takes a frame-end FIFO
  entry, which decides whether it can count in FRAME_END_DROPS and whether it
  moves the byte arbiter's round robin; the bench sends one lone frame on
  port 3 before its drop bursts to set both arbiters;
* whether an errored frame whose frame end is dropped still counts in
  ERRORED_FRAMES;
* the condition for an exact clear at W+4 ("no command from before an AXI
  reset is still in flight") cannot be seen at the pins, so after an AXI
  reset the bench takes the free window until a later stream command ends;
* "the first STATUS read after W" is read as a read whose address is taken
  after W.

The interface now states all four from the RTL. The bench is locked for
release 1.4 and still leaves them open, so each stands as a row of
``signoff/pending``.

===  =================================  ===========================================================================
Gap  Section of *HOPAK-SQT interface*   Statement
===  =================================  ===========================================================================
1    Throughput, FIFOs and arbitration  only a frame whose bytes are added makes a frame end, so an errored frame or
                                        one of an unknown stream takes a record entry and no frame-end entry
2    Byte counts and errored frames     ERRORED_FRAMES counts every errored frame with a signature, whatever its
                                        stream ID and also when its record was dropped, and such a frame has no
                                        frame end to drop
3    Commands                           the clear falls at W+4 or at edge 1,027, whichever is later, and after an
                                        AXI reset at N+9 of the command in flight when that is later still
4    AXI4-Lite registers, Commands      a read returns the register as it stood before its address edge, so a
                                        STATUS read at W returns BUSY 0 and the first one after W (W+2 or later)
                                        BUSY 1
===  =================================  ===========================================================================

A short directed simulation of the RTL, which the project does not keep,
showed each statement. Twelve errored frames on port 0 in a burst on all four
ports lost 5 records and read ERRORED_FRAMES 12 and FRAME_END_DROPS 0, and
the unknown frames of port 1 read FRAME_END_DROPS 0 while ports 2 and 3
dropped frame ends. A READ cut by an AXI reset, whose entry waited 30 cycles
behind held records, put the next clear at W+31 instead of W+4, with the
clear edge read back from ERRORED_FRAMES. STATUS read BUSY 0 at W and 1 at
W+2.

The random start is weaker than it looks. The simulator puts the same random
word at every address of a memory, so the streams start equal to one another,
not each with its own contents. The four-state simulator starts them unknown.

Gate-level runs
---------------

Sign-off's gate-level check ran the bench on the synthesized netlist and on
the routed netlist of each outline of release 1.3 (the build's netlists are
byte-identical to the release clone's), each run from three random starts
and from all ones, at commit b409212::

    PASS  gatesim      24 of 24 items passed, 184 s      (hopak_sqt-base)
    PASS  gatesim      24 of 24 items passed, 184 s      (hopak_sqt-rev)

The preload works on the flat netlists too, whose macro instances have
escaped names::

    byte preload: hopak_sqt_tb.dut.u_u_bytes.u_ram_bytes_high.u_macro high word 00000003 into addresses 960 to 975 at 20000 ns
    byte preload: hopak_sqt_tb.dut.u_u_bytes.u_ram_bytes_low.u_macro low word ffffff00 into addresses 960 to 975 at 20000 ns
