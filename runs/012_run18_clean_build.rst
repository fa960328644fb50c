=======================================================================
Run 18: the block rebuilt from an empty build folder, to detailed route
=======================================================================

1. Purpose
==========

Run 18 is the flow of commit b18ab98 (the tree stage of scratch run 17:
enable latches on the CK tree, BUFx4 last balance stages, sclk chains that
stop short), built from synthesis in an empty build folder, since the build
folder of runs 16 and 17 was not on this machine, and routed in detail at 12
threads. The ECO chain of run 16 (``make gds``) and the full sign-off run
were to follow. Every file it read is committed, so it is also a rebuild from
committed files.

2. Synthesis to global route
============================

Synthesis gave 46,851 cells (12,278 um2), as in run 12. The stages up to
global route took 50 minutes at 8 threads: synthesis 1 minute, floorplan to
placement 10, the tree stage with its five repair sessions 28, and global
route 9. The tree stage inserted 4,019 hold cells: 3,532 at FF in ``func``,
473 at FF in ``shift`` and 14 at SS.

At global route (SS loaded alone, global-route parasitics) setup was -14.5 ps
(TNS -121 ps), hold -10.1 ps, wire 781,381 um, with no overflow (M2 54.0%,
M3 55.3% of their resources), and the design area 14,063 um2 (46%). Every
figure equals scratch run 17's, which ran the same tree stage on run 16's
placement at 2 threads: the flow repeats from synthesis.

3. Detailed route
=================

The router ran at 12 threads on this machine's 15 cores (2.0 GHz). Its
violation count after each iteration, with the iteration's time, is given in
the following table beside run 16's counts.

=========  ==========  =============  ======
Iteration  Violations  Elapsed (min)  Run 16
=========  ==========  =============  ======
0          24,598      66             25,866
1          4,034       96             4,055
2          2,814       74             2,907
3          250         48             325
4          129         17             100
5          111         14             9
=========  ==========  =============  ======

The first three iterations, which sweep the whole die, took 3 h 56 min; run
16's whole route had taken 2 h 27 min at the same thread count. At one
reading in the second iteration the router used about one core, with the load
average down to 4: one window held the last workers of that pass.

Iterations 4 and 5 cut the count slowly (250, 129, 111), where run 16 fell
from 325 to 9 over the same two. The route was in iteration 6 when the
session had to end at 6 h 20 min, so run 18 has no routed database; its
global-routed database ``6_1_grt.odb`` stays in the build folder.

4. Not run
==========

The ECO chain (``make gds``), the sign-off run and the project's own checks
after it, the clock report, the hand-off views and the layout picture were
not run on run 18: at this machine's pace the ECO's detailed route (three
whole-die sweeps, about 75 minutes in run 16) would take about two hours, and
the sign-off run about one more, after a route of over five hours.

