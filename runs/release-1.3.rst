Release 1.3
===========

Release 1.3 is commit 06f689c. It lays both outlines out again from the logic
of release 1.2 to recover area and power (*Area and power recovery*). A fresh
clone of the commit, with an empty ``HOME`` and its own ``build/``, ran the
following on 15 cores, beside the two ``make drc-extra`` runs below:

===============================================  ========  ========================================
Step                                             Time (s)  Result
===============================================  ========  ========================================
``make signoff``: synthesis, both layouts,       1,337     both outlines ``SIGNOFF OPEN`` on the
sign-off runs on 7 cores each, the project's               power goals alone, 13 of 13 project
13 checks                                                  checks; exit 2, since only ``SIGNOFF
                                                           PASS`` passes the target
``make handoff``, both outlines                  42        pass
``make handoff-compare``, base and rev           3 and 3   pass
``make check-handoff-bad``, base                 24        passed (the check fails as it must)
``make handoff-compare-bad``, base               3         passed (the comparison fails as it must)
===============================================  ========  ========================================

The clone built everything from synthesis. Its netlist is the working tree's
byte for byte, and so is each final DEF, from which the figures in
``runs/signoff.csv`` were recorded (working tree at 3158419). The GDS files
differ only in the dates of their library and cell headers: every other
record gives the same digest.

Verdicts
--------

The end of ``make signoff``::

    base: SIGNOFF OPEN hopak_sqt-base (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, levels
    rev: SIGNOFF OPEN hopak_sqt-rev (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, levels
    project checks: PASS (13 of 13)

The open item is the power goal of each outline, as ``signoff/pending``
lists it::

    OPEN  goals        7 of 8 items passed, 0 s

    power_mw  44.232 (at most 43.96)     base
    power_mw  44.655 (at most 43.86)     rev

Every other goal passes: cell area 686,857 and 686,509 um2 against 690,600
and 697,100, setup at slow +1.451 and +1.143 ns against 1.1, hold +0.090 ns
in both against 0.05, and the bench's goals. The record check passed on both
outlines (18 of 18 figures within 2% of ``runs/signoff.csv``). The lock check
has nothing to compare in a clone without the lock folder; in the working
tree it passed (3 of 3).

The working tree's runs, from which the figures were recorded, gave the same
checks with the goals failed rather than open, because ``signoff/pending``
was written after them.

Before and after
----------------

Release 1.2 against release 1.3, from the whole sign-off runs of each:

=================================  ==============  ==============  ==============  ==============
Figure                             base 1.2        base 1.3        rev 1.2         rev 1.3
=================================  ==============  ==============  ==============  ==============
setup at slow                      +1.449 ns       +1.451 ns       +1.136 ns       +1.143 ns
hold, slow and fast                +0.279, +0.084  +0.279, +0.090  +0.198, +0.081  +0.229, +0.090
shift setup at slow                +6.123 ns       +7.050 ns       +7.374 ns       +6.711 ns
cell area                          719,375 um2     686,857 um2     726,159 um2     686,509 um2
utilization                        50.5%           50.1%           53.9%           53.3%
routed cells                       34,574          32,491          36,223          32,294
power, workload at typical         45.32 mW        44.23 mW        45.22 mW        44.66 mW
clock latency at slow              2.084 ns        1.914 ns        1.832 ns        1.909 ns
clock slew at typical              68 ps           89 ps           72 ps           94 ps
IR drop, VDD and VSS               0.131%, 0.134%  0.141%, 0.130%  0.245%, 0.119%  0.275%, 0.127%
wire length                        3.82 m          3.73 m          3.94 m          3.87 m
=================================  ==============  ==============  ==============  ==============

Figures that got worse, and why:

* Clock slew at typical, 89 and 94 ps: the tree now aims at 130 ps at slow,
  against sign-off's limit of 150 ps at typical.
* The revision's clock latency, +0.08 ns, and shift setup, -0.66 ns: its tree
  is now buffers where it was inverters, 8 to 10 levels.
* IR drop on VDD, by 0.01 and 0.03 points, at a leaf clock buffer by the
  west and east core edges. The drop stays under a tenth of the 3% limit.

Both outlines' area fell by 4.5% and 5.5%, and their power by 2.4% and 1.2%.
The record *Area and power recovery* gives the cells by kind and the power by
group.

Hand-off views
--------------

``make handoff`` wrote the views of both outlines and ``make
handoff-compare`` timed each model against sign-off's own port paths and
against the routed block timed flat: the models lie within 29 ps (base) and
23 ps (rev) at slow and 8 ps at fast, with no arc missing. Against the 1.2
models the arcs moved with the clock latency, as the integration notes give.

Extra DRC rules
---------------

``make drc-extra`` ran the drc check alone with the kit's extra rules on the
GDS files of both outlines, on 2 cores each, beside the other runs, from
02:11. The main and well decks passed their parts within 40 minutes. The
maximal deck, which runs on one core, had not ended on either outline when
the release was made (over 150 minutes of CPU each), so the release went out
with the extra rules unchecked.

They were run to the end after the release, in the release clone itself, so
that the GDS checked is the release run's own, ``build/layout/*/final.gds``
in the clone of 06f689c, with these sha256 digests::

    4cea7ab0a95f5b0b5bb2a6218bef9710c5843bd691b96f9d0e304d87281b8624  base
    75b6a143def11cea05a2aeeaa8fd77d0e754ecaa995a709c577e747eeb86da0a  rev

Each outline had 5 cores (``SIGNOFF_CORES=5``), and the two ran side
by side from 05:45. With 5 cores sign-off ran the extra rules in six parts, and
the two parts that take longest ran for 6,536 and 7,555 s (base) and 7,092
and 6,676 s (rev) on one core each. Both outlines pass, with no marker on
any of the 862 rules::

    PASS  drc          3 of 3 items passed, 8059 s      (hopak_sqt-base)
    PASS  drc          3 of 3 items passed, 7569 s      (hopak_sqt-rev)

The check held each GDS to its database first: no shape of the database was
missing from the GDS and no cell differed. Release 1.2 took 7,187 s and
7,285 s on 4 cores. Density was not checked, as before.

CI
--

``bash .ci/run`` on a clean clone of 045ee06, which adds only documents and
records to the release commit, with an empty ``HOME`` passed all eight
steps (``8 passed, 0 failed``) in 294 s on 8 cores, beside the two extra DRC
runs. The function step ran lock, design, bench, coverage, mutants and the
planted 1.0 entry rule, and CI does not run the goals.

Not run
-------

``make model`` is not part of the release run and did not change. The ECO
stage is not part of it either, and was not run on the 1.3 layouts.
