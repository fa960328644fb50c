=================================================
Run 4: logic checks on the global-routed database
=================================================

1. Purpose
==========

The size, structure, crossing and gate-simulation checks need only a placed
netlist, so they were run by ``signoff run --only gatesim,size,structure,crossings``
on the global-routed database of run 3 (``6_1_grt.odb``), while detailed
routing was still running, to find their faults early.

2. Results
==========

The size check passed (39,724 of the 104,000 cells planned), and a second run
with ``--only placement,macros,grid`` passed placement and macros. The other three
could not read their netlists, which is a failure of the flow, not of the
design::

    ERROR: Cannot add cell `\aclk_balance6703' because a signal with the same
    name was already created at final.v:51465
    error synth/build: the synth netlist lacks the RTL's ports scan_in,
    scan_out, ch0_ca, ch0_cs, ch0_wr_data and 41 more

The clock-tree script gave its balance and delay buffers the same base name as
their nets, and ``insert_buffer`` numbers both alike, so a cell and a net share
one name. Synthesis split the top's ports into bits with ``splitnets -ports``,
so the synthesised netlist no longer has the RTL's bus ports.

The grid check found 27,580 supply pins on no net::

    fail pins: 27580 supply pins are on no net of their kind (global_connect
    ties cells that were added late): clkbuf_leaf_26_ck_clk/VDD, ...

These are the clock, hold and repair buffers added after the power grid stage,
whose supply pins only the fill stage would have tied.

3. Fix
======

Every stage that adds cells now runs ``global_connect`` before it writes its
database. The grid's rules are kept in the database, and on ``6_1_grt.odb`` one
``global_connect`` left no supply pin open.

The buffers now take names of their own (``*_balance_buffer``,
``*_delay_buffer``), and synthesis splits only internal nets. A synthesis and
floorplan of the fixed scripts ran clean, with ``input [13:0] ch0_ca`` and
10,180 scan flops. The checks themselves have not been run again, because that
needs the flow rebuilt from synthesis.
