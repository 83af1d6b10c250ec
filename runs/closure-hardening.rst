Closure hardening
=================

Both outlines passed sign-off before this work, but two parts of their clock
and reset structure were left to the tools and moved from build to build: the
clock arrival at the 22 SRAM clock pins, and the fan-out of both resets. The
locked limits also changed. The layouts were built with ``make gds`` (both
outlines, the revision from the base's scan netlist) from commit 36a6642 and
again, with the same DEF byte for byte, after the review of the change (R15
to R20 in *HOPAK-SQT design review*), and compared with a rebuild of commit
61d3070, whose sign-off is recorded in *Second review* and *Revised outline*.
The per-macro figures come from ``make closure-report``, which times the
routed block one corner a session on the finish stage's extraction, with the
kit's via resistance as sign-off takes it. For the old layouts the finish
stage of the new scripts was run on their routed databases to get the same
extraction. Offsets are late arrivals against the mean late register arrival,
the measure that the specification defines.

Locked limits
-------------

The locked limits now hold ``cells = 42000``, twice the synthesized size at
``WINDOW_BITS`` = 64, and a goal ``die_area_um2`` of at most 7,424,000 um2.
The base die is 3828.00 x 1939.14 um = 7,423,028 um2 and the revision's
3828.00 x 1825.74 um = 6,988,933 um2. The specification's 31,000 cells was an
estimate that no window width reaches, so the project row ``cells_limit``,
which held the old 62,000 against it, no longer describes a misstatement and
was removed. ``signoff/pending`` is empty and was deleted.

The whole sign-off runs below read them: ``lock`` passed (no locked file
missing or changed), ``size`` counted 19,704 cells against at most 63,000
(1.5 times the 42,000 planned, buffers and ties aside), and the goal read
``die_area_um2`` 7.423e+06 on ``base`` and 6.9889e+06 on ``rev`` against at
most 7.424e+06.

Macro clock arrival
-------------------

The clock tree stage let the tree builder take the macro clock pins as sinks.
Its comment said the builder spread them by the slack of each macro's paths.
The report of the rebuilt 61d3070 layout shows otherwise: LOSS, whose read
path was the worst of the block (1.052 ns at slow), was clocked level with the
registers (-0.005 ns), and IN_ORDER, the next worst read, only 0.042 ns ahead,
while BYTES_LO, with 1.8 ns on its read, was 0.666 ns ahead. In the revision
LOSS was again last (+0.004 ns, 1.002 ns read). The spread
followed where the builder's clusters joined the tree, not the slack, and the
comment was wrong. The arrivals had also moved by up to 0.28 ns between two
builds.

The stage now takes the macro clock pins off ``clk`` before the tree is
built, so the builder balances only registers and clock gates. Each macro's
two clock pins then get a chain of ``sg13g2_buf_8`` from a net of the ungated
tree, a buffer every 350 um at most and the last just outside the halo at the
pins. The stage ranks every tree net of the clock's polarity with fewer than
eight loads by its arrival plus the chain's estimated delay, with up to two
extra buffers at the chain's end, builds the best twelve in turn and keeps the
first that lands within 0.075 ns of the target. The target is -0.50 ns from
the mean late register arrival at slow, with a window of +-0.15 ns, derived in
*HOPAK-SQT specification*, section Clock tree. After repair the stage checks
every pin again and stops with an error if one lies more than 0.10 ns from the
target, and the finish stage checks the window of 0.15 ns on the extracted
wires. The first revision build of the script stopped at the clock tree
stage, with LOSS at -0.293 ns after five tries with no extra buffers, which is
why the extra buffers and the twelve tries were added. The finish stage's
check, run on the routed databases of 61d3070, stops as it must: "12 macro
clock pins lie outside -0.50 +- 0.15 ns" in ``base`` and 10 in ``rev``.

The chains are 2 to 7 buffers long in ``base`` and 2 to 6 in ``rev``, from
tree nets of levels 2 to 7 and 4 to 9. At the end of the clock tree stage all
22 pins lay between -0.565 and -0.442 ns in ``base`` and between -0.582 and
-0.471 ns in ``rev``.

Offsets at the routed block, in ns, before / after. A_CLK and B_CLK of one
macro are equal within 1 ps in every case but WIN0 of the old revision (-0.110
and -0.160 ns at slow), so one figure a macro is given:

=========  ===============  ===============  ===============  ===============
Macro      base slow        base fast        rev slow         rev fast       
=========  ===============  ===============  ===============  ===============
BYTES_HI   -0.642 / -0.420  -0.233 / -0.213  -0.625 / -0.480  -0.263 / -0.226
BYTES_LO   -0.666 / -0.519  -0.276 / -0.236  -0.639 / -0.480  -0.276 / -0.232
WIN0       -0.108 / -0.481  -0.048 / -0.238  -0.110 / -0.455  -0.054 / -0.198
WIN1       -0.260 / -0.490  -0.126 / -0.251  -0.147 / -0.426  -0.054 / -0.187
DUPLICATE  -0.528 / -0.509  -0.233 / -0.237  -0.600 / -0.550  -0.241 / -0.254
FLAGS      -0.342 / -0.585  -0.154 / -0.245  -0.292 / -0.445  -0.126 / -0.196
IN_ORDER   -0.042 / -0.602  -0.024 / -0.253  -0.116 / -0.590  -0.041 / -0.264
LATE       -0.440 / -0.486  -0.170 / -0.192  -0.441 / -0.505  -0.179 / -0.199
LOSS       -0.005 / -0.607  -0.009 / -0.251  +0.004 / -0.480  +0.009 / -0.215
REORDERED  -0.396 / -0.388  -0.151 / -0.170  -0.443 / -0.472  -0.180 / -0.184
SEQ        -0.501 / -0.510  -0.254 / -0.242  -0.548 / -0.516  -0.238 / -0.240
=========  ===============  ===============  ===============  ===============

The worst read path, the worst hold at a macro input and the hold cells that
repair put in front of the macro inputs, from the same reports:

=======  ======  ============  =================  =================  =================  ==========
Outline  Corner  Read before   Read after         Input hold before  Input hold after   Hold cells
=======  ======  ============  =================  =================  =================  ==========
base     slow    1.052 (LOSS)  1.552 (REORDERED)  0.231 (BYTES_LO)   0.285 (REORDERED)  283 / 186 
base     fast    6.309 (LOSS)  6.552 (REORDERED)  0.112 (SEQ)        0.125 (BYTES_LO)   283 / 186 
rev      slow    1.002 (LOSS)  1.374 (WIN1)       0.217 (BYTES_LO)   0.233 (BYTES_LO)   290 / 226 
rev      fast    6.287 (LOSS)  6.450 (WIN1)       0.107 (SEQ)        0.114 (BYTES_LO)   290 / 226 
=======  ======  ============  =================  =================  =================  ==========

The tree itself changed more than the macros. With the macros among its
sinks the builder had spread the registers too, from 0.97 to 1.66 ns of
latency in ``base`` (0.69 ns of skew, as it reported); without them it
balanced them to 1.76 to 1.87 ns (0.11 ns), and to 1.94 to 2.04 ns in
``rev``. The mean late register arrival at slow went from 1.507 to 1.792 ns
in ``base`` and from 1.850 to 1.966 ns in ``rev``. That figure got
worse, and the chip sees it as a longer latency in the timing models. The
port budgets follow the mean, so no port path lost time.

Reset fan-out in shift
----------------------

In the revision, sign-off's worst shift-mode setup path ran from
``axi_rst_n`` through the scan-mode select of its synchronizer and 23 buffers
in series to a flop's reset pin, with +1.834 ns of slack. The trace of both
reset nets showed where the chain came from. At the first global placement
the select's output already ran through 12 buffers (``rebuffer`` cells of
timing-driven placement), and placement repair and the clock tree stage's
repair added ``load_slew`` and ``rebuffer`` cells on top, up to 28 in series
for ``rst_n`` in ``base``. It was the same mechanism that had strung out
``scan_en`` before its tree was built by script, and not the place of the
synchronizer or of the select.

The scan stitch stage now builds a tree for each reset as it does for
``scan_en``: every buffer on the select's output net is taken out, the loads
(reset pins and the few gates that use the reset) are bisected eight to a
``sg13g2_buf_4``, with ``sg13g2_buf_8`` above and one ``sg13g2_buf_16`` at
the top, each at the centre of what it drives, and the tree is kept from
repair. The select is moved next to the top buffer. An inverter on the old
net stays as a load, since its loads need the inverted reset. The revision
starts from the base's scan netlist, so it inherits both trees and keeps them
from repair the same way. Repair still buffers the short net from the select
to the top buffer, which adds one or two levels.

Depth (buffers in series from the select to a load), loads, the latest
arrival at the loads in shift mode at slow, counted from the reset pin, and
the arrival window in functional mode at slow, counted from the clock edge
that releases the synchronizer, all before / after and in ns:

=======  =============  ==============  =====  ===============  ===========================
Outline  Reset          Depth           Loads  Shift, latest    Functional window
=======  =============  ==============  =====  ===============  ===========================
base     ``rst_n``      28 / 5          602    5.157 / 1.686    2.486-6.707 / 2.767-3.352
base     ``axi_rst_n``  16 / 5          351    4.804 / 2.621    2.482-6.206 / 3.100-3.708
rev      ``rst_n``      20 / 5          602    5.833 / 1.639    2.244-7.684 / 3.023-3.574
rev      ``axi_rst_n``  23 / 3          351    7.720 / 1.658    2.335-9.082 / 3.131-3.798
=======  =============  ==============  =====  ===============  ===========================

Sign-off
--------

Both outlines were run through the whole sign-off, side by side on 7 cores
each, from the layouts of commit 36a6642 (``signoff run ... --record``, which
wrote ``runs/signoff.csv``):

::

    SIGNOFF PASS hopak_sqt-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hopak_sqt-rev: 30 passed; not applicable: rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C  1.5502 ns, u_classify.u_ram_reordered.u_macro/A_DOUT[15] to u_classify.reordered_capture[15]$_DFF_P_/D   (base)
    setup/func/slow_1p08V_125C  1.3649 ns, u_classify.g_window[1].u_ram_window.u_macro/A_DOUT[0] to u_classify.g_window[1].window_capture[0]$_DFF_P_/D   (rev)
    setup/shift/slow_1p08V_125C 6.1693 ns, axi_rst_n to u_host.command_request$_DFF_P_/D   (base)
    setup/shift/slow_1p08V_125C 7.2808 ns, rst_n to u_statistics.g_counter[2].u_gate.u_cell/GATE   (rev)

The project's checks passed on both routed outlines: the scan shift flush of
each (eight chains of 842 to 848 flops), the four-state reset check, the
floorplan check of each and the pin check of the revision's final DEF against
the base's (south 608, east 256, west 364 and north 49 pins, 0 faults).

=============================================  ==================  ==================
Figure (sign-off)                              base, before/after  rev, before/after
=============================================  ==================  ==================
setup, func, slow (ns)                         +1.041 / +1.550     +1.002 / +1.365
hold, func, slow (ns)                          +0.257 / +0.303     +0.239 / +0.254
hold, fast (ns)                                +0.084 / +0.085     +0.081 / +0.095
setup, shift, slow (ns)                        +4.456 / +6.169     +1.834 / +7.281
mean clk latency at port registers, slow (ns)  1.476 / 1.758       \- / 1.928
port skew, clk, slow (ns)                      0.114 / 0.106       0.088 / 0.100
clock slew at typical (ps)                     54 / 61             61 / 68
IR drop, VDD (%)                               0.209 / 0.226       0.307 / 0.410
power at typical (mW)                          49.54 / 49.84       49.94 / 49.90
cell area (um2)                                681,605 / 684,134   687,551 / 691,306
wire length (mm)                               3,803 / 3,832       3,824 / 3,864
DRC markers, LVS                               0, 10 of 10 / same  0, 10 of 10 / same
=============================================  ==================  ==================

The worst setup path of each outline is still an SRAM read, now 0.51 ns
(``base``) and 0.36 ns (``rev``) better. Six figures got worse, none near its
limit. The clock latency rose by 0.28 ns in ``base`` because the builder now
balances every register to the latest branch instead of spending 0.69 ns of
skew, and the clock slew at typical rose by 7 ps with the deeper tree. Cell
area rose by 0.4 to 0.5%. The reset trees (220 buffers, 3,491 um2) and the
macro clock chains (50 and 45 buffers, about 1,100 um2) came in, and hold
repair put in 157 (``base``) and 365 (``rev``) more cells than before on
register paths, while the clock tree shrank by 3,670 and 1,590 um2. Wire
length rose by 0.8 and 1.0% (29 and 40 mm) and power in ``base`` by 0.30 mW,
which was not broken down by net. The IR drop on VDD rose to 0.410% in
``rev``, with its worst point at a clock buffer near the north-east corner of
the core (``clkbuf_11_9__f_clk`` at 3744, 1410 um). Why the worst point moved
there was not traced; the drop stays far under the 3% limit.

The review's fixes (R15 to R20) changed the scripts and documents but not the
layouts: ``make gds`` gave the same final DEF of each outline, byte for byte,
so these sign-off runs stand for them. The release run repeated both on a
clean clone (*Release 1.0*).

Not checked
-----------

The fast-corner offsets follow from the slow target and are not held to a
window of their own (they lie between -0.17 and -0.26 ns). The builder's
register skew before the change was not examined path by path. The placement
and repair estimates still use the platform's via resistance; only the finish
stage's extraction takes the kit's.
