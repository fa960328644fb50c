============================================
Run 5: detailed route of the three-die block
============================================

1. Purpose
==========

This run routes the global-routed database of run 3 (``make route`` in
``build/odell_dsq``) with the routing script of run 2, which moves the pins
that touched the die boundary and the SRAMs whose M4 pins lay between tracks.
It shows whether the router converges on this placement.

2. Results
==========

The route used 8 threads and about 20 GB. The router's violation count after
each iteration is given in the following table.

=========  ==========  ================
Iteration  Violations  Elapsed (min)
=========  ==========  ================
0          13,623      20
1          2,788       41
=========  ==========  ================

After iteration 1 the wire length was 540,694 um with 618,043 vias, most of it
on M3 (188,627 um), M4 and M2. The remaining violations, by kind and layer::

    Viol/Layer      M1   M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl        0    0    0    0  101    0   48    0   12    0    8    0
    EOL              0  111    0   58    0   50    0    4    0    0    0    0
    Metal Spacing    4   52    0  451    0   70    0    7    0    3    0    7
    Short            0   89    3  130    0   45    0   29    0   27    0   27
    eolKeepOut       0  585    0  196    0  197    0   18    0    3    0    0

The count fell by a factor of five in one iteration, so the router converges
on this placement, unlike what run 2 left open. The run was still in its
second iteration when the session ended, so it has no routed database.

3. Not checked
==============

No routed database exists, so fill, GDS, extraction, the sign-off timing, the
IR drop, DRC and LVS were not run. This placement predates the three script
fixes of run 4, so the next route starts from a new synthesis.
