Synthesis and constraints
=========================

The full RTL was synthesized with ``make synth`` at the slow corner
(1.08 V, 125 C) against the functional constraints, with the eleven SRAMs as
Liberty cells. A run takes about 9 s on 4 threads. The same netlist was then
proved equal to the RTL, its constraints were read back in OpenSTA and by the
early sign-off, and the window width was tried at all three values. The RTL
was still being edited while these runs were made. The figures below are from
the state of ``rtl/`` at the last run, and ``make synth`` rebuilds as soon as
its content changes.

Window width
------------

The plan asks for the ``WINDOW_BITS`` that brings the design nearest 31,000
cells with 11 macros. Each width was synthesized with the same script:

===============  ======  ======  =====  ========================  =========  =========
``WINDOW_BITS``  Macros  Cells   Flops  Standard-cell area (um2)  Of 31,000  Of 62,000
===============  ======  ======  =====  ========================  =========  =========
32               10      19,450  6,485  443,073                   63%        31%
64               11      20,730  6,779  466,830                   67%        33%
96               12      22,332  7,067  492,462                   72%        36%
===============  ======  ======  =====  ========================  =========  =========

Each 32 bits of window cost 1,300 to 1,600 cells and 290 flops. Of those
flops, 160 are in the classify stage (its forwarding history and the bits that
leave the window), and the rest is one more word in each of the window
capture, window transport, command engine and host result registers. No width
comes near the planned size. 96 comes nearest in cells and is still 8,700
short, and it needs a twelfth macro. We keep 64, the value with 11 macros and
the one the plan expects. At 64 the count is 20,730, a third under the 31,000
of the requirements and two thirds under the 62,000 that the specification's
limits lock as ``cells``. Nothing was added or removed to move the count.
Layout adds tie cells, the buffers of the reset and scan-enable trees, the
clock tree and about 1.1 ns of hold delay on the SRAM inputs. The placed
netlist of the placement trial, before the clock tree, held 28,507 cells, of
which 2,137 were tie cells.

Register policy
---------------

By default synthesis joins registers that hold the same value from reset on
and drops those that stay constant, which the sign-off RTL check cannot pair
with the RTL. We run it with a register policy that keeps both, and with every
register stored in the polarity that the RTL gives it. A build with the
default policy on the same RTL shows what that costs:

===========================  ==============  ================
Figure                       Default policy  Registers kept
===========================  ==============  ================
cells                        20,842          20,730
flops                        6,775           6,779
standard-cell area (um2)     467,231         466,830
===========================  ==============  ================

The cell count moves by a few hundred between any two builds, so only the
flops tell the policies apart. The four extra flops are ``history_valid[1:0]``
of the counter stage, equal to those of the classify stage, ``held_flags[15]``
of the command engine and ``result_fill[7]`` of the host interface, which
stays 0 at this width. The only register bits without a cell are 55 that
nothing reads, such as ``held_window[95:64]`` of the command engine at
``WINDOW_BITS`` = 64.

Equivalence
-----------

``make equiv`` proves the netlist equal to a reference written from the RTL,
with both clocks listed and the 11 macros compared at their pins. It passed in
about 9 s. To see the target fail, one ``sg13g2_nand2_1`` of the classify
pipeline was turned into a ``sg13g2_nor2_1`` in a copy of the netlist. The
checker found no relation between the registers and ended without a proof
after 7 min 43 s, and ``make equiv`` failed. The scan job was exercised on a
copy of the netlist in which every flop had been swapped for its scan twin
and strung into eight chains by script. It proved equal with ``scan_en`` held
at 0 and ``scan_out`` taken off both sides. That copy is not the layout's scan
netlist. The layout flow ran the same target on the scan netlist of its
placement trial, and its log shows that netlist proved equal with ``scan_en``
held at 0.

Constraints
-----------

Both SDC files were read on the netlist in OpenSTA. ``check_setup`` names
only the two resets, which have no input delay on purpose because they are
bounded by ``set_max_delay``::

    Warning: There are 2 input ports missing set_input_delay.
      axi_rst_n
      rst_n

It finds no unconstrained endpoint in either mode, and every command matched
something. The early sign-off (``signoff run --early`` on the synthesized
netlist) at first failed its ``sdc`` check in shift mode:

.. code-block:: text

    fail input_delay/shift: mac0_tdata[0], mac0_tdata[100], mac0_tdata[101] and 878 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)

The specification's limits give port budgets for ``func`` alone. Without
delays on the functional ports in shift, the ``constrained`` check failed
instead (881 inputs and 344 outputs without a delay). Shift needs every port
timed, so the SDC keeps its budgets, and the configuration needs entries that
state them. With seven such entries (functional and scan ports in shift, scan
ports in func) in a scratch copy of the configuration, the early run passed:

============  ============================  =====================
Check         Shift without limit entries   With the entries
============  ============================  =====================
sdc           FAIL, 19 of 21                PASS, 21 of 21
constrained   PASS, 19 of 19                PASS, 19 of 19
exceptions    PASS, 3 of 3                  PASS, 3 of 3
============  ============================  =====================

The scan port entries matter only once the chains are stitched. On the
scripted scan copy, leaving them out failed ``sdc`` in both modes on
``scan_in`` and ``scan_out``.

Worst setup paths
-----------------

OpenSTA on the netlist at the slow corner, ideal clocks, no wire load,
functional mode:

=====================================  =============================================================  ==========
Path                                   Start and end                                                  Slack (ns)
=====================================  =============================================================  ==========
core reset, recovery                   ``u_core_reset.second_stage`` to 582 ``RESET_B`` pins          -8.82
SRAM read into capture                 ``u_bytes.u_ram_bytes_low.u_macro/A_DOUT[0]`` to               +1.43
                                       ``u_bytes.capture_bytes[0]``
counter stage                          ``u_classify.u_counter_stage.forward_select[2]`` to            +2.81
                                       ``g_history[0].counters_held[127]``
classify loop                          ``u_classify.u_classify_stage.forward_select[4]`` to           +3.30
                                       ``leaving_bits[27]``
pass-through out                       ``u_pass_through.east_stage[0]`` to ``tx_out_data[0]``         +4.22
signature search                       ``g_port[1].u_search.beat_index[0]`` to ``frame_end_valid``    +4.33
verdict out                            ``u_classify.verdict_data[0]`` to ``verdict_data[0]``          +4.72
MAC in                                 ``mac0_tvalid`` to ``g_port[0].u_port_input.beat_valid``       +5.30
AXI4-Lite in                           ``s_axi_araddr[8]`` to ``u_host.read_data[0]``                 +7.42
=====================================  =============================================================  ==========

The one miss is the core reset: the bypass multiplexer of the reset
synchronizer drives 582 reset pins on one net with a 19 ns slew. Synthesis
leaves reset nets to layout, which buffers them. The placement trial, on the
first netlist (20,810 cells), reported no setup miss at all. Hold at the slow
corner misses only at the SRAMs, on 494 pins (``B_DIN``, ``A_ADDR``,
``B_ADDR`` and the enables), by up to 0.75 ns against the macro's 1.01 ns
hold. That is the hold delay that the plan leaves to layout.

The figures of synthesis itself disagree with these in both directions. Its
layout estimate calls the clock met with 0.28 ns to spare, and its report with
wires by fan-out alone has -1.58 ns from ``u_classify.stage5_op[2]`` into the
forwarding history (``u_classify.u_classify_stage.g_history[0].state[103]``).
Neither is a layout. The placement trial, with wires from placement, met setup
with +1.16 ns, so nothing goes back to the RTL from this run.

Open points
-----------

- The RTL has changed since the placement trial, so its scan netlist is no
  longer the one to prove. The next layout run has to pass ``make equiv``
  again.
- The seven port entries for shift and for the scan ports are not yet in the
  project's sign-off configuration, so the early sign-off of the real
  configuration fails ``sdc`` until they are.
- Every synthesis run warns that the netlist holds 100 ``sg13g2_slgcp_1``
  gates, which the kit's Liberty marks dont_use. The RTL places them on
  purpose. It also warns that the ``scan_mode`` bypass of a reset
  synchronizer is built of gates ahead of a request register. ``scan_mode`` is
  static in use, so we leave it.
- Timing here has no wires and no clock tree. Hold at the fast corner was not
  run.
