HOPAK-SQT design review
=======================

Before any design work, the plan of HOPAK-SQT was reviewed against the
requirements alone. The review worked concrete cases through it (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
clock and power plans, and the hazards of the design itself), recomputed its
budgets, and kept only faults it could show with a failing case. The plan was
then fixed as the table says, and *HOPAK-SQT specification* describes the
fixed design. Each finding of high or medium severity has a test or run that
shows it cannot come back.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - All state macros were read at E3 and the counters written at E8, so an
       op of the same stream 5 cycles behind read on the edge of the write,
       while only 1 to 4 cycles were forwarded. One port sending back-to-back
       80-byte frames gives that spacing on each frame, and INORDER ends near
       half the frame count. A clear followed 5 cycles later by a record of
       its stream is undone.
     - high
     - The counter macros are read at E4, so each word group is read four
       edges before it is written. The forwarding depth is stated as the
       write edge minus the read edge.
     - Bench run ``forwarding`` (same-stream spacings of 1 to 6 cycles on
       one port and across ports) and bench run ``commands`` (clears among
       records of their stream at periods of 2 to 7 cycles in every phase). The pipeline model, whose
       configuration with counters read at E3 fails.
   * - R2
     - The first frame set the window to 1, so bits 1 to 63 stood for
       sequences never sent. A clean stream 0, 1, 2 and so on shifts those
       zeros out and ends with LOSS = 63 (31 or 95 at the other widths),
       after each sweep and each clear. A difference S-E of exactly 2^31 fell
       under no rule.
     - high
     - A fill count F in FLAGS. Window bits at F and above stand for
       sequences before the first frame and are never counted lost. A
       difference of 2^31 or more is behind.
     - Bench run ``classify`` (a clean stream of 300 frames with LOSS 0, the
       same after a clear, frames older than the first, wrap-around and a
       jump of exactly 2^31). The classification model.
   * - R3
     - With a toggle handshake, an AXI reset alone after a completed command
       returns the request toggle to 0, and the core runs a command nobody
       wrote (the reset value of the command register, such as clear stream
       0) in mid-traffic. A core reset alone gives the AXI side a false
       acknowledge, or replays the last command after the sweep. An
       asynchronous reset can also change a crossing register between edges.
     - medium
     - A four-phase level handshake. The AXI side raises a request only while
       the acknowledge is low, the core runs a request that is still high
       after its sweep, and the request and acknowledge registers take their
       reset on a clock edge of their own domain.
     - Bench runs ``core_reset`` and ``axi_reset``, which reset each domain
       alone with a command in flight and with one just completed, and make
       an AXI access in the first cycle after each reset ends. The
       classification model, which resets either domain at any point.
   * - R4
     - A record is classified at its signature beat, but ``tuser`` comes with
       ``tlast``, up to 94 beats later for a 1,518-byte frame. A frame whose
       sequence has bit 20 flipped is classified in order, moves E by 2^20,
       adds 2^20 losses, and makes the next million good frames late.
     - medium
     - None in hardware, because the verdict is due before the frame ends.
       The rule is stated instead. An errored frame is classified like any
       other, adds no bytes, and counts in the ERRORED_FRAMES register of its
       port (*HOPAK-SQT interface*, section Byte counts and errored frames).
     - Bench run ``errored``, which checks their verdicts, the byte counts
       and the per-port error counters.
   * - R5
     - The core was sized with 11 macros from the first synthesis. At
       ``WINDOW_BITS`` = 96 there are 12, and the revision reaches 56.8%. At
       11 macros, scan flops (52.6 to 68.9 um2 each), the clock tree and
       repair grow the cells by about a third after sizing, and the revision
       reaches about 57.4%. The side pins are fixed by then, so this cannot
       be repaired after base sign-off.
     - high
     - Size with N = 9 + ``WINDOW_BITS``/32 macros, from the synthesized area
       with scan flops plus 20%, and check the revised utilization on the
       first placed scan netlist before any pin position is fixed.
     - The floorplan check in CI, which reports base and revised utilization
       from the placed design. The revised utilization stays under 56% in
       the *Placement trial* and the *First routed run* (*HOPAK-SQT
       specification*, section Outline revision).
   * - R6
     - The loss count was registered at E6, in series after the forwarding
       select and the 32-bit subtract. With the 64-bit popcount alone at
       about 4.2 ns, the path came to about 8.9 ns of logic, or 9.62 ns of
       the 9.71 ns cycle with derate and uncertainty, before any wire.
     - medium
     - E6 registers the window bits that leave and the gap count. The
       popcount and all counter adds happen at E7.
     - *Placement trial*, which reports the loop and the counter stage at
       the slow corner, and *First routed run*, where the worst setup path is
       a macro read (*HOPAK-SQT specification*, section Budgets).
   * - R7
     - Hold into ``A_ADDR``, ``B_ADDR`` and ``B_DIN`` is 0.91 to 1.09 ns at the
       slow corner for clock slews of 0.1 to 0.3 ns, not 0.85 ns. With the
       0.39 ns setup of a scan flop, the read path leaves about 1.1 ns, not
       1.4 ns.
     - low
     - Budgets corrected, and room left at the pin edges for about 1.1 ns of
       delay cells. None were needed. The clock tree skews the macro clocks
       against their registers, and with that skew every address and enable
       net met the flow's 0.1 ns hold margin, so no delay cells went into the
       address trunks.
     - *First routed run*, in which sign-off meets hold with margin at the
       slow and fast corners (*HOPAK-SQT specification*, section Budgets).
   * - R8
     - Three macros and two gaps are wider than half the core, so a row of
       five has no gap at the core centre. With the row centred, the gaps
       nearest it lie about 360 um to either side.
     - low
     - Each row widens the gap between its second and third macro, and the
       north pins are placed from the real position of that gap.
     - The floorplan check in CI (pin sides and macro placement), and the
       wide gap of the *Placement trial*.
   * - R9
     - A 1,518-byte frame is classified about 10 cycles in, but its bytes are
       added near cycle 100. A read-and-clear between the two gets the frame
       without its bytes.
     - low
     - None in hardware, because the length is known only at ``tlast``. The
       lag is stated in *HOPAK-SQT interface*, sections Byte counts and
       errored frames, and Commands.
     - Bench run ``commands``, which allows the lag.
   * - R10
     - With the pass-through stages under ``rst_n``, a core reset in
       mid-traffic zeroes the transmit bus of the traffic generator for as
       long as the reset lasts.
     - low
     - The pass-through stages have no reset.
     - Every bench run checks the pass-through on each cycle, and
       ``core_reset`` does so across core resets in mid-traffic.

Found by model checking
-----------------------

The model of the classification rules shows one more case, which the plan did
not cover. The design handles it, and the configuration of the model without
the fix is kept and must still fail (*HOPAK-SQT model checking*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The host writes a command and the engine takes it. An AXI reset drops
       the request, and the host writes a new command as soon as the reset
       ends. The old command finishes and raises the acknowledge, and the AXI
       side completes the new command without running it. A READ would then
       return the state of another stream.
     - medium
     - The engine finishes a command whose request fell while it ran, but
       never raises the acknowledge for it.
     - The classification model. Bench run ``axi_reset``, with an AXI reset
       during a command followed at once by a new command.
