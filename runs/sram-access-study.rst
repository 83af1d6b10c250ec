SRAM accesses and write gating
==============================

Every op of the classify pipeline reads and writes all nine state and counter
words of its stream, and every frame end reads and writes both byte-count
words, while in-order traffic changes only a few of them. A metal-only change
is planned that drops the writes that store the word already there. This
record counts the accesses of each of the eleven macros in two bench runs of
release 1.3 (06f689c), prices them with the macro's typical Liberty and works
out what the change would save. The energies come from the typical Liberty
alone, so every power figure here is an estimate. The last section counts
the RTL of release 1.4, which has the recipe's enables.

Runs and counting
-----------------

Sign-off's power figure takes its activity from the bench's workload run,
because the sign-off configuration has no ``[power]`` table, and over the
whole run, because none gives a window. Its activity run of the routed
netlist passed ``+verilator+seed+1`` and ended at 78,485.93 ns, which is
8,083 cycles of 9.71 ns. We counted the workload with the same seed and the
mixed run as ``make bench`` runs it, without one. The workload's counts do
change with the seed.

``scripts/sram_access_count.sv`` is a top around the bench top. It samples the
pins of every SRAM wrapper at the falling edge, where they hold what the next
rising edge takes and the macro model still holds the word that a write at
that edge replaces. A write is same-value when its data equals that word. Each
read is followed to the stage that uses its value (the classify stage for SEQ,
FLAGS and the window, the counter stage for the counters, the transport stage
of the byte pipeline), and a read that no stage uses is given the first of
these reasons that applies:

==========  ==================================================================
Reason      The read's value is not used because
==========  ==================================================================
forwarded   the select took a newer copy from the write path, or the zero of
            a clear still in it
sweep       the op belongs to the initialization sweep
clear       the op is a CLEAR, whose result the command engine drops
unchanged   the record leaves this counter word (or BYTES_HI) as it was, so
            the value only goes back to the macro
first       the record is its stream's first (seen bit clear), so its SEQ and
            window words are replaced without being read
==========  ==================================================================

The harness fails when a read at the pins finds no op at its stage inside the
window, when the window holds no cycle, or when the SEQ reads differ from the
known verdicts plus stream commands plus sweep ops. It failed as it should on
an empty window (``+count_from_ns=1e9``) and on a window cut at 40,000 ns,
where three ops of every macro were still in the pipeline.
``scripts/sram_access_power.py`` turns the counts into the tables below. It
fails on a log without ``SRAM COUNT PASS`` and on a Liberty without a port B
clock (it was tried with the single-port macro's).

The commands, from the project root, with ``RELEASE`` a clean clone of
release 1.3 and its build::

    make sram-access-study BENCH_JOBS=3 SRAM_SIGNOFF=RELEASE/build/signoff

which runs::

    make sram-access SRAM_ACCESS_RUN=workload SRAM_ACCESS_ARGS=+verilator+seed+1
    make sram-access SRAM_ACCESS_RUN=mixed
    python3 scripts/sram_access_power.py --liberty RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
      --workload build/sram_access/workload.log --mixed build/sram_access/mixed.log \
      --signoff RELEASE/build/signoff/hopak_sqt-base RELEASE/build/signoff/hopak_sqt-rev

Cross-checks
------------

The SEQ macro is read once for every op that reaches the pipeline with a known
stream. In the workload that is 2,009 verdicts of known streams, 46 stream
commands and 1,024 sweep ops, 3,079 in all, which is the count at the pins.
The mixed run gives 3,454 + 223 + 1,024 = 4,701, also the count at the pins.

Sign-off's activity file of the base outline agrees with the workload counts
exactly. It gives ``A_MEN`` a duty of 0.380923 on every macro, which is 3,079.0
of 8,083 cycles, and ``B_MEN`` of the byte macros 0.376222, which is 3,041.0
writes. Its edge rates come to 96 edges of each read enable and 24 of the byte
write enables in the run, and the toggle rates of the address and write data
pins of each macro sum to our counts (SEQ, for example, 12,147 address and
31,947 data toggles). A second workload run gave the same counts line for
line.

Counts
------

The workload, 8,083 cycles. Every macro is read 3,079 times, 0.381 a cycle or
39.23 M reads/s at 103 MHz. The classify macros are written as often and the
byte macros 3,041 times (38.75 M/s). "Droppable" counts the same-value writes
of records and READ ops, which the change can drop. Sweep, CLEAR and
READ_CLEAR writes stay, because the fixes G1 and G2 of the gating review
(*HOPAK-SQT design review*) OR every gated enable with the clear term. Every
one of the 1,024 sweep writes is same-value here only because the simulator's
memories start at zero.

========  ======  ==========  =========  =========  ======  =====  =========  =====
Macro     Writes  Same-value  Droppable  Forwarded  Sweep   Clear  Unchanged  First
========  ======  ==========  =========  =========  ======  =====  =========  =====
SEQ       3,079   1,116       84         262        1,024   4      0          33
FLAGS     3,079   1,204       172        262        1,024   4      0          0
WIN0      3,079   2,005       973        262        1,024   4      0          33
WIN1      3,079   2,209       1,177      262        1,024   4      0          33
INORDER   3,079   1,116       84         262        1,024   4      0          0
LOSS      3,079   3,079       2,047      262        1,024   4      1,747      0
DUP       3,079   3,079       2,047      262        1,024   4      1,747      0
REORDER   3,079   3,033       2,001      262        1,024   4      1,747      0
LATE      3,079   3,079       2,047      262        1,024   4      1,747      0
BYTES_LO  3,041   1,032       0          262        1,024   4      0          0
BYTES_HI  3,041   3,041       2,009      262        1,024   4      1,747      0
all       33,793  23,993      12,641     2,882      11,264  44     8,735      99
========  ======  ==========  =========  =========  ======  =====  =========  =====

The mixed run, 20,815 cycles. The classify macros are read and written 4,701
times (0.226 a cycle, 23.26 M/s), and the byte macros read 4,655 and written
4,529 times.

========  ======  ==========  =========  =========  ======  =====  =========  =====
Macro     Writes  Same-value  Droppable  Forwarded  Sweep   Clear  Unchanged  First
========  ======  ==========  =========  =========  ======  =====  =========  =====
SEQ       4,701   1,453       418        609        1,024   45     0          125
FLAGS     4,701   1,854       819        609        1,024   45     0          0
WIN0      4,701   1,409       374        609        1,024   45     0          125
WIN1      4,701   3,652       2,555      609        1,024   45     0          125
INORDER   4,701   1,453       418        609        1,024   45     234        0
LOSS      4,701   4,615       3,499      609        1,024   45     2,805      0
DUP       4,701   4,401       3,332      609        1,024   45     2,664      0
REORDER   4,701   4,636       3,536      609        1,024   45     2,814      0
LATE      4,701   4,701       3,580      609        1,024   45     2,856      0
BYTES_LO  4,529   1,034       0          615        1,024   45     0          0
BYTES_HI  4,529   4,529       3,408      615        1,024   45     2,813      0
all       51,367  33,737      21,939     6,711      11,264  495    14,186     375
========  ======  ==========  =========  =========  ======  =====  =========  =====

The workload's 32 streams get about 63 records each, so most of them end
before the fill count reaches 64 and before both window words hold only ones.
That is why
FLAGS is rewritten unchanged on only 88 of 1,930 in-order records, and the
window words on about half. On a clean stream past its first 64 records,
FLAGS and both window words no longer change (we reasoned this from the
classify rules and did not simulate it).

Energy per access
-----------------

From ``RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib`` in the PDK, the
rise power of the clock pins, whose fall power is zero:

=====  =========  ==============================  ===========
Edge   Pin        When                            Energy (pJ)
=====  =========  ==============================  ===========
read   ``A_CLK``  ``A_MEN & !A_WEN & A_REN``      48.2666
write  ``B_CLK``  ``B_MEN & B_WEN & !B_REN``      58.9183
idle   both       ``!MEN & !WEN & !REN``          0
=====  =========  ==============================  ===========

A dropped write therefore saves 58.92 pJ and a dropped read 48.27 pJ. Every
internal power table of this macro is a scalar, so the clock slew at the macro
pins (about 0.1 ns at typical) and the load do not change these energies, and
we did not look the slew up. The other pins cost little: 0.0088 pJ an address
toggle with MEN high and 0.0103 pJ with it low, 0.083 pJ a data toggle and
0.046 pJ an enable edge. In the workload they add up to 0.096 mW over all
eleven macros, and leakage is 0.64 uW a macro.

Sign-off's macro figure
-----------------------

The per-access energies do not reproduce sign-off's figure. Charged per
access, the macros' internal power in the workload is 46.29 mW, against
17.91 mW in sign-off's table of the base outline (17.92 mW with the switching
of their read data nets and leakage).

The power step reads each pin's toggle rate and duty from the activity run,
so it cannot know which pins are high together. Its figure for every macro
equals, to within 0.001%, the Liberty's energies weighted by the product of
the duties of the pins in each ``when`` condition, as if the pins were
independent. The wrappers tie ``A_MEN`` and ``A_REN`` to one net and
``B_MEN`` and ``B_WEN`` to another, so a read edge, which happens on a
fraction p of the cycles, is charged on p squared of them. The states with
MEN low and REN or WEN high, which never occur, are charged on p(1 - p).
For LATE, whose data pins never toggle, each term below is the energy times
the product times f, with p = 3,079 / 8,083 = 0.38092 and f = 102.99 MHz.
Sign-off's activity and power table give for it::

    set "::so::activity(u_classify.u_ram_late.u_macro.A_MEN)" {1.22315e+06 0.380923}
    set "::so::activity(u_classify.u_ram_late.u_macro.B_MEN)" {1.22315e+06 0.380923}
    u_classify.u_ram_late.u_macro  RM_IHPSG13_2P_1024x32_c2_bm_bist  0.0016265251906588674  0.0  6.37801520042558e-7  0.0016271630302071571

and the terms are:

========================================  ========================  ==========
Term                                      Product of duties         Power (mW)
========================================  ========================  ==========
read, 48.2666 pJ                          p^2 = 0.14510             0.7213
``!A_MEN & !A_WEN & A_REN``, 0.3622 pJ    p(1 - p) = 0.23582        0.0088
write, 58.9183 pJ                         p^2                       0.8805
``!B_MEN & B_WEN & !B_REN``, 0.5298 pJ    p(1 - p)                  0.0129
address pins and enables                                            0.0031
sum, as in sign-off's table                                         1.6265
charged per access                        p                         4.2077
========================================  ========================  ==========

========  ==========  =================  ==========  =====
Macro     Sign-off    Product of duties  Per access  Ratio
========  ==========  =================  ==========  =====
SEQ       1.6605      1.6605             4.2417      2.55
FLAGS     1.6318      1.6318             4.2130      2.58
WIN0      1.6311      1.6311             4.2123      2.58
WIN1      1.6345      1.6345             4.2157      2.58
INORDER   1.6319      1.6319             4.2131      2.58
LOSS      1.6265      1.6265             4.2077      2.59
DUP       1.6265      1.6265             4.2077      2.59
REORDER   1.6281      1.6281             4.2093      2.59
LATE      1.6265      1.6265             4.2077      2.59
BYTES_LO  1.6106      1.6106             4.1849      2.60
BYTES_HI  1.6048      1.6048             4.1791      2.60
all       17.913      17.913             46.292      2.58
========  ==========  =================  ==========  =====

Internal power in mW, workload. So sign-off's figure charges the macros about
39% of their Liberty energy in this run, and only 23% in the mixed run
(p = 0.226), where the per-access figure is 27.40 mW and the product of
duties 6.41 mW. Charged per access, the block is about 72.6 mW (base) and
73.0 mW (rev) rather than 44.2 and 44.7 mW. For the chip's power budget the
per-access figure is the better estimate. Note also that sign-off's figure
understates the saving of any change that lowers a duty, because it falls
with the square of the duty.

Savings
-------

Dropped writes and, as a base-layer option, dropped counter reads, in the
workload (mW). The last option reads a counter only after the class and the
forwarding select are known, so it also skips forwarded reads and the reads of
sweep and CLEAR ops.

========  =======  =========  ============  ===============  ================
Macro     Dropped  Per        Sign-off's    Unchanged        Counter reads
          writes   access     figure        counter reads    after the class
========  =======  =========  ============  ===============  ================
SEQ       84       0.063      0.048         \-               \-
FLAGS     172      0.129      0.096         \-               \-
WIN0      973      0.730      0.471         \-               \-
WIN1      1,177    0.884      0.547         \-               \-
INORDER   84       0.063      0.048         0                0.793
LOSS      2,047    1.537      0.788         1.074            1.868
DUP       2,047    1.537      0.788         1.074            1.868
REORDER   2,001    1.502      0.779         1.074            1.868
LATE      2,047    1.537      0.788         1.074            1.868
BYTES_LO  0        0          0             \-               \-
BYTES_HI  2,009    1.508      0.767         \-               \-
all       12,641   9.489      5.120         4.297            8.264
========  =======  =========  ============  ===============  ================

In the mixed run the same columns total 21,939 writes, 6.40 mW, 1.96 mW,
2.72 mW and 4.72 mW. Most of the write saving is in the four counters that
a record leaves alone and in BYTES_HI, as the gating review expected. The
sweep and CLEAR reads (1,028 per macro in the workload) could also be gated
in metal, since the op kind is known at the read, but the sweep runs only after
a core reset. It takes 1,024 of this short run's 8,083 cycles, so the workload
overstates anything that touches the sweep.

Both outlines after the change
------------------------------

Workload, mW, with the droppable writes dropped. "Sign-off's figure" applies
the product of duties to the new write duty of each macro and keeps the rest
of each outline's own table. "Per access" replaces the macros' lines of that
table with the per-access figure.

=======  ==================  ======  ======  ======  ======
Outline  Charged             Macros  After   Block   After
=======  ==================  ======  ======  ======  ======
base     sign-off's figure   17.924  12.804  44.232  39.113
base     per access          46.304  36.814  72.612  63.122
rev      sign-off's figure   17.926  12.806  44.655  39.535
rev      per access          46.305  36.816  73.035  63.545
=======  ==================  ======  ======  ======  ======

By sign-off's figure both outlines would then be under their power goals of
43.96 and 43.86 mW. These figures are computed and not a sign-off run, and
they leave out the gates and nets that the change adds.

The recipe's enables
--------------------

The metal recipe (*HOPAK-SQT specification*, section Write gating of the SRAM
words) does not drop every unchanged write. It writes LOSS on every in-order
record, FLAGS and SEQ on every first and in-order record, and the window
words on every record that can move the window, since exact terms for those
would need base layers. ``scripts/sram_access_power.py`` counts the writes
that its enables keep from each op's class in the counts above, and fails if
they come to fewer than the writes that change a word. The same workload run
on the RTL of the recipe, with the counting harness, gave exactly these
writes per macro (25,244 in all).

========  ======  ========  ======  ==================  ====================
Macro     Writes  Changing  Recipe  Saving, per access  Saving, sign-off's
                                    (mW)                method (mW)
========  ======  ========  ======  ==================  ====================
SEQ       3,079   2,995     2,995   0.063               0.048
FLAGS     3,079   2,907     2,995   0.063               0.048
WIN0      3,079   2,106     3,041   0.029               0.022
WIN1      3,079   1,902     3,041   0.029               0.022
INORDER   3,079   2,995     2,995   0.063               0.048
LOSS      3,079   1,032     2,962   0.088               0.066
DUP       3,079   1,032     1,032   1.537               0.788
REORDER   3,079   1,078     1,078   1.502               0.779
LATE      3,079   1,032     1,032   1.537               0.788
BYTES_LO  3,041   3,041     3,041   0               0
BYTES_HI  3,041   1,032     1,032   1.508               0.767
all       33,793  21,152    25,244  6.418               3.374
========  ======  ========  ======  ==================  ====================

The recipe thus saves 6.42 mW per access in the workload, two thirds of the
9.49 mW that exact enables would, and 3.37 mW by sign-off's method. Most of
the difference is LOSS (1.45 mW per access) and the window words (1.56 mW),
whose exact terms are base-layer changes. In the mixed run it saves 4.79 and
1.49 mW.

=======  ==================  ======  ======  ======  ======
Outline  Charged             Macros  After   Block   After
=======  ==================  ======  ======  ======  ======
base     sign-off's figure   17.924  14.550  44.232  40.858
base     per access          46.304  39.886  72.612  66.194
rev      sign-off's figure   17.926  14.552  44.655  41.281
rev      per access          46.305  39.888  73.035  66.617
=======  ==================  ======  ======  ======  ======

By sign-off's figure both outlines would still fall under their power goals
of 43.96 and 43.86 mW, by 3.1 and 2.6 mW, before the cost of the added gates
and wires.

The least saving
----------------

Writes dropped per record, by the record's class, from the mixed run (the BYTES
words counted over all its frame ends):

==================  =======  ===========  ===========  ==============  ==============
Class               Records  Dropped (of  Saved per    At 25.60 M      At 59.5 M
                             11 writes)   record (pJ)  records/s (mW)  records/s (mW)
==================  =======  ===========  ===========  ==============  ==============
duplicate           248      9.00         530.3        13.57           31.55
reordered           44       8.00         471.3        12.07           28.05
first               138      6.00         353.5        9.05            21.03
in order            2,943    5.79         341.0        8.73            20.29
in order with loss  81       5.00         294.6        7.54            17.53
==================  =======  ===========  ===========  ==============  ==============

The first rate is the workload's and the second the specification's worst case
of minimum-size frames. A duplicate changes only DUP and BYTES_LO. A first
frame changes SEQ, FLAGS, WIN0, INORDER and BYTES_LO. A record with a loss
changes SEQ, both window words, INORDER, LOSS and BYTES_LO, and leaves FLAGS
alone once the fill count has reached 64. So the workload of all losses saves
least: five writes a record, 294.6 pJ, or 7.5 mW at the workload's rate and
17.5 mW at line rate. Only while a stream's fill count still grows (its first
32 records at most) is FLAGS written too, which leaves four. The losses must
also come at varying gaps within the window, because a constant gap makes
the window pattern repeat, so both window words are then written unchanged,
and a gap of 64 or more leaves the window at one bit. Any record leaves at
least three counters and BYTES_HI (but for a carry) unchanged.

Not checked
-----------

- Every energy is the typical Liberty's. No other corner, and no measurement
  of the macro, was used.
- The first savings assume enables that drop exactly the same-value writes.
  The recipe's own enables drop fewer, as its section above gives.
- The cells, nets and split enables that the change adds were not costed, and
  the figures after the change come from arithmetic, not from a sign-off run.
- The steady in-order case and the least-saving workloads were worked from the
  classify rules and the mixed run's records by class (44 to 2,943 records
  each), not run as whole workloads, and sign-off's figure for them was not
  worked out.
- The counter-read option needs a later read, a valid bit per word in the
  forwarding copies and a new forwarding depth. Neither its timing nor its
  latency was looked at.
- Power-up contents of the macros were not simulated. The sweep's writes are
  same-value here only because the model starts at zero.

Release 1.4 RTL
---------------

The RTL of release 1.4 (d266638) writes a word only under the enables of the
recipe. We counted three runs on it: the workload with seed 1 that sign-off
takes its power from, the mixed run without a seed as in the sections above,
and the forwarding run with its plusargs and seed 1. The forwarding run
adds the late records that the other two lack, and byte counts that carry
into the high word, because it preloads 16 counts just below a multiple of
2^32. For the 1.3 side we counted a copy of the same RTL with the write
enables of release 1.3 put back (``tests/cases/ungated_writes.patch``). Its
logs equal those of the release 1.3 RTL (06f689c, counted with revision 2)
line for line in all three runs, and its workload and mixed counts are those
of the tables above.

The harness now also counts, for each macro and op source, the ops that
reach the macro's write stage, as well as the records of unknown streams and
the carries out of the low byte word. ``scripts/sram_access_power.py`` holds
the words that the recipe gives each op and fails when a run writes a word
on more or fewer ops than that, or when no run has an op of some kind. It no
longer prints the tables of the sections above, which came from it as it
stood at cca1a5b. The commands, with ``RELEASE`` a clean clone of release
1.3 and its build::

    make sram-access-study BENCH_JOBS=3 SRAM_SIGNOFF=RELEASE/build/signoff SRAM_SIGNOFF_OTHER_WRITES=1
    make sram-access-study-bad BENCH_JOBS=3 SRAM_SIGNOFF=RELEASE/build/signoff

Counts
~~~~~~

Writes per macro, release 1.3 enables against release 1.4. Reads do not
change (3,079 per macro in the workload, 4,701 and 4,655 in the mixed run,
3,734 and 3,646 in the forwarding run).

========  ========  ========  =======  =======  ==========  ==========
Macro     Workload  Workload  Mixed    Mixed    Forwarding  Forwarding
          1.3       1.4       1.3      1.4      1.3         1.4
========  ========  ========  =======  =======  ==========  ==========
SEQ       3,079     2,995     4,701    4,283    3,734       2,787
FLAGS     3,079     2,995     4,701    4,283    3,734       2,787
WIN0      3,079     3,041     4,701    4,327    3,734       3,037
WIN1      3,079     3,041     4,701    4,327    3,734       3,037
INORDER   3,079     2,995     4,701    4,283    3,734       2,787
LOSS      3,079     2,962     4,701    4,145    3,734       2,703
DUP       3,079     1,032     4,701    1,369    3,734       1,294
REORDER   3,079     1,078     4,701    1,165    3,734       1,313
LATE      3,079     1,032     4,701    1,121    3,734       1,440
BYTES_LO  3,041     3,041     4,529    4,529    3,557       3,557
BYTES_HI  3,041     1,032     4,529    1,121    3,557       1,079
all       33,793    25,244    51,367   34,953   40,720      25,821
========  ========  ========  =======  =======  ==========  ==========

In the workload every macro gets exactly the writes that section *The
recipe's enables* worked out from the op classes. Besides the sweep and the
clears, 4,092 of the 25,244 writes still store the word already there: LOSS
on 1,930 in-order records without a loss, WIN0 on 935 and WIN1 on 1,139
records, and FLAGS on 88.

Words written by each op
~~~~~~~~~~~~~~~~~~~~~~~~

A record's row includes its frame end, which writes BYTES_LO every time and
BYTES_HI only on a carry. A read's byte op writes neither word in either
release. "Dropped" counts the writes that release 1.3 made and release 1.4
does not, each worth 58.92 pJ. The rates are the workload's 2,009 records in
78.49 us (25.60 M records/s) and the specification's worst case of
minimum-size frames (59.5 M records/s). The last column gives the ops of
each row in the three runs (for the carry, the frame ends that carried), and
their writes all matched the row.

===============  ====================================  =======  =====  =========  =========  =====
Op               Words written                         Dropped  Saved  At 25.60   At 59.5    Ops
                                                                (pJ)   M/s (mW)   M/s (mW)   seen
===============  ====================================  =======  =====  =========  =========  =====
first            SEQ, FLAGS, WIN0, WIN1, INORDER,      5        294.6  7.54       17.53      255
                 BYTES_LO
in order         SEQ, FLAGS, WIN0, WIN1, INORDER,      4        235.7  6.03       14.02      6,594
                 LOSS, BYTES_LO
in order, with   the same and BYTES_HI                 3        176.8  4.52       10.52      16
a carry
duplicate        DUP, BYTES_LO                         9        530.3  13.57      31.55      479
reordered        WIN0, WIN1, REORDER, BYTES_LO         7        412.4  10.56      24.54      340
late             LATE, BYTES_LO                        9        530.3  13.57      31.55      377
unknown          none, and nothing is read             0        0      0          0          258
read             none                                  9        530.3  \-         \-         253
clear            all eleven                            0        0      \-         \-         59
read-and-clear   all eleven                            0        0      \-         \-         85
sweep            all eleven                            0        0      \-         \-         3,072
===============  ====================================  =======  =====  =========  =========  =====

So plain in-order traffic saves least under the recipe, four of eleven
writes a record (DUP, REORDER, LATE and BYTES_HI). That is 235.7 pJ, or
6.03 mW at the workload's record rate and 14.02 mW at 59.5 M records/s. A
carry costs one of them back, but it comes once in 2^32 bytes of a stream,
which is about 67 M minimum-size frames. This is less than the five writes
of section *The least saving*, which assumed exact enables, because the
recipe writes LOSS on every in-order record and FLAGS and the window words
whether or not they change. Records of unknown streams touch no macro in either release. Host
ops are paced by the host interface, so they have no rate here.

Block figure, checked on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block figure is sign-off's total, less its macro power, plus the
macros charged per access (the internal power from the workload counts, and
the switching and leakage of the macro rows of sign-off's table). The script
fails when a figure is above its goal of 66.9 mW (base) or 67.3 mW (rev),
which are the 66.2 and 66.6 mW of section *The recipe's enables* with 0.7 mW
for the added gates and wire. It also fails when the macro rows do not add up
to the report's macro power, or when sign-off's read duty of any macro
differs from the counted workload, which would mean that its power run was
another workload.

The release 1.4 layouts have no sign-off run yet, so the figures below use
the 1.3 tables with the 1.4 counts. They check the method only and are not
figures of release 1.4, because the rest of the block is still that of
release 1.3. Sign-off's write duties differ from the counts on every macro
but BYTES_LO, which the script reports as a failure unless
``SRAM_SIGNOFF_OTHER_WRITES=1`` is given.

=======  ==============  ===============  =================  ============  ====
Outline  Sign-off block  Sign-off macros  Macros per access  Block figure  Goal
=======  ==============  ===============  =================  ============  ====
base     44.232          17.924           39.887             66.195        66.9
rev      44.655          17.926           39.888             66.618        67.3
=======  ==============  ===============  =================  ============  ====

In mW. The per-access internal power of the macros falls from 46.292 to
39.875 mW, and the product of duties, which sign-off's method gives, from
17.913 to 14.539 mW. Both differences (6.417 and 3.374 mW) agree with
section *The recipe's enables* to within 0.001 mW, which is the enable and
data pins that it left as they were.

The sign-off runs of the release 1.4 layouts themselves (*Release 1.4*) give
the block 40.862 and 41.285 mW and the macros 14.550 and 14.552 mW. Their
write duties agree with the counts on all eleven macros, so the script
passes without ``SRAM_SIGNOFF_OTHER_WRITES``, and the block figures are
66.198 mW (base) and 66.622 mW (rev), within 0.004 mW of the figures above::

    FIGURE sram_access_block_power_mw_base 66.198
    FIGURE sram_access_block_power_mw_rev 66.622
    SRAM POWER PASS

The failing case
~~~~~~~~~~~~~~~~

``make sram-access-study-bad`` counts the three runs on the copy with the
1.3 enables. With the 1.3 tables its write duties agree with sign-off's on
all eleven macros, and its product of duties is sign-off's 17.913 mW. The
script exits 1 with 99 failures of the enables and both figures over their
goals::

    FIGURE sram_access_block_power_mw_base 72.612
    FIGURE sram_access_block_power_mw_rev 73.035
    FAIL workload SEQ reordered: 46 writes for 46 ops, the enables give 0
    FAIL workload DUP in_order: 1930 writes for 1930 ops, the enables give 0
    FAIL forwarding BYTES_HI frame_end: 2494 writes for 2494 ops, the enables give 16
    FAIL sram_access_block_power_mw_base 72.612 mW is above the goal of 66.9 mW
    FAIL sram_access_block_power_mw_rev 73.035 mW is above the goal of 67.3 mW
    the access study failed on the write enables of release 1.3, as expected

Run on its own, the script also failed on a sign-off folder that was
missing, a log without its op line, an unparsed source line, only one goal,
the mixed log given as the workload (sign-off's read duty of SEQ 0.380923
against 0.225847), and the workload alone, where no run has a duplicate, a
late record, a record of an unknown stream or a carry.

Not checked
~~~~~~~~~~~

- Every energy is still the typical Liberty's.
- The block figures above rest on the 1.3 layouts and leave out the cells
  and wire of the change. Only the release run's sign-off tables give them.
- The mixed run is counted without a seed, as in the 1.3 study, so its
  counts are not those of ``make bench``, which gives seed 1.
