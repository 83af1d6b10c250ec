Runs
====

Every run that decided something, in order. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.3 ns setup uncertainty; hold is the
worst of the slow and fast corners. Area is standard-cell area. A dash means
the stage did not produce the figure.

=================================  =======  ==============  =========  =====  =========  ========  =========  ==============
Run                                Commit   Stage reached   WNS (ns)   TNS    Hold (ns)  Overflow  DRC        Area (um2)
=================================  =======  ==============  =========  =====  =========  ========  =========  ==============
`Synthesis and constraints`_       fcaef19  synthesis       +1.43      0      \-         \-        \-         466,830
`Placement trial`_                 3d174ef  global route    +1.16      0      \-         0         \-         633,986
`First routed run`_                11d22ee  GDS             +1.143     0      +0.093     0         0          683,356
`Sign-off of the base outline`_    5ddf2d4  SIGNOFF PASS    +1.143     0      +0.093     0         0          683,356
`Second review`_                   30a1ed1  SIGNOFF PASS    +1.041     0      +0.084     0         0          681,605
`Revised outline`_                 e8246bd  SIGNOFF PASS    +1.002     0      +0.081     0         0          687,551
`Extra DRC rules`_                 e8246bd  drc alone       \-         \-     \-         \-        0 and 0    \-
`Hand-off corners`_                61d3070  hand-off views  \-         \-     \-         \-        \-         \-
`Closure hardening`_, base         36a6642  SIGNOFF PASS    +1.550     0      +0.085     0         0          684,134
`Closure hardening`_, rev          36a6642  SIGNOFF PASS    +1.365     0      +0.095     0         0          691,306
`Release 1.0`_, base               9a12d3a  SIGNOFF PASS    +1.550     0      +0.085     0         0          684,134
`Release 1.0`_, rev                9a12d3a  SIGNOFF PASS    +1.365     0      +0.095     0         0          691,306
`Command entry ECO`_, base         523e1e0  SIGNOFF PASS    +1.550     0      +0.086     0         0          687,728
`Command entry ECO`_, rev          523e1e0  SIGNOFF PASS    +1.365     0      +0.095     0         0          694,884
`Release 1.1`_, base               dde91fa  SIGNOFF PASS    +1.550     0      +0.086     0         0          687,728
`Release 1.1`_, rev                dde91fa  SIGNOFF PASS    +1.365     0      +0.095     0         0          694,884
`Wire models`_, old figures        13eae5e  GDS, slack      +1.546     0      +0.087     0         \-         \-
`Release 1.2`_, base, first        542bed3  FAIL, one open  \-         \-     \-         0         \-         \-
`Release 1.2`_, first clone        c658b00  12/13 checks    +1.449     0      +0.081     0         0          \-
`Release 1.2`_, base               d7c8b00  SIGNOFF PASS    +1.449     0      +0.084     0         0          719,375
`Release 1.2`_, rev                d7c8b00  SIGNOFF PASS    +1.136     0      +0.081     0         0          726,159
`Area and power recovery`_, base   3158419  FAIL, power     +1.451     0      +0.090     0         0          686,857
`Area and power recovery`_, rev    3158419  FAIL, power     +1.143     0      +0.090     0         0          686,509
`Release 1.3`_, base               06f689c  OPEN, power     +1.451     0      +0.090     0         0          686,857
`Release 1.3`_, rev                06f689c  OPEN, power     +1.143     0      +0.090     0         0          686,509
`Release 1.3`_, extra DRC          06f689c  drc alone       \-         \-     \-         \-        0 and 0    \-
`SRAM accesses`_                   f834557  study           \-         \-     \-         \-        \-         \-
`SRAM accesses`_, 1.4 RTL          dc195d9  study           \-         \-     \-         \-        \-         \-
`Bench for write gating`_          632351a  function        \-         \-     \-         \-        \-         \-
`Reset tree noise`_                aa33e00  study           \-         \-     \-         \-        \-         \-
`Scan patterns`_                   770add2  stuck-at grade  \-         \-     \-         \-        \-         \-
`Function sign-off of 1.4`_        7cce851  OPEN, faults    \-         \-     \-         \-        \-         \-
`Release 1.4`_, route A, rev       d6afad8  GDS, slack      +1.109     0      \-         0         0          686,509
`Release 1.4`_, route D, rev       bb22412  GDS, slack      +1.137     0      +0.090     0         0          686,509
`Hand-off of release 1.4`_         c050c9a  hand-off views  \-         \-     \-         \-        \-         \-
`Release 1.4`_, base               e4c1184  OPEN, faults    +1.449     0      +0.090     0         0          686,857
`Release 1.4`_, rev                e4c1184  OPEN, faults    +1.137     0      +0.090     0         0          686,509
`Release 1.4`_, extra DRC          c050c9a  drc alone       \-         \-     \-         \-        0 and 0    \-
`Bench carries and entry`_         f39e830  function        \-         \-     \-         \-        \-         \-
`Function sign-off of 1.4.1`_      85f8a51  function        \-         \-     \-         \-        \-         \-
`Release 1.4.1`_, base             bf9e1ac  PASS            +1.449     0      +0.090     0         0          686,857
`Release 1.4.1`_, rev              bf9e1ac  PASS            +1.137     0      +0.090     0         0          686,509
`Entry bound, short frames`_       1507435  search          \-         \-     \-         \-        \-         \-
=================================  =======  ==============  =========  =====  =========  ========  =========  ==============

.. _Synthesis and constraints: synthesis.rst
.. _Placement trial: placement-trial.rst
.. _First routed run: backend-first.rst
.. _Sign-off of the base outline: signoff-base.rst
.. _Second review: review-fixes.rst
.. _Revised outline: revision.rst
.. _Extra DRC rules: extra-drc.rst
.. _Hand-off corners: handoff-corners.rst
.. _Closure hardening: closure-hardening.rst
.. _Release 1.0: release-1.0.rst
.. _Command entry ECO: command-entry-eco.rst
.. _Release 1.1: release-1.1.rst
.. _Wire models: wire-models.rst
.. _Release 1.2: release-1.2.rst
.. _Area and power recovery: area-power-recovery.rst
.. _Release 1.3: release-1.3.rst
.. _SRAM accesses: sram-access-study.rst
.. _Bench for write gating: bench-for-gating.rst
.. _Reset tree noise: reset-noise.rst
.. _Scan patterns: scan-patterns.rst
.. _Hand-off of release 1.4: handoff-1.4.rst
.. _Function sign-off of 1.4: function-1.4.rst
.. _Release 1.4: release-1.4.rst
.. _Bench carries and entry: bench-exact-entry.rst
.. _Function sign-off of 1.4.1: function-1.4.1.rst
.. _Release 1.4.1: release-1.4.1.rst
.. _Entry bound, short frames: entry-bound-short-frames.rst

The synthesis figure is the netlist's own estimate with ideal clocks and no
wires. The placement trial's WNS comes from the placed design with ideal
clocks. The routed run's timing, hold and DRC come from the sign-off command
on the final database, with its own extraction.

The testbench, coverage and mutant figures are in `Testbench, coverage and
mutants <verification.rst>`_, those of the bench extended for write gating in
`Bench for write gating`_, and those of the release 1.4 RTL with its faults
in `Function sign-off of 1.4`_. The studies change no layout: they count,
time and grade the routed layouts of release 1.3. The two routes of release
1.4 in the table are ECO routes of the revision judged by sign-off's slack
alone. ``signoff.csv`` is written by ``signoff run --record`` and holds the
main figures of the last whole sign-off, which later runs are compared with.
