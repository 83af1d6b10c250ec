Kit's extra DRC rules on both outlines
======================================

The whole sign-off runs the kit's main DRC deck (590 rules) and leaves out
its extra rules, which ``[decks] extra_rules = false`` in the configuration
selects, as a release run of over 10,000 cells does. In the first sign-off
those extra decks had not all ended after 90 minutes, so we had never seen
them finish. ``make drc-extra`` now runs the drc check alone with them, from
a copy of the configuration that differs only in ``extra_rules = true`` and
``patience = 4``, on the signed-off GDS of each outline (base of commit
30a1ed1, rev of commit e8246bd). Each run had 6 to 10 cores, with the
decks in parallel, one core each.

::

    signoff run build/extra-drc/hopak_sqt_extra.toml --only drc -j 10 --out build/signoff/extra-drc
    PASS  drc          3 of 3 items passed, 6279 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked

    signoff run build/extra-drc/hopak_sqt_rev_extra.toml -D variant=rev --only drc -j 6 --out build/signoff/extra-drc-rev
    PASS  drc          3 of 3 items passed, 5785 s

Both runs checked 862 rules in all and found no marker. The extra decks
took:

=======  ====================================================  ======  ==============  ==============
Deck     Rules                                                 Count   ``base`` (s)    ``rev`` (s)
=======  ====================================================  ======  ==============  ==============
extra0   wells, active, gate, implants, devices, fill          194     5,266           5,335
extra1   latch-up LU.a                                         1       908             947
extra2   latch-up LU.d                                         1       955             1,028
extra3   latch-up LU.d1                                        1       1,012           906
extra4   latch-up LU.c and LU.c1                               2       5,905           5,069
extra5   metals, vias, slots and metal fill                    93      792             702
=======  ====================================================  ======  ==============  ==============

Every deck ended with ``Number of DRC errors for maximum rule set: 0``. The
slowest, extra4 (the latch-up distance rules over the whole die), took 98
minutes on base, which explains the earlier run that had not finished. The
whole sign-off keeps the extra rules off, so that it stays near 25 minutes,
and ``make drc-extra`` (with ``LAYOUT_VARIANT=rev`` for the revision) is the
run to repeat before a release.

Not checked: density, since neither outline has metal fill shapes (only
filler cells in the rows), and the inside of the SRAM macros, which the
kit's views show as black boxes. Metal fill and its density check are left
to the chip, as *HOPAK-SQT integration notes* state.
