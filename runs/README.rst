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
wrote in run 6, against which later full runs are compared.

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
12   ``008_run10_route_hold_cells.rst``     global route             RUN12           RUN12     RUN12      RUN12     n/a     RUN12       RUN12
===  =====================================  =======================  ==============  ========  =========  ========  ======  ==========  ==========
