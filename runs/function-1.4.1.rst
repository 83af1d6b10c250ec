Function sign-off of release 1.4.1
==================================

Release 1.4.1 keeps the RTL and both layouts of release 1.4 and extends the
bench to what 1.4 left unchecked. The two write-gating faults that the
locked bench missed, four interface outcomes, the reference model's loose
places and three of the seven mutant survivors are now covered. Nothing in
``rtl/``, ``flow/``, ``eco/`` or ``sdc/`` changed, and REVISION stays 3.

Sign-off's function checks on commit 85f8a51, base configuration, 8 threads,
in the working tree with the lock folder present::

    signoff run signoff/hopak_sqt.toml -j 8 --only lock,design,bench,gatesim,coverage,mutants,faults --out build/signoff/function141

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  gatesim      24 of 24 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 179 s
    PASS  faults       36 of 36 items passed, 427 s

The bench changed after this run only by the check counter of commit
14fb5a2, which leaves every run's output as it was apart from its count
line. The release run repeats all of it on both outlines (*Release 1.4.1*).

New cases
---------

Each case sits in one of the twelve runs. The workload run keeps its traffic
and length, because sign-off's power and the recorded command wait come
from it. Each planted fault is a sign-off ``[[fault]]`` entry, and the line
is the first failure that sign-off's faults check reported for it.

=====================  ===========  ==========================================  ====================================  =========================================================
Case                   Run          Checks                                      Planted fault                         First failure
=====================  ===========  ==========================================  ====================================  =========================================================
carry from an even     forwarding   streams 976 to 991 preloaded at             ``enable_bytes_high_wrong_bit``       the SRAM model's write check: BYTES_HI of stream 976 written
high word                           0x0_FFFF_FF00, so the first carry takes                                           with the word it holds
                                    the high word from 0 to 1
sweep over a carried   forwarding   a core reset after carries leaves           ``enable_bytes_high_sweep_leg``       READ of stream 977 returned bytes 4294967296, model 0
count                               nonzero high words under low words with
                                    bit 31 clear, and every word must read 0
frame-end entries      overflow,    errored and unknown frames take no          ``frame_end_entry_errored``           FRAME_END_DROPS 0 after the errored frames with drops reads
                       errored      frame-end entry and no arbiter turn                                               0000001a, expected 00000000
ERRORED_FRAMES         errored      every errored frame counts, of an unknown   ``errored_frames_known_streams``,     ERRORED_FRAMES 0 rose by 16 over 40 errored frames with a
                                    stream and with its record dropped          ``errored_frames_record_dropped``     signature, 26 records of port 0 dropped
clear edge             core_reset,  a CLEAR_STATISTICS written in a core reset  ``clear_statistics_before_tracking``  ERRORED_FRAMES 0 after a CLEAR_STATISTICS written in the
                       axi_reset    clears at 1,027, one behind a READ cut by   ``clear_statistics_after_cut_         core reset reads 00000002, expected 00000001
                                    an AXI reset at N+9                         command``
STATUS at the write    commands     BUSY 0 at W and 1 at W+2, each command      ``status_busy_early``                 STATUS read with its address taken at W+0 of a READ
                                    kind, polls 0 to 3 cycles late                                                    returns BUSY 1, expected 0
statistics at the      registers    each of the 13 statistics registers read    ``statistics_counter_early``          RECORD_DROPS 2 read with its address taken at edge 18519
event edge                          at the edge of its own event, which it                                            returns 113, expected 112
                                    must not show, and two edges after one,
                                    which it must
entry cycle            all          a command enters in the first free cycle    ``command_entry_late``,               READ of stream 1023 still BUSY at edge 1279, 14 cycles
                                    from T+1, T = W+3 or 1,026                  ``command_take_after_tracking``       after the FIFOs let it enter
byte split at the      core_reset   a READ_CLEAR written in a core reset        ``command_take_after_tracking``       as above, and the READ_CLEAR of stream 650 times out
start of tracking                   against frames from edge 1,023 to 1,027
put-back writes        every run    the SRAM model: each write to DUP,          ``put_back_duplicate_write``,         macro write check: u_ram_duplicate writes 00000001 to
                                    REORDER, LATE and BYTES_HI changes the      ``put_back_high_write``               address 10, which already holds 00000001
                                    word or writes zero
=====================  ===========  ==========================================  ====================================  =========================================================

The case for each fault was first seen failing on its own in a scratch copy
of the design broken the same way. ``errored_frames_known_streams`` already
failed the errored run of release 1.4, which sent errored frames of unknown
streams, and it fails three runs now. ``command_entry_late`` failed only the
commands run's own guard before (the commands ended too close to the end of
the traffic) and fails all twelve runs now. Every other new fault passed the
bench of release 1.4.

The model now takes the interface's own times. A command enters in the
first cycle, from the one that ends at T+1, in which no FIFO holds an entry
from an earlier cycle. Of the 1,331 stream commands that the twelve runs wait
for, 1,327 have exactly one edge at which they may enter (*Bench: carries,
frame ends and command entry*). The interface now states the two times that
this rests on (section Commands, and section Throughput, FIFOs and
arbitration). The specification's write gating table now says that BYTES_LO
is written on frame ends, not records.

The SRAM model's write check picks its four macros from its own instance
path and starts at each address after the first zero written there, so it
works on the flat netlists and from sign-off's random and all-ones starts
(gatesim 24 of 24). It reads the word held at the write port's own clock
edge, before the core model stores the new one.

No case found the RTL wrong, so nothing of V1 (*HOPAK-SQT design review*,
section Review of the bench extension plan) came to pass.

Survivors and margins
---------------------

=======================  ==========  ====================  ====================
Figure                   Bar         Release 1.4           Release 1.4.1
=======================  ==========  ====================  ====================
lines                    90%         100%, 511 of 511      100%, 511 of 511
branches                 90%         99.5%, 183 of 184     99.5%, 183 of 184
mutants, all modules     26 of 30    26 of 30              28 of 30
mutants, control logic   14 of 20    17 of 20              18 of 20
planted faults           all         23 of 25              36 of 36
=======================  ==========  ====================  ====================

The draw is the same as in release 1.4, because the RTL did not change. The
margins are now two mutants over the all-modules bar and four over the
control bar. Three survivors are caught:

====  ==================================================  ==========  ==========================================
No.   Mutant                                              Caught by   Case
====  ==================================================  ==========  ==========================================
11    RECORD_DROPS 2's clock gate clocked on the other    registers   statistics read at the event edge
      edge
29    DUP enabled on every record                         errored     the SRAM model's write check
91    ``high_write`` stuck at 1                           forwarding  the SRAM model's write check
====  ==================================================  ==========  ==========================================

Four stay, and no sequence at the ports can tell them from the RTL:

====  ==================================================  ==========================================================
No.   Mutant                                              Why no port sequence shows it
====  ==================================================  ==========================================================
0     byte pipeline: a forwarding slot's valid stuck at   An idle slot holds the last op's stream and count. Every
      1                                                   record, host command and sweep step goes through the byte
                                                          pipeline and leaves its own result there, and that result
                                                          is in the macro before the slot is read again, so the slot
                                                          always equals the macro's word for its stream.
24    search unit: ``frame_end_valid`` never reset        The core's reset reaches the registers through the reset
                                                          synchronizer, which stays low for at least one clock edge
103   classify pipeline: ``result_valid`` never reset     after ``rst_n`` rises (section Resets of the interface). At
                                                          that edge the register loads 0, because every register
                                                          feeding it is held in reset. Only with ``scan_mode`` 1,
                                                          where ``rst_n`` drives the registers directly, could a
                                                          reset shorter than a cycle leave it set, and the interface
                                                          gives no function in scan mode.
108   sweep counter bit 8 inverted                        The sweep still zeroes all 1,024 streams once each and
                                                          sets TRACKING at edge 1,025, in another order. A frame
                                                          that starts before edge 1,025 is ignored whole and a
                                                          command waits for TRACKING, so nothing at the ports sees
                                                          the order.
====  ==================================================  ==========================================================

Check counts
------------

Each run now prints ``checks made``, the number of times it evaluated a
condition that guards a failure. The same counting was applied to a scratch
copy of the bench of release 1.4 (commit e4c1184), run against its own RTL
and SRAM model at sign-off's seed 1. Both versions' logs equal their
uncounted builds' logs apart from the count line.

==========  ===============  ===============
Run         Release 1.4      Release 1.4.1
==========  ===============  ===============
workload    64,996           64,997
latency     73,285           73,281
signature   226,973          225,294
classify    77,936           77,932
forwarding  212,274          266,532
commands    329,884          337,040
core_reset  698,159          719,730
axi_reset   199,642          206,544
errored     40,924           45,831
overflow    115,443          161,203
registers   105,879          147,244
mixed       151,618          151,557
total       2,297,013        2,477,185
==========  ===============  ===============

The bench has 184 guarded failure calls, against 153 in release 1.4. Eight
monitor checks that run every clock or AXI cycle make up 74% to 97% of each
count, so the counts mostly follow each run's length. Four runs count
slightly fewer. All of the drop is in the frame-end check, which is now
evaluated only for frames that make a frame end, since errored frames and
frames of unknown streams no longer do.

Weaknesses left
---------------

These were found by reading the bench and the interface. None was changed in
this release.

* The interface gives no entry edge for a stream command written while a
  command cut by an AXI reset still waits, nor the edge from which a core
  reset cuts a command that has already entered. Three READ_CLEARs in the
  axi_reset run and one READ in the core_reset run keep the loose entry of
  release 1.4.
* The interface does not say at which ``axi_clk`` edge BUSY falls after a
  command ends. The bench's BUSY time-out is derived from the command timing
  instead (20 idle cycles, the wait and one ``axi_clk`` edge).
* For a CLEAR_STATISTICS written in a core reset, the bench checks the clear
  at edge 1,027 and that BUSY stays 1 until tracking starts, but not the
  R-3 rule of the interface (BUSY 0 no earlier than edge 1,030).
* Nothing states where the clear of a CLEAR_STATISTICS falls when a core
  reset cuts it. The bench keeps the W+4 to R-3 window there.
* In the bench, ``read_cut_by_reset`` ignores the result of the model's
  ``command_done``, and ``command_done`` passes for a stream with no open
  command.

Bench diff against release 1.4
------------------------------

The diff runs from release 1.4 (commit e4c1184) to commit bf9e1ac over the
testbench directory and ``design.json``, with three lines of context. Each
hunk is listed by its place in the diff and by its line range in the new
file. The last column says whether the hunk removes or loosens a check that
release 1.4 made. The 86 hunks of ``tb/hopak_bench.sv`` that only pass an
existing condition through ``check()`` share one row.

.. list-table::
   :header-rows: 1
   :widths: 5 14 9 24 20 8 20

   * - Hunk
     - File
     - New lines
     - Change
     - Reason
     - Commit
     - Check removed or loosened
   * - 1
     - ``design.json``
     - 66 to 72
     - The forwarding run gets a second byte preload range, streams 976 to 991 at 0x0_FFFF_FF00.
     - Byte carry from an even high word in the forwarding run.
     - 4d385f9
     - No.
   * - 2
     - ``tb/bench.mk``
     - 21 to 27
     - The comment on the lines that start with a dash now names the SRAM model's write counts.
     - The closing lines of the macro write check follow the simulator's ``$finish`` note.
     - 993ee41
     - No. Comment only, and the verdict command is unchanged.
   * - 3
     - ``tb/hopak_bench.sv``
     - 20 to 26
     - Adds ``IDLE_BUSY_LIMIT`` (20 cycles).
     - BUSY time-out of a command with a known write edge.
     - ed3dde5
     - No.
   * - 4
     - ``tb/hopak_bench.sv``
     - 71 to 77
     - Adds ``CLEAR_STATISTICS_EARLIEST`` (edge 1,027).
     - Exact clear edge of a CLEAR_STATISTICS written in a core reset.
     - abade01
     - No.
   * - 5
     - ``tb/hopak_bench.sv``
     - 171 to 177
     - Adds the ``checks_made`` counter.
     - Check count of each run for the release record.
     - 14fb5a2
     - No.
   * - 6
     - ``tb/hopak_bench.sv``
     - 229 to 240
     - Adds ``check()``, which counts a condition and returns it unchanged.
     - Check count of each run.
     - 14fb5a2
     - No.
   * - 8
     - ``tb/hopak_bench.sv``
     - 382 to 411
     - In ``frame_ended`` an errored frame counts in ERRORED_FRAMES at its last beat, also when its record was dropped, and neither an errored frame nor a frame of an unknown stream makes a frame-end arrival. The errored count leaves ``frame_end_kept``.
     - Errored and unknown frames take no frame-end entry (HOPAK-SQT interface, sections Throughput, FIFOs and arbitration, and Byte counts and errored frames).
     - 8ca71b1, db6de50
     - No, stricter. Release 1.4 let such a frame take a frame-end entry or not, and now it must take none. The ERRORED_FRAMES note moved into ``frame_ended``. The byte sum in ``frame_end_kept`` drops its tests for errored and unknown frames, which can no longer reach it.
   * - 9
     - ``tb/hopak_bench.sv``
     - 450 to 460
     - The model is given the start of tracking (release edge plus 1,025) every cycle. One condition is passed through ``check()``.
     - A command enters no earlier than the start of tracking.
     - ed3dde5, 14fb5a2
     - No.
   * - 19
     - ``tb/hopak_bench.sv``
     - 767 to 776
     - The AXI master tells the model the edge that takes each COMMAND write.
     - Exact entry edge, also for the COMMAND writes that the registers run makes directly.
     - 55f95d4
     - No.
   * - 29
     - ``tb/hopak_bench.sv``
     - 980 to 994
     - ``assert_axi_reset`` passes the edge after which the reset pin falls to ``axi_reset_started`` and on to the model.
     - Fate of a command cut by an AXI reset (HOPAK-SQT interface, section Commands).
     - 54f2795
     - No.
   * - 30
     - ``tb/hopak_bench.sv``
     - 1000 to 1006
     - The AXI reset between clock edges passes the cycle that the bus recorded when the pin fell.
     - Fate of a command cut by an AXI reset.
     - 54f2795
     - No.
   * - 37
     - ``tb/hopak_bench.sv``
     - 1231 to 1238
     - ``issue_command`` tells the model of a command only when its write is meant to be accepted, and marks it as timed.
     - Exact entry edge of every command that the bench writes.
     - ed3dde5
     - No. A write meant to be refused is still held to its SLVERR response.
   * - 39
     - ``tb/hopak_bench.sv``
     - 1260 to 1266
     - A refused command is cancelled in the model only when the model was told of it.
     - Follows hunk 37.
     - ed3dde5
     - No.
   * - 40
     - ``tb/hopak_bench.sv``
     - 1299 to 1312
     - The BUSY time-out takes its limit from ``busy_limit()``. Two conditions are passed through ``check()``.
     - BUSY time-out from the exact entry edge.
     - ed3dde5, 14fb5a2
     - No. The limit moved into ``busy_limit()`` (lines 1343 to 1348). It is unchanged for a command without a known write edge and tighter for one with it, at the entry edge less 2 plus 21 cycles less a poll period, against the entry edge plus the longest idle BUSY time, 8 cycles and a poll period.
   * - 43
     - ``tb/hopak_bench.sv``
     - 1336 to 1352
     - Adds ``busy_limit()``.
     - BUSY time-out from the exact entry edge.
     - ed3dde5
     - No.
   * - 49
     - ``tb/hopak_bench.sv``
     - 1561 to 1585
     - A CLEAR_STATISTICS whose write is taken after the last core reset began clears exactly at W+4 or at edge 1,027, whichever is later. Release 1.4 took the exact edge only for writes taken while tracking. Two conditions are passed through ``check()``.
     - Clear edge of a CLEAR_STATISTICS written in a core reset (HOPAK-SQT interface, section Commands).
     - abade01, 14fb5a2
     - No. For a write taken while tracking, W+4 is later than 1,027, so its clear edge is unchanged. The STATUS check against R-3 still runs for every clear that is not exact. A write taken in a core reset now gets the exact edge 1,027 instead of that window, so the STATUS check no longer covers it. No run of release 1.4 wrote such a command, and the new case in hunk 94 also checks that BUSY is not seen low before tracking starts.
   * - 53
     - ``tb/hopak_bench.sv``
     - 1743 to 1782
     - A new self-check of the model. A command written at edge 104 enters at 106, and one that waits for tracking from edge 125 enters at 125. Five existing conditions are passed through ``check()``.
     - Exact entry rule, checked at the start of every run.
     - ed3dde5, 14fb5a2
     - No.
   * - 55
     - ``tb/hopak_bench.sv``
     - 1814 to 1825
     - ``split_allowed`` takes a write edge and a start of tracking.
     - Self-check of hunk 53.
     - ed3dde5
     - No.
   * - 56
     - ``tb/hopak_bench.sv``
     - 1828 to 1837
     - The probe command in ``split_allowed`` is timed when a write edge is given, and the probe model is told that edge.
     - Self-check of hunk 53.
     - ed3dde5, 55f95d4
     - No.
   * - 70
     - ``tb/hopak_bench.sv``
     - 2643 to 2649
     - The forwarding run ends with ``carried_counts_swept``.
     - Sweep of byte counts that have carried past 2^32.
     - 4d385f9
     - No.
   * - 71
     - ``tb/hopak_bench.sv``
     - 2699 to 2777
     - The byte carry case reads the second preload range and requires an odd high word in the first range and an even one in the second. The range checks move into ``preload_fits()`` and the carry loop into ``carry_preloaded_counts``. One existing condition is passed through ``check()``.
     - Byte carry from an even high word.
     - 4d385f9, 14fb5a2
     - No. The range check moved to ``preload_fits()`` (lines 2749 to 2764), with its least stream count raised from 4 to 8. Its test for a zero high word is replaced by the parity check at line 2735, which demands bit 32 set in the first range, so the first range is held at least as tightly. The second range starts from high word 0 on purpose, and its carries take it to 1. The check for frames before the preload moved as well and now covers both ranges.
   * - 72
     - ``tb/hopak_bench.sv``
     - 2786 to 2829
     - Every other stream of the second range is read with READ and keeps its count, and the rest of both ranges is read with READ_CLEAR as before. Adds ``carried_counts_swept``, which resets the core after the carries.
     - Carried counts must read zero after a core reset.
     - 4d385f9, 14fb5a2
     - No. The byte check is kept, passed through ``check()``, and its message names the command used. The zero check after a READ_CLEAR still runs for every cleared stream, which includes the whole first range. The kept streams are checked for zero after the core reset instead.
   * - 76
     - ``tb/hopak_bench.sv``
     - 2956 to 3008
     - The commands run adds ``status_at_command_write`` on stream 745.
     - A STATUS read whose address is taken at W shows BUSY 0, and one taken at W+2 shows BUSY 1 (HOPAK-SQT interface, section Commands).
     - 471337d, 14fb5a2
     - No.
   * - 87
     - ``tb/hopak_bench.sv``
     - 3440 to 3447
     - The core reset run adds ``clear_statistics_in_core_reset`` on streams 640 to 643 and ``command_across_tracking_start`` on stream 650.
     - Clear at edge 1,027, and a command written in a core reset that enters at the start of tracking.
     - abade01, 1673d49
     - No.
   * - 94
     - ``tb/hopak_bench.sv``
     - 3775 to 3881
     - Adds both tasks. Errored frames on every port, one of an unknown stream, count at edges 1,027 and 1,028 around the clear. A READ_CLEAR meets frames that start at edges 1,023 to 1,027.
     - HOPAK-SQT interface, sections Commands and Resets.
     - abade01, ed3dde5, 14fb5a2
     - No.
   * - 95
     - ``tb/hopak_bench.sv``
     - 3913 to 3925
     - The CLEAR of stream 4 that the AXI reset run writes directly is timed. One condition is passed through ``check()``.
     - Fate of a command cut by an AXI reset.
     - f39e830, 14fb5a2
     - No.
   * - 97
     - ``tb/hopak_bench.sv``
     - 3979 to 3986
     - The AXI reset run adds ``clear_statistics_behind_cut_read`` on stream 45.
     - A CLEAR_STATISTICS behind a READ cut by an AXI reset clears at N+9.
     - abade01
     - No.
   * - 99
     - ``tb/hopak_bench.sv``
     - 4039 to 4129
     - Adds that task. Errored frames of every port and two unknown streams count at N+9 and N+10.
     - HOPAK-SQT interface, section Commands.
     - abade01, 14fb5a2
     - No.
   * - 100
     - ``tb/hopak_bench.sv``
     - 4134 to 4140
     - The READ of stream 6 written by ``one_at_a_time`` is timed.
     - The held READ of the AXI reset run enters at its exact edge.
     - f39e830
     - No.
   * - 101
     - ``tb/hopak_bench.sv``
     - 4158 to 4164
     - ``one_at_a_time`` tells the model the edge that takes its write.
     - As hunk 100.
     - f39e830
     - No.
   * - 108
     - ``tb/hopak_bench.sv``
     - 4416 to 4423
     - The errored run adds ``errored_frames_with_drops`` from stream 710.
     - ERRORED_FRAMES counts every errored frame with a signature, of unknown streams too and with its record dropped (HOPAK-SQT interface, section Byte counts and errored frames).
     - db6de50
     - No.
   * - 109
     - ``tb/hopak_bench.sv``
     - 4445 to 4525
     - Adds that task. One existing condition is passed through ``check()``.
     - As hunk 108.
     - db6de50, 14fb5a2
     - No.
   * - 111
     - ``tb/hopak_bench.sv``
     - 4563 to 4630
     - The overflow run adds ``frame_ends_without_entries``. One existing condition is passed through ``check()``.
     - Errored and unknown frames take no frame-end entry, seen in the byte arbiter's turns and in filled frame-end FIFOs.
     - 8ca71b1, 14fb5a2
     - No.
   * - 112
     - ``tb/hopak_bench.sv``
     - 4747 to 4759
     - The READ of stream 900 written without byte strobes is timed. One condition is passed through ``check()``.
     - Exact entry edge of the registers run's direct COMMAND writes.
     - 55f95d4, 14fb5a2
     - No.
   * - 113
     - ``tb/hopak_bench.sv``
     - 4761 to 4773
     - The READ of stream 901 is timed. One condition is passed through ``check()``.
     - As hunk 112.
     - 55f95d4, 14fb5a2
     - No.
   * - 115
     - ``tb/hopak_bench.sv``
     - 4823 to 4829
     - The READ of stream 910, written beside a read of ID, is timed.
     - As hunk 112.
     - 55f95d4
     - No.
   * - 116
     - ``tb/hopak_bench.sv``
     - 4837 to 4843
     - The registers run adds ``statistics_at_event_edges`` on streams 930 to 933.
     - Every statistics register read at the edge where its event counts and at the ``axi_clk`` edge after one (HOPAK-SQT interface, section Commands).
     - 7af1a6c
     - No.
   * - 118
     - ``tb/hopak_bench.sv``
     - 4890 to 4902
     - A comment no longer calls the frame-end entries of errored frames open. One condition is passed through ``check()``.
     - Follows hunk 8.
     - ffb26ba, 14fb5a2
     - No. Comment only besides the wrapper.
   * - 121
     - ``tb/hopak_bench.sv``
     - 4957 to 5073
     - Adds the tasks and functions of the statistics reads at event edges.
     - As hunk 116.
     - 7af1a6c, c4d3b1d, 14fb5a2
     - No.
   * - 125
     - ``tb/hopak_bench.sv``
     - 5202 to 5208
     - The watchdog prints the check count before its fatal line.
     - Check count of each run.
     - 14fb5a2
     - No. The watchdog still ends the run with BENCH FAIL.
   * - 127
     - ``tb/hopak_bench.sv``
     - 5227 to 5235
     - The test name counts as one check, since the default arm of its case fails.
     - Check count of each run.
     - 14fb5a2
     - No.
   * - 128
     - ``tb/hopak_bench.sv``
     - 5248 to 5254
     - The check count is printed ahead of the verdict line.
     - Check count of each run.
     - 14fb5a2
     - No. BENCH PASS stays the last line.
   * - 86 hunks
     - ``tb/hopak_bench.sv``
     - 346 to 352, 463 to 474, 478 to 484, 575 to 583, 591 to 597, 611 to 621, 629 to 636, 641 to 647, 661 to 672, 685 to 691, 787 to 793, 806 to 812, 839 to 845, 863 to 869, 881 to 889, 893 to 899, 901 to 909, 914 to 922, 929 to 940, 1013 to 1019, 1045 to 1061, 1116 to 1127, 1151 to 1157, 1189 to 1195, 1217 to 1223, 1247 to 1253, 1317 to 1323, 1325 to 1331, 1403 to 1409, 1427 to 1433, 1445 to 1451, 1471 to 1477, 1488 to 1494, 1609 to 1619, 1649 to 1655, 1732 to 1739, 1802 to 1809, 1905 to 1917, 1925 to 1931, 1961 to 1967, 1993 to 2009, 2011 to 2017, 2020 to 2031, 2034 to 2046, 2063 to 2069, 2346 to 2352, 2355 to 2362, 2390 to 2396, 2406 to 2412, 2427 to 2433, 2871 to 2877, 2879 to 2889, 2931 to 2937, 3043 to 3049, 3082 to 3088, 3091 to 3097, 3107 to 3121, 3185 to 3191, 3195 to 3201, 3299 to 3305, 3309 to 3315, 3346 to 3352, 3363 to 3369, 3477 to 3488, 3538 to 3544, 3589 to 3595, 3599 to 3612, 3664 to 3670, 3753 to 3770, 3947 to 3960, 4028 to 4034, 4172 to 4191, 4211 to 4219, 4284 to 4290, 4344 to 4350, 4357 to 4369, 4372 to 4383, 4555 to 4561, 4789 to 4795, 4858 to 4864, 4910 to 4916, 4920 to 4931, 5117 to 5123, 5166 to 5172, 5188 to 5199, 5215 to 5221
     - Each hunk passes one to five existing conditions, 131 in all, through ``check()`` and changes nothing else.
     - Check count of each run.
     - 14fb5a2
     - No. Every wrapped condition reads as before. Each is a comparison, a logical expression or a one-bit variable, so the one-bit argument of ``check()`` truncates nothing, and an unknown result still takes the same branch.
   * - 129
     - ``tb/hopak_bench_bus.sv``
     - 72 to 78
     - Adds ``axi_rst_fall_cycle``.
     - Fate of a command cut by an AXI reset between clock edges.
     - 54f2795
     - No.
   * - 130
     - ``tb/hopak_bench_bus.sv``
     - 142 to 148
     - Records the cycle in which the AXI reset pin falls between clock edges.
     - As hunk 129.
     - 54f2795
     - No.
   * - 131
     - ``tb/hopak_reference_model.sv``
     - 24 to 35
     - Adds ``ENTRY_AFTER_WRITE`` (2) and why the first record held behind a command is sampled at W+2.
     - Exact entry edge.
     - ed3dde5
     - No.
   * - 132
     - ``tb/hopak_reference_model.sv``
     - 244 to 250
     - The arbiter step takes ``may_enter``.
     - Exact entry edge.
     - ed3dde5
     - No.
   * - 133
     - ``tb/hopak_reference_model.sv``
     - 266 to 272
     - A command may enter only in a cycle that ``may_enter`` allows.
     - Exact entry edge.
     - ed3dde5
     - No, stricter. Arbiter states in which the command enters earlier are no longer kept.
   * - 134
     - ``tb/hopak_reference_model.sv``
     - 388 to 396
     - A pending command holds whether it is timed, its write edge and whether it must run.
     - Exact entry edge and the fate of a cut command.
     - ed3dde5, 54f2795
     - No.
   * - 135
     - ``tb/hopak_reference_model.sv``
     - 402 to 408
     - The model holds the start of tracking.
     - A command enters no earlier than the start of tracking.
     - ed3dde5
     - No.
   * - 136
     - ``tb/hopak_reference_model.sv``
     - 444 to 450
     - A core reset clears the entry edge of every pending command.
     - A command cut by a core reset enters again after the sweep.
     - ed3dde5
     - No. A time-out measured from an entry that the reset undid could only fire on a command that rightly waits through the sweep.
   * - 137
     - ``tb/hopak_reference_model.sv``
     - 461 to 482
     - An AXI reset cancels a timed command whose write was never taken or whose reset falls before the last ``axi_clk`` edge ahead of T. Otherwise the command must run whole.
     - HOPAK-SQT interface, section Commands.
     - 54f2795, f39e830
     - No, stricter. Release 1.4 let every cut command run or not. Commands that are not timed, or that a core reset hit, keep that rule.
   * - 138
     - ``tb/hopak_reference_model.sv``
     - 484 to 501
     - Adds ``fate_known()`` and ``last_axi_edge_before_take()``, where T is W+3 or the edge after the start of tracking.
     - As hunk 137.
     - 54f2795, f39e830
     - No.
   * - 139
     - ``tb/hopak_reference_model.sv``
     - 510 to 543
     - A timed command enters exactly in the first cycle free of earlier entries from W+2 on, and not before tracking. A cut command that has ended (N+7) before the core could take the next one leaves the open list.
     - Exact entry edge and the fate of a cut command.
     - ed3dde5, f39e830, 54f2795
     - No, stricter. Entry is forced from W+2, where release 1.4 forced it only from W plus the shortest idle BUSY time of its kind, once that was measured. A timed command with no known write edge cannot enter and then fails at its end.
   * - 140
     - ``tb/hopak_reference_model.sv``
     - 698 to 704
     - ``command_start`` takes a timed flag.
     - Exact entry edge.
     - ed3dde5
     - No.
   * - 141
     - ``tb/hopak_reference_model.sv``
     - 706 to 712
     - The flag is stored with the command.
     - Exact entry edge.
     - ed3dde5
     - No.
   * - 142
     - ``tb/hopak_reference_model.sv``
     - 721 to 737
     - Adds ``command_taken()``, which gives the write edge to the newest open timed command.
     - Exact entry edge.
     - 55f95d4, ed3dde5
     - No.
   * - 143
     - ``tb/hopak_reference_model.sv``
     - 768 to 784
     - ``command_done`` fails when a cut command that must run fits no cycle in which it could enter, also when the stream has no command of its own.
     - Fate of a cut command.
     - 54f2795
     - No, stricter.
   * - 144
     - ``tb/hopak_reference_model.sv``
     - 819 to 854
     - A cut command that must run keeps only the histories in which it ran at an edge that the arbiters allowed, and reports when none is left.
     - Fate of a cut command.
     - 54f2795
     - No, stricter. The histories in which it never ran are dropped.
   * - 145
     - ``tb/sram_macro_model.sv``
     - 1 to 4
     - The first line names the write check.
     - Write check of the macro.
     - 2c72f1c
     - No.
   * - 146
     - ``tb/sram_macro_model.sv``
     - 56 to 65
     - Adds the variables of the second preload range.
     - Second byte preload range.
     - f3c1fe7
     - No.
   * - 147
     - ``tb/sram_macro_model.sv``
     - 76 to 99
     - Reads the second range and stops the simulation on a partial set, a missing first range, an address outside 0 to 1023 or an overlap with the first range.
     - Second byte preload range.
     - f3c1fe7
     - No.
   * - 148
     - ``tb/sram_macro_model.sv``
     - 105 to 162
     - Loads the second range. Adds the port B write check on the duplicate, reordered, late and high byte-count macros, which must change the word or write zero, and a closing count per macro.
     - The planted put-back faults of the duplicate word and the high byte word now fail the bench.
     - f3c1fe7, 2c72f1c
     - No.

The diff holds 148 hunks: 126 in ``tb/hopak_bench.sv``, 14 in
``tb/hopak_reference_model.sv``, 4 in ``tb/sram_macro_model.sv``, 2 in
``tb/hopak_bench_bus.sv``, 1 in ``tb/bench.mk`` and 1 in ``design.json``.
Of the hunks in ``tb/hopak_bench.sv``, 86 only pass existing conditions
through ``check()`` and share one row. The other 62 hunks have a row each, so
the table has 63 rows. No hunk removes or loosens a check that release 1.4
made. Hunk 49 narrows where the STATUS check of a clear window applies, but
only for a CLEAR_STATISTICS written in a core reset, which release 1.4 never
wrote, and that case is now held to an exact clear edge.
