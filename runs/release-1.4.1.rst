Release 1.4.1
=============

Release 1.4.1 is commit bf9e1ac. It keeps the RTL and both layouts of
release 1.4 (commit e4c1184) and extends the bench to what 1.4 left
unchecked (*Function sign-off of release 1.4.1*). ``rtl/``, ``flow/``,
``eco/``, ``sdc/`` and the sign-off goals are those of 1.4, and REVISION
stays 3.

The release run
---------------

A fresh clone of the release commit, with an empty ``HOME`` and its own
``build/``, ran the following on 15 cores:

=====================================  ========  ===============================================
Step                                   Time (s)  Result
=====================================  ========  ===============================================
``make signoff``: synthesis, release   2,605     both outlines ``SIGNOFF PASS``, 20 of 20
1.3 laid out again and held to its               project checks, exit 0
digests, the metal change of both
outlines held to the 1.4 digests,
sign-off runs on 4 cores each, the
project's 20 checks
``make check-release-1.4-bad``         2         passed (the digest check fails on a DEF with
                                                 one character changed, and only there)
``make gds-digest``, base-eco and      0         the digests of release 1.4
rev-eco
=====================================  ========  ===============================================

Before sign-off ran, the clone's GDS, final DEF and netlist of each changed
outline matched ``runs/release-1.4.sha256``, which holds the release 1.4
run's files::

    layout/base-eco/final.gds: OK
    ...
    layout/rev-eco/final.v: OK
    release 1.4 digests: 6 of 6 files match

and on a copy with one character changed in the base's DEF the same check
failed::

    layout/base-eco/final.def: FAILED
    release 1.4 digests: FAIL (5 of 6 files match)
    the digest check failed on the changed DEF, as expected

The verdicts at the end of ``make signoff``::

    base: SIGNOFF PASS hopak_sqt-base: 31 passed; not applicable: lock, rebuilt, levels
    rev: SIGNOFF PASS hopak_sqt-rev: 31 passed; not applicable: lock, rebuilt, levels
    project checks: PASS (20 of 20)

The function checks of both outlines, with the extended bench::

    PASS  bench        16 of 16 items passed, 818 s      (rev: 484 s)
    PASS  gatesim      24 of 24 items passed, 1038 s     (rev: 995 s)
    PASS  mutants      2 of 2 items passed, 1215 s       (rev: 1178 s)
    PASS  faults       36 of 36 items passed, 737 s      (rev: 772 s)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Gatesim ran all twelve runs on the synthesized netlist and on each outline's
changed netlist, so every case passes on the netlists as well as the RTL,
and the SRAM model's write check ran on them. The lock check has nothing to
compare in a clone without the lock folder. In the working tree with the
lock folder present, ``signoff lock`` gave ``LOCK PASS`` and sign-off's lock
check passed 2 of 2 (*Function sign-off of release 1.4.1*).

Figures
-------

Every figure equals release 1.4's, as the unchanged layouts and workload
run should give:

===========================================  ============  ============  ==================
Figure                                       Base          Revision      Goal
===========================================  ============  ============  ==================
setup slack at slow                          +1.449 ns     +1.137 ns     at least +1.1 ns
hold slack                                   +0.090 ns     +0.090 ns     at least +0.05 ns
cell area                                    686,857 um2   686,509 um2   690,600, 697,100
workload power, sign-off                     40.862 mW     41.285 mW     41.6, 42.0 mW
the same, each SRAM access charged once      66.198 mW     66.622 mW     66.9, 67.3 mW
sign-off's SRAM macro power                  14.550 mW     14.552 mW     \-
static IR drop, worst rail                   0.141%        0.275%        3%
mutants, all and control                     28/30, 18/20  28/30, 18/20  26/30, 14/20
planted faults                               36 of 36      36 of 36      every one
===========================================  ============  ============  ==================

The power margins to the goals are 0.74 and 0.71 mW, as in release 1.4,
because the workload run's traffic and length did not change.

The SRAM power row of ``signoff/pending`` (a ``tool:`` row) was tried again
in this run. Sign-off's macro power is 14.550 mW, the 14.55 mW of release
1.4, so it still charges each access on the square of its duty, and the row
and ``make sram-access-study`` stay.

CI
--

``bash .ci/run`` on a clean clone of bf9e1ac with an empty ``HOME``: 8
passed, 0 failed, 627 s, with the 36 planted faults in its function step.
Again on a clean clone of 1cc7fbc, after the records and documents: 8
passed, 0 failed, 537 s.

Not run
-------

The hand-off views were not written again, since the layouts equal release
1.4's by digest and the views are written from them. The kit's extra DRC
rules were not run again for the same reason (*Release 1.4*).
