===================
odell-dsq run table
===================

Every flow run that decided something is listed below, with its record in this
folder. Slacks are at SS in the functional mode unless the record says
otherwise, in ps, and "ideal" marks a run timed before the clock tree was
built. Hold is the worst hold slack, overflow the global-route overflow, DRC the
router's violation count and area the standard-cell area. "Tree" marks a
slack after the tree stage's repair at placement parasitics, "SS+FF" one read
with both corners loaded in one session (which misstates the divided clocks),
and "not done" a global route stopped before it ended. Hold cells are the
buffers that hold repair inserted after the trees, in both modes.

``runs/signoff.csv`` holds the main figures that ``signoff run --record``
wrote in run 31's sign-off run, against which later full runs are
compared.

The runs are listed in the following table.

===  =====================================  =======================  ==============  ========  =========  ========  ======  ==========  ==========
Run  Record                                 Stage                    WNS (ps)        TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)  Hold cells
===  =====================================  =======================  ==============  ========  =========  ========  ======  ==========  ==========
1    ``001_first_placement.rst``            placement                +6.7 ck, ideal  0         n/a        n/a       n/a     6,005       n/a
2    ``002_clock_trees_and_route.rst``      detailed route, stopped  -2.7            -5        n/a        0         18,800  n/a         n/a
3    ``003_placement_three_dies.rst``       global route             -2.9            n/a       -124.0     0         n/a     6,581       n/a
4    ``004_logic_checks_global_route.rst``  logic checks             n/a             n/a       n/a        n/a       n/a     n/a         n/a
5    ``005_detailed_route_three_dies.rst``  detailed route, stopped  n/a             n/a       n/a        0         2,788   n/a         n/a
6    ``006_full_pass.rst``                  sign-off, no ECO         +5.8            0         -116.5     0         0       8,429       8,316
7    ``007_open_row_to_global_route.rst``   global route, stopped    -110.3 (tree)   -88,398   n/a        not done  n/a     10,280      11,782
8    ``007_open_row_to_global_route.rst``   global route, stopped    -118.3 (tree)   -62,869   n/a        not done  n/a     10,059      9,467
9    ``007_open_row_to_global_route.rst``   global route             -168.0 (SS+FF)  -98,110   -180.7     0         n/a     10,086      9,588
10   ``008_run10_route_hold_cells.rst``     detailed route, stopped  -43.8           -7,181    -25.7 FF   0         2,049   10,069      9,467
11   ``008_run10_route_hold_cells.rst``     global route             -24.4           -512      -22.4      0         n/a     9,796       4,195
12   ``008_run10_route_hold_cells.rst``     global route             -33.4           -172      -15.4      0         n/a     9,798       4,195
13   ``009_run13_route_band.rst``           detailed route, stopped  n/a             n/a       n/a        0         308     9,798       4,195
13A  ``009_run13_route_band.rst``           global route             -14.7           -98       -18.2      0         n/a     9,771       3,697
13C  ``009_run13_route_band.rst``           global route             -5.9            -46       -21.6      0         n/a     9,752       3,959
14   ``010_run14_first_signoff.rst``        sign-off, no ECO         -44.1           -3,600    -18.8      0         0       9,753       3,880
14H  ``010_run14_first_signoff.rst``        global route, hold       -78.1           -3,065    -19.4 FF   0         n/a     9,824       4,579
15   ``010_run14_first_signoff.rst``        tree stage, stopped      n/a             n/a       n/a        n/a       n/a     n/a         n/a
16   ``011_run16_eco.rst``                  global route             -31.5           -495      -13.9      0         n/a     9,967       5,264
16   ``011_run16_eco.rst``                  ECO route, not ended     -3.1 (est.)     n/a       +6.1 est.  n/a       24      n/a         n/a
17   ``011_run16_eco.rst``                  global route             -14.5           -121      -10.1      0         n/a     9,850       4,019
18   ``012_run18_clean_build.rst``          global route             -14.5           -121      -10.1      0         n/a     9,850       4,019
18   ``012_run18_clean_build.rst``          detailed route, stopped  n/a             n/a       n/a        0         111     9,850       4,019
19   ``013_run19_pin_strips.rst``           global route             -0.3            -0.4      -14.6      0         n/a     9,749       3,439
19   ``013_run19_pin_strips.rst``           detailed route, stopped  n/a             n/a       n/a        0         3,203   9,749       3,439
20   ``014_run20_route_eco_dry.rst``        route, two sweeps        n/a             n/a       n/a        0         4,427   9,749       3,439
20   ``014_run20_route_eco_dry.rst``        ECO repair sessions      -104.2 (est.)   n/a       +4.3       n/a       n/a     n/a         4,126
21   ``015_run21_eco_guard_route.rst``      ECO repair sessions      -15.7 (est.)    -256      +4.3       n/a       n/a     n/a         4,131
21   ``015_run21_eco_guard_route.rst``      ECO route, stopped       +5.1 (est.)     n/a       +11.0      n/a       174     n/a         4,131
22   ``016_run22_route_flavour.rst``        ECO route, stopped       +5.1 (est.)     n/a       +11.0      n/a       56      n/a         4,131
23   ``017_run23_latch_eco_grt.rst``        global route             -18.8           -335      -17.1      0         n/a     9,750       3,346
23   ``017_run23_latch_eco_grt.rst``        ECO on global route      +5.5 (est.)     n/a       +6.1       n/a       n/a     n/a         4,065
24   ``018_run24_route.rst``                route and flavour        -32.4 (flow)    n/a       -5.1 FF    0         0       n/a         4,065
25   ``019_run25_26_mended_rtl.rst``        route and flavour        +9.3 (flow)     n/a       -4.4 FF    0         0       n/a         1,631
26   ``019_run25_26_mended_rtl.rst``        sign-off                 +0.7            0         -15.0 FF   0         0       9,681       495
26B  ``019_run25_26_mended_rtl.rst``        sign-off                 -5.0            -31       +1.0       0         0       9,760       1,274
26C  ``019_run25_26_mended_rtl.rst``        routed sizing, not kept  -10.8 (flow)    n/a       n/a        0         0       n/a         1,274
30   ``020_run30_31_trees.rst``             sign-off                 +3.1            0         +2.0       0         0       9,868.8     571
31   ``020_run30_31_trees.rst``             sign-off                 -0.5            -0.5      +1.8       0         0       9,916.9     651
===  =====================================  =======================  ==============  ========  =========  ========  ======  ==========  ==========

Violation classes
=================

The following table gives each class of violation that the closure work
addresses, from the last full sign-off run of the old RTL (run 6, no ECO) to
the first of the current design (run 14, routed, no ECO). Run 12's figures
are at global route at SS and, for the clocks, ``make clock_report`` on its
global-routed database with clock wires estimated on M5, and its
detailed-route count is run 13's, which routed run 12's database. Run 14's
clock figures are ``make clock_report`` on its routed block with its SPEF.
"Not measured" marks a class that needs a routed block.

==================================  ===========================  ===========================  ==============================
Class                               Run 6, sign-off              Run 12                       Run 14, sign-off, no ECO
==================================  ===========================  ===========================  ==============================
setup, SS, ``func``                 +5.8 ps                      -33.4 ps, TNS -172 ps        -44.1 ps, TNS -3,600 ps
hold, FF, ``func``                  -25.3 ps                     not measured                 -17.2 ps, 177 endpoints
hold, ``shift``                     -84.2 ps at SS (scan_in)     not measured                 -15.2 ps at FF, -18.8 ps at SS
removal, ``shift``, ``aclk_rst_n``  -116.5 ps                    not measured                 met
hold cells after the trees          8,316                        4,195                        3,880
slew over the limit                 141 pins (tie nets)          not measured                 304 pins (test nets)
ports without a buffer              42                           679 port buffers, unjudged   36 (clocks, scan_in)
rail shorts to macros               5                            not measured                 0
detailed-route violations           0                            308, stopped (run 13)        0
CK insertion, SS                    381.7 ps                     413.2 ps                     406.2 ps
CK spread, SS                       50.2 ps                      102.8 ps                     87.9 ps
DCLK spread, SS                     76.4 ps                      82.2 ps                      125.0 ps
skew across branches, SS            DCLK 92.4 ps                 CK 107.9, DCLK 82.2 ps       CK 95.1, DCLK 125.0 ps
worst crossing skew, SS             not measured                 57.1 ps (CK to DCLK)         78.7 ps (DCLK to ACLK)
gate-level simulation               failed (zero-delay race)     not run                      passed after a bench fix
power and IR                        failed (zero-delay race)     not run                      passed (IR 1.39%, 1.20%)
==================================  ===========================  ===========================  ==============================
