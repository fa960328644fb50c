=======================================================================
Run 24: run 23's block rebuilt and routed to no violation
=======================================================================

1. Purpose
==========

Run 23 (``017_run23_latch_eco_grt.rst``) left a repaired global-routed block
(``6_10_eco_sizing.odb``) for one detailed route to its end. That build
folder was not on the machine at the start of this run, so run 24 rebuilt
the block from synthesis in an empty folder with the flow of commit 00205c1,
whose stamped files equal run 23's. That commit changes one thing, outside
the stamps: the detailed route runs at 14 threads instead of 12, since the
repair chain now runs ahead of it and the route is the only one of a build
(``Makefile``, ``ROUTE_THREADS``). ``make eco_repair`` and then ``make gds``
ran in this session.

2. Rebuild to the repaired global-routed block
==============================================

The stages from synthesis to ``6_10_eco_sizing.odb`` took 41 min 30 s at 3
threads with nothing beside them (run 23: 1 h 50 min beside run 22's
route), on a machine of the same kind (15 cores, 47 GB, read at 2.45 GHz).
The run repeated run 23 in every figure compared: 774,652 um of wire at
global route, and in the ECO chain's summary 145 forwarded-clock stages
removed, 12 cells resized and 9 flavour swaps at SS, 678 hold cells at FF
in ``func`` and 41 in ``shift``, and setup -20.4 to +5.5 ps and hold +6.1
ps at SS in the last session (estimates). Run 23's record holds the figures at global route and
the clock report there.

3. Detailed route
=================

The router ran at 14 threads (``flow/route.tcl``, ``-drc_report_iter_step
4``). Pin access took 1.5 minutes. The count after each iteration, with its
time and the CPU time that the router reported for it:

=========  ==========  =============  ========  ============================
Iteration  Violations  Elapsed (min)  CPU (h)   Run 19, same stage (12 thr.)
=========  ==========  =============  ========  ============================
0          25,713      25.0           5.0       25,874 in 53 min
1          4,347       39.3           7.3       4,427 in 103 min
2          3,053       30.0           5.4       3,203 in 111 min
3          332         23.7           3.1       not run
4          147         12.4           0.9
5          75          11.3           0.4
6          74          25.8           0.5
7          74          25.4           0.5
8          9           52.3           9.4
9          9           7.2            0.1
10         9           5.2            0.1
11         2           11.1           1.9
12         1           1.1            0.0
13         1           0.8            0.0
14         1           8.7            1.4
15         1           0.7            0.0
16         0           8.7            1.4
=========  ==========  =============  ========  ============================

The three whole-die sweeps took 1 h 34 min, against 4 h 27 min in run 19
and 3 h 56 min in run 18 at 12 threads, with a peak of 28.3 GB. The
thread count explains at most 14/12 of that; the rest was not measured,
but this machine also reads a higher clock than the 2.0 GHz that runs 18
and 19 recorded. A profile of the router in iteration 0 (``perf record``,
45 s) put 22% of the time in the spacing-table lookup
(``frLayer::getMinSpacingValue``) and the rest spread over the maze search,
with nothing that points at one part of the design.

From iteration 5 on, one window held the work: the load average fell to
about 1, and iterations 6 and 7 each took 25 minutes on about one core and
removed one marker between them. Iteration 8, the router's first on its
stubborn tiles, took 52 minutes on most of the cores again and left 9;
iterations 9 and 10 ran on one core and left 9 each, and iterations 11 to
13 took the count to 2 and then 1, which iterations 14 and 15 left and
iteration 16 removed.

Every one of the 9 markers after iteration 8 (``6_11_route_drc.rpt-8.rpt``)
lies at x 161.6 to 163.4 um, y 37.8 to 39.5 um, and each has a root net of
one of channel 1's open-row clock gates as one of its two sources
(``clknet_0_u_ch1.u_bank_seq.g_open_row[N].row_clk``, N = 7, 26, 30, 35
and 36), against a signal net or, once, VSS. The one marker after iteration
12 is the last of these: metal spacing on M4 between VSS and the root net
of gate 30, at x 163.3 um, y 37.8 um. Section 5 gives how the route
ended.

4. Where the markers lie
========================

The router's report after iteration 4 (``6_11_route_drc.rpt-4.rpt``) gives
147 markers: metal spacing 62, end-of-line keep-out 54, shorts 17, cut
spacing 8, end-of-line spacing 6, on M2 to M6 (M3 61, M4 42, M2 27). 137 of
them lie in one 40 by 40 um square, x 140 to 180 um and y 20 to 60 um,
beside channel 1's read-buffer macros (x 137 to 145 um), and 104 of the 147
touch a clock net:

- 46 touch a root net of a gated subtree of channel 1's open-row table
  (``clknet_0_u_ch1.u_bank_seq.g_open_row[N].row_clk``). The 48 clock gates
  of that table lie at x 145 to 161 um, y 15 to 54 um, and the tree builder
  gives each of their root nets a non-default rule.
- 58 touch another clock net, most of them the tree stage's balance nets
  (``ck_balance*``) in the same square.

On the repaired block the part of the square inside the die (x 140 to
177.12 um, 1,485 um2, a strip of the macro column included) holds 4,270
cells on 755 um2: 1,163 scan flops, 633 HB4 hold cells and 544 buffers. Of the block's nets, 965 carry a non-default rule from the
tree builder (its default, a rule on each tree's root): 308 root nets of
gated subtrees and 277 balance nets among them. Run 14's last markers
also lay at the channel 1 array edge (18 of 55 after iteration 4 at x 140
to 160 um, y 20 to 40 um).

5. How the run ended
====================

The route ended with no violation after iteration 16, 4 h 48 min after
its start (37.4 CPU hours): 663,520 um of wire and 702,785 vias. The stage
then placed 315,836 filler cells and extracted the block, and the flavour
stage (``flow/eco_flavour.tcl``) ran on the route's SPEF, from
``build/odell_dsq/reports/6_flavour_summary.txt``:

=========================  ======  =======================================
Session                    Corner  Result (ps)
=========================  ======  =======================================
setup, ``func``            SS      setup -78.0 to -32.4, 694 cells to
                                   SLVT; 62 paths under the margin hold
                                   no LVT cell to swap
slew, ``func``             FF, SS  19 slew pins at SS to 0, 4 cells to
                                   SLVT; none at FF
hold, ``func``             FF      -5.1, no swap back
hold, ``shift``            FF      -2.5 to -1.1, 3 cells back to LVT
hold, ``func``, ``shift``  SS      +4.7
=========================  ======  =======================================

The worst path at SS after the flavour stage (``6_final.log``, -32.4 ps)
runs from channel 1's read-path crossing latch
``u_ch1.u_rd_path.g_macro[2].u_ck_latch.g_bit[1]`` (open at the CK fall,
1,961.9 ps) through
a BUFx24 with 126 loads (42.9 ps) and an AO21x1 that drives 8.6 fF to the
pin (152.7 ps, 77.7 ps slew) into ``wdata_in[38]`` of RB2's macro
(``u_ch1.u_rd_path.g_macro[2].u_rb.u_macro``, x 137 to 145 um, y 29 to 57
um), beside the square where the route stalled. The next two paths end at
the same macro from the same latch (-31.6 and -30.0 ps). The flavour stage
only swaps threshold flavours and cannot size that AO21x1 up.

``make clock_report`` on the final block with its SPEF (run with ``make -o
build/odell_dsq/5_cts.odb``, since commit 92227fe changed the tree stage's
stamp but not its tree), against the plan's figures:

=============================  ============  ============
Figure                         SS, run 24    FF, run 24
=============================  ============  ============
CK insertion (350 ps)          399.2         236.3
DCLK insertion (420 ps)        461.8         259.7
ACLK insertion (420 ps)        453.4         258.9
CK spread (45 ps)              78.1          52.5
DCLK spread (45 ps)            106.1         68.3
ACLK spread (45 ps)            72.8          54.5
worst crossing skew (80 ps)    52.9          40.7
forwarded clocks from mean     -10.9 to      -12.2 to
                               +34.3         +16.9
=============================  ============  ============

Every pair of register groups that exchange data across CK, DCLK and ACLK
is within the specification's 80 ps at SS and FF, and each forwarded clock
within 35 ps of its tree's mean. The insertion delays and the spreads
within each tree miss the plan's budgets, as at global route (run 23), so
the report fails with 11 figures missed at SS and 3 at FF.

So the repair chain's estimate of +5.5 ps at SS on global-route parasitics
came to -78.0 ps on the routed block's own extraction, and the flavour
swaps recover part of it. ``make gds`` wrote ``6_final.gds``, and the
layout picture (``doc/figures/layout.png``, ``make layout_figure``) is now
this block. The sign-off run was not made: the route ended 5 h 33 min into
the session, which had to land within six hours. These figures are the
flow's own, not sign-off's.

6. What follows
===============

The stall points at the clock wiring in channel 1's open-row square, not at
the whole die, and cost the route about 3 h after iteration 4. The routed
block waits for ``make signoff``, and its setup miss of -32.4 ps at SS for a
repair on the routed parasitics. Commit 92227fe adds a build option for the tree builder's
non-default rules (``CTS_NDR``, empty by default, which leaves the tool's
rule on each tree's root; the tree database of the default equals run 24's
byte for byte). A variant without rules (``CTS_NDR=none``) is the next
test, and its detailed route is the judge, since global routing does not
see the rules' spacing markers. The other lever is the open-row table's
subtrees themselves: each gate of about 17 registers drives two leaf
buffers behind its root net, and the leaf balance adds stages beside them.

7. A variant without the tree's rules, to the repaired global route
===================================================================

Beside the route, the flow was built from synthesis to the repaired
global-routed block with the rules off (``-apply_ndr none``), in a folder of
its own at 3 threads (48 minutes), from a working copy with the flag written
into ``flow/cts.tcl``; ``CTS_NDR=none`` gives the same command, and its tree
database differed from that copy's in 28 bytes (net numbering). Against run
24, on the same parasitic estimates:

===============================  ================  ================
Figure                           Run 24            No rules
===============================  ================  ================
wire at global route (um)        774,652           772,139
M5, M6, M7 use                   31.6, 30.7, 8.4%  30.3, 28.7, 7.5%
overflow                         0                 0
setup at SS, first ECO session   -12.2 ps          -14.3 ps
hold cells added by the ECO      719               539
setup, hold at SS after the ECO  +5.5, +6.1 ps     -3.0, +6.2 ps
===============================  ================  ================

The rules' double spacing shows only as upper-layer use at global route.
The variant's detailed route was not run: the router's memory (28 GB)
allows one route at a time on this machine, and run 24's held it.
