Release 1.0
===========

Release 1.0 is commit 9a12d3a. Its layouts are those of *Closure hardening*:
the release run rebuilt both final DEFs byte for byte equal to the ones
signed off there. A fresh clone of the commit, with an empty ``HOME`` and its
own ``build/``, ran the following on 15 cores:

===============================================  ========  ========================================
Step                                             Time (s)  Result
===============================================  ========  ========================================
``make gds`` of both outlines, from synthesis    230       pass
``make signoff``, sign-off runs on 5 cores each  1,993     pass
``make handoff``, both outlines                  48        pass
``make handoff-compare``, base and rev           1         base failed, rev passed
``make check-handoff-bad``, base and rev         \-        passed (the check fails as it must)
``make handoff-compare-bad``, base and rev       \-        passed (the comparison fails as it must)
``make drc-extra``, base, 7 cores                5,977     passed, no marker
``make drc-extra``, rev, 7 cores                 5,645     passed, no marker
===============================================  ========  ========================================

The two ``make drc-extra`` runs first went beside ``make signoff`` on 2 cores
each, on the GDS files that ``make gds`` had just written. With 2 cores the
drc check ran the kit's extra rules as one deck in one process, which had run
for 40 minutes without an end when the sign-off runs were done. Both were then
stopped and started again on 7 cores each, where the extra rules run as six
decks side by side. The times above are those of the second runs.

The first attempt of the whole run, on commit 64f2361, stopped two seconds
into ``make signoff``: it and the two ``make drc-extra`` calls rewrote the
same synthesis stamp file at once, and one found it gone. Commits 95fb013 and
9a12d3a give each shell its own copy of a stamp, and three concurrent ``make
gds`` calls then passed.

Verdicts
--------

The end of ``make signoff``:

::

    scan-shift-base: pass
    scan-shift-rev: pass
    xcheck: pass
    check-floorplan-base: pass
    check-floorplan-rev: pass
    check-pins-final: pass

    == verdicts
    base: SIGNOFF PASS hopak_sqt-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    rev: SIGNOFF PASS hopak_sqt-rev: 30 passed; not applicable: lock, rebuilt, levels, faults
    project checks: PASS (6 of 6)

The lock check has nothing to compare in a clone that has no lock folder
beside it, so it reads not applicable there; it passed in the runs of
*Closure hardening*, which read the same limits file. Every figure that
``runs/signoff.csv`` holds for either outline came out the same in this run,
to the csv's six significant digits: setup +1.550 and +1.365 ns, hold +0.085
and +0.095 ns, power 49.84 and 49.90 mW, cell area 684,134 and 691,306 um2,
wire 3.832 and 3.864 m, die area 7,423,028 and 6,988,933 um2, 20,784
synthesized cells, 1 record per cycle and 8 cycles of latency. The run also
gave what the csv does not hold: shift setup +6.169 and +7.281 ns, IR drop
0.226% and 0.410% (VDD), 32,041 and 33,150 placed cells, clock skew 0.252 and
0.265 ns, and 0 router violations on both.

Views
-----

``make handoff`` wrote and reopened the views of both outlines. The check of
each read both Liberty models (1,277 pins, every signal port), both SPEF files
and the pin file:

::

    base: SPEF: 598.5 pF at slow, 470.2 pF at fast (ratio 1.2727), 6.869 Mohm at slow, 6.869 Mohm at fast
    rev:  SPEF: 600.4 pF at slow, 471.7 pF at fast (ratio 1.2727), 6.923 Mohm at slow, 6.923 Mohm at fast

``make handoff-compare`` timed each model against this run's own sign-off
paths on twelve ports of every interface:

=======  ======  ==================  ===========================================
Outline  Corner  Largest difference  Where
=======  ======  ==================  ===========================================
base     slow    0.043 ns            ``s_axi_rdata[0]``, clock to output, max
base     fast    0.017 ns            ``s_axi_rdata[0]``, clock to output, max
rev      slow    0.021 ns            ``tx_out_data[255]``, clock to output, max
rev      fast    0.008 ns            ``mac0_tdata[5]``, setup
=======  ======  ==================  ===========================================

The comparison failed on ``base`` at fast, and the failure stands as a miss.
Sign-off's path table keeps one path for each endpoint, and on this layout the
worst hold path into ``u_host.write_response_valid`` starts at a register, so
the table has no hold path from ``s_axi_bready``, and the target refuses to
compare what one side lacks. The model's hold arc for that port (0.418 ns)
is therefore unchecked at fast on ``base``. Every other arc of the list was
compared.

The clock pins of the models, read at the smallest input slew of their
tables, give the latency that *HOPAK-SQT integration notes* tell the chip
about (R15 in *HOPAK-SQT design review*). The minimum path of ``clk`` is the
early SRAM clock, and the chip balances to the mean register arrival instead:

=======  ======  =================  =================  =========================
Outline  Corner  ``clk`` min / max  ``axi_clk`` min /  Mean register arrival,
                                    max                ``clk`` / ``axi_clk``
=======  ======  =================  =================  =========================
base     slow    1.119 / 1.861      1.664 / 1.720      1.758 / 1.723
base     fast    0.515 / 0.825      0.741 / 0.775      0.755 / 0.763
rev      slow    1.306 / 2.019      1.932 / 1.995      1.928 / 1.977
rev      fast    0.566 / 0.891      0.826 / 0.864      0.826 / 0.854
=======  ======  =================  =================  =========================

Extra DRC rules
---------------

Both release GDS files went through the drc check alone with the kit's extra
rules (``make drc-extra``, a copy of the configuration with ``extra_rules =
true``):

::

    base: PASS  drc          3 of 3 items passed, 5970 s
          deck: ran 862 KLayout rules
    rev:  PASS  drc          3 of 3 items passed, 5638 s
          deck: ran 862 KLayout rules
          note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

Every one of the six extra decks of each outline ended with ``Number of DRC
errors for maximum rule set: 0``, and the main decks found no marker either.
The latch-up deck (LU.c and LU.c1) was again the longest.

``signoff run --release`` was also run on both outlines in the same clone, 5
cores each, and gave ``SIGNOFF PASS hopak_sqt-base: 29 passed`` (1,837 s) and
``SIGNOFF PASS hopak_sqt-rev: 30 passed`` (1,398 s), with the extra rules
left out as a release run of this size does.

Misses
------

* ``make handoff-compare LAYOUT_VARIANT=base`` fails at fast, on the hold arc
  of ``s_axi_bready``, which sign-off's table does not hold (above).
* Density was not checked, since the block has no fill of its own.
