==============================
odell-dsq design specification
==============================

odell-dsq is the command and data-path sequencer of an LPDDR5X logic base die.
It serves two x16 channels. Each channel decodes the host's commands from the
PHY, keeps the state of every bank of every core die that it tracks, and drives
those core dies through the TSV field on the array bus. Write data is corrected
by link ECC and leaves on the array bus with its own command. Read data comes
back on the array bus and leaves for the PHY with link-ECC parity at the
programmed read latency.

The block is one flat ASAP7 level named ``odell_dsq`` of about 44,000 cells at
synthesis, with 18 SRAM macros. Its outline is an L around the PHY, and because
ASAP7 rows cannot turn, one hardened channel could not serve both arms. The
ports and registers are given in the interface specification, which governs
wherever the two documents differ. The results of the protocol models are given in odell-dsq
protocol models.

Figures in this document are planned or derived unless they name the run that
measured them, and those that rest on the SRAM's typical-only view are
estimates.

1. Design
=========

1.1 Channel units
-----------------

Each channel is one instance of ``dsq_channel``. The number of core dies that a
channel tracks is the parameter ``DIES_PER_CHANNEL`` (D). It was planned at 2, may be
1 to 3, and was fixed at the first synthesis to the value whose cell count lies
nearest 52,000, which is 3. The units of one channel are listed in the following
table, hardest first.

==================  ========  ==========================================================
Unit                Clock     Function
==================  ========  ==========================================================
``dsq_bank_seq``    ck        state, open row and timers of 16 banks per core die,
                              in bank-group, 8-bank and 16-bank modes
``dsq_col_engine``  ck        command slot registers by CK phase, write token queue,
                              read launch queue
``dsq_cmd_decode``  ck        two-edge CA capture, ACT-1/ACT-2, CAS, MRW-1/MRW-2
                              rebuild, chip select
``dsq_mode_regs``   ck        per-set and channel registers, MRW and MRR
``dsq_wr_path``     dclk      write tokens, (137,128) correction per byte lane,
                              mask merge, write buffer, staging register
``dsq_rd_path``     dclk      read buffer, parity per byte lane, latency alignment
``dsq_array_if``    aclk      ACLK command register, write slot registers, R0
``dsq_refresh``     ck, rosc  self-refresh hand-off and timer
==================  ========  ==========================================================

``dsq_clkgen`` (divider and test clock multiplexers) and ``dsq_rstgen`` (reset
synchronizers and retiming) are shared by both channels. SRAMs, clock gates,
clock multiplexers, synchronizers and crossing latches sit behind wrappers.
``dsq_bank_seq`` holds the open row of every bank, and every read and write
leaves on the array bus with the row of its bank.

1.2 Cell count
--------------

The first estimate took 25,800 cells per channel at D = 2, of which about 4,200
per core die in ``dsq_bank_seq``, and 400 for the shared units. That is 52,000
cells at D = 2 and 60,400 at D = 3. The first synthesis at D = 3 gave 39,787
cells without the open row, so the planned size was corrected to about 44,000
cells at synthesis with the open row, the row carried by writes and the crossing
latches. No logic is added to reach a count. The estimate of each unit stands,
and a unit more than 30% from it is explained below.

The following table gives the planned and measured cells at D = 3. The measured
counts come from ``make unit_cells`` at commit 9b6a96e, which runs the flow's
synthesis script with each unit kept as a module of its own. The unit counts
are those of channel 0, and channel 1 lies within 52 cells of each.

==================================  =======  ========  ======
Unit                                Planned  Measured  Change
==================================  =======  ========  ======
``dsq_bank_seq``                    12,700   5,213     -59%
``dsq_col_engine``                  3,500    6,586     +88%
``dsq_cmd_decode``                  1,200    338       -72%
``dsq_mode_regs``                   2,300    1,195     -48%
``dsq_wr_path``                     5,000    4,806     -4%
``dsq_rd_path``                     2,500    2,648     +6%
``dsq_array_if``                    1,800    3,477     +93%
``dsq_refresh``                     1,000    75        -93%
``dsq_channel`` outside units                4
Channel                             30,000   24,342    -19%
``dsq_clkgen`` and ``dsq_rstgen``   400      97        -76%
``odell_dsq`` outside units                  33
Block, both channels                60,400   48,817    -19%
==================================  =======  ========  ======

The flat synthesis of the flow (``make synth``, same commit) gives 46,851 cells,
6.5% above the corrected plan of 44,000. It is 1,966 cells below the sum of the
units, because constants and shared terms are optimized across the unit
boundaries.

The units that lie more than 30% from their estimate are the following:

- ``dsq_bank_seq`` gives each bank one 8-bit timer for whichever of its timings
  runs, and holds the open row in 16 clock-gated flops with no hold multiplexer,
  so the unit takes about 109 cells per bank against the 265 estimated.
- ``dsq_col_engine`` holds a 32-entry write token queue of 38 bits, which waits
  out WL and carries the row, and a 32-entry read launch queue of 19 bits, which
  waits out RL. These 1,824 flops make up the excess.
- ``dsq_cmd_decode`` needs only 87 flops, for the CA and CS capture and the held
  first half of a two-cycle command, and a fixed opcode decode.
- ``dsq_mode_regs`` loads each of its 30 8-bit fields through its own clock gate,
  so the fields need no hold multiplexers.
- ``dsq_array_if`` also holds the ACLK command register and the write slot
  registers, which the estimate put in ``dsq_col_engine``. With R0 it has 1,282
  flops, and 132 crossing latches.
- ``dsq_refresh`` holds only the self-refresh hand-off and the ROSC timer, 13
  flops, because per-bank and all-bank refresh are bank states timed by the bank
  timers of ``dsq_bank_seq``.
- ``dsq_clkgen`` holds the 2-bit divider, its park control and the test
  multiplexers in 37 cells, and ``dsq_rstgen`` the five reset synchronizers and
  their retiming in 60.

1.3 Data flow
-------------

Commands enter on ``chN_ca`` at CK and pass a four-stage CK pipeline into the
ACLK command register (section 5). Write words enter on the DCLK port, are
corrected and merged, and reach the ACLK write slots through a bypass or the
write buffer (section 6). Read halves enter the ACLK register R0, wait in the
read buffer for their latency, and leave on the DCLK port (section 7). Every
latency is fixed in cycles of its clock, so the order of commands to one bank
follows from the latencies alone and no command waits for another.

2. Clocks
=========

2.1 Clock table
---------------

Every functional clock but ROSC comes from CK. The clocks are listed in the
following table. The SDC names are fixed, because the specification's limits use
them.

========  =======================  =========  =====  ======================================
SDC name  Source                   Period     Mode   Registers
========  =======================  =========  =====  ======================================
``ck``    port ``ck``              0.938 ns   func   command pipeline, bank sequencers,
                                                     mode registers, refresh
``dclk``  divider, divide by 2     1.876 ns   func   PHY data ports, write and read paths,
                                                     both ports of all 18 SRAMs
``aclk``  divider, divide by 4     3.752 ns   func   array bus registers
``rosc``  port ``rosc``, 26 MHz    38.46 ns   func   self-refresh timer and outputs
``sclk``  port ``sclk``            10.0 ns    shift  every register
========  =======================  =========  =====  ======================================

The setup uncertainty is 3% of each period (28, 56, 113, 1,154 and 300 ps) and
the hold uncertainty 8 ps. No path between ``ck``, ``dclk`` and ``aclk`` is
false. ``rosc`` is asynchronous to all other clocks and is crossed only through
synchronizers. Timing is closed at the 8,533 Mbps set point. The other set points
run the same cycles at a longer CK period.

Each root has a test multiplexer selected by ``test_mode``, so that ``sclk``
replaces ``ck``, ``dclk``, ``aclk`` and ``rosc`` in scan shift. Clock gates are
ICG cells with their test enable on ``scan_en``.

2.2 Crossings
-------------

Every signal that a CK register launches and a DCLK or ACLK register, an SRAM
pin or the enable of a divided clock's gate captures passes a crossing latch,
``dsq_ck_latch``. The latch is transparent while CK is low and closes at the CK
rising edge, so a capture on a CK edge takes the value from before that edge in
zero-delay simulation as in silicon. Each latch sits at the capturing end, after
the crossing's logic and long wires, with one latch per bit and capture region.
The read enable and slot select of the read buffer, for example, get a latch
pair beside each of its four macros. The latches are given in the following
table.

==================  =======  ============================================================
Unit                Latches  Signals
==================  =======  ============================================================
``dsq_array_if``    132      the four command slots, with the row in the address field
                             and the column
``dsq_wr_path``     33       the write token with its row, the next-ACLK-edge flag, and a
                             second latch of the token's valid bit for the W0 clock gate
``dsq_rd_path``     22       the read launch and its halves (14), and the read enable and
                             slot select at each read buffer macro (8)
``dsq_rstgen``      2        the CK reset as the DCLK and ACLK domains see it
==================  =======  ============================================================

The first three are per channel, and the synthesized netlist (``make synth`` at
commit 9b6a96e) held 374 in all. Of these, 80 carry the column field of the
command slots and the row of the write token, which the open row added to the
first design's 294.

The write token's valid bit is captured in two regions: by the W0 clock gate's
enable, whose gate sits at the DCLK root, and by four DCLK registers at the
leaves, whose clock arrives about 240 ps later at SS. One latch cannot be
clocked for both. On the CK register tree, for the gate's setup, it stood
131.5 ps before those registers at SS against the 80-ps crossing skew limit
(run 20's clock report at global route); on the latches' own branch the gate
missed setup by 36.1 ps (run 14). The bit therefore has a latch for each
region, ``u_ck_latch_gate`` for the gate alone, and synthesis keeps every
latch cell out of its merging of equal cells, so the netlist holds 376.

A crossing path reaches its latch after the latch opens at the CK fall and
borrows through it, so the path keeps one CK period less the latch's delay. It
is timed in one CK with no exception, and its hold margin at the capture grows
by half a CK. The borrowing depends on the low phase of CK. The interface
specification, section 1.3, therefore holds the CK duty cycle between 0.46 and
0.54, and the SDC's CK waveform falls at 506.52 ps, which leaves the shortest
low phase of 431.5 ps. Sign-off allows these latches by their instance names,
``u_ck_latch`` and ``u_ck_latch_gate``, for the reason given here.

2.3 Divider
-----------

The divider in ``dsq_clkgen`` is a 2-bit counter on CK made of two
``DFFASRHQNx1`` flip-flops. DCLK and ACLK are the QN outputs of the low and high
counter bits. Both clocks are low in count 3 and both rise when the count wraps
to 0, so every ACLK rising edge is also a DCLK and a CK rising edge. The divider
reset sets the count to 3, and DCLK and ACLK rise together on the first CK edge
after its release. The divider flops stay out of the scan chains.

2.4 Park and release
--------------------

SRE, PDE and a frequency-set switch each let the host stop CK. The divider parks
when both channels allow the stop and both have drained, as defined in the
interface specification, section 6, and no CK-derived domain is in reset. It
stays awake until the CK domain is out of reset and sees the DCLK and ACLK
internal resets released (``ck_sees_dclk_rst`` and ``ck_sees_aclk_rst``), one CK
register after their own release. A divider that parked as soon as the domain's
synchronizer released would stop DCLK or ACLK while the retiming registers still
held the reset, and the CK domain would go on refusing commands. Parking holds
the count at 3, so it only stretches a low phase of DCLK and ACLK. The first
command on either channel releases the divider, and so does the assertion of the
CK, DCLK or ACLK reset. DCLK and ACLK then rise together one CK edge after the
command's C0 edge, which is the same phase to CK as after reset.

The divider waits one full ACLK period after the array and read ports fall idle,
and the count can hold only at the end of an ACLK period. The divider is
therefore parked no later than the CK edges in the following table, counted from
the C0 edge of the last command of each kind, when no reset is asserted in that
time.

=============================  ==================  =========================================
Last command                   Parked by           Reason
=============================  ==================  =========================================
row or read command at ``c``   ``c + 15``          command register loaded by ``c + 7``,
                                                   idle from 4 CK later, one idle period
write at ``w``                 ``w + WL + 20``     last write slot by ``w + WL + 12``
                                                   (section 6.2), then as above
read at ``r``                  ``r + RL + 13``     second word of a RD32 leaves by
                                                   ``r + RL + 4``, then drain and one idle
                                                   period, worst case of the bank
                                                   pipeline model (``make model``)
=============================  ==================  =========================================

CK must not stop before the divider has parked. The host's stop rule of the
interface specification (section 6) covers every bound of the table: 40 CK after
both channels allow the stop, 13 CK after ``e + RL`` of the last read and 20 CK
after ``e + WL`` of the last write. A frequency-set switch is complete only when both
channels have switched.

3. Resets
=========

3.1 Domain resets
-----------------

Each domain has its own active-low reset input. The input is asserted
asynchronously into a 2-stage synchronizer of ``DFFASRHQNx1`` flops in its own
domain, which releases it synchronously. Two plain registers follow the
synchronizer and drive every synchronous reset of the domain, so assertion is a
timed path as well as release. A transfer sampled at the second edge of the
domain's clock after the input falls is still taken, and nothing from the third
edge on. After the input rises, the first transfer taken is the one sampled at
the fifth edge. A pulse of any length holds the internal reset for at least two
edges.

The reset arrangement per domain is given in the following table.

========  ==============  ====================  ==============================  =============
Domain    Input           Synchronizer          Retiming                        Scan
========  ==============  ====================  ==============================  =============
CK        ``ck_rst_n``    2 flops on ``ck``     2 plain registers on ``ck``     retiming only
DCLK      ``dclk_rst_n``  2 flops on ``dclk``   2 plain registers on ``dclk``   retiming only
ACLK      ``aclk_rst_n``  2 flops on ``aclk``   2 plain registers on ``aclk``   retiming only
ROSC      ``rosc_rst_n``  2 flops on ``rosc``   2 plain registers on ``rosc``   retiming only
divider   all three CK    2 flops on ``ck``     none                            none
          inputs at 0
          for 24 CK
========  ==============  ====================  ==============================  =============

The second retiming register is duplicated for each arm, so that each reset tree
stays within one arm and meets one period of its clock. While ``test_mode`` is 1
a gate after the retiming registers holds every internal reset inactive.

3.2 Divider reset
-----------------

Most registers have synchronous resets, so the clocks must run during a reset.
The divider therefore runs through the reset of any one domain. While
``ck_rst_n``, ``dclk_rst_n`` and ``aclk_rst_n`` are all 0, DCLK and ACLK stop
low at the divider's next phase 3 once 24 CK (six ACLK periods) have passed
since the last of the three fell, the divider's own reset follows 4 CK after
the 24th, and it is released through its CK synchronizer when any of them
rises. In those 24 CK the DCLK and ACLK internal resets act on at least two of
their own edges, so every DCLK and ACLK output is idle before
DCLK and ACLK stop low, and the two domains start every restart in reset. If any
of the three rises within the 24 CK, the divider does not stop.

The 24 CK are counted by a 28-stage line on CK whose stages alternate, with no
functional reset. ``test_mode`` clears the line asynchronously, because the
scan clock would otherwise fill it with the stop pattern while test mode holds
the domain resets off, so the count starts again when ``test_mode`` falls.
From power-up the line holds an unknown state, and the divider can stop before
the DCLK and ACLK domains have been reset. A flag in each of those domains
covers that case. It is cleared from the CK edge after every stop, and it
forces every DCLK and ACLK output of its domain to 0 until the domain's
synchronizer and both retiming registers read released, which comes after its
internal reset has acted on two of its own edges. The line and the flags have
asynchronous clears and are kept out of scan, and ``test_mode`` masks the
flags.

The DCLK and ACLK synchronizers see their first edges only once the divider
runs, so their internal resets are held for four of their own edges after the
divider starts. Every DCLK and ACLK register is thus reset
by its own clock after power-up, whatever order the three inputs are released
in.

3.3 One domain in reset
-----------------------

The CK, DCLK and ACLK domains see each other's reset state through one register.
A domain in reset takes nothing at its ports, and the other domains refuse or
cancel the work that depends on it, as the interface specification, section 7.2,
states for each reset.

After every CK-derived reset, reads are refused for 32 CK. Let ``t`` be the
edge at which the reset first acts in its own domain. The other domains act on it
one edge later, so the last read loaded into the ACLK command register before the
reset is loaded by ``t + 1``. Its last half arrives by ``t + 4 Nacc + 5``
(section 7.2), which is ``t + 25`` at the 8,533 Mbps set point and earlier at the
others. The reset is released at ``t + 1`` at the earliest, so the first read
taken after the quiet time has its C0 no earlier than ``t + 33`` and cannot be
matched to an old half.

4. Modes and scan
=================

There are two sign-off modes. In ``func``, ``test_mode`` and ``scan_en`` are 0
by case analysis. In ``shift``, both are 1 and ``sclk`` is the only clock. The
port budget in shift is 40% of the ``sclk`` period (4 ns) for inputs and outputs.
Capture also runs on ``sclk`` through the same multiplexers and is not a separate
sign-off mode.

Full scan covers every register except the divider flops, the reset
synchronizers, the first stage of every synchronizer and the self-refresh clear
flops (section 8). No ASAP7 scan flop (``SDFHx1`` to ``SDFHx4``) has an
asynchronous reset, so every scanned register uses a synchronous reset. The plan
took 32 chains of about 380 flops (12,160 scan flops).

As built there are 32 chains stitched in placement order, 16 in each arm, with
chains 0 to 15 in the channel 0 arm and 16 to 31 in the channel 1 arm. At D = 3
synthesis (``make synth`` at commit 9b6a96e) maps 13,073 scan flops, about 409
per chain. A ``DLLx1`` lock-up latch sits at each point where a chain passes
from one clock tree to another.

While ``test_mode`` is 1, the array command and write valid bits,
``chN_arr_srf_active``, ``chN_arr_srf_toggle``, ``chN_rd_valid`` and both
forwarded clocks are held at 0, so that scan shift never presents a command or a
clock to the PHY or the core dies.

5. Command path
===============

5.1 Pipeline
------------

The command pipeline is given in the following table for a command whose C0 edge
is ``e``.

======  ==========  ====================================================================
Stage   CK edge     Work
======  ==========  ====================================================================
C0      ``e``       CA and CS registered at the pin
C1      ``e + 1``   two-cycle rebuild (ACT-1/ACT-2, CAS, MRW-1/MRW-2), opcode decode,
                    core die from the lowest chip select bit that is 1
C2      ``e + 2``   bank and open-row lookup, legality check, state and row update
C3      ``e + 3``   command queue, one entry per target slot
ACLK    ``A``       ACLK command register, command in slot ``p = e + 7 - A``
======  ==========  ====================================================================

The bank-state update takes exactly one CK, because any command may follow any
other on the next CK edge and must see the state that the previous one left.
Commands that take no command slot (CAS, WR16, WR32, MRW, MRR, SRE, SRX, PDE and
PDX) end at C2 or pass to the write path, the mode registers or the refresh unit.

The open-row table is read and written in C2 alone. An ACT taken at C2 loads the
row of its bank through that bank's clock gate, and a RD or WR reads the row of
its bank in the same lookup that checks the state. The row then travels with the
command. A read carries it in its C3 slot phase register to the address field
of its command slot. A write carries it in its queue entry, its token, the W0
and W1 tags, the staging register and the WBT tag word. A write with
auto-precharge closes its bank at C2, at least WL + 5 CK before its first slot
leaves (section 5.3), so a lookup at slot time would find no row.

5.2 Command latency
-------------------

The ACLK command register is loaded at ACLK edge ``A`` and slot ``p`` stands for
CK edge ``A + p``. A command whose C3 register is loaded at ``e + 3`` can be taken
by the first ACLK edge after ``e + 3``. Let ``q`` be the number of CK edges from
the last ACLK edge at or before ``e`` to ``e``. The following table gives, for
each ``q``, the earliest ACLK edge, the slot that a 7-CK latency needs, and the
time that the command waits in the queue.

=====  ====================  ===============  ======  ==========  =============
``q``  C3 edge               Earliest ``A``   Slot    Wait (CK)   Core dies
=====  ====================  ===============  ======  ==========  =============
0      ``e + 3``             ``e + 4``        3       1           ``e + 7``
1      ``e + 3``, an ACLK    ``e + 7``        0       4           ``e + 7``
       edge
2      ``e + 3``             ``e + 6``        1       3           ``e + 7``
3      ``e + 3``             ``e + 5``        2       2           ``e + 7``
=====  ====================  ===============  ======  ==========  =============

For ``q`` = 1 the C3 register is loaded on an ACLK edge, so the ACLK register
takes the command only four CK later and it needs slot 0. That case sets the
latency at 7 CK, and the other phases wait in the queue to match it. Every row
and read command therefore reaches the core dies exactly 7 CK after its C0 with
the host's spacing, within the specification's limit of 8 CK from READ to the
array column command. One more CK stage would give 8 CK, through ``q`` = 0, and
a second would break the limit.

5.3 Order of commands to one bank
---------------------------------

Row and read commands keep their host spacing, so their order per bank needs no
check. A write's array command leaves with its data in the write slots (section
6), and its earliest slot edge is ``e + WL + 7``, at least ``e + 9``. A write
therefore never reaches the core dies in the ACLK period of a command issued
before it. A command issued after a write reaches the core dies after the write
when it comes at least 1 CK after the end of the write data (section 6.2). For
reads the host's write-to-read time ensures this. For PRE and PREab the host's
write recovery time must ensure it, because the bank state does not check it.
After a write with auto-precharge the bank is BUSY for TWRAP, and the next ACT
reaches the core dies after the last write slot when TWRAP is at least
WL + 12, the last slot edge of a WR32 (section 6.2). The interface
specification therefore asks for TWRAP of at least WL + 12, and for TRP,
TRFCPB, TRDAP and TWRAP of at least 8, which outlasts the 7-CK command path.
The reset values of TWRAP (48, 36 and 20) leave 24, 14 and 2 CK over
WL + 12 (24, 22 and 18) at sets 0, 1 and 2.

6. Write path
=============

6.1 Stages
----------

Each taken WR gives a token for each of its words, due at the first DCLK edge
after ``e + WL + 2`` and one DCLK later for the second word of a WR32. The token
carries the core die, bank, row, column, length and auto-precharge. A word is taken
into W0 only at an edge at which a token is due. W1 corrects each 128-bit lane,
masks a lane with a double error, and merges the byte masks on the next DCLK
edge. A token whose word is missing still sends its write slot, with every
byte masked and with its auto-precharge bit, so that the core die closes the
bank as the bank state expects.

From W1 a word takes the bypass when no older word waits. A word loaded into W1
on a DCLK edge that is not an ACLK edge goes straight to write slot 1 at the next
ACLK edge, 2 CK later. A word loaded on an ACLK edge is held for one DCLK period
in the staging register and goes to write slot 0 at the next ACLK edge, 4 CK
later. Slot 0 always holds the older of the two words of an ACLK period. The paths
from W1 and from the staging register into the ACLK slot register are timed in
one DCLK period.

A word that finds an older word waiting is written into the write buffer. Each
channel has data macros WB0 to WB3, which hold one 256-bit word per entry, and a
tag macro WBT, which holds the byte masks, row, die, bank, column and
auto-precharge of each word (61 of its 64 bits). The buffer holds 64 words and
sends the oldest first, two per ACLK. It is read twice per ACLK at DCLK, and the first
read of each ACLK is held in the staging register, because the second read
replaces the SRAM output about 2.1 ns after the first edge, before the ACLK slot
register captures.

In a legal command stream every word finds its slot free, because two write
slots per ACLK match the one word per DCLK that the port can take, so the bypass
is the normal path. Words wait in the buffer only while an older word waits or
while the ACLK domain is in reset. During a reset of the ACLK domain alone,
every write already taken completes into the buffer and leaves in order once
the reset ends, and words that arrive behind them queue until the buffer has
drained. While such kept words wait, ACT, PRE, REF, WR16 and WR32 are refused,
so that no row command overtakes them. Only a CK or DCLK reset can cut a WR32
between its two words.

6.2 Slot edge
-------------

A WR16 at ``e`` ends its data at ``e + WL + 2``. W0 is at ``e + WL + 3`` or
``e + WL + 4``, and W1 one DCLK later. The slot edge is worst when
``e + WL + 2`` is an ACLK edge, because W1 then falls on an ACLK edge and the
word takes slot 0 four CK later, at ``e + WL + 10``. The second word of a WR32
follows one DCLK later and leaves by ``e + WL + 12``, while its data ends at
``e + WL + 4``. In both cases the last slot edge is at most 8 CK after the end
of the data.

The core dies apply the write slots of an ACLK period ahead of its command slots.
A command with C0 at ``c`` lands in the period of the ACLK edge at or before
``c + 7``, so it sees the write when ``c + 7`` is at or after the slot edge.
A same-bank read taken at least 1 CK after the end of the write data therefore
sees the new data in every alignment. A read taken at the edge at which the data
ends may miss it.

6.3 Write-to-read timeline
--------------------------

The following table gives the write path at each frequency-set point for a WR16
at ``e`` with the reset value of WL. The host's write-to-read time is taken as
max(4 CK, 10 ns) rounded up to whole CK, counted from the end of the write data
to the read's C0. The margin is that time less the 1 CK that the block needs.

=====  ==========  =========  ====  ==========  ==============  ==============  ==========  ======  =============
Set    Data rate   CK period  WL    Data end    W0              W1              Slot edge,  Host    Margin
                                                                                worst       tWTR
=====  ==========  =========  ====  ==========  ==============  ==============  ==========  ======  =============
0      8,533 Mbps  0.938 ns   12    ``e + 14``  ``e + 15, 16``  ``e + 17, 18``  ``e + 22``  11 CK   10 CK, 9.4 ns
1      6,400 Mbps  1.250 ns   10    ``e + 12``  ``e + 13, 14``  ``e + 15, 16``  ``e + 20``  8 CK    7 CK, 8.8 ns
2      3,200 Mbps  2.500 ns   6     ``e + 8``   ``e + 9, 10``   ``e + 11, 12``  ``e + 16``  4 CK    3 CK, 7.5 ns
=====  ==========  =========  ====  ==========  ==============  ==============  ==========  ======  =============

The following table follows the worst alignment at 3,200 Mbps, with the WR16 at
CK edge 0 and a read to the same column at the host's least gap.

=======  =================================  =====================================
CK edge  Write                              Read
=======  =================================  =====================================
0        WR16 C0
8        data ends, an ACLK edge
10       W0
12       W1, an ACLK edge                   RD16 C0
14       staging register
15                                          C3
16       write slot 0                       command slot 3, after the write slots
=======  =================================  =====================================

Writing every word through the buffer would add 4 CK and leave the slot edge
12 CK after the data end. The block would then need 5 CK after the data, and a
read at the host's least gap of 4 CK at 3,200 Mbps could miss the write.

7. Read path
============

7.1 Stages
----------

Array read data is registered at ACLK in R0, both slots with ``chN_arr_rvalid``.
The slot 0 half is written into the read buffer (RB0 to RB3) at the next DCLK
edge and the slot 1 half one DCLK later. Each half is read from the buffer at the
DCLK edge after its write, encoded with link-ECC parity per byte lane, and
registered at the pin. A half sampled from slot ``s`` at ACLK edge ``T`` can
therefore be driven from ``T + 6 + 2s``, which is 3 DCLK for slot 0 and 4 DCLK
for slot 1, within the specification's limit of 6 DCLK. The alignment then holds
the word until its edge ``d``, the last DCLK edge at or before ``e + RL``, and
sets ``chN_rd_phase`` when ``e + RL`` falls between DCLK edges.

Halves are matched to reads in command order, and only to reads taken since the
last CK-derived reset. An MRR is answered by the read path like a RD16 at the
same latency, without the array. The 64 entries of the read buffer hold every
waiting half of a gap-free read stream for RL up to 136 CK, because a half waits
at most RL - 10 CK and one arrives every 2 CK.

7.2 Least read latency
----------------------

A read at ``e`` lands in the command word loaded at ``A = e + 7 - p``. The core
dies return the halves of one command word in command order, two per ACLK period,
no later than ``A + 4 Nacc``. Nacc counts from the loading of the word, so it
covers the slot offset of up to 3 CK and the core dies' access time of 15 ns from
the slot time, in ACLK periods rounded up. A half in slot 0 at ``T`` is ready at ``T + 6`` and a
half in slot 1 at ``T + 8`` (section 7.1). A RD16's word, and a RD32's first word,
must be ready by ``e + RL``, and a RD32's second word 2 CK later.

One ACLK command word holds at most three halves, a RD16 followed by a RD32. The
third half then spills into slot 0 of the next ACLK period, and every half after
it in command order moves one slot later. A spill comes only from a RD32 in slot
2 or 3, and it takes data slot 0 of the period that belongs to the next command
word. Any read in that word is at least 4 CK after the RD32 and so in slot 2 or
3. A read in slot 0 or 1 therefore always finds data slot 0 free. The
following table gives the least RL of each case with the core dies at their
latest.

================================  ====  =========  ===================================  ===============
Read                              Slot  ``A - e``  Halves, data slot and ``T - A``      Least RL
================================  ====  =========  ===================================  ===============
RD16                              0     7          slot 0 at ``4 Nacc``                 ``4 Nacc + 13``
RD16                              1     6          slot 0 at ``4 Nacc``                 ``4 Nacc + 12``
RD16 after a RD16 in its word     2     5          slot 1 at ``4 Nacc``                 ``4 Nacc + 13``
RD16 after a spill                2     5          slot 1 at ``4 Nacc``                 ``4 Nacc + 13``
RD32                              0     7          slots 0 and 1 at ``4 Nacc``          ``4 Nacc + 13``
RD32                              1     6          slots 0 and 1 at ``4 Nacc``          ``4 Nacc + 12``
RD32 after a RD16 in its word     2     5          slot 1 at ``4 Nacc``, then slot 0    ``4 Nacc + 13``
                                                   at ``4 Nacc + 4``
RD32 after a spill                2     5          as above                             ``4 Nacc + 13``
================================  ====  =========  ===================================  ===============

Each case in slot 3 needs 1 CK less than the same case in slot 2. The spilled half of a RD32 is its second word, which is due 2 CK later, so the
spill costs no latency. The least read latency is therefore ``4 Nacc + 13`` CK,
set by a read in command slot 0 whose half returns in data slot 0. The
following table gives it for each frequency-set point.

=====  ==========  =========  ===========  ==================  ====  =========  ========
Set    Data rate   CK period  ACLK period  15 ns + 3 CK        Nacc  Least RL   In ns
                                           in ACLK
=====  ==========  =========  ===========  ==================  ====  =========  ========
0      8,533 Mbps  0.938 ns   3.752 ns     4.75                5     33 CK      31.0 ns
1      6,400 Mbps  1.250 ns   5.000 ns     3.75                4     29 CK      36.3 ns
2      3,200 Mbps  2.500 ns   10.000 ns    2.25                3     25 CK      62.5 ns
=====  ==========  =========  ===========  ==================  ====  =========  ========

The reset values of RL are these least values. A lower RL leaves the slot 0
cases late, and each late word is not driven and sets STATUS.RD_LATE.

8. Self-refresh
===============

SRE sets the channel's self-refresh state in a CK register at C2, which reaches
the ROSC domain through a 2-stage synchronizer and sets ``chN_arr_srf_active``.
The timer then issues a refresh every SRFINT + 1 ROSC periods by changing
``chN_arr_srf_toggle``. With the reset value of SRFINT that is 64 periods, from
2.46 us at 26 MHz to 3.20 us at 20 MHz.

SRX and the CK reset clear the active flop and both synchronizer stages
asynchronously. The clear is the inverse of that CK state register, gated by
the CK reset, and is held from SRX until the next SRE. A one-CK pulse would not
do, because an SRE still in the synchronizer would set the active level again
after the exit. At SRE the clear is released while the second stage and the
active flop hold 0 with 0 at their inputs, so only the first stage can meet a
changing input. The active level falls within 2 CK and the clear path after the
C0 of SRX. The ROSC reset clears the second stage and the active flop but not
the first stage, so after ``rosc_rst_n`` is released during self-refresh the
level returns through the synchronizer two ROSC edges after the internal reset
ends. The toggle is never cleared, so an exit never changes it. The three clear
flops stay out of the scan chains. The clear crosses from ``ck`` into ``rosc``
with a bound of one CK period and no removal check in the constraints.

9. Memories
===========

The 18 SRAMs are the ASAP7 platform's ``fakeregfile_64x64``, a 64-word by 64-bit
two-port register file of 8.36 by 28 um. All 208 signal pins lie on its left
28-um edge on M4, and its supply stripes cross it on M4. It has a typical Liberty
view only (0.7 V, 25 C), so it is derated by 10% at both sign-off corners and
every figure that rests on it is an estimate. It has no GDS, so DRC and LVS treat
it as a black box. The project keeps its own model with the LEF's pin names.

Four macros side by side hold one 256-bit word, so one write and one read per
DCLK carry a channel's full rate, and both ports of every macro run on DCLK. Each
channel has WB0 to WB3 and WBT for the write buffer and RB0 to RB3 for the read
buffer, nine macros in all.

The Liberty view charges 1.345 pJ on each edge of ``rclk`` and ``wclk``. At
533 MHz that is 4 x 1.345 pJ x 533 MHz = 2.87 mW, and with 0.13 mW of leakage
about 3.0 mW per macro, twice the 1.5 mW that the specification takes for the IR
analysis. No further macro power is added, so the analysis errs on the safe side.
The 18 macros account for about 54 mW.

10. Floorplan
=============

10.1 Outline
------------

The block is an L of three squares of side S, with the PHY in the notch, the
fourth square at the lower left. The die is the bounding box of 2S by 2S, and
the notch is a placement and routing blockage on every layer with no rows.

S is set by the starting utilization of 53%, counted as the measured area of the
standard cells after scan, port buffers included, plus the macros, over the L's
area of 3 S\ :sup:`2`. The rows come in pairs of 0.54 um, and the floorplan stage
(``make floorplan``) takes S as the whole number of row pairs nearest 53%,
because rounding up could leave the design more than half a point below it. S
never falls below the 86.08 um that channel 0's row of five macros needs with
its margins (section 10.3). ``make check_floorplan`` holds the placed design,
less the buffers that timing-driven placement adds, within half a point of 53%.

The plan took 12,790 um2: the 11,290 um2 of standard cells after scan and
macros that the first pass placed, about 1,000 um2 for the open-row store and
the crossing latches, and about 500 um2 for the row carried by every write. At
53% that gives S = 89.64 um. The goal on the die area is at most 32,530 um2, the
die of 180.36 um square that one row pair more gives. The measured area can
thus grow about 1.7% over the plan before S passes the goal. The planned
outline and the one that ``make floorplan`` gives at commit 2bd87d4 are
compared in the following table. The built cell area includes the 679 port
buffers that the floorplan stage inserts before it measures.

============================================  ==============  ==============
Quantity                                      Planned         Built
============================================  ==============  ==============
standard cells after scan                     8,577 um2       8,546.5 um2
macros                                        4,213 um2       4,213.4 um2
S                                             89.64 um        89.64 um
row pairs in S                                166             166
utilization on the L                          53.1%           53.0%
die side                                      179.28 um       179.28 um
die area                                      32,141 um2      32,141 um2
============================================  ==============  ==============

The measured area is 0.4% below the plan, so the built die is the planned one,
1.2% below the goal, and the utilization within half a point of 53%.

10.2 Arms and bands
-------------------

Channel 0 fills the upper arm and channel 1 the right arm. The corner square is
divided along its diagonal from the notch's inner corner, and each channel takes
the half next to its array edge. ``dsq_clkgen`` and ``dsq_rstgen`` sit beside
the inner corner, where ``ck`` enters, equally far from both arms.

Each arm is banded from the notch to its outer edge. The PHY-side registers and
the CK command logic come first, then the SRAM band, then the array slot
registers along the array edge. The array bus of each channel runs along a whole
outer edge, so half of it turns the bend into the corner square.

10.3 Macros
-----------

All pins of a macro lie on one 28-um edge, so the macros stand in pin-facing
pairs, an MY macro to the left of an R0 macro, around a logic channel at least
14 um wide that also holds a tapped row. The write and read buses of both macros
run through that channel, and a pair's backs abut the next pair's backs. The
arrangement of each channel is given in the following table.

=======  =================================  ===================================  ==================
Channel  Arrangement                        Along the array edge                 Across the bands
=======  =================================  ===================================  ==================
0        row of five (WB0 to WB3, WBT),     5 x 8.36 + 3 x 14 = 83.8 um          28 um
         MY R0 MY R0 MY
0        row of four (RB0 to RB3),          4 x 8.36 + 2 x 14 = 61.4 um          28 um
         MY R0 MY R0
1        three columns of three,            3 x 28 = 84 um                       3 x 8.36 + 2 x 14
         MY R0 MY                                                                = 53.1 um
=======  =================================  ===================================  ==================

Channel 0's two rows take 56 um of its 89.64-um arm and leave about 33.6 um
for the PHY and slot bands. Channel 1's columns stand across its arm and leave
about 35.5 um. The arms thus have floorplans of their own, and the band depths are
checked at placement.

10.4 Pins
---------

The pin counts per group follow from the interface specification, section 1, and
are given in the following table for one channel at D = 2.

==================  ==========================================================  ======
Group               Ports                                                       Pins
==================  ==========================================================  ======
Command             ``ca`` 14, ``cs`` 2                                         16
Write data          ``wr_data`` 256, ``wr_mask`` 32, ``wr_parity`` 18,          307
                    ``wr_valid`` 1
Read data           ``rd_data`` 256, ``rd_parity`` 18, ``rd_valid`` 1,          276
                    ``rd_phase`` 1
Forwarded DCLK      ``dclk_out``                                                1
PHY side                                                                        600
Array commands      ``arr_cmd_valid`` 4, ``op`` 12, ``ap`` 4, ``die`` 8,        132
                    ``bank`` 16, ``addr`` 64, ``col`` 24
Array write slots   ``arr_wcmd_valid`` 2, ``ap`` 2, ``die`` 4, ``bank`` 8,      60
                    ``col`` 12, ``row`` 32
Array write data    ``arr_wdata`` 512, ``arr_wmask`` 64                         576
Array read data     ``arr_rdata`` 512, ``arr_rvalid`` 2                         514
Self-refresh        ``arr_srf_active``, ``arr_srf_toggle``                      2
Forwarded ACLK      ``aclk_out``                                                1
Array side                                                                      1,285
==================  ==========================================================  ======

The shared ports add 73 pins, for 3,843 in the block. Each D above or below 2
adds or removes one PHY pin per channel, so the block has 3,845 pins at D = 3.

Pins use one track in three on their layers. The technology LEF routes M4 and M6
horizontally and M5 and M7 vertically, at pitches of 48 nm (M4, M5) and 64 nm
(M6, M7), so the horizontal edges take M5 and M7 and the vertical edges M4 and
M6. The pin plan per edge is given in the following table, with the edge
lengths of the first plan's S of 87 um. The built S of 89.64 um lengthens every
edge by 3.0% and so only adds tracks.

====================  ======  ==================================  =======  ==============================  =====
Edge                  Length  Pins                                Layers   Tracks at one in three          Use
====================  ======  ==================================  =======  ==============================  =====
notch, upper          87 um   channel 0 PHY (600), ``ck``         M5, M7   604 + 453 = 1,057               57%
notch, right          87 um   channel 1 PHY (600)                 M4, M6   604 + 453 = 1,057               57%
top                   174 um  channel 0 array (1,285)             M5, M7   1,208 + 906 = 2,114             61%
right                 174 um  channel 1 array (1,285)             M4, M6   1,208 + 906 = 2,114             61%
left, short           87 um   ``scan_in`` and ``scan_out`` 0 to   M4, M6   1,057                           3%
                              15, ``sclk``, ``test_mode``,
                              ``scan_en`` (35)
bottom, short         87 um   ``scan_in`` and ``scan_out`` 16     M5, M7   1,057                           4%
                              to 31, ``rosc``, four resets (37)
====================  ======  ==================================  =======  ==============================  =====

``ck`` sits at the inner-corner end of the notch's upper edge. Pins skip the
tracks under the M5 and M7 supply straps, which the spare capacity of about 40%
on the busy edges covers. Each bus is placed in bit order with slot 0 nearer the
notch, and the pin script finds the ports by name.

11. Clock trees
===============

The insertion delay targets are 350 ps for CK and 420 ps for DCLK and ACLK at
SS, to match the clock arrival at the PHY and the TSV drivers. The trees of a
179.28-um die are shorter than that, so each root carries a delay chain sized after
clock tree synthesis. The trees are given in the following table.

===================  ===========================  =========  ======  ======================================
Tree                 Root                         Target     Spread  Sinks
===================  ===========================  =========  ======  ======================================
CK                   ``ck`` port and chain        350 ps     45 ps   CK registers
CK crossing branch   late branch of CK            385 ps     45 ps   CK registers that launch or capture
                                                                     DCLK or ACLK transfers
DCLK                 divider QN and chain         420 ps     45 ps   DCLK registers, SRAM clocks,
                                                                     ``chN_dclk_out``
ACLK                 divider QN and chain         420 ps     45 ps   ACLK registers, ``chN_aclk_out``
===================  ===========================  =========  ======  ======================================

The skew limit of 80 ps applies within each domain and between the registers of
every CK, DCLK and ACLK transfer. The crossing branch sits midway, 35 ps from
both targets, which leaves 45 ps for each tree's own spread. Transfers from DCLK
or ACLK into the crossing branch lose those 35 ps of setup, which leaves 875 ps
of the 938-ps window after uncertainty.

The trees are built from SLVT buffers, and their clock gates and every cell
from the clock ports to the roots are SLVT. In LVT the path from CK to the DCLK
multiplexer alone took 330 ps at SS, and the CK registers clocked about 90 ps
after their target. A ``BUFx24`` beside each test multiplexer drives its tree,
since the multiplexer (``AO22x2``) cannot drive the root wires with a sharp
edge, and each root chain sits between the multiplexer and that driver. The
SRAM branch, the crossing branch and the crossing latches hang on the
multiplexers with chains of their own. The SRAM branch is aimed 20 ps before
the DCLK registers, which covers part of the macros' 50-ps input hold and keeps
the DCLK domain within its skew limit. The input capture registers below the
W0 and R0 clock gates sit on their own root buffers with chains set 10 ps
before their tree's mean, which keeps a hold margin against the input budgets.

At FF the buffer delays shrink to about 0.63 of their SS values (the trees'
insertion delays at both corners), so the 35-ps offset becomes about 22 ps. CK to DCLK and CK to
ACLK paths must cover that and the 8-ps hold uncertainty by their own delay, and
hold is repaired at FF with the trees as built. ``chN_dclk_out`` and
``chN_aclk_out`` are driven from the register level of their trees, so they
reach their ports with the registers' arrival.

12. Power
=========

There is one supply pair, VDD and VSS. The grid has M1 and M2 rails, M5 and M6
straps, and M7 straps that are the block's supply pins, since signals and
supplies stay on M1 to M7. The grid script finds every macro by query and
places over it an M5 strap of each net that reaches the macro's M4 stripes. M7
straps of each net are planned 10 um apart. The notch
carries no straps.

The die feeds the M7 straps from its own M8 straps, taken as 20 um apart for each
net, and those crossings are the sources of the IR analysis. The static drop
must stay within 3% of the supply on each rail at SS, which is 18.9 mV at
0.63 V. The block is one level, so the whole 3% is its own. Cell power comes from
the workload run's activity, and macro power from section 9.

13. Port budgets
================

The port budgets are counted from the mean clock arrival at the registers, with a
minimum delay of 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_L``. The
budgets and what they leave inside the block are given in the following table.

==================  ======  =========  ===========  ============  ==========  =====
Group               Clock   Period     Outside      Uncertainty   Inside      Load
==================  ======  =========  ===========  ============  ==========  =====
command in          ck      938 ps     375 ps       28 ps         535 ps
write data in       dclk    1,876 ps   750 ps       56 ps         1,070 ps
read data out       dclk    1,876 ps   750 ps       56 ps         1,070 ps    10 fF
array in and out    aclk    3,752 ps   1,880 ps     113 ps        1,759 ps    20 fF
self-refresh out    rosc    38.46 ns   1,880 ps     1,154 ps      35.4 ns     20 fF
every port, shift   sclk    10 ns      4,000 ps     300 ps        5,700 ps
==================  ======  =========  ===========  ============  ==========  =====

The register's share of the 45-ps tree spread comes out of the inside budget.
With a minimum delay of 0 ps, inputs that reach registers later than the mean
arrival get hold buffers at FF. ``chN_aclk_out`` carries 20 fF like the array
bus, and the forwarded clocks are matched by the clock script rather than by a
budget.

14. Verification
================

14.1 Testbench runs
-------------------

The self-checking testbench is written from the interface specification and this
document, not from the RTL. It checks every port against the
reference model. Every run asserts on every read that its command reaches the
array 7 CK after its C0 and that its data leaves within 6 DCLK of R0, not
counting the wait that RL asks for. The runs are given in the following table.

===============  ========================================================  ========================================
Run              Stimulus                                                  Checks
===============  ========================================================  ========================================
``workload``     gap-free BL16 and BL32 reads and writes on both           ``bits_per_ck`` of the lower channel at
                 channels in bank-group mode at 8,533 Mbps, with MRW       least 128, ``read_cmd_ck`` at most 8,
                 and a frequency-set switch                                ``read_data_dclk`` at most 6, activity
                                                                           for power
``bank16``       gap-free traffic in 16-bank mode at 3,200 Mbps            ``bits_per_ck_16bank`` at least 128
``divider``      20 frequency-set switches with CK stopped at random       DCLK and ACLK phase to CK after every
                 points, high and low, staggered stop commands on the      restart equal to that after reset,
                 two channels with traffic on the other                    no park before drain
``resets``       each reset alone in mid-traffic, an access in the first   section 3 and the interface
                 cycle after each ends, reads in flight at every reset,    specification, section 7, ports idle
                 the three CK-derived resets together for 40 CK, and a     through a full reset and after it,
                 reset while both channels allow the stop                  no park before the release is seen
``selfrefresh``  SRE and SRX with SRX at every point of a ROSC period,     no refresh after SRX, no toggle change
                 at 20 and 26 MHz, CK stopped during self-refresh          at exit, refresh interval
``bursts``       mixed and interleaved BL16 and BL32 at all four CK        7-CK slot timing, ``chN_rd_phase``,
                 phases, reads on both CK parities, four row commands      same-bank data after a write
                 in one ACLK, write to read at the least gap of each
                 set point
``latency``      least RL at each set point, core dies at their latest,    no STATUS.RD_LATE at the least RL, and
                 and RL one below                                          RD_LATE on the slot 0 case one below
``protocol``     counterexamples of the protocol models                    as recorded with each model
``cases``        directed traces in ``tests/cases``                        as recorded with each trace
``random``       constrained-random legal and illegal commands on every    every STATUS flag, every die
                 die, with several chip selects set
===============  ========================================================  ========================================

14.2 Own scripts
----------------

The checks that sign-off does not make are made by the project's own scripts,
given in the following table.

=========================  ==================================================================
Script                     Check
=========================  ==================================================================
four-state simulation      Icarus, no control output unknown from each clock's fourth edge
                           after the power-up release, and the DCLK and ACLK ports known and
                           idle through a full reset in mid-run and after it
floorplan check            in CI on the stitched database, utilization, keep-outs, pin sides of
                           section 10.4, macro orientation, channels of at least 14 um, 32
                           chains traced from ``scan_in`` to ``scan_out`` with a lock-up latch
                           at every change of clock tree, routing on M1 to M7
scan shift simulation      every chain shifted end to end, outputs of section 4 held idle
clock script               insertion and spread of each tree, skew at every pair of
                           exchanging registers and at the forwarded clocks, at SS and FF
divider phase on netlists  the ``divider`` run's 20 switches on the synthesized and final
                           netlists
=========================  ==================================================================

15. Exit results
================

The exit criteria name the crossing skew, the insertion delays and the
divider phase. The release run has not yet been made, so the figures below
come from run 14, the first routed block of the current design, taken as
routed with no ECO (runs/010_run14_first_signoff.rst, flow of commit
80cd556). They are to be replaced by the release run's.

15.1 Crossing skew and insertion
--------------------------------

The worst skew for each pair of register groups that exchange data, and the
insertion delays, from ``make clock_report`` on the final database with its
SPEF, one corner a session, are given in the following table.

=============================  =========  ==========  ==========  ========
Figure                         Limit      SS          FF          Met
=============================  =========  ==========  ==========  ========
skew CK to DCLK                80 ps      62.2 ps     41.4 ps     yes
skew DCLK to CK                80 ps      67.3 ps     44.3 ps     yes
skew CK to ACLK                80 ps      35.2 ps     20.0 ps     yes
skew ACLK to CK                80 ps      33.0 ps     28.1 ps     yes
skew DCLK to ACLK              80 ps      78.7 ps     61.0 ps     yes
skew ACLK to DCLK              80 ps      32.1 ps     22.5 ps     yes
CK insertion at registers      350 ps     406.2 ps    239.9 ps    no
DCLK insertion at registers    420 ps     462.1 ps    260.2 ps    no
ACLK insertion at registers    420 ps     462.2 ps    262.0 ps    no
=============================  =========  ==========  ==========  ========

The insertion targets apply at SS, with 22.5 ps allowed either side; run 14
lies 42 to 56 ps above them, and signoff/pending gives the cause
(``clock_insertion``).

15.2 Divider phase
------------------

The ``divider`` run checks DCLK and ACLK in the same phase to CK after reset
and after each of 20 CK stops and restarts around frequency-set switches. The
netlists it ran on are given in the following table.

======================  ======================================  ======
Netlist                 Run                                     Result
======================  ======================================  ======
RTL                     ``signoff`` bench, run 14's sign-off    pass
synthesized             ``signoff`` gatesim, run 14's sign-off  pass
final (run 14, no ECO)  ``signoff`` gatesim, run 14's sign-off  pass
======================  ======================================  ======

Gatesim runs each netlist from three random starts and from all ones.
