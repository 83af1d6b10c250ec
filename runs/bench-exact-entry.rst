Bench: carries, frame ends and command entry
============================================

This change extends the bench, not the design. Four things that the bench
left open or loose are now checked as *HOPAK-SQT interface* states them: a
byte-count carry from an even high word, the sweep of a count that has
carried, errored frames and frames of unknown streams taking no frame-end
entry, and the edge at which a command enters the pipelines. Every case sits
in one of the twelve existing runs. The forwarding run gets a second byte
preload range, and no run changed its traffic or length otherwise. No RTL
changed, and no check was removed or loosened.

What changed
------------

===========  ==========================  ==================================================================
Run          Case                        What it checks
===========  ==========================  ==================================================================
forwarding   second preload range        Streams 976 to 991 start at 0x0_FFFF_FF00, and each carry takes the
                                         high word from 0 to 1. They are carried and read like the first
                                         range, whose high word 3 is kept.
forwarding   ``carried_counts_swept``    Every other stream of the second range keeps its carried count
                                         (high word 1, low word bit 31 clear) into a core reset, and each
                                         must read zero in every word after it.
overflow     ``frame_ends_without_       Lone errored and unknown frames come between a lone good frame and
             entries``                   a seven-cycle burst on all ports, whose drops show the port that
                                         each arbiter served last. Then frame-end FIFOs fill with errored and
                                         unknown frames among good ones, with FRAME_END_DROPS and bytes
                                         exact.
core_reset   ``command_across_tracking_  A READ_CLEAR is written in the core reset, and frames of its stream
             start``                     start at edges 1,023 to 1,027. It returns zero, and the frames from
                                         1,025 on are counted after it, bytes included.
all          model                       A command enters in the first cycle free of earlier FIFO entries
                                         from two edges after its write edge W, and not before tracking
                                         starts. A command cut by an AXI reset is cancelled exactly when the
                                         reset falls before the last axi_clk edge ahead of the edge that
                                         takes it, and otherwise runs whole.
all          BUSY time-out               A command is late when a STATUS read shows BUSY later than the idle
                                         20 cycles plus its wait and one axi_clk edge, less one poll
                                         period.
===========  ==========================  ==================================================================

The edge W+2 follows from the interface and the specification together.
The core takes a command at T = W+3 (*HOPAK-SQT interface*, section Commands),
and its entry cycle ends at T+1 at the earliest. A record is registered on
the edge after its beat and reaches its FIFO in the next cycle
(*HOPAK-SQT specification*, section Classify pipeline), so the first record
held behind the command is the one whose beat is sampled at W+2. The latency
run measured the same edge before the change. Of the 1,331 stream commands
that the twelve runs wait for, 1,327 now have exactly one edge at which they
may enter.

Errored frames and unknown streams no longer make a frame-end arrival in the
model. An errored frame counts in ERRORED_FRAMES at its last beat, also when
its record was dropped.

Faults
------

Each fault was applied to a copy of the project and ``make bench`` ran all
twelve runs at sign-off's seed. The two planted faults that sign-off's
faults check missed in release 1.4 now fail the forwarding run alone. The
sweep fault fails it at seeds 2, 7 and 123 as well, since the case no longer
rests on the random start.

=================================  ============  ============================================================
Fault                              Runs failing  First failure
=================================  ============  ============================================================
``enable_bytes_high_wrong_bit``    forwarding    READ_CLEAR of stream 988 returned bytes 8, model 4294967304
``enable_bytes_high_sweep_leg``    forwarding    stream 977 after a core reset that follows a carry past 2^32:
                                                 RESULT word 11 reads 00000001, expected 0
errored and unknown frames make    overflow      FRAME_END_DROPS 0 after a burst behind a lone errored frame
frame ends of no length                          on port 0 reads 000000a6, expected 000000a5
the core takes a waiting command   core_reset    READ_CLEAR of stream 640 that waited for tracking: RESULT
one cycle after tracking starts                  word 0 reads 85aa4029, expected 0
the core takes every command one   all twelve    READ of stream 310 returned state E=637c6719 ... in_order=6,
cycle later                                      model E=637c6718 ... in_order=5
commands enter while frame-end     commands,     READ of stream 615 returned bytes 80, model 96
FIFOs hold entries                 mixed
the AXI side clears its request    axi_reset     READ of stream 700 returned state E=1c21ba65 ... in_order=10,
at once on an AXI reset                          model E=00000000 ... in_order=0
=================================  ============  ============================================================

The last five are changes to the RTL in a copy, made only to see each check
fail. The bench before this change passes the last one, with the cut CLEAR
run in 5 of 13 cases instead of 7.

Figures
-------

================================  ===============  ===============
Figure                            Before           After
================================  ===============  ===============
planted faults missed by bench    2 of 25          0 of 25
commands with a loose entry       all              4 of 1,331
simulation, twelve runs           9.4 s            9.1 to 10.4 s
================================  ===============  ===============

Sign-off's design and bench checks pass (``signoff run --only design,bench``,
4 threads)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 23 s

All twelve runs also pass at seeds 2, 3 and 4. Sign-off's faults check
(``--only faults``, base configuration, 4 threads, 560 s) catches all 25
planted faults, the two of this change in the forwarding run. It fails only
because the pending rows of those two faults now have nothing under them::

    FAIL  faults       25 of 27 items passed, 560 s
            fail pending/enable_bytes_high_wrong_bit: nothing fails under the pending row ...: remove the row
            fail pending/enable_bytes_high_sweep_leg: nothing fails under the pending row ...: remove the row

Those rows, their twins for the revised outline, and the row on frame-end
entries of errored and unknown frames are to be removed from the pending
list.

Left loose
----------

The four commands that keep a loose entry are three READ_CLEARs written
while a command cut by an AXI reset still waits, and one READ cut by a core
reset. The interface gives the clear edge of a CLEAR_STATISTICS behind a cut
command (N+9), but not the edge at which the core takes a stream command
there. Nor does it give the edge from which a core reset cuts a command that
has entered. Gate-level runs, coverage and mutants were not run on this
change.
