Revised outline
===============

The revised outline (variant ``rev``) is the base block with the 113.40 um
north strip ceded to the capture block. Its die is 3828.00 x 1825.74 um and
its core 3787.68 x 1780.38 um, with the same origin, width and south edge as
the base. It is laid out again from the base's scan-inserted netlist with
``make gds LAYOUT_VARIANT=rev`` and signed off with ``make signoff
LAYOUT_VARIANT=rev``, which runs ``signoff run signoff/hopak_sqt_rev.toml -D
variant=rev`` and then the scan shift flush, the four-state reset check, the
floorplan check and the pin check. Layout ran on 6 threads, the router
included, and took about 100 s from the floorplan to the GDS.

.. image:: signoff-rev.png
   :alt: routed revised layout, drawn from its GDS by make routed-picture LAYOUT_VARIANT=rev
   :width: 500

Start and stages
----------------

We start from ``build/layout/base/5_scan_stitch.v``. It is the last netlist
of the base flow before placement repair: every flop is a scan flop, the eight
chains and the lockup latch are stitched, and the ``scan_en`` tree and the 256
pass-through repeaters are in. ``4_global_place.v`` has no chains yet.
``6_place.v`` already holds port buffers and cones of logic that the setup
repair rebuilt, which the frozen logic check counts as changes (see below).
Port buffers, clock trees and repair come again in the revision's own stages.

The revision's floorplan reads the base's ``floorplan.vars`` and lowers the
core and die top by the strip, so the upper macro row, whose top already lay
at the strip's bottom, stays where it was. ``macros.tcl`` places all eleven
macros again and puts them at the base's coordinates. The side pins are
copied shape for shape from the base's DEF, and the north pins keep their x
and move down with the edge. The fences are made again, since Verilog does
not carry them, and the repeaters and the ``scan_en`` tree are found by name,
placed and kept from repair as in the base. The chains keep the base's order.
There is no scan replace or stitch stage. Power grid, global placement,
placement repair, clock trees, routing and the GDS are the base's scripts.

What the runs changed
---------------------

The first floorplan reserved a pass-through column 1.92 um wider than the
base's. Placement repair had upsized the west stage flops to
``sg13g2_sdfrbpq_2``, and the column is sized from their area. That would
have moved the upper row's wide gap from under the copied verdict pins. The
column now counts each flop at its smallest drive, which is what synthesis
gave the base, so both outlines get the same column and the same macro
places.

The first run to global route overflowed in the upper row's 40 um gaps, by
470 tracks on 239 gcell edges, with the tightest area at (2995, 1411) um at
105% of what detailed routing can fill (the router's lines are in
``tools/README.rst``, section Log excerpts).

Every overflowed edge was vertical, in the gaps between FLAGS and IN_ORDER
and between SEQ and FLAGS, in the wide gap and at the east end of the row.
The nets on them were the pass-through segments from the repeaters to the
east stage and the buffers that split them. The first
placement buffers each of those 2.2 mm segments once. In the base about half
of those buffers stood in the north strip above the row. With the strip gone
all 256 stood in the channel below it, and each segment dropped through a gap
to reach its buffer. The revision now puts those buffers into the east
stage's fence and keeps their nets from further buffering. The segments then
run on Metal5 from the wide gap to the east column. Global route then had no
overflow, and the limits report of the final stage lists no slew or
capacitance miss.

To see whether the frozen logic check would pass, we first ran it on the base
itself, comparing its final layout with its own scan netlist::

    FAIL  frozen       1 of 2 items passed, 75 s
            fail logic: 417 changes: g_port[0].u_search.frame_end_valid (its logic differs
            from remap12370.Y on), g_port[0].u_search.frame_length[0] ...

The base's setup repair had rebuilt small cones of logic, which its final
netlist holds as 153 ``remap`` cells. In the revision that repair swaps no
pins, which also keeps it from rebuilding logic, so it only sizes and buffers.
The frozen check then passed on the revision (9,272 cells added, 2,281 removed
and 1,315 resized), and its final netlist holds no ``remap`` cell.

The equivalence tool proved the revision's ``final.v`` equal to the RTL with
``make equiv NETLIST=build/layout/rev/final.v``, as CI does for the base's
scan netlist, and equal to the base's ``5_scan_stitch.v`` with ``make
equiv-base NETLIST=build/layout/rev/final.v``. Both proofs hold ``scan_en``
at 0 and leave ``scan_out`` out, and each took under 20 s. CI runs the
second proof on the revision's globally placed netlist. Against the base
scan netlist of the RTL before the second review's fix, the same target
fails (no relation between the registers found, exit 2).

Results
-------

The base figures are those of the base's latest whole sign-off, on the layout
that the current flow rebuilds. The global-route figures are the flow's own
estimates, the base's from the scratch rebuild, and the rest come from the
sign-off command.

=======================================  ===================  ===================  ===================
Figure                                   ``base``             ``rev``, first run   ``rev``
=======================================  ===================  ===================  ===================
core (um)                                3787.68 x 1893.78    3787.68 x 1780.38    3787.68 x 1780.38
utilization                              50.0%                52.7% (placed)       53.3%
global route overflow (tracks)           2                    470                  0
setup WNS at global route                +1.12 ns             +1.01 ns             +1.05 ns
setup WNS and TNS, func, slow            +1.041 ns, 0                              +1.002 ns, 0
hold, func, slow and fast                +0.257, +0.084 ns                         +0.239, +0.081 ns
setup and hold, shift, worst             +4.456, +0.084 ns                         +1.834, +0.081 ns
clock latency, skew, port skew           1.577, 0.245, 0.114                       1.948, 0.229, 0.088
clock slew at typical                    54 ps                                     61 ps
power, workload                          49.5 mW                                   49.9 mW
static IR drop                           0.209% (2.51 mV)                          0.307% (3.69 mV)
router DRC, antennas, kit DRC            0, 0, 0                                   0, 0, 0
LVS                                      10 of 10                                  10 of 10
cells placed, cell area                  31,994, 681,605 um2                       32,582, 687,551 um2
wire                                     3.80 m                                    3.82 m
=======================================  ===================  ===================  ===================

The worst setup path is again a macro read, now LOSS into its capture
register (sign-off's report at slow)::

                        0.0669    0.0017    1.9072 ^ u_classify.u_ram_loss.u_macro/A_CLK
         1   25.1868    0.0929    7.8687    9.7759 ^ u_classify.u_ram_loss.u_macro/A_DOUT[30]
                        0.0567    0.0086    9.9298 ^ u_classify.loss_capture[30]$_DFF_P_/D
                                 -0.3000   11.1727   clock uncertainty
                                 -0.3234   10.9315   library setup time
                                             1.0017   slack (MET)

The worst hold check at fast is ``u_classify.stage3_op[47]`` to
``stage4_op[47]`` with +0.081 ns. The figure that moved most is shift-mode
setup, which is the 10 ns bound on ``axi_rst_n`` through the ``scan_mode``
bypass of its synchronizer. In the revision that path runs through about 30
buffers and arrives at 7.85 ns, 1.83 ns inside the bound, against 4.46 ns of
slack in the base.

Both outlines were built twice into separate folders, and the two builds of
each gave identical ``final.def`` files, so a rerun reproduces either layout.
The pin check compared the 608 south, 256 east, 364 west and 49 north pins of
the two final DEFs and found no fault. The same check fails on a copy with
``mac0_tdata[0]`` moved one Metal4 track east (``make check-pins-bad``).

Hand-off views
--------------

``make handoff LAYOUT_VARIANT=base`` and ``=rev`` write the views of each
routed database into ``build/handoff/<variant>/``:

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``hopak_sqt.gds``              the GDS of the layout
``hopak_sqt.lef``              abstract, from ``write_abstract_lef``
``hopak_sqt_slow.lib``,        timing models at 1.08 V 125 C and 1.32 V -40 C, each written
``hopak_sqt_fast.lib``         in a session with its corner alone, from the functional
                               constraints without ``set_driving_cell``
``hopak_sqt_slow.spef``,       parasitics, extracted in each corner's session
``hopak_sqt_fast.spef``
``hopak_sqt.v``                the routed netlist
``hopak_sqt_func.sdc``,        the constraints of each mode as the timer read them on the
``hopak_sqt_shift.sdc``        built trees
``hopak_sqt_pins.csv``         pin, direction, layer, x, y and edge of each signal pin
=============================  ==========================================================

The flow's extraction rules hold one model, so the two SPEF files carry the
same wires, and the corners differ in their cells. The sign-off instead takes
that capacitance times 1.12 at slow and 0.88 at fast.

The target then opens the views afresh and holds them to the routed DEF. For
both outlines the abstract has the DEF's 1,279 pins with the same
directions, each Liberty file parses and names all 1,277 signal ports, and
the pin file has a row for each of them. The check fails, as it must, on a
copy of the abstract with ``verdict_valid`` taken out. The two pin files
agree row for row on every south, east and west pin, and the 49 north pins
differ only in y, by 113.40 um. The base's views were written from the
scratch rebuild whose ``final.def`` equals the signed-off one.

Sign-off
--------

The first whole run of ``make signoff LAYOUT_VARIANT=rev`` passed every check
but one, since ``runs/signoff.csv`` had no figures for the revision yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hopak_sqt-rev: run once with --record, and commit it

The same layout was then signed off with ``signoff run
signoff/hopak_sqt_rev.toml -D variant=rev -j 6 --record``, which added the
revision's 15 figures to ``runs/signoff.csv`` beside the base's. It took 23
minutes on 6 cores::

    PASS  frozen       2 of 2 items passed, 293 s
    PASS  slack        39 of 39 items passed, 380 s
    PASS  routing      6 of 6 items passed, 645 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  lvs          10 of 10 items passed, 1333 s
    SIGNOFF PASS hopak_sqt-rev: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks in the first run all passed on the revision: the
scan shift flush (eight chains of 842 to 848 flops), the four-state reset
check, the floorplan check (52.3% with the globally placed cells) and the pin
check of the final DEFs.

A clean clone of commit 19422e1 then rebuilt both outlines from synthesis,
and each ``final.def`` equalled the signed-off one byte for byte. ``make
signoff`` and ``make signoff LAYOUT_VARIANT=rev`` in that clone gave
``SIGNOFF PASS hopak_sqt-base`` (29 passed) and ``SIGNOFF PASS
hopak_sqt-rev`` (30 passed), with the scan shift flush, the four-state reset
check, the floorplan check and, for the revision, the pin check of the final
DEFs passing. The lock check was not applicable there, since the clone
stood apart from the locked limits' source. The two runs took 35 minutes
together, 7 cores each.

What was not checked
--------------------

The sign-off command's own notes apply as in the base: the kit's extra DRC
rules were left out of the whole run (run alone afterwards, with no marker,
in *Extra DRC rules*), 43 of 24,156 compare points of the RTL check rest on
random cycles, and the IR drop is static from the TopMetal1 pins. The scan
chains were flushed in shift with the chain lengths of the base's stitch
log, which the revision keeps.
