==================================================================
Run 16: the electrical fixes routed, the ECO in one routed round
==================================================================

1. Purpose
==========

Run 16 is the flow of commit 890fc60 (every electrical repair lifts the
case analysis on ``test_mode`` and ``scan_en``, the forwarded clocks and the
scan inputs get port buffers) from the floorplan on, routed in detail at 12
threads, with the ECO of commits c6c6849 to 7643e36 on the routed block and
the full sign-off run on the result. Synthesis was run 12's, kept in the
build folder with its stamp. Scratch run 15 had run the same electrical
changes through the tree stage's chain reordering only (run 14's record,
section 7).

2. Tree stage and global route
==============================

At global route (SS loaded alone, global-route parasitics) setup was -31.5 ps
(TNS -495 ps), hold -13.9 ps, wire 786,117 um, with no overflow (M2 54.5%,
M3 55.9% of their resources). The tree stage inserted 5,264 hold cells: 3,594
at FF in ``func``, 1,659 at FF in ``shift`` and 11 at SS, against run 14's
3,491, 383 and 6.

The jump in ``shift`` lies on input ports: on the tree stage's database
before its ``shift`` repair, 1,400 of 1,524 hold misses at FF in ``shift``
were D pins of registers that capture ``chN_arr_rdata``, ``chN_wr_data``,
``chN_wr_mask`` and ``chN_wr_parity``, where run 14 had 59 misses in all and
none of that kind. The shift budgets count from the mean arrival of sclk, and
the sclk input chains of the DCLK and ACLK multiplexers ended 3.9 and 3.5 ps
past their divider inputs (run 14: 7.5 and 10.0 ps short), which moves the
divided trees, and the input capture registers on them, late against that
mean. Scratch run 17 (section 6) stopped the chains short and took the
``shift`` hold cells back to 473.

3. Detailed route
=================

The router's count after each iteration was 25,866, 4,055, 2,907, 325, 100, 9,
3 and 0 (run 14: 24,198, 3,575, 2,728, 132, 55, 5, 5, 1, 0). The route took
2 h 27 min at 12 threads with a peak of 27.7 GB, and ended with no violation:
665,403 um of wire and 725,564 vias.

4. ECO
======

The ECO on the routed block is a chain of sessions without routing, each on
one corner and mode, with the routed block's SPEF for every net that no
earlier session changed and placement estimates for the rest, and one
detailed route at the end (``flow/eco.tcl``). What each session found and
changed, from ``build/odell_dsq/reports/6_eco_summary.txt``, is given in the
following table; slacks are the session's own, at its corner, before and
after its repair.

=========================  ======  =========================  ===============================  =============================================
Session                    Corner  Steps                      Slack before, after (ps)         Changes
=========================  ======  =========================  ===============================  =============================================
``6_4_eco_clock_tt``       TT      clock pin slew list        n/a                              285 of 13,507 register clock pins over 55 ps,
                                                                                               on 39 nets
``6_4_eco_clock``          SS      clock                      setup -34.0, -34.0; hold -22.0,  38 drivers sized up, 1 copied; the two enable
                                                              -22.0                            latches moved (511.1 to 445.4 ps and 498.3 to
                                                                                               434.1 ps); 82 nets unwired
``6_5_eco_setup``          SS      electrical, setup          setup -34.0, -9.0; slew pins     9 buffers on 8 nets, 249 resized (112 flavour
                                                              83, 26                           swaps), 14 buffers, 8 clones; 242 nets unwired
``6_6_eco_hold_fast``      FF      hold                       hold -35.0, +5.0                 723 endpoints, 755 cells added; 741 nets
                                                                                               unwired
``6_7_eco_hold_shift_...`` FF      hold, ``shift``            hold -16.1, +5.0                 29 endpoints, 16 cells; 10 nets unwired
``6_8_eco_hold_shift_...`` SS      hold, ``shift``            hold -16.3, +6.1                 3 endpoints, no cell added
``6_9_eco_slew``           SS      slew                       slew pins 26, 0                  one copy of the BUFx24 that drove 77 scan
                                                                                               enable pins; 2 nets unwired
``6_final``                SS      hold, sizing, route        setup -78.1, -3.1; hold -16.3,   48 resized (31 flavour swaps); detailed route
                                                              +6.1                             of 2,114 nets
=========================  ======  =========================  ===============================  =============================================

The first detailed route of the final session stopped after 58 minutes, in
its third iteration, with DRT-1231: the scan-in pin of an untouched register
beside one of the FF hold buffers had no access point. The error that
reached Tcl carried only its code, so the retry found no net and gave up.
Commit 0080371 reads the pin from the router's log, unwires every net of its
cell and records the pin beside the input database. The final session was
then run again by hand on its unchanged input ``6_9_eco_slew`` with the
Makefile's commands, after the eco stamp was renewed (only the route's retry
had changed); it unwired the 5 nets of that cell and routed 2,119 nets. Its
violation count after each iteration was 6,166, 2,280, 2,203, 157, 91, 75, 24
and 24; the first three iterations each swept the whole die (about 25
minutes each at 12 threads), since the router treats every old wire as fixed
in them. The session ended at eight hours with the route in its ninth
iteration, so run 16 has no final database.

The estimates above are the sessions' own, on the routed SPEF with
placement estimates for changed nets; none is a sign-off figure.

5. Sign-off
===========

No sign-off run was made on run 16: its ECO route did not end inside the
session. Its routed block before the ECO, read by the ECO's first sessions
on its extracted SPEF, had setup -34.0 ps and hold -22.0 ps at SS, hold
-35.0 ps at FF in ``func`` and -16.1 ps in ``shift``, 83 pins over the slew
limit at SS (run 14: 304), all but a few on scan enable nets, and 285 register
clock pins over 55 ps at TT (run 14 had 254 over 60 ps). These are the
project's own readings, not sign-off's.

6. Scratch run 17: the tree stage again
=======================================

Three changes to the tree stage were run on run 16's placed database in a
scratch folder (2 threads) through global route, and compared with run 16 at
the same stage:

- the two crossing latches whose output reaches a clock gate enable stay on
  the CK register tree instead of the latch branch (the ECO's move of
  section 4, made at the tree);
- the balance stage that a branch's registers hang on is a BUFx4, not a
  BUFx2 (run 14's clock pins over 60 ps at TT were mostly on such stages,
  BUFx2 driving 7 to 10 registers);
- the sclk input chains stop while the gap to the divider input is 22 ps or
  more (14.7 and 15.1 ps short).

At global route setup was -14.5 ps (run 16: -31.5 ps), TNS -121 ps (-495 ps),
hold -10.1 ps (-13.9 ps), wire 781,381 um (786,117 um), with 4,019 hold cells
(5,264), 473 of them in ``shift`` (1,659), and a design area of 14,063 um2
(14,180 um2). It has not been routed. Its changes to ``flow/cts.tcl`` came
with this record, and the next full run
starts from them.
