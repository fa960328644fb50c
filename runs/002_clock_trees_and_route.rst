=============================================
Run 2: clock trees, global and detailed route
=============================================

1. Purpose
==========

The first clock trees and routing of the scan-stitched placement show whether
the trees can meet the insertion, spread and crossing-skew targets, and what
hold repair costs. The run used the placement of 17:12 in ``build/be``, made
from the RTL before the last three changes and at ``DIES_PER_CHANNEL`` = 2.

2. Clock trees
==============

The first attempts hung the SRAM clock pins on the nearest leaf of the ungated
DCLK tree. That tree holds only 150 registers, so some SRAMs sat 80 um from
their leaf and were clocked at 625 ps against 420 ps for the registers, and
hold repair then ran out of buffers (RSZ-0060 at 9,387). The SRAMs now have a
branch of their own from the DCLK root, one buffer per arm and one beside each
macro.

The tree builder skips a net that already holds one of its own buffer cells
(CTS-0105), so the crossing branch root is a ``BUFx6f``, which is kept out of
its buffer list. On sparse sinks over the L, the builder hung some leaf
buffers from a branch across the die, 100 ps late against their neighbours.
The script moves each leaf buffer to the nearest branch of its level, pads the
early leaves of each group with delay stages, and sizes a chain at each root.
The test multiplexer (``AO22x2``) drove the SRAM branch's long wires itself
and took 117 ps, so a ``BUFx12f`` now sits beside it.

In the routed run below, the leaf padding also padded branch nets that held a
few registers beside their buffers, which delayed whole branches and left the
crossing branch with 103 ps of spread. Such registers now get stages of their
own. The following table gives the clock script's figures at SS on
``5_cts.odb`` (placement estimates, clock wires on M5) for the routed run and
for the scripts as they now stand.

=======================  ============  =============  ==========
Figure                   Routed run    Scripts now    Limit
=======================  ============  =============  ==========
ck insertion             382.8 ps      408.0 ps       350 ps
ck spread                87.5 ps       47.3 ps        45 ps
crossing insertion       415.2 ps      426.9 ps       385 ps
crossing spread          102.8 ps      22.5 ps        45 ps
dclk insertion           414.9 ps      425.5 ps       420 ps
dclk spread              29.5 ps       29.5 ps        45 ps
aclk insertion           420.0 ps      430.7 ps       420 ps
aclk spread              34.0 ps       34.0 ps        45 ps
SRAM branch insertion    401.3 ps      411.9 ps       380 ps
worst crossing skew      59.0 ps       29.2 ps        80 ps
=======================  ============  =============  ==========

With the scripts as they stand every figure passes at FF, and every skew
between exchanging registers lies within 33 ps at both corners. At SS the CK
tree misses its insertion by 58 ps. Its latest leaves lie under the clock
gates of the column engine and the mode registers, at about 450 ps before the
padding, so no chain can bring its mean to 350 ps. The crossing branch then
sits midway between CK and the divided clocks, and the SRAM branch cannot come
below the DCLK root's own 410 ps.

3. Repair and global route
==========================

The divided clocks' source path was timed with SS delays at FF whenever both
corners were loaded, the known fault of generated clocks with several
corners. It showed 153 ps of hold violation on CK to DCLK paths that showed
34 ps with FF alone, so hold is repaired one corner a session. Setup repair
at both corners left -6.5 ps on clock-gate enables. Hold repair at FF found
4,036 endpoints, worst -60 ps, mostly scan inputs behind a flop with no logic
between, and inserted 10,716 buffers (+7% area). That repair cannot see SS
setup and left -32 ps there, which global-route repair recovers. At SS alone
7 endpoints needed a buffer. SLVT cells are 0.3% of all.

Global routing on M2 to M7 with an adjustment of 0.25 needed extra iterations
and ended with no overflow and 32% of the resources used. Setup repair on
global-route parasitics left -2.7 ps and a TNS of -5 ps.

4. Detailed route
=================

The first detailed route stopped in its first iteration with DRT-0255 on
``ch0_aclk_out`` and ``ch0_ca[0]``. Both pins were placed on the first slot of
their edge, with their shape touching the die's left boundary. The second
stopped at 70% of its first iteration with DRT-0255 on channel 1's SRAM pins,
whose M4 pins lay half a pitch off the M4 tracks because the macros are placed
by their corner. The routing script now moves each such pin one track inward
and each such macro (9 in channel 1) by 24 nm onto the tracks before routing.
Both belong in the floorplan script, where they are still open.

The third attempt finished its first iteration with about 18,800 violations,
mostly M2 and M3 shorts and M3 spacing, 519 mm of wire and 588,740 vias, after
34 minutes. It was stopped in its third iteration for want of time, so whether
the router converges on this placement is not known. The logic between the
macro pairs, where each SRAM's 208 signal pins face one 14 um channel, is the
first place to look, and its density has not been measured.

5. Not checked
==============

``scan_en`` reaches 9,863 pins without buffers, which the functional
constraints hide behind case analysis. The trees were judged on placement
estimates, not on extracted parasitics. The scripts as they now stand were
run through hold repair only (on a copy of the same placement), not through
routing. The fill, extraction, ECO, GDS and hand-off scripts have not run.
