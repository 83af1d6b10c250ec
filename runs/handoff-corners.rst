Hand-off models at the sign-off corners
=======================================

Each outline is handed over with a timing model and a SPEF file for the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). Sign-off times the
slow corner with maximum wire RC and the fast corner with minimum RC, and the
chip will time our block through these views, so each view must rest on the
wires that sign-off gives its corner. Until this change they did not. Both
corners were extracted alike with the flow's one nominal rule set, and with a
via resistance a tenth of the kit's.

Cause
-----

``flow/handoff_model.tcl`` extracted the routed database in each corner's
session with the same rules and no corner factor, so the slow and fast SPEF
files carried the same wires and only the cells differed. The extraction also
took its via resistance from the database. Every layout stage loads the
platform's wire models (``setRC.tcl``), which set 2 ohm a cut on Via1 to Via4,
0.4 ohm on TopVia1 and 0.22 ohm on TopVia2, a tenth of the technology LEF's
values. Those figures serve the estimates of placement and repair, but the
extraction took them too. The base outline's SPEF held 2.197 Mohm of
resistance in all, against 6.867 Mohm in sign-off's (table below).

How sign-off builds its corners
-------------------------------

We ran ``signoff run --only slack`` (signoff 1.6d) on the routed layouts of
commit 61d3070 of both outlines, from a copy of the configuration whose
``[files]`` point to those layouts, and read the parasitics step and
``timing/func/CORNER/`` in its output folder. Both runs passed 39 of 39 items,
with setup slack +1.041 ns and hold +0.084 ns on base and +1.002 ns and
+0.081 ns on rev, as at sign-off.

Sign-off extracts the routed DEF once, with OpenRCX and the kit's pattern
rules (the same file as the flow's, model 0), after setting the cut
resistances to the technology LEF's values: 22 ohm for Cont, 20 ohm for Via1
to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2. It then writes that one
extraction for every corner and changes only the capacitance unit in the
header:

::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
    typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

The bodies of the three files are the same. Every capacitance, couplings
included, is therefore 1.12 times the extracted value at slow and 0.88 times
at fast, and the resistance is the extracted one at every corner. The "about
11%" of sign-off's help is 12% on capacitance and nothing on resistance for
this kit.

Fix
---

``flow/handoff_model.tcl`` now sets the kit's via resistances with
``set_layer_rc -via`` before it extracts, extracts once at nominal, and writes
the corner's SPEF with every capacitance (net totals, ground and coupling)
multiplied by 1.12 or 0.88, leaving ``C_UNIT`` at 1 PF. The layout tool has no
command that scales an extraction, so the script rewrites the values itself,
and no reader has to honour a scaled unit. The session reads that SPEF back
before it writes the model, so each Liberty file rests on its own corner's
wires. Each corner still has a session of its own.

``flow/handoff_check.tcl`` sums each SPEF in its own units and fails unless
the slow one has 1.12 / 0.88 = 1.2727 times the capacitance of the fast one
and the same resistance, each within 0.1%. ``make check-handoff-bad`` hands it
views whose fast SPEF is the slow one, and it fails as it must (base shown,
rev alike):

::

    SPEF: 593.4 pF at slow, 466.3 pF at fast (ratio 1.2727), 6.840 Mohm at slow, 6.840 Mohm at fast
    hand-off views of /var/cache/hopak/before/base checked
    FAIL the slow SPEF has 1.0000 times the capacitance of the fast one, not 1.2727 (1.12 / 0.88)
    the hand-off check failed on the fast SPEF, as expected

The totals of the handed-over SPEF files, before and after, against sign-off's
own:

=======  ======  ===============  ===============  ===============
Outline  Corner  Before           After            Sign-off
=======  ======  ===============  ===============  ===============
base     slow    529.8 pF, 2.197  593.4 pF, 6.840  577.4 pF, 6.867
base     fast    529.8 pF, 2.197  466.3 pF, 6.840  453.7 pF, 6.867
rev      slow    526.6 pF, 2.206  589.8 pF, 6.855  572.3 pF, 6.881
rev      fast    526.6 pF, 2.206  463.4 pF, 6.855  449.6 pF, 6.881
=======  ======  ===============  ===============  ===============

Resistance is in Mohm, summed over all resistors of all nets.

Comparison with sign-off's paths
--------------------------------

``make handoff-compare`` times each corner's model in a shell that holds the
block as its one instance, with the functional constraints and propagated
clocks, so the model sees the same ``sg13g2_buf_4`` drivers, 10 fF loads,
derates and uncertainties as sign-off. It then reads sign-off's ``sta.tsv`` of
the same corner, given as ``COMPARE_SIGNOFF_DIR``, and turns each side's worst
slack for a port back into the arc that it checks.

==========  ==================================================================
Arc         Value
==========  ==================================================================
setup       data arrival at the first register plus its setup time, less the
            capture clock's arrival there, both counted from the pins
hold        capture clock arrival plus hold time, less the data arrival
output max  latest arrival at the port, counted from the clock edge at its pin
output min  earliest arrival at the port, counted the same way
==========  ==================================================================

Sign-off counts the port budgets from the clock arrival at a reference
register, which the timer derates as it does the data path (late for setup,
early for hold), so that term is added back on its side. We checked the
conversion by hand against the two full port paths that sign-off's own
reports print on base, ``s_axi_araddr[4]`` setup at slow (5.258 ns) and
``mac1_tvalid`` hold at fast (0.512 ns), and both agree with the path's own
lines. The target fails when a port or arc is missing on either side.

The models below were written by ``make handoff`` with this change from the
layouts of commit 61d3070, and the sign-off values come from the ``--only
slack`` runs above on the same layouts. Values are in ns, and the difference
is the model less sign-off.

Base outline:

=================  ========  ==============  ==========  ========  =======  ==========  ========  =======
Port               Clock     Arc             Slow model  Sign-off     Diff  Fast model  Sign-off     Diff
=================  ========  ==============  ==========  ========  =======  ==========  ========  =======
mac0_tdata[5]      clk       setup               -0.401    -0.385   -0.016      -0.282    -0.276   -0.006
mac0_tdata[5]      clk       hold                 0.731     0.712   +0.019       0.417     0.410   +0.007
mac3_tvalid        clk       setup               -0.221    -0.223   +0.002      -0.205    -0.205   +0.000
mac3_tvalid        clk       hold                 0.918     0.913   +0.005       0.486     0.483   +0.003
tx_in_data[0]      clk       setup               -0.417    -0.409   -0.008      -0.282    -0.278   -0.004
tx_in_data[0]      clk       hold                 0.742     0.733   +0.009       0.416     0.412   +0.004
tx_in_data[255]    clk       setup               -0.396    -0.385   -0.011      -0.270    -0.266   -0.004
tx_in_data[255]    clk       hold                 0.720     0.709   +0.011       0.404     0.399   +0.005
tx_out_data[0]     clk       output max           2.260     2.239   +0.021       0.988     0.980   +0.008
tx_out_data[0]     clk       output min           2.033     2.016   +0.017       0.892     0.885   +0.007
tx_out_data[255]   clk       output max           2.079     2.063   +0.016       0.937     0.931   +0.006
tx_out_data[255]   clk       output min           1.875     1.862   +0.013       0.847     0.842   +0.005
verdict_valid      clk       output max           2.772     2.774   -0.002       1.124     1.124   +0.000
verdict_valid      clk       output min           2.428     2.430   -0.002       0.991     0.990   +0.001
verdict_data[47]   clk       output max           2.250     2.239   +0.011       1.002     0.998   +0.004
verdict_data[47]   clk       output min           2.020     2.011   +0.009       0.901     0.898   +0.003
s_axi_bready       axi_clk   setup               -0.667    -0.657   -0.010      -0.304    -0.300   -0.004
s_axi_bready       axi_clk   hold                 1.038     1.025   +0.013       0.455     0.450   +0.005
s_axi_wdata[0]     axi_clk   setup               -0.162    -0.183   +0.021      -0.183    -0.187   +0.004
s_axi_wdata[0]     axi_clk   hold                 0.615     0.625   -0.010       0.350     0.352   -0.002
s_axi_rdata[0]     axi_clk   output max           4.374     4.323   +0.051       1.641     1.627   +0.014
s_axi_rdata[0]     axi_clk   output min           3.860     3.826   +0.034       1.455     1.444   +0.011
s_axi_bvalid       axi_clk   output max           2.287     2.267   +0.020       0.969     0.962   +0.007
s_axi_bvalid       axi_clk   output min           2.062     2.045   +0.017       0.875     0.869   +0.006
=================  ========  ==============  ==========  ========  =======  ==========  ========  =======

Revised outline:

=================  ========  ==============  ==========  ========  =======  ==========  ========  =======
Port               Clock     Arc             Slow model  Sign-off     Diff  Fast model  Sign-off     Diff
=================  ========  ==============  ==========  ========  =======  ==========  ========  =======
mac0_tdata[5]      clk       setup               -0.899    -0.888   -0.011      -0.441    -0.435   -0.006
mac0_tdata[5]      clk       hold                 1.242     1.230   +0.012       0.580     0.574   +0.006
mac3_tvalid        clk       setup               -0.540    -0.543   +0.003      -0.335    -0.334   -0.001
mac3_tvalid        clk       hold                 1.122     1.115   +0.007       0.531     0.528   +0.003
tx_in_data[0]      clk       setup               -0.750    -0.739   -0.011      -0.384    -0.378   -0.006
tx_in_data[0]      clk       hold                 1.107     1.094   +0.013       0.527     0.522   +0.005
tx_in_data[255]    clk       setup               -0.622    -0.610   -0.012      -0.340    -0.335   -0.005
tx_in_data[255]    clk       hold                 1.001     0.988   +0.013       0.491     0.485   +0.006
tx_out_data[0]     clk       output max           2.555     2.539   +0.016       1.127     1.120   +0.007
tx_out_data[0]     clk       output min           2.306     2.294   +0.012       1.018     1.014   +0.004
tx_out_data[255]   clk       output max           2.500     2.479   +0.021       1.102     1.093   +0.009
tx_out_data[255]   clk       output min           2.255     2.238   +0.017       0.996     0.988   +0.008
verdict_valid      clk       output max           2.862     2.867   -0.005       1.200     1.201   -0.001
verdict_valid      clk       output min           2.545     2.548   -0.003       1.070     1.071   -0.001
verdict_data[47]   clk       output max           2.708     2.695   +0.013       1.133     1.128   +0.005
verdict_data[47]   clk       output min           2.418     2.407   +0.011       1.014     1.011   +0.003
s_axi_bready       axi_clk   setup               -0.748    -0.742   -0.006      -0.326    -0.324   -0.002
s_axi_bready       axi_clk   hold                 1.186     1.177   +0.009       0.498     0.495   +0.003
s_axi_wdata[0]     axi_clk   setup               -0.699    -0.687   -0.012      -0.348    -0.342   -0.006
s_axi_wdata[0]     axi_clk   hold                 1.159     1.145   +0.014       0.519     0.512   +0.007
s_axi_rdata[0]     axi_clk   output max           4.045     4.063   -0.018       1.561     1.567   -0.006
s_axi_rdata[0]     axi_clk   output min           3.499     3.511   -0.012       1.357     1.361   -0.004
s_axi_bvalid       axi_clk   output max           2.611     2.594   +0.017       1.090     1.084   +0.006
s_axi_bvalid       axi_clk   output min           2.354     2.340   +0.014       0.984     0.979   +0.005
=================  ========  ==============  ==========  ========  =======  ==========  ========  =======

Before the change the models were optimistic at slow. On base every
clock-to-output arc was 0.085 to 0.293 ns short of sign-off's, and every input
hold arc 0.046 to 0.137 ns short (``mac0_tdata[5]`` hold 0.575 ns against
0.712 ns). The largest
difference of the 24 arcs, with the capacitance scaling alone as a middle step
on base:

=======  ======  =======================  ========================  ====================
Outline  Corner  Before (nominal wires)   Corner capacitance only   After (and kit vias)
=======  ======  =======================  ========================  ====================
base     slow    0.293                    0.091                     0.051
base     fast    0.091                    0.112                     0.014
rev      slow    0.248                    not run                   0.021
rev      fast    0.064                    not run                   0.009
=======  ======  =======================  ========================  ====================

The via resistance is the larger part of the fix. With the capacitance scaled
but the platform's vias, the fast models were further from sign-off than the
nominal ones had been.

What still differs and why
--------------------------

After the change every arc is within 21 ps of sign-off's, except
``s_axi_rdata[0]`` at the slow corner of base (51 ps on max, 34 ps on min).

- The layout tool's extraction gives 2.8% (base) and 3.1% (rev) more
  capacitance than sign-off's OpenRCX run on the same rules (529.8 against
  515.6 pF and 526.6 against 510.9 pF at nominal), and the corner factors
  carry that into both corners. Most differences fit a slightly longer clock
  latency in the models. Input setup arcs come out up to 16 ps smaller, hold
  arcs up to 19 ps larger and clock-to-output arcs mostly longer, by up to
  21 ps. The ``s_axi_rdata[0]`` arc is about 4.3 ns long at slow, twice the
  others, so the same share gives more. ``s_axi_wdata[0]`` on base goes the
  other way (setup 21 ps larger at slow), which has not been traced.
- The models' setup and hold arcs hold the constraints' 5% derates, and their
  clock-to-output arcs do not. A model written from constraints without
  ``set_timing_derate`` moved the ``mac3_tvalid`` setup arc from -0.180 to
  -0.237 ns (first table entry) and left the ``tx_out_data[0]`` arc at
  2.034 ns. The shell derates only the delay arcs, as sign-off does, and the
  chip must do the same.
- With ideal clocks the timer moves the model's clock pin back by the model's
  clock tree path (1.55 ns for ``clk`` at slow), so no arc compares. The
  comparison propagates the clocks for that reason, and so must the chip.

Not checked
-----------

Sign-off keeps one path for each endpoint, so a port that shares its first
registers with other ports may have no path of its own in its reports.
``s_axi_awvalid`` has no hold path on either outline, and
``s_axi_araddr[5]`` has none at all except a setup path at the fast corner of
rev. The comparison fails on them (exit 2, "3 arcs are missing" at slow). For
``s_axi_arvalid`` on base the listed paths are not its worst, and the model's
arcs lie 1.593 ns (setup) and 0.703 ns (hold) above them at slow. The default
port list therefore takes ``s_axi_bready`` and ``s_axi_wdata[0]`` for the
AXI4-Lite inputs, since sign-off lists paths of their own at both corners of
both outlines. ``make handoff-compare-bad`` checks that a port without paths
(``scan_mode``, held by case analysis) fails the comparison.

The typical corner, for which no model is handed over, the shift mode, the
models' tables away from the constraints' drivers and loads, and the pin
capacitances were not compared. No chip-level run has read the new views.

The flow's own ``final.spef`` and the reports of ``flow/finish.tcl`` still
use the platform's via resistance, so the flow's last timing reads optimistic
against sign-off's. Sign-off is not affected, since it extracts afresh.
``finish.tcl`` was left as it is because it is an input of the routed stage.

The views were written from copies of the routed layouts of commit 61d3070
and must be written again by ``make handoff`` from the layouts that are
signed off.
