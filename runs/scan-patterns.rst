Scan patterns
=============

Every flop of the block is a scan flop on one of eight chains, so a test can
load any state, run one capture edge and unload the result. We graded the
stuck-at faults of both routed netlists of release 1.3 with random patterns
of that kind, to give release 1.4 a figure to compare with once its metal
change is routed. The base reaches 81.30% and the revision 81.36%. Most of
the faults that random patterns miss sit in the four signature searches.

How the grading works
---------------------

``make scan-patterns`` builds the grader (``scripts/scan_patterns.cpp``) and
runs it on ``SCAN_NETLIST``. It reads the netlist and takes every cell's
function from the kit's Liberty. The netlist is cut at the scan flops. Their
loaded values are inputs of the logic, and each flop's next state is observed
as what the flop holds after the capture edge. That state includes its
``SCE`` select, its reset and whether its clock pulses. The conditions are
those of the scan shift flush:

* ``scan_mode`` is 1 and both resets are held released, so the reset
  synchronizers are bypassed and no flop is cleared;
* ``scan_en`` is 0 in capture, and since it also drives the test enables of
  the clock gates, a gated bank captures only when its functional enable is
  true and holds its value otherwise;
* both clocks pulse once, in phase;
* the SRAM outputs are unknown (X), and the SRAM inputs are not observed;
* every other input port and every flop takes a random value, 64 patterns
  at a time.

A clock net carries a pulse, not a level, so a stuck clock net means that
its flops keep their value. The grader first runs 256 patterns with
``scan_en`` at 1, observed at the flops and at ``scan_out``. A fault found
there breaks the shift of the chains and is counted as found by the shift.
32,768 capture patterns follow, with every output port strobed before the
edge. A detected fault is dropped.

The faults are stuck-at 0 and 1 on every pin of every cell that has a logic
function, tie cells included. Fill, decap and antenna cells have none and
give no faults, and the macro pins are not counted. The list is collapsed
by equivalence. The output of a net with one load is one fault with that
load's input, and an input value that fixes a gate's output is one fault
with that output stuck. Faults that the patterns miss are sorted into
untestable classes by checks that need no patterns:

==============================  ===============================================
Class                           Why no scan pattern can find the fault
==============================  ===============================================
spare cells, open outputs       the gates of the spare pool have their outputs
                                open and their inputs on tie nets
other cells, open outputs       no path to a flop or a port (in 1.3 the eight
                                unused tie cells of the ID revision field)
seen only at SRAM inputs        every path ends at a macro's input pins
behind SRAM outputs             the site's value is unknown in every pattern
held or blocked in test mode    the site can't take the opposite value, or its
                                effect can't reach a flop or a port as a known
                                0 against a known 1, with the ties, the held
                                inputs and the unknown SRAM outputs as they are
==============================  ===============================================

The last class is found by following the values that are still possible,
good and faulty in pairs, from the fault site forward. 6,964 of its
faults (uncollapsed) are ``RESET_B`` stuck at 1 on every flop and the lockup
latch, because the resets stay released in test. The coverage is detected
over all faults less the untestable ones. The fault coverage over all faults
is printed beside it.

Results
-------

Collapsed faults by class, from ``build/checks/scan_patterns/grade.log``:

======================================  ===========  ===========
Class                                   Base         Revision
======================================  ===========  ===========
detected in capture                     58,321       58,122
detected in shift                       60,183       60,620
undetected                              27,262       27,208
untestable, spare cells, open outputs   9,472        9,472
untestable, other cells, open outputs   16           16
untestable, seen only at SRAM inputs    2,982        2,960
untestable, behind SRAM outputs         656          656
untestable, held or blocked in test     9,353        9,508
all (uncollapsed)                       168,245      168,562
                                        (234,578)    (233,726)
coverage                                81.30%       81.36%
fault coverage                          70.44%       70.44%
======================================  ===========  ===========

The base's log ends with::

  after 32768 capture patterns: 118504 detected, 81.30%
  times: reading 1.4 s, simulation 35.7 s, untestable check 5.2 s, all 42.4 s
  self-check: 1002 faults simulated again in full, 0 disagree
  FIGURE stuck_at_coverage_pct 81.30
  FIGURE stuck_at_fault_coverage_pct 70.44

The coverage as the capture patterns accumulate:

========  ========  ========
Patterns  Base      Revision
========  ========  ========
64        74.02%    74.11%
256       77.36%    77.43%
1,024     78.64%    78.71%
4,096     79.69%    79.76%
16,384    80.94%    81.00%
32,768    81.30%    81.36%
========  ========  ========

Doubling the patterns now gains less than 0.4 points. Another seed (7)
gives 81.27% and 81.33%. With the SRAM outputs taken as free inputs instead
of X (``--sram-outputs free``) the figures rise only to 81.45% and 81.50%.

Of the 43,816 uncollapsed faults left undetected in the base, 34,730 lie in
logic whose nearest flops belong to the signature searches
(``g_port[*].u_search``), 5,972 in the classify stage and 1,365 in the
statistics counters. A search compares a 32-bit magic at every byte offset,
and a random pattern matches it with a chance of 2^-32, so the compare
trees and what follows a match are never exercised. The address decode of
the AXI4-Lite port is hard to reach for the same reason. Deterministic
patterns for these faults, or test points in the compare trees, would be
needed to go further. Neither is part of this run.

Checks of the grader
--------------------

Three checks tie the grader's results to the netlist. They ran as part of ``make
scan-patterns`` on both outlines.

* The first block of each mode is simulated again in full, gate by gate, for
  about 500 faults, and must give the same verdict as the event-driven fault
  propagation. 1,002 and 1,004 faults were checked, and none disagreed.
* The first eight capture patterns are loaded through the chains in the
  simulator, with the kit's cell models and port-only SRAM stubs, captured
  with one edge and unloaded (``tests/scan_capture_tb.sv``). Every known bit
  at the outputs and at ``scan_out`` must equal the grader's, and a bit the
  grader knows must not be X in the simulator. 57,464 bits were compared in
  each outline with no mismatch, and no bit was known on one side only. The
  check failed as it should on a copy of the expected bits with one bit
  changed.
* Four sampled input-pin faults are tied to their stuck value in copies of
  the netlist and run through the same check. Two that the grader detects
  must fail it at the pattern where the grader found them first, and two that
  no pattern detects must pass.

::

  8 patterns: 57464 bits compared, 0 mismatches, 0 unknown here, 0 known only here
  scan capture of 8 patterns on .../release13/build/layout/base/final.v: pass, 8.6 s
  _22343_ A2 stuck-at 0: fails at pattern 5, as graded
  u_bytes.g_pending[3].delayed_bytes[17]$_DFF_P_ D stuck-at 0: fails at pattern 0, as graded
  _17899_ C stuck-at 1: passes, as graded
  _27598_ A1 stuck-at 0: passes, as graded

``make scan-patterns-bad`` shows that the grader refuses a netlist it can't
read whole, and that it fails a bar it does not reach::

  FAIL .../scan_patterns_bad/unknown_cell.v:259410: cell sg13g2_nand2_9 of _14971_ is in no Liberty file
  FAIL combinational loop through 1 gates (_14971_), 8 gates behind it
  FAIL 1 scan flops are on no chain, spare_classify_49_sdfrbpq_1_0 among them
  FAIL stuck-at coverage 74.43% is below the bar of 99.00%

The grader also traces every chain from ``scan_in`` to ``scan_out`` and
compares the lengths with the stitch log. The cut chain above is the copy
that ``make scan-shift-bad`` uses.

Release 1.4
-----------

The metal change of release 1.4 takes about 50 spare gates and the carry
flop's ``D``. On the gated copies of both 1.3 outlines that ``make
gating-study`` writes (``final_gated.v``), the figure does not move:

======================================  ===============  ===============
Class                                   Base, 1.3 / 1.4  Rev, 1.3 / 1.4
======================================  ===============  ===============
detected                                118,504 /        118,742 /
                                        118,513          118,751
untestable, spare cells, open outputs   9,472 / 9,291    9,472 / 9,291
untestable, seen only at SRAM inputs    2,982 / 3,083    2,960 / 3,059
all                                     168,245 /        168,562 /
                                        168,171          168,486
coverage                                81.30% / 81.30%  81.36% / 81.36%
fault coverage                          70.44% / 70.47%  70.44% / 70.48%
======================================  ===============  ===============

The taken gates leave the spare class, but the enables that they build
drive only the macros' write enables, so their faults join the class seen
only at SRAM inputs. A scan test can't find faults in the new enables. The
faults that become detected are those of the carry cluster
(``spare_search0_18``: its inverter, NOR2 and the flop's ``D``) and of the
moved ID revision bit (``_18338_`` and the tie-high ``u_high`` of bit 0).

Run time and settings
---------------------

``make scan-patterns`` took 95 s for the base and 75 s for the revision on
two threads, of which the grading took 42 and 35 s and each simulator run
about 9 s. It peaked at 0.28 GB. The bar
(``SCAN_PATTERNS_BAR``) is 80.5%, just under what the 1.3 netlists reach,
including the base's scan-stitched netlist (80.96%), which CI's scan checks
read. The revision is checked against the base's stitch log, since it is
built from the base's scan netlist, and its chains have the same lengths.

Not covered
-----------

* The routed 1.4 netlists do not exist yet. The 1.4 figures above come from
  the gating study's copies and must be repeated on the routed layouts.
* Only random patterns were run. No deterministic pattern generation was
  done, so the undetected class also holds faults that no pattern could
  find.
* Equivalence collapsing only, with no dominance, and no faults on the
  ports themselves or on the macro pins. Transition faults were not graded.
* The shift class rests on one shift edge with random chain contents. It
  stands for the flush, which was not rerun with each fault.
* The resets were never pulsed, so ``RESET_B`` stuck at 1 counts as
  untestable.
* ``make scan-patterns`` is in neither CI nor ``make signoff``.
