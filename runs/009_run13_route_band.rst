====================================================================
Run 13: detailed route of run 12, and the band above the read macros
====================================================================

1. Purpose
==========

Run 12's global-routed database (runs/008_run10_route_hold_cells.rst, commit
6f83b5e) was routed in detail so that the ECO rounds, the GDS and the first
sign-off run of the current design could follow. The route ran from commit
59a821c, whose ``flow/common.tcl`` and ``flow/route.tcl`` equal those of
6f83b5e, on the database and stamps that run 12 left in the build folder, at
the flow's 12 routing threads. It converged far better than run 10's but not
fast enough to end inside the session, and section 4 tests a fix at global
placement for the one window where its violations stayed.

2. Run 13: detailed route
=========================

The router's count after each iteration is given in the following table,
beside run 10's (the same flow before the kit's hold buffers and the layer
adjustments).

=========  ==================  =============  ==================
Iteration  Run 13 violations   Elapsed (min)  Run 10 violations
=========  ==================  =============  ==================
0          25,681              29             38,414
1          4,684               52             9,844
2          3,513               47             8,360
3          640                 41             2,552
4          439                 28             2,049
5          317                 28 (shared)    stopped
6          308                 26 (shared)
=========  ==================  =============  ==================

Peak memory was 28.3 GB. Each late iteration removed less of what was left
(a third in the fourth, a quarter in the fifth, 3% in the sixth), and from
the fourth on the router kept about four of its twelve threads busy (1 h 56
min of CPU in 28 minutes), because the work lay in one small window. From
its fifth iteration the route ran at low priority beside the two placement
runs of section 4, so those elapsed times are shared. At that rate it would
have reached its limit of 16 iterations with some 300 violations, hours
after the session's end, so it was stopped in its seventh iteration (305
left at 70% of it) and its work was lost.

The violations after the fourth iteration, by kind and layer::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     18      0     12      0      3      0      6      0
    EOL                 10      0      5      0      4      0      5      0      0      0      1
    Metal Spacing       18      0     50      0     43      0     13      0     14      0      2
    Short               21      2     20      1     34      0      1      0      5      0      0
    eolKeepOut          51      0     16      0     51      0     24      0      6      0      3

3. Where the violations stay
============================

The marker file of the fourth iteration (``6_2_route_drc.rpt-4.rpt``) puts
409 of its 439 markers in the window of run 10's diagnosis, x 50 to 72 um and
y 155 to 178 um, the band between the top of the channel 0 read-buffer macro
RB3 (y 160.86 um) and the top edge. By the nets they name:

==================================================  =======
Markers after iteration 4                           Count
==================================================  =======
gated clock nets of the channel 0 row table         240
other signal nets                                   105
CK balance nets (``*_balance``)                     54
supply rails                                        24
other clock nets                                    12
the macro RB3's own pins and obstructions           4
==================================================  =======

The channel 0 row table (``u_ch0.u_bank_seq.g_open_row``: 816 cells,
292.5 um2 at placement) lies around RB3's top right corner (its cells'
median at x 67.6, y 160.8 um), while channel 1's lies in open rows beside its
macros. In the part of the window above RB3 (x 50 to 72 um, y 160.9 to
177.1 um) cells covered 183.7 um2 of 356.4 um2 after global placement and
242.6 um2 at global route, where the tree stage had added 79 clock buffers,
44 clock-tree dummy loads and 211 hold cells there. Every gated row-table net
is a small tree of its own (``clknet_0_*`` and ``clknet_1_*_leaf_*``), so the
band carries dozens of short clock trees on M5 and M6 over a row area that
the registers already fill to half.

4. A partial placement blockage over the band
=============================================

Global placement honours a partial blockage: with one over x 44 to 80 um,
y 160.9 to 177.12 um (above RB3 and the write-tag column to its right), the
cells in it after global placement fell from 301.6 um2 (52%) to 105.3 um2 at
a limit of 35%, and to 66.4 um2 at 20%. Two runs took the flow from global
placement to global routing with the blockage at 35% (run 13A) and 50% (run
13C), the blockage removed after global placement so that the later stages
see none, at 4 threads in scratch folders from commit 59a821c. Their figures
against run 12 are given in the following table.

=========================================  ==============  ==============  ==============
Item                                       Run 12          Run 13A (35%)   Run 13C (50%)
=========================================  ==============  ==============  ==============
cells above RB3 after placement, um2       185.9 (52%)     63.1 (18%)      95.9 (27%)
cells above RB3 at global route, um2       242.6 (68%)     86.1 (24%)      131.8 (37%)
cells in the whole band at global route    384.5 (66%)     145.1 (25%)     217.6 (37%)
hold cells, FF ``func`` / FF ``shift``     3,588 / 598     3,535 / 157     3,198 / 759
hold cells, SS                             9               5               2
setup after placement, SS, ideal clocks    -0.06 ps        +7.5 ps         -36.5 ps
setup at global route, SS                  -33.4 ps        -14.7 ps        -5.9 ps
setup TNS at global route, SS              -172 ps         -98 ps          -46 ps
hold at global route, SS                   -15.4 ps        -18.2 ps        -21.6 ps
wire at global route                       787,780 um      768,853 um      777,025 um
global route overflow                      0               0               0
design area, macros included               14,011 um2      13,984 um2      13,965 um2
10-um bins above 70%, highest              14, 82.9%       6, 77.9%        11, 84.9%
=========================================  ==============  ==============  ==============

"Above RB3" is x 50 to 72 um, y 160.9 to 177.1 um (356.4 um2), the whole
band x 44 to 80 um over the same heights (583.2 um2), and the percentages
are of those areas, rows cut beside the macro included. Run 12 ran at 8
threads and runs 13A and 13C at 4, so small differences between them are
run-to-run variation as much as the blockage's doing: the two blockage runs
differ by 44 ps of setup after placement. What the blockage does reliably
is empty the band: at 35% it holds a quarter of run 12's cells there at
global route, and the band's bins leave the ten highest of the die, which
are now the channel 1 array-bus edge (x 150 to 180 um, y 30 to 50 um) at
74% to 78%. Setup at global route improves in both, by taking wire out of
the band (2.4% less in all at 35%), and the worst path is still a clock-gate
enable (the read queue head to a read entry's gate in 13A, the bank mode to
a row-table entry's gate in 13C).

The flow now sets the blockage at 35% in ``flow/global_place.tcl``, from the
positions of RB3 and the write-tag macro (x 44.27 to 80.00 um, y 160.86 um
to the top edge), and removes it once global placement ends. A check of the
committed script on run 12's floorplan gave 103.5 um2 in the band after
global placement, against 105.3 um2 in run 13A.

A detailed route of run 13A's database (the flow's route stage at 12
threads, beside a CI run for its first half hour) ended its first iteration
with 24,858 violations against run 13's 25,681 (41 minutes, peak 23.7 GB)
and was stopped in its second iteration when the session landed. The first
iteration says little of convergence, since runs 10 and 13 parted most in
their late iterations, where the band's markers stayed.

5. Not run
==========

No run of the current design has a routed database yet, so the ECO rounds,
the fill, the GDS, the sign-off run and the hand-off views of the current
design have not run. The blockage has not been judged by a detailed route
to its end, nor at the flow's 8 threads from global placement on. The row
table's gated clock trees (two levels under each of the 48 entries' clock
gates, from the tree builder's clusters of 12 sinks) were not changed.
