===========================
odell-dsq integration notes
===========================

odell-dsq is an L-shaped block that wraps around the LPDDR5X PHY on the base
die. It takes commands and write data from the PHY for two x16 channels, drives
the core dies through the TSV field on the array bus, and returns read data to
the PHY. These notes give what the base-die integrator, the PHY owner and the
core-die owner must know to use the block. The ports and their behaviour are
specified in the interface specification, and the derivations behind the
figures in the odell-dsq design specification.

Every figure below that rests on the SRAM's typical-only Liberty view is an
estimate and is marked so.

1. Outline and pins
===================

1.1 Outline
-----------

The block is an L of three squares of side S inside a square die of side 2S.
The fourth square, at the lower left, is the notch, where the PHY is placed. S
is set at the floorplan from the synthesized area at 53% utilization, so the
built value is the abstract's SIZE divided by two. The notch is free on every
layer: it holds no cell, row, wire or supply shape, and the abstract has no
obstruction there.

The outline corners are given in the following table, clockwise from the
notch's inner corner.

======  ============  ============================================
Corner  Position      Edge that follows
======  ============  ============================================
1       (S, S)        notch, upper edge, to (0, S)
2       (0, S)        left edge of the upper arm, to (0, 2S)
3       (0, 2S)       top edge, to (2S, 2S)
4       (2S, 2S)      right edge, to (2S, 0)
5       (2S, 0)       bottom edge of the right arm, to (S, 0)
6       (S, 0)        notch, right edge, back to (S, S)
======  ============  ============================================

The abstract gives the L as an ``OVERLAP`` polygon with these corners, and
obstructions over the L alone on M1 to M7 and the cuts between them. M8 and
above are free over the whole die. The kit's technology LEF leaves its
``OVERLAP`` layer commented out, so a reader that uses it as it stands warns
once and drops the polygon. The polygon is therefore written last in the
obstructions, and the obstructions then still give the L.

1.2 Pin edges and layers
------------------------

Each group of pins is spread evenly along its edge on one track in three of its
two layers, alternating between them. The edges are given in the following
table.

=============================  ==================================  =========
Edge                           Pins                                Layers
=============================  ==================================  =========
notch, upper edge              channel 0 PHY ports, then ``ck``    M5, M7
notch, right edge              channel 1 PHY ports                 M4, M6
top edge                       channel 0 array bus                 M5, M7
right edge                     channel 1 array bus                 M4, M6
left edge of the upper arm     test pins, scan chains 0 to 15      M4, M6
bottom edge of the right arm   ``rosc``, resets, chains 16 to 31   M5, M7
=============================  ==================================  =========

``ck`` sits alone on M5 within the last 2 um of the notch's upper edge, at its
inner corner, beside the divider. Pins stand 4 wire widths deep inside the
edge. The supply pins are given in section 5.

1.3 Pin order
-------------

The abstract gives the pins by edge in the order of section 1.2, each edge's
groups in that order, the ports of a group in the order of the interface
specification's port tables, and each bus from bit 0 up, so that orders 1 to 14
of ``ch0_ca[13:0]`` are bits 0 to 13. The position of each pin along its edge
is given by the abstract. The tables below are written by
``scripts/pin_plan.py --document doc/integration.rst`` from the floorplan's pin
groups, those port tables and the RTL's port widths, and ``make check_handoff``
fails when they differ from what it writes.

.. Pin tables, written by scripts/pin_plan.py --document from the pin plan.

Notch, upper edge (602 pins):

==========  =======================  ===  =========
Order       Port                     Dir  Layers
==========  =======================  ===  =========
1 to 14     ``ch0_ca[13:0]``         in   M5 and M7
15 to 17    ``ch0_cs[2:0]``          in   M5 and M7
18 to 273   ``ch0_wr_data[255:0]``   in   M5 and M7
274 to 305  ``ch0_wr_mask[31:0]``    in   M5 and M7
306 to 323  ``ch0_wr_parity[17:0]``  in   M5 and M7
324         ``ch0_wr_valid``         in   M5 and M7
325 to 580  ``ch0_rd_data[255:0]``   out  M5 and M7
581 to 598  ``ch0_rd_parity[17:0]``  out  M5 and M7
599         ``ch0_rd_valid``         out  M5 and M7
600         ``ch0_rd_phase``         out  M5 and M7
601         ``ch0_dclk_out``         out  M5 and M7
602         ``ck``                   in   M5 and M7
==========  =======================  ===  =========

Notch, right edge (601 pins):

==========  =======================  ===  =========
Order       Port                     Dir  Layers
==========  =======================  ===  =========
1 to 14     ``ch1_ca[13:0]``         in   M4 and M6
15 to 17    ``ch1_cs[2:0]``          in   M4 and M6
18 to 273   ``ch1_wr_data[255:0]``   in   M4 and M6
274 to 305  ``ch1_wr_mask[31:0]``    in   M4 and M6
306 to 323  ``ch1_wr_parity[17:0]``  in   M4 and M6
324         ``ch1_wr_valid``         in   M4 and M6
325 to 580  ``ch1_rd_data[255:0]``   out  M4 and M6
581 to 598  ``ch1_rd_parity[17:0]``  out  M4 and M6
599         ``ch1_rd_valid``         out  M4 and M6
600         ``ch1_rd_phase``         out  M4 and M6
601         ``ch1_dclk_out``         out  M4 and M6
==========  =======================  ===  =========

Top edge (1285 pins):

============  ===========================  ===  =========
Order         Port                         Dir  Layers
============  ===========================  ===  =========
1 to 4        ``ch0_arr_cmd_valid[3:0]``   out  M5 and M7
5 to 16       ``ch0_arr_cmd_op[11:0]``     out  M5 and M7
17 to 20      ``ch0_arr_cmd_ap[3:0]``      out  M5 and M7
21 to 28      ``ch0_arr_cmd_die[7:0]``     out  M5 and M7
29 to 44      ``ch0_arr_cmd_bank[15:0]``   out  M5 and M7
45 to 108     ``ch0_arr_cmd_addr[63:0]``   out  M5 and M7
109 to 132    ``ch0_arr_cmd_col[23:0]``    out  M5 and M7
133 to 134    ``ch0_arr_wcmd_valid[1:0]``  out  M5 and M7
135 to 136    ``ch0_arr_wcmd_ap[1:0]``     out  M5 and M7
137 to 140    ``ch0_arr_wcmd_die[3:0]``    out  M5 and M7
141 to 148    ``ch0_arr_wcmd_bank[7:0]``   out  M5 and M7
149 to 160    ``ch0_arr_wcmd_col[11:0]``   out  M5 and M7
161 to 192    ``ch0_arr_wcmd_row[31:0]``   out  M5 and M7
193 to 704    ``ch0_arr_wdata[511:0]``     out  M5 and M7
705 to 768    ``ch0_arr_wmask[63:0]``      out  M5 and M7
769 to 1280   ``ch0_arr_rdata[511:0]``     in   M5 and M7
1281 to 1282  ``ch0_arr_rvalid[1:0]``      in   M5 and M7
1283          ``ch0_arr_srf_active``       out  M5 and M7
1284          ``ch0_arr_srf_toggle``       out  M5 and M7
1285          ``ch0_aclk_out``             out  M5 and M7
============  ===========================  ===  =========

Right edge (1285 pins):

============  ===========================  ===  =========
Order         Port                         Dir  Layers
============  ===========================  ===  =========
1 to 4        ``ch1_arr_cmd_valid[3:0]``   out  M4 and M6
5 to 16       ``ch1_arr_cmd_op[11:0]``     out  M4 and M6
17 to 20      ``ch1_arr_cmd_ap[3:0]``      out  M4 and M6
21 to 28      ``ch1_arr_cmd_die[7:0]``     out  M4 and M6
29 to 44      ``ch1_arr_cmd_bank[15:0]``   out  M4 and M6
45 to 108     ``ch1_arr_cmd_addr[63:0]``   out  M4 and M6
109 to 132    ``ch1_arr_cmd_col[23:0]``    out  M4 and M6
133 to 134    ``ch1_arr_wcmd_valid[1:0]``  out  M4 and M6
135 to 136    ``ch1_arr_wcmd_ap[1:0]``     out  M4 and M6
137 to 140    ``ch1_arr_wcmd_die[3:0]``    out  M4 and M6
141 to 148    ``ch1_arr_wcmd_bank[7:0]``   out  M4 and M6
149 to 160    ``ch1_arr_wcmd_col[11:0]``   out  M4 and M6
161 to 192    ``ch1_arr_wcmd_row[31:0]``   out  M4 and M6
193 to 704    ``ch1_arr_wdata[511:0]``     out  M4 and M6
705 to 768    ``ch1_arr_wmask[63:0]``      out  M4 and M6
769 to 1280   ``ch1_arr_rdata[511:0]``     in   M4 and M6
1281 to 1282  ``ch1_arr_rvalid[1:0]``      in   M4 and M6
1283          ``ch1_arr_srf_active``       out  M4 and M6
1284          ``ch1_arr_srf_toggle``       out  M4 and M6
1285          ``ch1_aclk_out``             out  M4 and M6
============  ===========================  ===  =========

Left edge of the upper arm (35 pins):

========  ==================  ===  =========
Order     Port                Dir  Layers
========  ==================  ===  =========
1         ``sclk``            in   M4 and M6
2         ``test_mode``       in   M4 and M6
3         ``scan_en``         in   M4 and M6
4 to 19   ``scan_in[15:0]``   in   M4 and M6
20 to 35  ``scan_out[15:0]``  out  M4 and M6
========  ==================  ===  =========

Bottom edge of the right arm (37 pins):

========  ===================  ===  =========
Order     Port                 Dir  Layers
========  ===================  ===  =========
1         ``rosc``             in   M5 and M7
2         ``ck_rst_n``         in   M5 and M7
3         ``dclk_rst_n``       in   M5 and M7
4         ``aclk_rst_n``       in   M5 and M7
5         ``rosc_rst_n``       in   M5 and M7
6 to 21   ``scan_in[31:16]``   in   M5 and M7
22 to 37  ``scan_out[31:16]``  out  M5 and M7
========  ===================  ===  =========

.. End of the pin tables.

2. Clocks
=========

2.1 Insertion and forwarded clocks
----------------------------------

CK enters at ``ck``. DCLK (CK/2) and ACLK (CK/4) come from one 2-bit counter on
CK, so both rise on the same CK rising edge. ``chN_dclk_out`` and
``chN_aclk_out`` are driven from the register level of their trees and reach
their ports with the trees' registers. The targets at SS are 350 ps of
insertion for CK and 420 ps for DCLK and ACLK, each register within 80 ps of
the others it exchanges data with.

The figures are given in the following table, from ``make clock_report`` on
run 14's routed and filled block with no ECO and its SPEF, one corner a
session (runs/010_run14_first_signoff.rst). The ECO rounds repair data
paths, but their detailed routes move clock wires too, so the final block's
figures will differ from these. The insertion and spread targets are not
met, and the block is not signed off (signoff/pending, ``clock_insertion``
and ``clock_spread``).
``make clock_report`` prints them again for any final database, in
``build/odell_dsq/logs/clock_report_slow.log`` and ``clock_report_fast.log``.

=============================  ============  ==============  ==============
Figure                         Target (SS)   SS, run 14      FF, run 14
=============================  ============  ==============  ==============
CK insertion at registers      350 ps        406.2 ps        239.9 ps
CK insertion, crossing branch  385 ps        458.7 ps        267.7 ps
DCLK insertion at registers    420 ps        462.1 ps        260.2 ps
DCLK insertion at SRAMs        380 ps        442.9 ps        239.2 ps
ACLK insertion at registers    420 ps        462.2 ps        262.0 ps
CK spread at registers         45 ps         87.9 ps         53.1 ps
DCLK spread at registers       45 ps         125.0 ps        90.0 ps
ACLK spread at registers       45 ps         68.9 ps         44.1 ps
worst skew between domains     80 ps         78.7 ps         61.0 ps
``ch0_dclk_out`` arrival       DCLK +-80 ps  414.0 ps        221.3 ps
``ch1_dclk_out`` arrival       DCLK +-80 ps  406.4 ps        215.4 ps
``ch0_aclk_out`` arrival       ACLK +-80 ps  485.9 ps        264.8 ps
``ch1_aclk_out`` arrival       ACLK +-80 ps  482.8 ps        259.8 ps
=============================  ============  ==============  ==============

The worst skew between domains is the largest over the registers that
exchange data across CK, DCLK and ACLK (DCLK to ACLK at both corners). Each
forwarded clock lies within 56 ps of its tree's mean register arrival at SS
(``ch1_dclk_out`` 55.7 ps early) and within 45 ps at FF. The forwarded clock
ports have no buffer after their clock gates in run 14; the flow now adds one,
which moves these arrivals by a buffer's delay.

A forwarded clock's target is its tree's mean register arrival, within 80 ps.
Every arrival counts from the CK edge at the ``ck`` pin. The hand-off SDC of
each mode and corner (section 8) states the mean register arrivals and the
forwarded clocks' arrivals of its corner, which its port delays use, and the
timing models carry the forwarded clocks' arrivals as their arcs from ``ck``.

2.2 What the PHY and the TSV drivers must match
-----------------------------------------------

The port budgets of section 3 count from the mean arrival of each clock at the
block's registers. The PHY must therefore clock its CK ports with CK arriving
at its own registers at the block's CK insertion, and clock its data ports from
``chN_dclk_out``, whose rising edges fall on CK rising edges. The TSV drivers
and the core dies take ``chN_aclk_out`` and time the array bus from it. Any
difference between a partner's clock arrival and the block's mean register
arrival comes out of that partner's share of the budget.

CK must keep its average high and low times each between 0.46 and 0.54 of its
period, because the transfers from CK to DCLK and ACLK are timed through
latches that open on the CK falling edge. The SDC's CK waveform uses the
shortest low phase.

2.3 CK stop
-----------

SRE, PDE and a frequency-set switch each let the host stop CK. A channel allows
the stop from such a command until its next command. The divider parks once both
channels allow the stop, both have drained, and one more ACLK period has passed
with the array and read ports idle. It does not park while any CK-derived domain
is in reset, and stays awake until the CK domain is out of reset and sees the
DCLK and ACLK internal resets released, one CK register after their own release.
Parking holds DCLK and ACLK low and only stretches a low phase, so
``chN_dclk_out`` and ``chN_aclk_out`` stop low without a short pulse.

CK may stop, high or low, only after the divider has parked. The host may rely
on that after the latest of the CK edges in the following table, counted from
the C0 edge of the command named.

================================  =====================================
Command                           CK may stop after
================================  =====================================
later of the two stop commands    ``s + 40``
last read, at ``r``               ``r + RL + 13``
last write, at ``w``              ``w + WL + 20``
================================  =====================================

With the reset values of WL the write term never exceeds the first. With the
reset values of RL the read term can, at the 8,533 and 6,400 Mbps set points,
where RL + 13 is 46 and 42 CK. A frequency-set switch is complete only when
both channels have switched.

On restart the first command on either channel releases the divider, and DCLK
and ACLK rise together at the next CK edge after its C0 edge. Their phase to CK
is then the same as after reset, counted from that command. The PHY and the TSV
drivers therefore see the forwarded clocks resume without a partial period. The
assertion of the CK, DCLK or ACLK reset also releases a parked divider.

3. Port timing
==============

The budgets are given in the following table, as constrained in the block's
functional SDC. Input and output delays are the outside world's share, counted
from the mean arrival of the port's clock at the block's registers. The minimum
delays are the hold budgets.

=============================  ======  ======  ============  ===========  =======
Ports                          Dir     Clock   Maximum       Minimum      Load
=============================  ======  ======  ============  ===========  =======
``chN_ca``, ``chN_cs``         in      ck      375 ps        0 ps
write data, masks, parity,     in      dclk    750 ps        0 ps
``chN_wr_valid``
read data, parity, valid,      out     dclk    750 ps        0 ps         10 fF
``chN_rd_phase``
``chN_arr_rdata``,             in      aclk    1,880 ps      0 ps
``chN_arr_rvalid``
array commands, write slots    out     aclk    1,880 ps      0 ps         20 fF
``chN_arr_srf_*``              out     rosc    1,880 ps      0 ps         20 fF
``chN_dclk_out``               out                                        10 fF
``chN_aclk_out``               out                                        20 fF
=============================  ======  ======  ============  ===========  =======

Every input is taken as driven by ``BUFx4_ASAP7_75t_L``. The array-side loads
are 20 fF because the array bus crosses a routing channel to the TSV field.
In the functional mode the resets are asynchronous and ``scan_in`` and
``scan_out`` static, and each is bounded at one CK period, 938 ps, with no hold
check. In scan shift every
input but ``sclk`` and every output has 40% of the 10-ns ``sclk`` period,
4,000 ps, as input and output delay.

4. Resets
=========

4.1 Release
-----------

Each of the four reset inputs is active low and belongs to one domain
(``ck_rst_n``, ``dclk_rst_n``, ``aclk_rst_n``, ``rosc_rst_n``). Assertion is
asynchronous at the input, and both assertion and release pass a 2-stage
synchronizer and two registers in the domain. A port still takes the transfer
sampled at the second edge of its clock after the input falls, and none from
the third. After the input rises, the first transfer taken is the one sampled at
the fifth edge of the domain's clock. A pulse of any length resets the domain.

Most registers have synchronous resets, so CK and ROSC must run during a reset.
The divider runs through the reset of any one domain. While ``ck_rst_n``,
``dclk_rst_n`` and ``aclk_rst_n`` are all 0, it runs for 24 CK after the last of
the three falls, or after ``test_mode`` falls if that is later, so that the DCLK
and ACLK internal resets act on at least two of their own edges and every DCLK
and ACLK output is idle, and then stops with DCLK and ACLK low, at its next
phase 3 (24 to 27 CK after that fall). If any of the three rises within those
24 CK, the divider does not stop. After power-up it can
stop earlier, and every DCLK and ACLK output is then 0 from the CK edge after
the stop until the domain's reset has acted on two of its own edges after the
release. It is released ahead of the DCLK and ACLK resets, and DCLK and
ACLK rise on the first CK edge after its release, so the inputs may be released
in any order and together. ``test_mode`` holds every internal reset inactive.

4.2 One reset alone
-------------------

The outcome of each reset alone and the first access allowed after it are given
in the following table. ``e`` is the fifth edge of the domain's clock after its
input rises.

==============  ==========================================  ==========================================
Reset           Outcome                                     First access allowed
==============  ==========================================  ==========================================
``ck_rst_n``    commands ignored, registers to their reset  any command from ``e``, but RD16, RD32
                values. The DCLK and ACLK domains cancel    and MRR, which are refused for 32 CK
                every token, write word, buffered write     more. PREab to every core die before
                and expected read, and drive idle.          any other row or column command.
``dclk_rst_n``  write and read ports idle. Every command    write and read words from ``e``.
                but NOP and MRW is refused, and the         Commands once the CK domain sees the
                commands in the CK pipeline are cancelled.  release, reads 32 CK later. PREab to
                The ACLK domain drops its write slots.      every core die first.
``aclk_rst_n``  array outputs idle, array inputs ignored.   array inputs from ``e``. Commands once
                Every command but NOP and MRW is refused,   the CK domain sees the release, reads
                queued row and read commands cancelled,     32 CK later, and ACT, PRE, REF and WR
                expected reads cancelled. Writes taken      once the kept writes have left. PREab
                before the reset wait and leave after it.   to every core die first.
``rosc_rst_n``  both self-refresh outputs 0. The other      self-refresh outputs from ``e``. During
                domains are unaffected.                     self-refresh the active level returns
                                                            through its synchronizer.
==============  ==========================================  ==========================================

The 32-CK read quiet time counts from the last CK edge at which the CK domain
sees any of the three resets, and outlasts the return of every read sent before
the reset at every set point. The core dies are not reset, so after a CK, DCLK
or ACLK reset the host must send PREab to every core die, after SRX if the
channel was in self-refresh, before any other row or column command. The full
rules are in the interface specification, section 7.

5. Power
========

The block has one supply pair, VDD and VSS. Its supply pins are vertical M7
straps, 0.544 um wide, one of each net every 10.8 um and the two nets 5.4 um
apart, across each arm and stopping at the notch. The die must feed them from
its own M8 straps of each net, taken as 20 um apart, and the block's IR analysis
treats each M8 crossing of an M7 strap as an ideal source.

The block keeps its static drop within 3% of the supply on each rail at SS,
18.9 mV at 0.63 V, and that 3% is all its own. The die's drop above M7, in its
M8 and upper grid, bumps and package, is outside it and must be budgeted by the
die. The sign-off power check on run 14's routed block with no ECO, with the
workload's activity at SS, gave 66.45 mW for the block, of which 2.75 to
2.79 mW for each SRAM (49.8 mW for the 18), above the 1.5 mW that the
specification takes for each at 533 MHz. The static drop at that power, with
the M8 crossings as ideal sources, was 8.78 mV (1.39%) on VDD and 7.54 mV
(1.20%) on VSS (runs/010_run14_first_signoff.rst). The SRAM figures are
estimates, because the macro's Liberty view is typical only.

6. Core dies
============

6.1 Command and write slots
---------------------------

The array bus carries four command slots and two write slots per ACLK period.
Command slot ``p`` of the word loaded at ACLK edge ``A`` stands for CK edge
``A + p``, and every row and read command arrives exactly 7 CK after its C0,
with the host's spacing. The core dies must apply the write slots of an ACLK
period before its command slots, slot 0 before slot 1, so that a read in any
command slot of that period sees the written data.

Every column command carries the open row of its bank, so the core dies need no
row latch of their own. The fields of each slot are given in the following
table.

=====================  ================================  ================================
Slot                   Row                               Column
=====================  ================================  ================================
ACT command slot       ``chN_arr_cmd_addr``, row R       none
RD16 or RD32 slot      ``chN_arr_cmd_addr``, open row    ``chN_arr_cmd_col``
write slot             ``chN_arr_wcmd_row``, open row    ``chN_arr_wcmd_col``
=====================  ================================  ================================

A write carries the row that its bank held when the write was taken, also when
the bank has closed before its slot leaves, as it always has after a write with
auto-precharge.

6.2 Read return
---------------

The core dies' access time is taken as 15 ns, counted from the slot time at
which a die takes the command. The core dies must return read data in command
order, one 256-bit half in each data slot, slot 0 before slot 1, so that a lone
half is in slot 0, with ``chN_arr_rvalid`` set for each slot that holds a half.
A RD16 returns one half and a RD32 two, columns ``C`` then ``C + 1``. The halves
of the reads in one command word must come no later than Nacc ACLK periods after
that word is loaded, two per ACLK period, and earlier returns are taken. A half
that does not fit, because the word holds three halves, comes in the next
period. Nacc counts from the loading of the word, so it covers the core dies'
access time and the slot offset of up to 3 CK. Halves that no read expects are
discarded.

6.3 Self-refresh
----------------

``chN_arr_srf_active`` and ``chN_arr_srf_toggle`` are ROSC-clocked levels,
which the core dies must synchronize. A core die starts a refresh only while
the active level is 1, and one refresh for each change of the toggle. The
toggle is never cleared by SRX, so an exit never requests a refresh.

SRX clears the active level and both stages of its synchronizer asynchronously,
within 2 CK and the clear path after its C0, and holds them until the next SRE.
A CK reset clears them in the same way. A refresh whose toggle change the core
dies took while the level was still 1 may run on past that point. The host's
exit time must therefore cover 2 CK, the core dies' synchronizer time on the
active level, and one all-bank refresh of the core dies.

7. Least read latency
=====================

The least RL that the block supports is ``4 Nacc + 13`` CK, and the reset values
of RL equal it. It is given for each frequency-set point in the following
table. A lower RL makes some reads late, and a late word is not driven and sets
STATUS.RD_LATE.

=====  ==========  =========  ===========  ====  =========  ========
Set    Data rate   CK period  ACLK period  Nacc  Least RL   In ns
=====  ==========  =========  ===========  ====  =========  ========
0      8,533 Mbps  0.938 ns   3.752 ns     5     33 CK      31.0 ns
1      6,400 Mbps  1.250 ns   5.000 ns     4     29 CK      36.3 ns
2      3,200 Mbps  2.500 ns   10.000 ns    3     25 CK      62.5 ns
=====  ==========  =========  ===========  ====  =========  ========

8. Hand-off views
=================

8.1 Views
---------

``make handoff`` builds the views from the final database
(``build/odell_dsq/6_final.odb`` with its SPEF and GDS) into
``build/odell_dsq/handoff/``, and ``make check_handoff`` reads them back. None
of them is kept in the repository. They are listed in the following table.

=================================  ===========================================================
File                               Content
=================================  ===========================================================
``odell_dsq.gds``                  routed and filled layout of the flow, with the SRAMs as
                                   empty references
``odell_dsq_merge.txt``            cells that the GDS references without layout, with their
                                   instance count and the kit's views of them
``odell_dsq.lef``                  abstract: the L as ``OVERLAP`` polygon, obstructions over
                                   the L on M1 to M7, pins in the order of section 1.3, the
                                   M7 straps as VDD and VSS pins
``odell_dsq_func_slow.lib``        timing model of ``func`` at SS, an estimate where SRAM
                                   paths take part
``odell_dsq_func_fast.lib``        timing model of ``func`` at FF, the same estimate
``odell_dsq_shift_slow.lib``       timing model of ``shift`` at SS
``odell_dsq_MODE_CORNER.sdc``      constraints at the block's ports for each model
``odell_dsq.v``                    physical netlist: every cell and the supply connections
``odell_dsq_logic.v``              logic netlist without the physical-only cells
``odell_dsq_physical_cells.txt``   the physical-only cells left out of the logic netlist
``odell_dsq_slow.spef``,           extracted parasitics of the routed block at SS and at FF
``odell_dsq_fast.spef``
=================================  ===========================================================

The physical-only cells are the masters with no signal pin: taps, fillers and
decaps. Tie cells drive constants and stay in both netlists. ASAP7 has one set
of extraction rules, which serves every corner, so both SPEF files hold the one
extraction of the final database.

The GDS is the flow's own, but for the notch's placement blockage, which the
DEF reader writes into the top cell on a layer of its own choosing and which is
no mask layer. Every top-cell layer that the kit's layer map does not name is
removed, and the merge list says which were.

The only cell without layout is ``fakeregfile_64x64``, 18 instances. The kit
gives it a LEF, a typical Liberty view and a Verilog model but no GDS, so DRC
and LVS treat it as a black box until the integrator merges a layout for it.

8.2 Timing models and constraints
---------------------------------

Each model is written in a session of its own, one mode and corner, because a
model written with several corners loaded takes the slow corner's
clock-to-output at the fast one too. The constraints it is written from are the
mode's own without ``set_driving_cell``, because the model would otherwise count
the input driver into every arc.

In ``func`` the DCLK ports are timed against ``chN_dclk_out`` and the ACLK ports
against ``chN_aclk_out`` of their own channel, the CK ports against ``ck`` and
the self-refresh ports against ``rosc``. Each forwarded port has an arc from
``ck`` that carries the forwarded clock's arrival at the port, and the arcs
against it count from that arrival. The integrator therefore defines each
forwarded clock as a generated clock on the block's pin (divide by 2 or 4 from
``ck``) and propagates it, as the hand-off SDC does at the ports, and the PHY
and the TSV drivers are then timed from the clock as it leaves the block.
OpenSTA warns once for each arc that starts at an output pin, and those
warnings are expected on these arcs alone.

The hand-off SDC of each model holds the mode's clocks, case analysis, loads,
drivers, exceptions and port budgets at the block's ports alone. A port delay
on ``ck``, ``rosc`` or ``sclk`` is the budget of section 3 moved by its clock's
mean register arrival at that corner, later for inputs and earlier for
outputs, so that it counts from the clock's edge at its port. A port delay on a
forwarded clock is moved by the difference between the mean register arrival
and the forwarded clock's arrival at its port. The ports whose bound ignores
clock latency (the resets in scan shift) keep the budget unmoved. The derates
stay with the block.

9. Not checked
==============

The following was not run or not checked.

- ``make handoff`` and ``make check_handoff`` were run on a stand-in: an earlier
  RTL's globally routed database copied in as the final one, with placement
  estimates in place of the SPEF. The views of the final database have not been
  built.
- The clock figures of section 2.1 come from run 14's routed block with no ECO;
  the block with the ECO rounds and the forwarded clocks' port buffers has not
  been measured.
- No top-level run has used the abstract, so pin access through its
  obstructions is unchecked. The models have been timed only on a top that
  holds one instance with the hand-off SDC, and not compared with flat timing
  of the block.
- The forwarded clocks' arrivals in the models are taken at the pin that drives
  each port, without the wire from there to the port.
- The merged GDS has had no DRC or LVS, and the SRAM has no layout.
- Every timing figure on a path through an SRAM, the models' arcs on those
  paths, and the SRAM power in the IR analysis rest on the SRAM's typical-only
  Liberty view with a 10% derate, and are estimates.
