Testbench, coverage and mutants
===============================

The twelve runs of the testbench were taken through the sign-off command's
function checks by ``bash .ci/run`` on a clean clone of commit a75d4de, as CI
does. The runs took about 4 s together in Verilator, and about 11 s in the
four-state simulator. All 120 runs from random starts (seeds 1 to 10, every
run) passed as well.

The directed checks of the second review (R11 to R14 in *HOPAK-SQT design
review*) later went into the ``commands``, ``core_reset`` and ``axi_reset``
runs, and the reference model now splits a stream's state and bytes at one
entry edge of each command. With them the runs take about 6.5 s in
Verilator and 14 s in the four-state simulator, and all 120 runs from random
starts (seeds 1 to 10, every run) pass on the RTL of commit e95aaca. The whole sign-off of commit
30a1ed1 (*Second review*) gave 100% of 508 lines, 99.5% of 182 branches, and
26 of 30 and 18 of 20 mutants, with the six survivors below under new
numbers (12, 23, 26 and 106 for 11, 22, 25 and 105).

::

    PASS  bench        16 of 16 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 163 s
    figures: bench_records_per_cycle=1 bench_verdict_latency_cycles=8

Release 1.1 patches the bench with the RTL (``eco/bench.patch``). The new
cases stay inside the twelve runs: the seven-phase case of R21 with a READ,
a CLEAR and a READ_CLEAR at each phase, the 34-cycle worst case of R23
replayed over 25 write times, and the R13 check again at line rate
(``commands``); exact line-rate traffic with the same commands and 3,000
cycles of commands written back to back with every drop counter at 0
(``mixed``, whose random traffic now stays at or below line rate); the tail of
a frame cut by a core reset (``core_reset``). Every run reports its longest
command wait, and runs whose traffic stays at or below line rate print it as
a figure and fail above 41 cycles. The reference model follows the new entry
rule and the byte split around it. On the patched RTL all twelve runs pass,
also on seeds 1 to 3; on the 1.0 RTL ``commands``, ``mixed`` and ``workload``
fail (``make eco-bench-1.0``, in CI). The ECO sign-off runs (*Command entry
ECO*) gave 100% of 508 lines, 99.5% of 182 branches, and 26 of 30 and 18 of
20 mutants, with the same six survivors as 1.0.

Release 1.2 folds that bench into ``tb/`` and adds three things. Every run
checks ID once after the AXI reset, with its REVISION field (2) read and
compared on its own. The ``latency`` run gains the R26 case after its latency
figure: a READ of stream 310 and one record of that stream on one port, with
the record's last beat at each of 23 offsets from 3 cycles before to 19 after
the edge that takes the write. The READ's IN_ORDER count tells which records
went before the command, so the entry cycle is found at the ports, and only
the record in it may take 9 cycles (the others 8, none over 11)::

    R26: record in a command's entry cycle: verdict after 9 cycles (at most 11), 8 one cycle before and 8 one cycle after
    R26: entry cycle 2 cycles after the edge that took the READ's write, offsets -3 to 19, 1 of 23 records with their verdict after 9 cycles

The line-rate command figure is now taken over the line-rate stretches of
every run. A command's wait counts when no frame above line rate had a beat
between the last cycle before its write at which every FIFO was empty and its
entry, so the 34-cycle worst case of the ``commands`` run, whose other traffic
goes above line rate, is counted at last. The figure reads 38 (34 cycles and
one STATUS poll period), where 1.1's read 8 from ``mixed``. Each run prints
how many waits it counted and left out (133 and 118 in ``commands``), and the
``workload`` and ``commands`` runs must leave some out. A run is still
checked as a whole: a line-rate run may hold no frame above line rate. On the
1.0 entry rule (``tests/cases/entry_rule_1_0.patch``, a planted fault that
sign-off requires the bench to catch) ``latency``, ``commands``, ``mixed`` and
``workload`` fail, for example::

    R26: record 3 cycles after the READ's write, in the entry cycle, verdict after 8 cycles, expected 9
    READ of stream 751 waited 366 cycles under traffic at or below line rate ..., bound 41

All twelve runs passed on seeds 1 to 6 too. Coverage and mutants of release
1.2 are in the table, from the release run (*Release 1.2*); the survivors are
the same six mutants as before, under the numbers that the new RTL text gives
them (0, 11, 23, 26, 99 and 104).

=======================  ==============  ========================================
Figure                   Bar             Result
=======================  ==============  ========================================
lines                    90%             100%, 509 of 509
branches                 90%             99.5%, 183 of 184
mutants, all modules     26 of 30        26 of 30
mutants, control logic   14 of 20        18 of 20
=======================  ==============  ========================================

The one branch not reached is the ``scan_mode`` arm of the reset
synchronizer's output select. The functional runs hold ``scan_mode`` at 0,
and the scan shift flush (``make scan-shift``), which does drive it, runs on
the layout's netlist rather than on the RTL. No exclusion was added.

How the score was reached
-------------------------

The first draw caught 24 of 30. The survivors that a specified behaviour could
expose got tests: two complete signatures whose last bytes fall in one beat
(the lowest must win with its own fields), a ``tkeep`` hole in each of the
ten signature bytes at every start position, and exact prediction of both FIFO
sets and both arbiters, so ``RECORD_DROPS``, ``FRAME_END_DROPS`` and the byte
counts are checked to the frame under overflow. That took the score to 26 of
30 and 18 of 20. The margin over the bar is nil in the first draw. Other
seeds of the same draw scored 29 of 30 (seeds 2 and 4).

Survivors
---------

Each was compared with the unmodified design at every port over all twelve
runs, and none changed an output. The numbers are those of the release 1.2
draw; the 1.0 draw gave the same six mutants as 0, 11, 22, 25, 100 and 105.

====  ==========================================================  ==========================================================
No.   Mutant                                                      Why no test reaches it
====  ==========================================================  ==========================================================
0     byte pipeline: a forwarding source's valid stuck at 1       an idle slot holds the last operation's stream and count,
                                                                  which the memory already holds
11    a statistics counter's clock gate clocked on the other      the counter moves half a cycle early; the specification
      edge                                                        gives no cycle in which a read must see an increment
23    search unit: ``frame_end_valid`` never reset                a reset at every stage of a frame in flight changed
                                                                  nothing outside
26    byte pipeline: write enable stuck on for reads              rewrites the value the memory already holds
99    classify pipeline: ``result_valid`` never reset             as for 23
104   sweep counter bit 8 inverted                                every stream is still cleared and tracking starts on
                                                                  time; nothing outside sees the sweep's order
====  ==========================================================  ==========================================================
