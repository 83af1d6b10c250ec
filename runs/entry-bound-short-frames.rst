Command entry bound with short frames
=====================================

The entry bound of 41 cycles rests on the exhaustive search in
``model/entry_bound.py`` (*HOPAK-SQT specification*, section Command entry
bound). Until this run the search took frames of four beats and up, on the
argument that a four-beat frame with ``tvalid`` gaps can place its record and
frame end anywhere a longer one can. That covers frames of 64 bytes and
more, but the line-rate rule of *HOPAK-SQT interface* charges a shorter frame
the wire time of a 64-byte one, so frames of one to three beats are legal at
line rate too. A one-beat frame makes its record and its frame end in the
cycle of its only beat, which no four-beat frame can, so the search did not
cover all the traffic that the interface's claim is made for.

The search now takes the shortest frame in beats as a setting
(``--min-beats``, 1 by default). A port in a frame may send its frame end
once the frame has that many beats, and with one beat a port may start and
end a frame in the same cycle, record included. ``make model`` runs it with
frames of one beat and up. Nothing else in the search changed: every frame
is still charged 84 bytes of wire time (64 bytes, preamble and gap), and
longer frames still need no search of their own.

Results
-------

Each row is one run of the search, one Python process on one core. The runs
were made before commit 1507435 with the same search, which printed the
frame length only in other words. Held cycles are the longest run of cycles
with an entry held from an earlier cycle, so a command enters within one
cycle more.

=============  ===============  ============  ===========  ===========
Frames from    Phase, clock     Held cycles   Time         Memory
=============  ===============  ============  ===========  ===========
4 beats        2 cycles, 100    40            42 s         60 MB
               ppm
3 beats        the same         40            75 s         90 MB
2 beats        the same         40            131 s        103 MB
1 beat         the same         40            260 s        181 MB
4 beats        1 cycle, 0 ppm   34            5 s          20 MB
1 beat         the same         34            59 s         63 MB
4 beats        3 cycles, 100    46            358 s        260 MB
               ppm
1 beat         the same         46            1,241 s      458 MB
=============  ===============  ============  ===========  ===========

Short frames add no held cycle at any of the three allowances, so the
41-cycle entry bound of the interface and the README's targets row stand.
The search reports only the length of the longest run, not the pattern that
makes it, so whether short frames reach 40 by the same pattern as four-beat
frames was not looked at.

``make model-entry-bound``, with both of its searches at frames of one beat
and up, took 313 s in all on commit 1507435:

.. code-block:: text

   phase 2.0 cycles, 100 ppm, frames of one beat and up: entries held for at most 40 cycles in a row, so a command enters at most 41 cycles after it is taken
   entry bound: the search fails when held to a wrong figure, as expected

The second line is the target's own check that the search fails when held
to 40 with one cycle of phase and no clock offset, where it finds 34.

Not covered
-----------

The FIFO bound of two entries is still an argument, not an output of the
search, and the specification's argument now names the second frame end
that a one-beat frame can make one cycle after a longer frame's. No bench
run was added or changed, and no layout or sign-off run was made, since
neither the design nor its figures changed.
