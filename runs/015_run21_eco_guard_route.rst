==================================================================
Run 21: hold repair kept off the SS-critical nets, and the ECO route
==================================================================

1. Purpose
==========

Run 20 (``014_run20_route_eco_dry.rst``) left run 19's block routed through
its two whole-die sweeps (4,427 markers) and the ECO's repair sessions at
-104.2 ps of setup at SS after the hold sessions. Run 21 finds the cause of
that figure, fixes it in the ECO (commit b6a938c), repeats the repair
sessions on the same routed block, and runs the ECO's last session: hold and
sizing at SS, then the detailed route that routes the nets the chain changed
and repairs the block's markers. The build folder of run 20 was still on the
machine, so the block was not rebuilt, and every stage up to
``6_2_route.odb`` was reused by its content stamps.

2. Cause of the -104.2 ps
=========================

The worst path at SS ran from a read-path crossing latch into a write-data
pin of a read-buffer macro.

::

  Startpoint: u_ch0.u_rd_path.g_macro[1].u_ck_latch.g_bit[1].u_latch
  Endpoint: u_ch0.u_rd_path.g_macro[1].u_rb.u_macro
     5    3.9   51.8   58.5 2012.3 ^ ...g_bit[1].u_latch/Q (DLLx1_ASAP7_75t_L)
    46   35.5   51.1   53.4 2065.8 ^ place7606/Y (BUFx10_ASAP7_75t_L)
     1    0.7   19.8   16.9 2082.7 v _51195_/Y (NOR2x1_ASAP7_75t_L)
     1    0.6   26.3   77.1 2159.7 v hold13519/Y (HB4xp67_ASAP7_75t_L)
     1    0.7   12.7   31.8 2191.5 v _51196_/Y (AO21x2_ASAP7_75t_L)
     1    5.0   79.2  113.4 2304.9 v hold13520/Y (HB4xp67_ASAP7_75t_L)
                            -104.2   slack (VIOLATED)

Both hold buffers came from the FF session in the functional mode. Read at
FF on the database before that session, the hold miss at that pin came from
another path into the same NOR2 and AO21, an ACLK register of the read
return (``u_ch0.r0_data[108]_reg``) whose data the macro captures on the
same edge at DCLK, with the macro's 50 ps of hold.

::

  Startpoint: u_ch0.r0_data[108]_reg (clocked by aclk)
  Endpoint: u_ch0.u_rd_path.g_macro[1].u_rb.u_macro (clocked by dclk)
                      228.1  228.1   clock network delay (propagated)
     2    1.8   17.0   30.4  258.5 v u_ch0.r0_data[108]_reg/QN
     1    0.5    8.1    6.2  264.7 ^ _51195_/Y (NOR2x1_ASAP7_75t_L)
     1    5.0   15.5   14.2  278.9 ^ _51196_/Y (AO21x2_ASAP7_75t_L)
                      265.2  265.2   clock network delay (propagated)
                       50.0  312.7   library hold time
                             -33.8   slack (VIOLATED)

The hold repair checks each buffer against the setup slack of the corners
that its session loads. The session loads FF alone, because with SS loaded
as well the divided clocks take the SS latency up to their divider at FF
too, and at FF the latch path had 170.8 ps of setup slack. The buffers
therefore went on the two nets shared with the latch path, where the
register's own net (``r0_data[108]`` to the NOR2) would have served.

3. Fix
======

The ECO gets a guard step, which runs in a session of its own at SS in the
functional mode and lists every net whose driver has less than 150 ps of
setup slack (a hold buffer's delay at SS, up to 113 ps on this block, and
some room). Each FF hold session marks the nets of the list taken just
before it as dont_touch while ``repair_timing -hold`` runs, and the repair
then passes over them to the next driver on the path. The marks are taken
off after the repair.

Before committing, the worst hold path at FF of each of the 546 endpoints
within 5 ps of a hold miss in the functional mode was read on the database
before the hold sessions. Each had a net above the guard on its path, except
two endpoints whose hold slack was already positive (+4.1 and +0.6 ps).

4. ECO repair sessions
======================

``make eco_repair`` ran the chain with the guard in 17 min 57 s at 8
threads. Its sessions reported the following figures; nets changed in the
chain are timed on placement estimates until the final extraction.

========================  ======  ================  ==============  ======================================
Session                   Corner  Before (ps)       After (ps)      Changes
========================  ======  ================  ==============  ======================================
clock pins at TT          TT      71 pins > 55 ps   n/a             9 drivers listed
clock                     SS      setup -26.6       setup -26.6     7 sized, 2 copied, 150 stages out
electrical setup          SS      21 slew, -26.6    0 slew, +5.2    32 resized, 86 swaps, 21 added
guard                     SS      setup -15.7       n/a             9,372 of 56,573 nets listed
hold, ``func``            FF      hold -34.1        hold +0.6       560 hold buffers
guard                     SS      setup -15.7       n/a             9,372 of 57,133 nets listed
hold, ``shift``           FF      hold -11.2        hold +0.6       132 hold buffers
hold, ``shift``           SS      hold +4.3         hold +10.8      none
slew                      SS      setup -15.7       setup -15.7     none
========================  ======  ================  ==============  ======================================

Setup at SS after the hold sessions is -15.7 ps (TNS -256.5 ps over 52
endpoints), against -104.2 ps in run 20, and equal to the figure before
them: the hold buffers cost no setup at SS. The -15.7 ps was already there
when the first guard session read the block, 21 ps below the +5.2 ps with
which the electrical and setup session ended. That session's last figure
was read before its new and resized cells were legalized and their nets
were estimated again. The worst path is on the same read buffer in channel
1 (``u_ch1.u_rd_path.g_macro[1]``), from its crossing latch through a
BUFx10 of 59 loads and an AO21x2 of 120.1 ps into ``wdata_in[34]``. The
latch is clocked 79 ps after the macro at SS (493.0 against 413.8 ps),
which is the tree stage's crossing-latch branch.

Both FF hold sessions left +0.6 ps (RSZ-0064), on
``u_ch0.u_bank_seq.g_open_row[19].row[6]_reg/SI``, one of the two endpoints
whose every net lies under the guard. The guard lists were equal in size
before and after the functional hold session.

At FF the session's own report counts 25 pins over the 320 ps slew limit,
and the same 25 were there in run 20. A read of ``6_9_eco_slew.odb`` at FF
put them on the scan-enable leaves of the channel 0 write entries and
channel 1 read entries, up to 334.6 ps at a scan flop's SE pin. At the
input of one of the leaf's wire buffers (``wire9024/A``) the slew is 334.0
ps at FF and 310.7 ps at SS, where the electrical repair runs, so the
repair does not see it, and sign-off judges slew at every corner.

5. The ECO's last session
=========================

``make gds`` started the last session on ``6_9_eco_slew.odb`` at 12
threads. Its hold repair at SS mended the one endpoint within the margin
(+4.3 to +11.0 ps), and its sizing took setup at SS from -15.7 to +5.1 ps
(8 flavour swaps and 1 cell sized up, on the placement estimates of the
changed nets). Its detailed route then had 1,835 nets without wires, and
the 4,427 markers of the block's route.

The router's count after each iteration is given in the following table.

=========  ==========  =============
Iteration  Violations  Elapsed (min)
=========  ==========  =============
0          8,493       78.5
1          6,024       69.7
2          5,993       66.1
3          561         62.6
4          218         29.2
=========  ==========  =============

The first three iterations kept every wired net in place and routed only
the 1,835 nets without wires (the router's incremental mode), yet each took
as long as a whole-die sweep of the block's own route (run 20: 69.7 and
114.7 minutes for its first two). Every window is still set up and checked
in that mode, whatever it holds to route. The count therefore fell little
until the fourth iteration, which repairs markers as usual and started
3 h 34 min after the route began. From there the count fell as in run 14's
route (5,993, 561, 218).

The session had to land before the route could end, and the router writes
its database only at its end, so run 21 has no final database. The
route was stopped in its fourth iteration.

6. Not run
==========

The end of the last session's route, the final extraction, the GDS, the
sign-off run and the project's own checks after it, the routed clock
report and the hand-off views. ``6_9_eco_slew.odb`` with its ``.touched``
list stays in the build folder, so ``make gds`` starts again with the last
session.

7. What follows
===============

The route repeats exactly at a fixed thread count, so ``make gds`` on the
same ``6_9_eco_slew.odb`` at 12 threads will take the 3 h 34 min of its
first three iterations again before its fourth. It has to start at the
beginning of a session, with the sign-off run in the session after it if
time runs short. A route that spans sessions in this way is no cheaper
than one whole route, because every later ``detailed_route`` on a wired
block sweeps the die three times first. The ECO's repair should therefore
move ahead of the block's detailed route, on the global-routed block (the
chain that ``make eco_dry`` already runs there), so that the block is
routed once to its end and any fix after it is limited to flavour swaps,
which keep the wires. That change waits for the next build of the block,
together with the tree-stage fixes listed in run 20 (the forwarded clocks'
delay chains and the CK to DCLK skew at the write path's enable latch) and
an electrical repair that also sees the FF corner.
