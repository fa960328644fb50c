=====================================
Run 1: first placement of the full RTL
=====================================

1. Purpose
==========

The first synthesis of the complete RTL fixes the cell count, the parameter
``DIES_PER_CHANNEL`` and the side S of the L, and the first placement shows
whether the command pipeline closes at 938 ps before the clock tree exists.

2. Results
==========

Synthesis at the SS corner with LVT cells gave the counts in the following
table (``DIES_PER_CHANNEL`` set by ``chparam`` for the run).

==================  ========  ============
DIES_PER_CHANNEL    Cells     Area (um2)
==================  ========  ============
1                   35,145    9,806
2                   37,336    10,132
3                   40,339    10,596
==================  ========  ============

Each core die adds about 1,300 cells per channel, against the 4,200 that the
plan expected, and the whole block lies 12,000 to 17,000 cells below the
52,000 estimate at every value. No logic is added to reach a size. The value nearest 52,000 is 3, so the RTL default became
3 and the shortfall is reported in the README.

At ``DIES_PER_CHANNEL`` = 2 the cells after scan (10,132 um2 with the macros'
4,213 um2) gave S = sqrt(10,218 / (3 x 0.53)) = 80.2 um, but channel 0's row of
five macros in pin-facing pairs needs 83.9 um plus the row margins, so S was set
to 86.4 um (die 172.8 um square). Utilization on the L is then 46.7% after
placement, below the 53% start, because the macro row and not the logic sets S.

The placed timing, with ideal clocks, 3% setup uncertainty and 5% derates (10%
on the SRAM), is given in the following table.

=======  ==================  ========
Clock    Worst setup slack   Target
=======  ==================  ========
ck       +6.7 ps             -47 ps
dclk     +256.6 ps           -94 ps
aclk     +501.7 ps           -188 ps
=======  ==================  ========

The worst ck path runs 18 levels into OR4 and OR5 chains of the C2 legality
check, with 95 ps of clock-to-output at a fanout of 9. The worst dclk path starts
at a divider flop on ck and ends at a read buffer macro.

3. Not checked
==============

Hold was not repaired, global-route congestion was not estimated, and the
register names were lost in synthesis, so the path end points read as
generated names. The chains were not stitched.
