==========================================================================
Runs 10 to 12: detailed route of run 10, hold cells and layer adjustments
==========================================================================

1. Purpose
==========

Run 10's global-routed database (runs/007_open_row_to_global_route.rst) was
routed in detail from commit fa4f9da, whose flow files equal those of
229be81 that built it, so that the ECO rounds and the first sign-off run of
the current design could follow. The route did not converge, and the rest of
this record finds why and tests two fixes at the tree stage and at global
routing. Run 11 repeats the tree stage's hold rounds on run 10's trees with
the kit's hold buffers, and run 12 rebuilds the block from the RTL to global
routing with both fixes. No run in this record reached a routed database, an
ECO or a sign-off run.

2. Run 10: detailed route
=========================

The router ran at 12 threads (peak 29.9 GB). Its count after each iteration
is given in the following table.

=========  ==========  ==============
Iteration  Violations  Elapsed (min)
=========  ==========  ==============
0          38,414      22
1          9,844       46
2          8,360       65
3          2,552       53
4          2,049       37
=========  ==========  ==============

Run 6, on the old RTL, fell from 2,034 to 54 in its third iteration and
ended clean after its sixth. Here the fourth iteration removed a fifth of
what was left, so the route was stopped in its fifth iteration (about four
hours in) as not converging. Its work was lost. The violations after the
fourth iteration, by kind and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     73      0     47      0     11      0      2      0
    EOL                  0     58      0     28      0     43      0     12      0      3      0      0
    Metal Spacing        0     94      0    184      0    168      0     39      0     33      0      2
    Short                0    210     11    118      3    137      4     13      1     31      1      1
    eolKeepOut           0    213      0    120      0    254      0     60      0     21      0      0

3. Diagnosis
============

The marker file of the fourth iteration (``6_2_route_drc.rpt-4.rpt``) puts
1,846 of the 2,049 markers in one window of 22 by 23 um, x 50 to 72 um and y
155 to 178 um. That is the band between the top of the channel 0 read-buffer
macro RB3 (its top edge at y 160.86 um) and the top edge of the die, where the
channel 0 array bus has its pins. 1,016 markers name a clock net: 730 a net
of the gated row-table subtrees
(``clknet_*_u_ch0.u_bank_seq.g_open_row[N].row_clk``), 278 one of the CK
balance buffers' nets and 8 another. The window held the following cells at global
route.

============================================  =====
Cells in the window                           Count
============================================  =====
hold buffers (``BUFx2``)                      652
row-table registers of channel 0              366
read-capture registers ``r0_data``            119
CK balance buffers (``ck_balance*``)          110
clock buffers                                 99
clock-tree dummy loads (``BUFx8``)            46
============================================  =====

Standard cells covered 325 um2 of the 435 um2 of rows in the window. Counted
in 10-um bins over the whole die, 21 bins stood above 70%, and the ten
highest (87% to 97.5%) lay along the top edge (channel 0 array bus) and the
right edge (channel 1 array bus).

The hold buffers are the largest single class. After the trees, at FF in
``func`` and at placement parasitics, 2,471 endpoints missed hold before
repair (3,074 within the 5-ps margin that repair works to), as the following
table gives.

=======================================  =========
Endpoints                                Count
=======================================  =========
array read data and valid inputs          1,028
ACLK registers to SRAM write pins          483
CK to CK, data pins and command inputs     361
CK to CK, scan inputs                      58
DCLK to ACLK                               274
DCLK to DCLK                               264
ACLK to CK and to DCLK registers           3
=======================================  =========

The array inputs miss by about 19 ps at FF: the input budget's minimum delay
of 0 counts from the mean ACLK register arrival, and the read-capture
registers ``r0_data`` clock about 30 ps after it below their clock gate's
three-level subtree. The SRAM write pins need 50 ps of hold. The flow barred
the kit's hold buffers (``HBnxp67``) with every other fractional-drive cell,
so repair met each miss with a string of ``BUFx2`` beside the register or
the macro pin, and at these edges the strings filled the rows.

4. Run 11: hold rounds with the kit's hold buffers
==================================================

Run 11 took run 10's setup-repaired trees (``5_2_cts_setup.odb``) and ran the
four hold rounds and global routing again with ``HB1xp67`` to ``HB4xp67``
allowed in hold repair alone, at 4 threads in a scratch folder, with
``flow/repair.tcl`` as committed in 67f592e but for its comment. The results
are given in the following table.

=====================================  ================  ================
Item                                   Run 10            Run 11
=====================================  ================  ================
hold cells, FF, ``func``               7,722             3,588
hold cells, FF, ``shift``              1,729             598
hold cells, SS, both modes             16                9
hold cells at global route             9,086             3,901 (``HB4xp67``)
hold cells in the window of section 3  652               227
bins above 70%, highest bin            21, 97.5%         14, 85.1%
global route overflow                  0                 0
setup at global route, SS              -43.8 ps          -24.4 ps
setup TNS at global route, SS          -7,181 ps         -512 ps
hold at global route, SS               -22.5 ps          -22.4 ps
=====================================  ================  ================

Repair picked ``HB4xp67`` for all but two cells. The change is in
``flow/repair.tcl`` and in the hold rounds of ``flow/eco.tcl`` (commit
67f592e).

A detailed route of run 11's database (at the old layer adjustments, 8
threads, beside run 12 and a CI run) ended its first iteration with 32,872
violations against run 10's 38,414 (50 minutes, peak 22.3 GB), and was
stopped in its second iteration when the session landed.

5. Global-route layer adjustments
=================================

Global routing alone (no repair) was run on the trees of run 11, set up as
``flow/global_route.tcl`` sets it up, with three sets of adjustments. The
demand on each layer is given in the following table.

===============================  ========  ========  ========  ========  ==========  ========
Adjustment                       M2        M3        M4        M5 to M7  Wire (um)   Overflow
===============================  ========  ========  ========  ========  ==========  ========
0.10 on every layer (run 10)     235,788   399,314   198,525   311,580   773,463     0
M2 0.30, M3 0.20, others 0.10    202,017   365,401   220,399   368,095   781,983     0
M2 0.40, M3 0.25, others 0.10    183,527   364,313   235,599   379,571   787,780     0
===============================  ========  ========  ========  ========  ==========  ========

The last takes 22% of the demand off M2 and 9% off M3, where the router's
violations lay, for 1.9% more wire, and the flow now uses it (commit
6f83b5e). Two probes on run 10's own trees, without the clock nets' layer
limits, also ended with no overflow. Whether the two fixes together let the
router converge is not known until a detailed route runs.

6. Run 12
=========

Run 12 rebuilt the block from the RTL to global routing at commit 6f83b5e,
at the flow's 8 threads, in about 45 minutes. Its tree stage repeated run
11's hold rounds cell for cell (3,588, 598 and 9 hold cells), so that stage
is reproducible across the two thread counts. Its figures at global route,
SS loaded alone, are given in the following table.

=====================================  ==================================
Item                                   Run 12
=====================================  ==================================
global route overflow                  0, runtime 3 min 28 s
setup, SS                              -33.4 ps, TNS -172 ps
worst setup path                       read queue head to a read entry's
                                       clock-gate enable (CK)
hold, SS                               -15.4 ps
design area, macros included           14,011 um2 (46%)
bins above 70%, highest bin            14, 82.9%
=====================================  ==================================

Against run 11, the layer adjustments cost 9 ps of worst setup slack and
gave back 340 ps of TNS. The clock gates still clock well before the
registers that launch their enables, which is the setup miss that remains
(the ``clock_insertion`` row of ``signoff/pending``).

7. Not run
==========

No run of the current design has a routed database, so the ECO rounds, the
fill, the GDS and the sign-off run have not run on it, and the hand-off views
have not been built from it. The clock-tree figures after routing, the
hold-buffer count after the ECO and the violation classes of a sign-off run
are not known.
