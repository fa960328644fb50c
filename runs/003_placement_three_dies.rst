===========================================
Run 3: the trial netlist at three core dies
===========================================

1. Purpose
==========

With ``DIES_PER_CHANNEL`` set to 3 and the RTL complete, this run takes the
block from synthesis through scan stitching, placement, clock trees and global
route in ``build/odell_dsq``, to check that placed timing is within 5% of each
period and that the L routes without overflow.

2. Results
==========

Synthesis gave 39,787 cells (10,794 um2, of which 4,213 um2 are the 18 macros)
with 10,180 scan flops, 34% of the area in sequential cells. The floorplan
check reported S = 86.4 um and 49.7% utilization on the L, and the 32 chains
hold 318 flops each. The flow's timing reports at SS, with 3% setup
uncertainty and 5% derates (10% on the SRAM), are given in the following
table.

=======================  ================  ==================  ===================
Stage                    Clocks            Worst setup (ps)    Worst hold (ps)
=======================  ================  ==================  ===================
placement                ideal             +39.3 ck            not repaired
                                           +228.5 dclk
clock trees, hold fixed  placement RC      -5.3                +5.1 (SS), +4.5 (FF)
global route             global-route RC   -2.9                -124.0 (SS and FF
                                                               in one session)
=======================  ================  ==================  ===================

Placed timing is therefore within the 5% of each period that the trial netlist
needs (-47, -94 and -188 ps). The worst placed path is the C2 bank-state update,
from ``u_ch0.c1_bank[0]_reg`` to a busy counter of bank 10 of die 1, 19 levels
and 848 ps against 887 ps required::

    u_ch0.c1_bank[0]_reg/QN (SDFHx1)        87.1
    _49461_/Y (NAND2x1)                    164.1
    place5900/Y (BUFx2)                    228.4
    _50179_/Y (AOI22x1)                    597.0
    place4343/Y (BUFx3)                    662.0
    ...count[3]_reg/D (SDFHx1)             847.6   required 886.9, slack +39.3

After the clock trees the worst setup path ends at the enable of a clock gate of
the column engine's read queue, which has 52 ps of gating setup. Global routing
with M2 to M7 left no overflow, with 33.7% of the routing resources used, and
645,643 um of wire::

    Layer   Resource  Demand   Usage (%)   Max H / Max V / Total Overflow
    Total   2785972   938346   33.68%      0 / 0 / 0

The hold figure after global route comes from one session with both corners
loaded, in which a divided clock's source latency is mixed between corners. The
repair was therefore made one corner a session, and the sign-off run times each
corner alone.

The clock report (``scripts/clock_report.tcl``) on ``5_cts.odb``, with placement
estimates, gave the figures in the following table.

===========================  ========  ========  ===========
Figure                       SS (ps)   FF (ps)   Limit (ps)
===========================  ========  ========  ===========
ck insertion                 409.0     239.9     350 at SS
ck spread                    47.6      29.7      45
ck crossing branch           422.0     244.7     385 at SS
dclk insertion               429.5     240.4     420 at SS
aclk insertion               423.3     242.7     420 at SS
aclk spread                  44.8      47.0      45
worst skew, CK and DCLK      32.9      23.1      80
worst skew, CK and ACLK      31.0      27.2      80
worst skew, DCLK and ACLK    31.5      29.1      80
===========================  ========  ========  ===========

Every skew between exchanging registers meets 80 ps. The CK tree is 59 ps over
its insertion target and the spreads are 2 to 3 ps over 45 ps.

3. Not checked
==============

These figures rest on placement and global-route estimates, and the SRAM
delays on its typical view. Detailed routing, extraction and the sign-off
timing are in the next run.
