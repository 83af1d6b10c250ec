Release 1.4
===========

Release 1.4 is commit e4c1184. It writes each SRAM word only when its op
changes it or a clear zeroes it (*HOPAK-SQT specification*, section Write
gating of the SRAM words), and makes that change in the metal layers of both
routed 1.3 layouts, with cells of the spare pool. ID REVISION goes from 2 to
3 in metal as well. ``rtl/`` holds the same logic, so that each changed
netlist is proved equal to it. The bench is the one locked for the change.

The release run
---------------

A fresh clone of the release commit, with an empty ``HOME`` and its own
``build/``, ran the following on 15 cores:

===============================================  ========  ========================================
Step                                             Time (s)  Result
===============================================  ========  ========================================
``make signoff``: synthesis, release 1.3 laid    2,523     both outlines ``SIGNOFF OPEN`` on the
out again and held to its digests, the metal               faults check alone, 19 of 19 project
change of both outlines, sign-off runs on 4                checks; exit 2, since only a pass
cores each, the project's 19 checks                        of every check passes the target
``make handoff``, both outlines                  58        pass
``make release-1.3-handoff``                     60        pass
``make handoff-release-compare``                 26        FAIL on both outlines, as in *Hand-off
                                                           views of release 1.4*
``make handoff-compare``, base and rev           4 and 3   pass, within 28 and 22 ps at slow
``make handoff-compare-bad``, base               4         passed (the comparison fails as it must)
``make check-handoff-bad``, base                 23        passed (the check fails as it must)
``make handoff-release-compare-bad``             13        passed (the comparison fails on a moved
                                                           pin and a renamed port)
``make check-release-1.3-bad``                   1         passed (the digest check fails on a
                                                           changed DEF)
``make base-layer-xor-bad``                      98        passed (4 of 10 base layers differ on a
                                                           GDS with one cell moved)
``make gds-digest``, base-eco and rev-eco        1         the digests below
===============================================  ========  ========================================

The clone's final DEF, netlist and GDS of each changed outline are those of
the working tree byte for byte, and so are the hand-off views.

The verdicts at the end of ``make signoff``::

    base: SIGNOFF OPEN hopak_sqt-base (not signed off): 30 passed; open: faults; not applicable: lock, rebuilt, levels
    rev: SIGNOFF OPEN hopak_sqt-rev (not signed off): 30 passed; open: faults; not applicable: lock, rebuilt, levels
    project checks: PASS (19 of 19)

Both outlines are ``SIGNOFF OPEN`` on one item, the faults check, where 23 of
the 25 planted faults are caught and the two misses stand in
``signoff/pending`` until the bench is unlocked (*Function sign-off of
release 1.4*). Every other check passes, goals included::

    OPEN  faults       23 of 25 items passed, 638 s
            fail enable_bytes_high_sweep_leg: no item of bench went from pass to fail; ...
            fail enable_bytes_high_wrong_bit: no item of bench went from pass to fail; ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

    power_mw 40.862 (base), 41.285 (rev); setup_slack_ns 1.4494 and 1.1371; hold_slack_ns 0.08955 and 0.090319

The goals are the cell area of release 1.3 (686,857 and 686,509 um2 against
690,600 and 697,100), setup of at least 1.1 ns and hold of at least 0.05 ns,
the power of release 1.4 (40.862 and 41.285 mW against 41.6 and 42.0) and
the bench's goals. The record check held 18 figures of each outline within
2% of ``runs/signoff.csv``. The lock check has nothing to compare in a clone
without the lock folder; in the working tree it passed.

The figures in ``runs/signoff.csv`` were recorded by a run of the working
tree at commit 39b50a3, with the same DEF, GDS and netlists.

The first whole run of the working tree, on a new machine, failed three
checks on each outline and the faults check on the revision::

    base: SIGNOFF FAIL hopak_sqt-base (not signed off): 27 passed; failed: gatesim, size, equiv; open: faults; ...
    rev: SIGNOFF FAIL hopak_sqt-rev (not signed off): 27 passed; failed: gatesim, size, equiv, faults; ...
            error run: files.synth: there is no file build/synth/hopak_sqt.v

``make signoff`` did not synthesize the 1.4 RTL, whose netlist these checks
read, and the earlier machine's build had held one. The target now runs
``make synth`` first (commit a1a5011). The revision's faults check failed
where the base's was open, because the two rows of ``signoff/pending`` were
keyed by the base configuration's name, so each miss now has a row for each
outline's run (``hopak_sqt-base``, ``hopak_sqt-rev``). The 19 project checks
passed in that run too.

The start
---------

``make`` lays release 1.3 out again in a worktree of commit 06f689c under
``build/release-1.3``, with that commit's own scripts, and ``make
check-release-1.3`` holds the result to the digests recorded for the release
before the ECO stage reads it::

    build/layout/base/final.def: OK
    build/layout/base/final.v: OK
    build/layout/rev/final.def: OK
    build/layout/rev/final.v: OK

``make check-release-1.3-bad`` fails the check on a copy of the base's DEF
with one character changed (``build/layout/base/final.def: FAILED``).
Laying out both outlines of 06f689c took under three minutes on this
machine.

The change
----------

``eco/write_gating_base.txt`` and ``eco/write_gating_rev.txt`` list every pin
that the change moves, as ``scripts/measure_gating_distances.py`` planned
them. The ECO stage (``flow/eco.tcl`` with ``ECO_METAL_ONLY=1``) joins those
pins and nothing else, keeps every cell and fill cell in place, and routes
what changed:

=========================================  ===============  ===============
                                           base             rev
=========================================  ===============  ===============
spares taken                               51               51
new nets                                   50               50
old nets with changed pins                 60               60
old nets laid again with the same pins     130              155
cells added, moved or resized              0                0
largest fanout of a new or loaded source   7                7
farthest register from a complete cluster  191.6 um         194.2 um
complete clusters left                     130 of 148       130 of 148
=========================================  ===============  ===============

The ID revision bit 0 is driven by ``spare_host_24_inv_1_1`` (base) and
``spare_host_34_inv_1_1`` (rev), whose input stays on its own cluster's
tie-low. ``make check-revision`` follows each field bit from its read
multiplexer pin back to a tie cell::

      0    1   1  _18338_/A1 <- spare_host_24_inv_1_1/Y (sg13g2_inv_1) <- spare_host_24_tie_low_0/L_LO (sg13g2_tielo)
      2    0   0  _18384_/B <- u_host.g_revision[2].u_bit.u_low/L_LO (sg13g2_tielo)
    revision field: PASS (0x03)

``make check-spares`` holds each layout to its list and reports the reach of
what is left::

    farthest register 191.6 um from the nearest complete cluster, against 200 um: u_host.result_counters\[24\]$_DFF_PP0_ (host), spare_classify_25
    clusters 148 (130 complete and placed), spare cells 2109, tie cells 740
    spare pool: PASS

Routing the change
------------------

The change's nets cross the macro channel to every macro's port B, so its
legs are long (up to 2.2 mm), and the first route cost the revision's
thin setup margin. Each attempt was judged by sign-off's slack on the routed
revision:

=====  ===================================================  ===========  ===========  ============  =======
Route  Rules for the change's signal nets                   Old nets     Setup, base  Setup, rev    Commit
                                                            laid again   (ns)         (ns)
=====  ===================================================  ===========  ===========  ============  =======
1.3    (release 1.3)                                        \-           +1.451       +1.143        06f689c
A      none                                                 13 / 19      +1.450       +1.109        d6afad8
B      twice the spacing on every layer                     216 / 226    \-           \-            trial
C      Metal4 and Metal5                                    55 / 60      +1.449       +1.114        trial
D      Metal4 and Metal5, twice the spacing there           130 / 155    +1.449       +1.137        bb22412
E      D, with the block's pin nets routed first            130 / 155    +1.449       +1.137        c050c9a
=====  ===================================================  ===========  ===========  ============  =======

In A the new leg of ``verdict_data[47]`` ran on the Metal4 track beside
``_02001_``, a net of the revision's worst path into
``u_classify.stage6_class[0]``, and added 1.7 fF of coupling to it, which
took 34 ps. B moved so many old nets that it was not timed. C kept the new
legs above the logic's Metal2 and Metal3 wiring but still beside its Metal4.
D keeps the revision within 6 ps of release 1.3. Its route laid
``verdict_data[37]`` again on the revision, which moved that pin's antenna
figures in the abstract, so E has the router take the block's pin nets first
and move them last. E gives the base the same layout as D byte for byte and
the revision the same slack, and no pin net is laid again.

On E's revision the 6 ps are spread over the 38 stages of the worst path:
one of its nets was laid again (``net5495``, whose capacitance fell by
0.13 fF), and the largest single change is 0.68 fF more on the net of
``rebuffer10065``, whose own wires did not move, so it is the coupling of new
or moved neighbours. No single net would give the margin back, and the path
keeps 37 ps above the 1.1 ns goal.

Wire by layer, against the routed 1.3 layouts (``scripts/compare_routing.py``):

==========  ==================  ==================
Layer       base (um)           rev (um)
==========  ==================  ==================
Metal1      -36                 -73
Metal2      -1,203              -1,098
Metal3      -687                -1,012
Metal4      +4,894              +5,760
Metal5      +12,957             +16,157
total       +15,925             +19,734
==========  ==================  ==================

The incremental global route printed no overflow and wrote no congestion
report, and the detailed route ended with no violation on both outlines. Three nets of the base
had antenna violations after the first pass, and the router mended them by a
change of layer (4 jumpers), since a metal-only change adds no diode. The
revision had none, and the final antenna check finds none on either.

Timing of the new paths
-----------------------

``make enable-slack`` times every macro pin that the change moves onto a new
enable, and the carry flop's D, on sign-off's extracted wires of the release
run: setup at slow, hold at fast. The figures are the worse of each macro's
``B_MEN`` and ``B_WEN``, in ns, base / rev, against the study's estimates
(*HOPAK-SQT specification*, section Write gating of the SRAM words):

=========  ===============  ===============  ===============  ===============
Word       Setup, routed    Setup, study     Hold, routed     Hold, study
=========  ===============  ===============  ===============  ===============
SEQ        5.23 / 4.90      4.71 / 4.51      0.49 / 0.44      0.53 / 0.47
FLAGS      5.05 / 4.80      4.46 / 4.40      0.52 / 0.50      0.61 / 0.58
WIN0       5.13 / 4.62      4.60 / 4.11      0.36 / 0.41      0.37 / 0.44
WIN1       4.95 / 4.79      4.52 / 4.54      0.54 / 0.49      0.58 / 0.55
INORDER    4.42 / 5.03      4.13 / 4.88      0.63 / 0.77      0.75 / 0.84
LOSS       4.38 / 5.04      4.12 / 4.90      0.62 / 0.82      0.80 / 0.90
DUP        5.23 / 5.77      4.99 / 5.53      0.50 / 0.60      0.52 / 0.59
REORDER    5.26 / 5.68      5.02 / 5.58      0.58 / 0.65      0.58 / 0.68
LATE       5.17 / 5.35      4.87 / 5.22      0.50 / 0.75      0.56 / 0.81
BYTES_HI   6.24 / 6.34      5.98 / 6.04      0.48 / 0.46      0.43 / 0.46
carry D    5.66 / 5.83      5.34 / 5.47      0.33 / 0.35      0.33 / 0.36
=========  ===============  ===============  ===============  ===============

Every routed setup slack is 0.10 to 0.59 ns better than the estimate, which
took each leg as a wire of the flow's Metal2 and Metal3 model, where the legs now
run on Metal4 and Metal5. Hold came out up to 0.18 ns under the estimate
(LOSS on base), with +0.33 ns left at the least, on the carry flop. The
whole design's worst paths are given above.

Power
-----

==================================  ==========  ==========  ==========  ==========
Figure (mW, workload, typical)      base 1.3    base 1.4    rev 1.3     rev 1.4
==================================  ==========  ==========  ==========  ==========
sign-off's power                    44.232      40.862      44.655      41.285
goal                                43.96       41.6        43.86       42.0
study's estimate                    \-          40.86       \-          41.28
macros, sign-off                    17.924      14.550      17.926      14.552
block, each access charged once     72.612      66.198      73.035      66.622
goal                                \-          66.9        \-          67.3
study's estimate                    \-          66.2        \-          66.6
==================================  ==========  ==========  ==========  ==========

By sign-off's figure the change saves 3.370 mW on both outlines, which is the
study's 3.37 mW. With each access charged once it saves 6.414 mW (base) and
6.413 mW (rev) against the study's 6.42 mW. The 50 gates and their wires
add under 0.01 mW, against the 0.7 mW that each goal allowed for them.
``make sram-access-study`` printed::

    FIGURE sram_access_block_power_mw_base 66.198
    FIGURE sram_access_block_power_mw_rev 66.622
    SRAM POWER PASS

Release 1.3 against release 1.4
-------------------------------

From the whole sign-off runs of each:

=================================  ==============  ==============  ==============  ==============
Figure                             base 1.3        base 1.4        rev 1.3         rev 1.4
=================================  ==============  ==============  ==============  ==============
setup at slow                      +1.451 ns       +1.449 ns       +1.143 ns       +1.137 ns
hold, slow and fast                +0.279, +0.090  +0.279, +0.090  +0.229, +0.090  +0.228, +0.090
shift setup at slow                +7.050 ns       +7.050 ns       +6.711 ns       +6.710 ns
cell area                          686,857 um2     686,857 um2     686,509 um2     686,509 um2
routed cells                       32,491          32,491          32,294          32,294
power, workload at typical         44.23 mW        40.86 mW        44.66 mW        41.29 mW
clock latency at slow              1.914 ns        1.915 ns        1.909 ns        1.910 ns
IR drop, VDD                       0.141%          0.141%          0.275%          0.275%
wire length                        3.735 m         3.751 m         3.867 m         3.887 m
=================================  ==============  ==============  ==============  ==============

The clock latency is that of ``axi_clk`` at its port registers. The hold
slack of the revision at slow fell by 1 ps.

Checks on the changed layouts
-----------------------------

=========================  ===============================================================
Check                      Result
=========================  ===============================================================
base-layer XOR             every layer below Metal1, fill cells and texts included, equal
                           to release 1.3's GDS: 10 layers, no difference, on both
                           outlines (``base layers: PASS``)
scan shift                 eight chains of 866 to 871 flops, each pattern out after its
                           length, on both changed netlists
stuck-at grade             81.30% (base) and 81.36% (rev), as in release 1.3; fault
                           coverage 70.47% and 70.48%, from 70.44% in both
equivalence                each changed netlist against the 1.4 RTL, and the changed
                           revision against the changed base: ``EQUIVALENT`` (exit 0)
pins                       1,277 of 1,277 equal to the pin file in each outline, and every
                           kept pin of the revision equal to the base's
gate-level bench           sign-off's gatesim on both changed netlists: pass
reset noise                ``make reset-noise`` on both changed layouts: the check names
                           the same six nets in each outline as in release 1.3, with the
                           same figures within 0.01, and simulated with their couplings
                           scaled up to the whole net every flop holds, as in 1.3
                           (*Reset tree noise*)
extra DRC rules            ``make drc-extra`` on both changed GDS files (the digests
                           below), 4 cores each, side by side: 862 rules and no marker
                           on either, in 4,921 s (base) and 4,618 s (rev); run in the
                           working tree, on GDS files with the release run's digests
=========================  ===============================================================

GDS
---

Both GDS files are written with their dates as zero from 1.4 on, so the same
DEF gives the same file. The release run's digests::

    85487e7a2063c87709b35a489896e5527844a4686a1e8936fe4b952ba27bf231  base
    cfadbebd3220d6caedbc42a05a99fd13e13ba8714d0bb2039366d8dffe5e0a7e  rev

Hand-off
--------

*Hand-off views of release 1.4* gives the views against release 1.3. The
pins, the pin file and the constraints are unchanged, and so are the
abstract's pins with their antenna figures. The abstract's obstructions on
Metal1 to Metal5 and up to 23 output pin capacitances are not, because the
new wires lie there, so ``make handoff-release-compare`` fails and stands in
``signoff/pending`` as ``handoff-release-abstract``.

CI
--

``bash .ci/run`` on a clean clone of 3b84b53, which adds only documents and
records to the release commit, with an empty ``HOME``, passed all eight
steps (``8 passed, 0 failed``) in 527 s. Its function step ran lock, design,
bench, coverage, mutants and the 25 faults, open on the same two misses.

Not run or open
---------------

* The two faults that the bench misses (above) and the four interface
  outcomes that it does not check (``signoff/pending``) wait for the bench
  to be unlocked.
* The hand-off comparison with release 1.3 fails on the obstructions and pin
  capacitances, as above.
* Metal and active density were not checked, as before.
