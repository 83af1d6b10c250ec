Function sign-off of release 1.4
================================

Release 1.4 writes each SRAM word only when its op moves it or a clear zeroes
it (*HOPAK-SQT specification*, section Write gating of the SRAM words), and
the RTL holds the same enables as the metal change. The bench is the one
that was locked before the change. Only the ID revision that it expects, which
the design description gives, moved to 3.

Faults, coverage and mutants
----------------------------

We replaced the planted faults of release 1.3, none of which applies to the
new RTL, with a set written against the enables of 1.4, and ran sign-off's
function checks on commit 9a211b8, base outline, 4 threads, 947 s of wall
time::

    signoff run signoff/hopak_sqt.toml -j 4 --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

    N/A   lock         ...
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 291 s
    OPEN  faults       23 of 25 items passed, 655 s
            fail enable_bytes_high_sweep_leg: no item of bench went from pass to fail; ...
            fail enable_bytes_high_wrong_bit: no item of bench went from pass to fail; ...

Bench, coverage and mutants pass. Of the 25 faults, 23 are caught, and the
two misses stand as open items of sign-off with what the bench lacks. Their
tests wait for the bench to be unlocked after release 1.4. The lock check had
no locked copy to compare with in this checkout.

Fault set
^^^^^^^^^

Each patch in ``tests/cases/`` breaks one term of the recipe's enables the
way a slip in writing them would. G1 to G5 are the rows of *HOPAK-SQT design
review*, section Review of gating SRAM accesses. Before sign-off, each was applied to a copy
of the project and ``make bench`` ran all twelve runs on it, at the seed that
sign-off gives. The last column counts the runs that failed there, and the
run before it is the one that sign-off's faults check reports as the catch.

=================================  =============================================  ======  ==========  ============
Fault                              Term it breaks                                 Result  Caught by   Runs failing
=================================  =============================================  ======  ==========  ============
``enable_in_order_class``          INORDER enabled on DUPLICATE, not IN_ORDER     caught  workload    12
``enable_in_order_first``          INORDER enabled without FIRST                  caught  workload    11
``enable_loss_class``              LOSS enabled on FIRST, not IN_ORDER            caught  classify    7
``enable_duplicate_class``         DUP enabled on REORDERED, not DUPLICATE        caught  classify    7
``enable_reordered_class``         REORDER enabled on DUPLICATE, not REORDERED    caught  workload    10
``enable_late_class``              LATE enabled on UNKNOWN, not LATE              caught  signature   4
``enable_counter_next_class``      counter class from ``stage6_class``, not       caught  workload    10
                                   ``verdict_data[47:45]`` (G3)
``enable_state_clear``             ``update_clear`` dropped from ``state_write``  caught  classify    7
``enable_window_clear``            ``update_clear`` dropped from                  caught  classify    7
                                   ``window_write``
``enable_in_order_clear``          ``counter_clear`` dropped from INORDER         caught  classify    7
``enable_loss_clear``              ``counter_clear`` dropped from LOSS            caught  classify    6
``enable_duplicate_clear``         ``counter_clear`` dropped from DUP             caught  classify    7
``enable_reordered_clear``         ``counter_clear`` dropped from REORDER         caught  classify    7
``enable_late_clear``              ``counter_clear`` dropped from LATE            caught  classify    3
``enable_state_first``             FIRST left out of ``state_moves``              caught  workload    11
``enable_window_first``            FIRST left out of ``window_moves``             caught  workload    11
``enable_window_reordered``        REORDERED left out of ``window_moves``         caught  workload    10
``enable_flags_fill_limit``        FLAGS written only while the new fill is       caught  workload    10
                                   below 64 (G4)
``enable_bytes_high_op_term``      ``high_kept`` without its op term              caught  forwarding  1
``enable_bytes_high_clear_leg``    ``high_kept`` without ``kind[1]`` (CLEAR,      caught  forwarding  1
                                   READ_CLEAR)
``enable_bytes_high_sweep_leg``    ``high_kept`` without ``kind[2]`` (the sweep)  miss    \-          0
``enable_bytes_high_wrong_bit``    ``high_kept`` from ``stored_bytes[32]``        miss    \-          0
``enable_bytes_high_read_carry``   carry judged from the macro's count (G5)       caught  forwarding  1
``enable_bytes_high_carry_alone``  BYTES_HI on the carry alone, no clear          caught  forwarding  2
``entry_rule_1_0``                 command entry rule of release 1.0              caught  workload    4
=================================  =============================================  ======  ==========  ============

The clear faults fail the classify run first, on its full streams that are
cleared and read (G1), and the core reset and registers runs as well, because
the sweep sets the same clear term (G2). For example, with the clear term
dropped from LATE::

    BENCH FAIL cycle 7929: READ of stream 80 returned state E=00000000 seen=0 F=0 window=000000000000000000000000 in_order=0 loss=0 duplicate=0 reordered=0 late=1, model E=00000000 seen=0 F=0 window=000000000000000000000000 in_order=0 loss=0 duplicate=0 reordered=0 late=0

The high byte word's faults fail the forwarding run alone, where the counts
of streams 960 to 975 are preloaded near 2^32. ``enable_bytes_high_carry_alone``
also fails the registers run, whose sweep then leaves the random high word.

Misses
^^^^^^

``enable_bytes_high_wrong_bit`` reads bit 0 of the high word where bit 31 of
the low word is meant, so a carry is written only when the old high word is
odd. The forwarding run preloads every high word with 3, so each of its
carries starts from an odd word and is written, and no other run comes near
2^32. The first carry of a real stream, from 0 to 1, would be lost. In a
scratch copy with the preload set to 0x2_FFFF_FF00 the forwarding run fails
on this fault and passes on the RTL::

    BENCH FAIL cycle 29593: READ_CLEAR of stream 972 returned 0x0000000200000008 bytes, preload 0x00000002ffffff00 and 264 bytes of frames ending 1 cycles apart

``enable_bytes_high_sweep_leg`` leaves the sweep out of the high byte word's
clear, so the sweep keeps the high word of every stream whose low word has
bit 31 clear. Only the registers run starts from random memories, and the
simulator puts one random word at every address of a macro. At seed 1 the low
byte word starts at 0x8ba5c987, whose bit 31 is set, so the sweep writes the
high word all the same. The core reset run resets streams whose counts are far
below 2^32, so their high words are already zero. Seeds 2 to 5 start the low
word with bit 31 clear, and there the registers run fails on the fault and
passes on the RTL. A core reset after a preloaded count has carried would
catch it at any seed.

Changes left out of the set
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two more wrong sources for ``high_kept`` were tried, ``stored_bytes[30]`` and
the macro's own bit 31 (``transport_bytes[31]``). The bench passes on both,
and no input can expose them, so they are not faults. A length is under 2^16,
so the low word can carry only from 0xFFFF_0001 or above, where bits 16 to 31
are all 1. The macro's copy of a count is at most four ops behind the
forwarded one, unless a clear came between, and a count that near the carry
still has bit 31 set there. Where either change writes and the recipe does
not, it writes the high word that the macro already holds.

Faults of release 1.3
^^^^^^^^^^^^^^^^^^^^^

All eleven write-gating faults of release 1.3 were removed. Each replaced the
plain enable of a macro (``prior_valid`` or ``count_write``) with a gated
one, and in 1.4 that enable is already a named gated term, so ``patch``
rejects one to five hunks of each. Their mistakes are covered again against
the new terms:

===========================  ====================================================
Release 1.3 fault            Covered in 1.4 by
===========================  ====================================================
``gate_in_order_word``       ``enable_in_order_class``, ``enable_in_order_first``
``gate_duplicate_word``      ``enable_duplicate_class``
``gate_reordered_word``      ``enable_reordered_class``
``gate_late_word``           ``enable_late_class``
``gate_loss_word``           ``enable_loss_class``
``gate_bytes_high_carry``    ``enable_bytes_high_read_carry``, the same mistake
``gate_flags_fill_limit``    ``enable_flags_fill_limit``
``gate_host_clear``          the seven clear faults
``gate_read_clear``          the seven clear faults
``gate_sweep``               the seven clear faults, ``enable_bytes_high_sweep_leg``
``gate_next_class``          ``enable_counter_next_class``
===========================  ====================================================

The entry rule fault of release 1.0 still applies and is caught.

Coverage and mutants
^^^^^^^^^^^^^^^^^^^^

=======================  ==========  ====================  ====================
Figure                   Bar         Release 1.3           Release 1.4
=======================  ==========  ====================  ====================
lines                    90%         100%, 509 of 509      100%, 511 of 511
branches                 90%         99.5%, 183 of 184     99.5%, 183 of 184
mutants, all modules     26 of 30    26 of 30              26 of 30
mutants, control logic   14 of 20    18 of 20              17 of 20
=======================  ==========  ====================  ====================

The branch not reached is still the ``scan_mode`` arm of the reset
synchronizer. The draw now takes eight mutants from the new enables, and the
bench catches six of them. Five of release 1.3's six survivors are drawn
again, three of them under new numbers. Its survivor 26, the byte count
written on reads, is not in this draw.

====  ====  ==================================================  ==================================================
1.4   1.3   Mutant                                              Why no test reaches it
====  ====  ==================================================  ==================================================
0     0     byte pipeline: a forwarding source's valid stuck    as in release 1.3
            at 1
11    11    a statistics counter's clock gate clocked on the    as in release 1.3
            other edge
24    23    search unit: ``frame_end_valid`` never reset        as in release 1.3
29    new   DUP enabled on every record (its class compare      the word written is the count that the macro
            stuck at 1)                                         already holds
91    new   ``high_write`` stuck at 1                           the same, for the high byte word
103   99    classify pipeline: ``result_valid`` never reset     as in release 1.3
108   104   sweep counter bit 8 inverted                        as in release 1.3
====  ====  ==================================================  ==================================================

The two new survivors put back writes that the gating removes. They change
the power and nothing at the ports. Only a count of macro writes against the
recipe could catch them, for example in the macro's model, and that waits for
the bench to be unlocked after release 1.4.

Not run
^^^^^^^

Only the base configuration was run. The revised outline takes the same
faults, bench and RTL. Gate-level simulation and the layout checks were not
part of this run.
