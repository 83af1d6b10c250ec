Command entry ECO
=================

A review of release 1.0 found that a host command could wait without bound
under legal four-port traffic (R21 in *HOPAK-SQT design review*). With port p
starting a 64-byte frame at cycles 7n+p, records and frame ends reach the
arbiters in every cycle, and the 1.0 rule let a command in only in a cycle
with no head at either arbiter. Release 1.1 lets it in at the first cycle in
which no FIFO holds an entry from an earlier cycle, and holds that cycle's
arrivals behind it (*HOPAK-SQT specification*, section Command entry bound).

The RTL change is ``eco/command_entry.patch`` (commit e24f124), the bench
change ``eco/bench.patch``. On the RTL of release 1.0 the new bench fails the
``commands``, ``mixed`` and ``workload`` runs, for example::

    READ of stream 741 still BUSY at edge 27779, 38 cycles after the FIFOs let it enter (time-out)
    BENCH FAIL a stream command waited 374 cycles under traffic at or below line rate, bound 41

and on the patched RTL all twelve runs pass (seeds 1 to 3 as well).

The patch
---------

``flow/eco.tcl`` makes the change on the routed 1.0 database of each
outline. Internal nets of the netlist have no stable names, so the patch is
written against register and clock-gate pins, which keep their RTL names
through synthesis and layout, and every 1.0 net stays where it is with a new
cell between it and the pin it fed:

=========================================  =====  =========================================
Part                                       Cells  Where
=========================================  =====  =========================================
idle: no FIFO holds an entry               35     from the pointers of the eight FIFOs
request let in, take, op kind              9      beside ``u_command.request_pending``
op registers load the request              82     one in front of each op flop's D pin
op valid and op clock gate                 4      both arbiters
last-served pointers hold                  3      the pointer clock gates
write pointers move by the arrival         64     eight FIFOs, three bits each
entries under the write pointer load       88     the 32 entry clock gates
=========================================  =====  =========================================

The first trial of the patch failed the sign-off equivalence check on 85
registers: the op registers, both ``op_valid`` flops and
``request_pending``. Two faults were behind it. The op register and its valid
flag load only when the arbiter's own FIFOs have a head or the old request
signal is set, and that old signal waits for no arrival in either pipeline,
so an arrival in the other pipeline alone kept the request out of this one.
And the sweep must keep its priority over the request, and the take term of
``request_pending`` must stay exact in states that the checker cannot rule
out. The op valid flops and op clock gates now also load on the new request,
the op fields take the request only while tracking, and ``request_pending``
takes the take term when the request is let in. The check then passed, 6 of
6 items.

The second trial let hold repair buffer nets that the change does not touch
(pass-through outputs among them). Repair now sees every net outside the
patch as don't-touch, like every 1.0 cell.

Layout
------

Every 1.0 cell is locked while detailed placement finds free sites for the
new ones, next to the pins they serve; the largest move from the starting
place was 20.5 um in ``base`` and 22.9 um in ``rev``. The stage stops if a 1.0 cell moved, was resized or was
removed. Only the nets of new cells lose their wires and are routed again,
incrementally, and the finish stage's checks run on the result, the macro
clock window included.

==========================================  ==============  ==============
Figure                                      ``base``        ``rev``
==========================================  ==============  ==============
cells added, patch                          285             285
cells added, repair (buffers on the patch)  52              49
cells removed, resized, moved               0, 0, 0         0, 0, 0
nets routed again (stage's count)           555             552
nets routed again (sign-off's count)        658             672
cell area added                             3,594 um2       3,578 um2
detailed route violations                   0               0
macro clock pins in window (+-0.15 ns)      22 of 22        22 of 22
==========================================  ==============  ==============

The patch adds no flop, so the eight scan chains keep their 6,778 flops and
their lengths of 842 to 848, and the scan shift flush passes on both ECO
netlists. Every kept pin of the revision still equals the base's
(``check-pins-eco``), and the revision's ECO netlist is proved equal to the
base's (``equiv-rev-eco``).

Sign-off's ``frozen`` check, against each outline's 1.0 DEF, keeps
placement, clock tree, pins and outline with no exception: no 1.0 cell moved
or went, the clock tree's cells, places and sinks are those of 1.0, and the
pins and outline are unchanged.

Before and after
----------------

From the whole sign-off runs of release 1.0 and of the ECO layouts, at the
corners that each figure names.

=================================  ==============  ==============  ==============  ==============
Figure                             ``base`` 1.0    ``base`` 1.1    ``rev`` 1.0     ``rev`` 1.1
=================================  ==============  ==============  ==============  ==============
setup, slow                        +1.550 ns       +1.550 ns       +1.365 ns       +1.365 ns
hold, slow and fast                +0.303, +0.085  +0.303, +0.086  +0.254, +0.095  +0.254, +0.095
shift setup, slow                  +6.169 ns       +6.160 ns       +7.281 ns       +7.243 ns
shift hold, fast                   +0.085 ns       +0.086 ns       +0.095 ns       +0.095 ns
IR drop, VDD and VSS               0.226, 0.091%   0.226, 0.091%   0.410, 0.196%   0.410, 0.196%
cells, synthesized                 20,784          20,738          20,784          20,738
cells, placed                      32,041          32,378          33,150          33,484
cell area                          684,134 um2     687,728 um2     691,306 um2     694,884 um2
wire                               3.832 m         3.853 m         3.864 m         3.886 m
power, workload at typical         49.84 mW        43.84 mW        49.90 mW        43.91 mW
workload run, energy               69.2 us, 3,447  78.5 us, 3,441  69.2 us, 3,451  78.5 us, 3,447
                                   nJ              nJ              nJ              nJ
=================================  ==============  ==============  ==============  ==============

The 1.0 figures are those of the release 1.0 runs (``runs/signoff.csv``), the
1.1 figures those of the ECO runs recorded there. Two figures got worse.
Shift setup lost 9 ps in ``base`` and 38 ps in ``rev``. The worst shift
paths (``axi_rst_n`` to ``u_host.command_request`` in ``base``, ``rst_n`` to
a statistics clock gate in ``rev``) hold no new cell and run through areas
where nets were routed again. The paths were read in the sign-off reports,
before and after; which rerouted neighbours added the 9 and 38 ps, by
coupling or by a longer detour, was not traced. Cell area
and wire grew by the 337 and 334 added cells and their nets, 0.5% each. The
power estimate fell by 12%, but not because of the change: the 1.1 bench's
workload run lasts 78.5 us instead of 69.2 us (its READ under load now
completes inside the run), and the energy of the run is the same to 0.2%, so
the power per unit of work is unchanged. Synthesis of the patched RTL gives
46 cells fewer than 1.0's, but the layouts keep 1.0's netlist and add the
patch, so the placed counts grow.

Not checked
-----------

The new verdict timing of a record that arrives in a command's entry cycle
(9 cycles instead of 8) has no bench check of its own (R26). The entry bound
rests on the search's traffic model (*HOPAK-SQT specification*, section
Command entry bound).
