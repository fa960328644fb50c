====================================================================
Run 19: the macro pin edges held free of registers and clock buffers
====================================================================

1. Purpose
==========

Run 18's detailed route converged slowly after its third iteration and was
stopped in its sixth (``012_run18_clean_build.rst``). Run 19 finds where its
last violations lay and why, and rebuilds the block from synthesis with the
fix of commit b17d1e6: global placement holds a 4-um strip along every
macro's pin edge to 35% density. Every file it read is committed, and it was
built in an empty build folder, since the machine that held run 18's
databases had been replaced.

2. Where run 18's violations lay
================================

Run 18's router wrote its marker file after its fourth iteration (the report
step of ``flow/route.tcl`` is four). It held 129 markers: 49 metal spacing,
34 end-of-line keep-out, 26 shorts, 12 cut spacing and 8 end-of-line
spacing; 40 on M5, 28 on M3, 24 on M4, 17 on M6, 6 on M2 and 2 on M7. Of
them, 121 lay in one window, x 50 to 55 um and y 140 to 155 um, along the
left (pin) edge of channel 0's fourth read-buffer macro (RB3,
``u_ch0.u_rd_path.g_macro[3].u_rb.u_macro``, at x 54.27 to 62.63 um and
y 132.86 to 160.86 um). The nets in them were RB3's write-data and
read-address pins, the supply rails, and the gated clocks of the channel 0
open-row table (``g_open_row[N].row_clk``).

The standard-cell density of the 3-um strip along each macro's pin edge, as
``scripts/pin_strips.tcl`` measures it, was as follows on run 18's
databases.

=========================  ===========  ================
Stage                      RB3's strip  Other 17 strips
=========================  ===========  ================
after global placement     0.53         0.21 to 0.48
after placement            0.55         n/a
after the tree stage       0.83         n/a
at global route            0.78         0.29 to 0.57
=========================  ===========  ================

At global route RB3's strip held 20.4 um2 of open-row table scan flops
(SDFH), 12.9 um2 of the table's gated-clock buffers, 7.3 um2 of other scan
flops, 4.0 um2 of other clock buffers and 3.0 um2 of tap cells. The channel
0 open-row table has 1,920 cells; the 35% band blockage above RB3 (commit
history of ``flow/global_place.tcl``) pushed part of it down into the channel
between RB2 and RB3 (x 40.22 to 54.27 um), which held 306 of them at global
route, and the tree stage added the table's gated-clock buffers beside its
registers. The router then had to reach RB3's M4 pins from M3 and M5 through
a field of flop pins and clock wires.

These readings were made on run 18's databases with scratch scripts in the
session that stopped run 18; the databases are gone with that machine, and
the figures are not remade here. ``scripts/pin_strips.tcl`` is the committed
form of the same measurement, used for run 19 below.

3. The fix
==========

``flow/global_place.tcl`` (commit b17d1e6) creates, beside the band
blockage, a partial placement blockage at 35% over a 4-um strip along every
macro's pin edge, found from the side of the macro's centre on which its
signal pins lie (the stage stops if a macro has them on both sides or on
none), and removes the strips with the band once global placement ends. The
legalizer and the later stages may then fill the strips again, which the
figures below follow.

4. Synthesis to global route
============================

The flow of commit b17d1e6 ran from synthesis to global route at 8 threads
in 40 minutes: synthesis 2, floorplan to placement 6, the tree stage with
its five repair sessions 26, and global route 6. Synthesis gave the same
netlist as run 18.

The 3-um and 7-um pin-edge strips, measured with ``scripts/pin_strips.tcl``
on each stage's database of run 19, were as follows.

=========================  ===========  ================  =============
Stage                      RB3, 3 um    All 18, 3 um      All 18, 7 um
=========================  ===========  ================  =============
after global placement     0.18         0.10 to 0.18      0.14 to 0.32
after placement            0.22         0.14 to 0.24      0.16 to 0.34
after the tree stage       0.30         0.15 to 0.30      0.18 to 0.42
at global route            0.25         0.15 to 0.29      0.18 to 0.40
=========================  ===========  ================  =============

RB3's strip at global route is a third of run 18's (0.25 against 0.78), and
the fullest strip (0.29, channel 1's third read buffer) is half of run
18's fullest other strip. At global route RB3's strip held 2.9 um2 of scan
flops, 3.1 um2 of clock gates, 2.8 um2 of tie cells, 3.0 um2 of tap cells
and under 3 um2 of buffers.

The following table compares run 19 with run 18 at placement (ideal clocks)
and at global route (SS loaded alone, global-route parasitics).

=============================  ===============  ===============
Figure                         Run 18           Run 19
=============================  ===============  ===============
placement setup, ideal         -3.6 ps          -27.4 ps
placement TNS, ideal           -12 ps           -358 ps
placement hold, ideal          -8.1 ps          -8.0 ps
hold cells, FF ``func``        3,532            3,392
hold cells, FF ``shift``       473              45
hold cells, SS                 14               2
global route setup             -14.5 ps         -0.3 ps
global route TNS               -121 ps          -0.4 ps
global route hold              -10.1 ps         -14.6 ps
wire                           781,381 um       772,435 um
M2 / M3 use                    54.0% / 55.3%    51.9% / 54.2%
overflow                       0                0
standard-cell area             9,850 um2        9,749 um2
=============================  ===============  ===============

Placement timing was worse (the worst path a channel 1 crossing latch
through a 13.4-fF AO21x1 to RB1's write-data pin), but the tree stage's
setup repair and the global route's repair closed it to -0.3 ps, where
the worst path runs from ``u_ch0.u_col_engine.read_head[1]_reg`` through 16
stages to the enable of a read-entry clock gate. The worst hold path at
global route (SS) runs from the read-data register ``u_ch0.r0_data[295]_reg``
into a data pin of channel 0's first read-buffer macro (-14.6 ps); hold is
left to the ECO's repair on extracted parasitics, as in runs 16 and 18. Why the
``shift`` hold cells fell from 473 to 45 was not traced.

With no overflow and setup within a picosecond, detailed routing was
started.

5. Detailed route
=================

The router ran at 12 threads, as in run 18, on a machine of the same kind
(15 cores at 2.0 GHz). Its violation count after each iteration, with the
iteration's time, is given in the following table beside run 18's.

=========  ==========  =============  ======  ===================
Iteration  Violations  Elapsed (min)  Run 18  Run 18 elapsed (min)
=========  ==========  =============  ======  ===================
0          25,874      53             24,598  66
1          4,427       103            4,034   96
2          3,203       111            2,814   74
=========  ==========  =============  ======  ===================

After iteration 0 the markers were spread over the die and mostly on M2
(5,127 end-of-line keep-out, 3,986 recheck, 1,614 shorts and 826
end-of-line spacing on M2, of 25,874): the pin-edge strips leave the
whole-die count of the first iterations about where run 18 had it, and they
are not what makes these sweeps long. The peak memory was 28.5 GB.

After iteration 2, 3,203 markers remained, 1,010 of them on M2 and 1,356
on M3 (690 metal spacing there). The first three iterations, which sweep the
whole die, took 4 h 27 min, against run 18's 3 h 56 min. Iteration 3 (48
minutes in run 18) could not have ended before the session had to land, so
the route was stopped when it began, at 4 h 48 min from the route's start;
run 19 has no routed database, and its global-routed database stays in the
build folder.

6. What follows
===============

The strips can only be judged in the iterations after the third, where run
18's markers gathered at RB3; no iteration past the third ran here. The
route has to be run again to its end (about five hours on this kind of
machine), and the ECO chain (``make gds``) and the full sign-off run
(``make signoff``) after it, each in a session of its own, since the three
do not fit in one. Two changes could shorten the sweeps and are not yet
tried: padding each cell by a site on both sides in detailed placement,
against the M2 end-of-line and short markers between abutting cells' pins
(the flow pads in global placement only), and the router at 14 threads,
since it runs alone.
