==============================================================================
Runs 30 and 31: the divider stop mended again, trees in SLVT
==============================================================================

1. Purpose
==========

Two faults were open after run 26. The divider's stop line had no reset, so a
scan test with the three CK-derived resets held filled it with the stop
pattern, and from power-up its own state could complete the pattern early. In
both cases DCLK and ACLK stopped before their domains had taken their reset,
and stale DCLK and ACLK outputs reached the first forwarded edges after the
release. Second, run 26's trees were 40 to 50 ps later than run 24's at SS and
more skewed, against insertion targets of 350 ps (CK) and 420 ps (DCLK, ACLK)
and a skew limit of 80 ps within each domain.

Commits 1fca485 and 2bd87d4 mend the RTL (design specification 3.2). Commit
9e35f48 rebuilds the trees, and a6d148a retunes two of their aims after run
30. Run 30 built 2bd87d4 from synthesis to GDS with the flow of 9e35f48.
Run 31 took run 30's placement through the flow of a6d148a.

2. Cause of the late trees
==========================

The tree stage's placement estimate of run 26 (``make clock_report`` on
``5_cts``) gave CK 405.0, DCLK 511.4 and ACLK 505.0 ps at SS, within 7 ps of
the routed figures. The cause therefore lay in the trees themselves, not in
the route or the missing non-default rules. The paths showed four causes:

- Each test multiplexer (``AO22x2``) drove a root net of 13 to 18 fF with a
  115-ps edge, which cost about 70 ps at the multiplexer and its first loads.
- The path from the CK port to the DCLK multiplexer, through the divider
  flop, its inverter and both multiplexers in LVT, took 330 ps.
- The input capture registers below the W0 and R0 gates clocked about 50 ps
  ahead of their tree, which set most of the DCLK spread.
- The crossing branch, aimed midway between CK and the late DCLK and ACLK,
  sat 60 to 90 ps after the CK registers, which set the CK spread.

3. Tree stage trials
====================

Each trial ran ``flow/cts.tcl`` alone on run 30's first placement (an RTL
one step before 2bd87d4, with the same clock structure), and was judged by
``make clock_report`` on its placement estimate at SS. Figures are in ps.

=====  ===============================================  =====  =====  =====  =====  ======  ========
Trial  Change                                           CK     DCLK   ACLK   SRAM   CK      CK, both
                                                                                    spread  branches
=====  ===============================================  =====  =====  =====  =====  ======  ========
26     run 26's tree stage, for reference               405.0  511.4  505.0  506.8  115.4   132.7
a      SLVT trees and roots, BUFx24 root drivers, root  360.8  459.4  454.6  493.2  61.1    106.2
       chains on the driven net
c      root chains between multiplexer and driver,      330.6  393.6  400.7  361.5  56.6    85.0
       a strong stage next to a branch's loads
d      input capture branches chained to 10 ps before   348.1  403.9  408.2  361.5  49.6    67.5
       their tree's mean, CK chain aimed at 360
=====  ===============================================  =====  =====  =====  =====  ======  ========

In trial a a ``BUFx2`` chain stage on the driven root net added 45 to 60 ps
each and overshot every target, and DCLK then followed ACLK up. Trial b
stopped when ``flow/cts.tcl`` was edited under it. Trial d is the tree stage
of commit 9e35f48. Its DCLK spread was 62.7 ps and 83.9 ps with the SRAM
branch, ACLK 43.2 ps, and every crossing pair within 75.1 ps.

4. Build and timing
===================

Run 30 took 76 minutes from synthesis to GDS, with the detailed route at 14
threads (12.7 minutes to no violation). Run 31 took 70 minutes from the tree
stage, while run 30's sign-off and a stopped rebuild shared the machine
(section 7). The flow's own figures at SS in ``func`` (setup) and at FF
(hold):

=============================================  ==============  ==============
Figure                                         Run 30          Run 31
=============================================  ==============  ==============
hold cells at the tree stage (FF, FF shift,    2,712 + 109 +   3,035 + 208 +
SS, SS shift)                                  102 + n/a       102 + 4
hold cells before the route (FF, FF shift, SS  460 + 30 + 21   569 + 19 + 19
shift)
setup after the repair chain (estimate)        +5.1            +5.2
setup on the route's extraction                -6.8            -9.0
setup after the flavour swaps                  +3.1            -0.2
hold buffers on the routed block (FF, FF       16 + 44 + 0     23 + 20 + 1
shift, SS shift)
setup and hold at the end (flow)               +3.1, +2.0      -0.5, +1.8
slew violations at the end (SS, FF)            11, 10          0, 0
=============================================  ==============  ==============

Run 30's tree-stage figure for SS shift is missing, because its tree-stage
logs were overwritten by the stopped rebuild. The shift port budgets are now
set as sign-off sets them in every shift session, so the shift hold buffers
went in ahead of the route: 44 and 20 nets needed a second route, against
1,592 in run 26B. The routed hold repair's detailed route stopped once in run
31 and twice in run 30 on DRT-1231 (a pin without an access point) and
passed on the next attempt with the named nets' wires removed.

5. Clock trees
==============

``make clock_report`` on each final block with its SPEF, against run 24
(routed, non-default rules on the roots) and run 26 (routed, no rules):

===================================  ======  ======  ======  ======  ======  ======
Figure (ps)                          Run 24  Run 26  Run 30  Run 31  Run 30  Run 31
                                     SS      SS      SS      SS      FF      FF
===================================  ======  ======  ======  ======  ======  ======
CK insertion (350)                   399.2   403.4   352.5   350.1   227.9   226.6
CK crossing branch (385)             n/a     492.2   390.0   392.7   239.0   242.2
DCLK insertion (420)                 461.8   504.1   411.6   411.0   254.4   254.2
ACLK insertion (420)                 453.4   501.9   405.3   406.0   253.1   254.2
SRAM DCLK insertion (380)            447.7   494.1   368.2   396.1   218.4   235.6
CK spread                            78.1    112.3   80.2    82.5    48.9    47.6
CK across both branches              82.4    137.8   84.9    88.9    48.9    47.6
DCLK spread                          106.1   109.4   64.1    63.4    54.8    55.4
DCLK with the SRAM branch            n/a     109.4   97.9    66.0    87.1    65.9
ACLK spread                          n/a     57.5    51.5    46.7    49.2    44.6
worst crossing skew (80)             52.9    62.5    67.0    61.6    55.3    51.3
===================================  ======  ======  ======  ======  ======  ======

Every insertion target is now met at SS, about 50 to 100 ps earlier than run
26, and every skew within DCLK and ACLK is within 80 ps at both corners in
run 31. The CK registers still spread 82.5 ps, and 88.9 ps across both
branches, at SS. The main CK tree runs from 328 to 385 ps, and the crossing
branch's registers reach 408 ps, 15 ps later routed than the tree stage
estimated. Run 31's CK chain was aimed 10 ps later to close that gap, but the
tree's mean came out 12.5 ps short of the aim, half of the chain's first
step of 25 ps, and the chain added no stage. The CK figures of run 31 are
therefore those of run 30's trees with routing noise, and 4.4 and 6.5 ps
worse than run 24's. Aiming the SRAM branch 20 ps ahead of the DCLK registers
instead of 40 ps took the DCLK domain from 97.9 to 66.0 ps at SS and from 87.1
to 65.9 ps at FF.

6. Sign-off
===========

``signoff run signoff/odell_dsq.toml -D flow=build/run30`` and ``-D
flow=build/run31`` with ``--record``:

============  ==============================================  ==============================================
Check         Run 30                                          Run 31
============  ==============================================  ==============================================
slack         met in both modes at every corner (setup        setup -0.47 ps at SS in ``func``, 1 of 28,257
              +3.1 ps, hold +2.0 ps), failed only because     endpoints (RB0 write data of channel 1 behind
              nothing failed under its pending row            the read-path crossing latch
                                                              ``u_ch1.u_rd_path.g_macro[0].u_ck_latch.g_bit[1]``);
                                                              hold met in both modes at every corner
electrical    fail: 11 scan-in pins over 320 ps of slew at    pass
              SS (372 ps worst), 10 scan-enable pins at FF
              (324 ps)
clocks        fail: clock slew at TT 111.5 ps against 60 ps   fail: the same leaf net, 109.2 ps
              at ``u_ch0.u_rd_path.stage_value[1]_reg/CLK``
              (6 of 13,519 pins)
ir            error: a feed point of ``signoff/*.sources``    pass
              under the new notch (section 7)
other         pass (24 checks, gatesim 24 of 24)              pass (26 checks, gatesim 24 of 24)
============  ==============================================  ==============================================

Run 30 gave SIGNOFF FAIL with 24 checks passed, run 31 SIGNOFF FAIL with 26
passed, slack open and clocks failed. Run 31's cell area is 9,916.9 um2 (run
30: 9,868.8), its wire 663,720 um and its power 69.04 mW at SS. The check
lines, the worst setup path and the global-route usage of run 31 are copied in
``runs/020_excerpts.txt``, and ``runs/signoff.csv`` holds its recorded
figures.

Run 30's clock slew sits on one leaf net of the DCLK tree. Its driver
(``clkbuf_4_0__f_dclk_clk_regs``, a ``BUFx12f``) stands at (92.7, 101.5) um
and its six registers at x = 10 to 24 um, so it drives 80 um of wire (19.2
fF). The tree stage estimates clock wires as M5 and did not see it. Run 31
has the same tree below the roots.

The electrical misses of run 30 led to the margin in commit a6d148a: the
pre-route electrical repair now keeps a fifth of slew and capacitance
margin, and run 31's routed block has no slew or capacitance violation.

7. What failed or was not run
=============================

- The RTL mend grew the synthesised area by about 330 um2, and the floorplan,
  which sizes the L from that area, gave S = 89.64 um and a 179.28-um die,
  the plan's own outline. The VSS strap at x = 89.48 um then starts above the
  notch, and run 30's ``ir`` check stopped on a feed point under it. The feed
  points were written again by ``make sources`` (commit 50aa732).
- Run 31's CK chain added no stage (section 5), so the CK skew stays missed.
- The clock slew at TT on the long leaf net is not repaired. The flow's
  clock-slew session runs on global-route parasitics only.
- A ``make`` of run 30's own checks after the tree and ECO scripts had
  changed rebuilt run 30's tree stage and ECO sessions up to ``6_6`` before it
  was stopped. Run 30's final block, its SPEF and its summaries were not
  touched, but its scan shift simulation on the final block was not run.
- The routed hold repair has no session at SS in ``func``. Run 31's one SS
  hold miss (-12.3 ps, CK to the crossing branch) was the same path in
  ``shift`` and was repaired there.
