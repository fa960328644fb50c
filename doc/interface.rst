=====================================
odell-dsq interface specification
=====================================

odell-dsq serves two LPDDR5X channels. Each channel takes commands on its CA
port and write data on its DCLK data port from the PHY, keeps the state of
every bank of every core die it tracks, and drives those core dies through the
array bus. Read data comes back on the array bus and leaves on the DCLK read
port with link-ECC parity, at the programmed read latency. This document gives
every port and register fully enough to verify the block from, with the outcome
wherever two requests can meet on one resource.

Times are counted in CK edges unless stated. The CK edge at which a command is
sampled from the CA port is its C0 edge. ``D`` is the parameter
``DIES_PER_CHANNEL`` (1 to 3) and ``N`` is the channel number (0 or 1).

1. Ports
========

1.1 Shared ports
----------------

The shared ports are listed in the following table.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
``ck``              in     1      PHY CK, 1,066 MHz at the highest set point
``rosc``            in     1      self-refresh oscillator, 20 to 26 MHz
``sclk``            in     1      scan shift clock, 100 MHz
``ck_rst_n``        in     1      CK domain reset, active low, asynchronous
``dclk_rst_n``      in     1      DCLK domain reset, active low, asynchronous
``aclk_rst_n``      in     1      ACLK domain reset, active low, asynchronous
``rosc_rst_n``      in     1      ROSC domain reset, active low, asynchronous
``test_mode``       in     1      scan test mode, static
``scan_en``         in     1      scan shift enable
``scan_in``         in     32     scan chain inputs
``scan_out``        out    32     scan chain outputs
==================  =====  =====  ==================================================

1.2 Channel ports
-----------------

Each channel has the ports in the following table, with the prefix ``chN_``.

======================  =====  ======  =======  ===========================================
Port                    Dir    Width   Clock    Function
======================  =====  ======  =======  ===========================================
``chN_ca``              in     14      ck       command word, first half in [13:7]
``chN_cs``              in     D       ck       chip select, one bit per core die
``chN_wr_data``         in     256     dclk     write burst word
``chN_wr_mask``         in     32      dclk     byte masks, 1 masks the byte
``chN_wr_parity``       in     18      dclk     link-ECC check bits, 9 per byte lane
``chN_wr_valid``        in     1       dclk     write word present
``chN_rd_data``         out    256     dclk     read burst word
``chN_rd_parity``       out    18      dclk     link-ECC check bits, 9 per byte lane
``chN_rd_valid``        out    1       dclk     read word present
``chN_rd_phase``        out    1       dclk     burst starts one CK after the word's edge
``chN_dclk_out``        out    1                DCLK forwarded to the PHY
``chN_arr_cmd_valid``   out    4       aclk     command slot valid, one bit per slot
``chN_arr_cmd_op``      out    4x3     aclk     slot opcode
``chN_arr_cmd_ap``      out    4       aclk     auto-precharge with a read
``chN_arr_cmd_die``     out    4x2     aclk     core die
``chN_arr_cmd_bank``    out    4x4     aclk     bank
``chN_arr_cmd_addr``    out    4x16    aclk     row (ACT, RD16, RD32)
``chN_arr_cmd_col``     out    4x6     aclk     column (RD16, RD32)
``chN_arr_wcmd_valid``  out    2       aclk     write slot valid
``chN_arr_wcmd_ap``     out    2       aclk     auto-precharge after this write
``chN_arr_wcmd_die``    out    2x2     aclk     core die of the write
``chN_arr_wcmd_bank``   out    2x4     aclk     bank of the write
``chN_arr_wcmd_col``    out    2x6     aclk     column of the write
``chN_arr_wcmd_row``    out    2x16    aclk     row of the write
``chN_arr_wdata``       out    2x256   aclk     write data slots
``chN_arr_wmask``       out    2x32    aclk     byte masks of the write slots
``chN_arr_rdata``       in     2x256   aclk     read data slots
``chN_arr_rvalid``      in     2       aclk     read data slot valid
``chN_arr_srf_active``  out    1       rosc     self-refresh active level
``chN_arr_srf_toggle``  out    1       rosc     changes once for each refresh
``chN_aclk_out``        out    1                ACLK forwarded to the TSV drivers
======================  =====  ======  =======  ===========================================

A field written ``4x3`` holds one 3-bit value per slot, slot ``k`` in bits
``[3k+2:3k]``. The two write and read data slots are ``[255:0]`` (slot 0) and
``[511:256]`` (slot 1), and the same order holds for every two-slot field.

1.3 Clocks
----------

DCLK and ACLK are divided from CK by one 2-bit counter. Both rise on the same CK
rising edge, so every ACLK edge is also a DCLK edge and a CK edge. In this
document a DCLK edge is a CK edge at which DCLK rises, and an ACLK edge one at
which ACLK rises. ``chN_dclk_out`` and ``chN_aclk_out`` are driven from the
register level of their trees and are held low while ``test_mode`` is 1.
CK must keep its average high and low times each between 0.46 and 0.54 of its
period, the LPDDR5X limits on tCH(avg) and tCL(avg), because the transfers from
CK to DCLK and ACLK are timed through latches that open on the CK falling edge.

The divider parks with DCLK and ACLK low once both channels allow CK to stop and
no CK-derived domain is in reset (section 6). It leaves park on the CK edge
after the C0 edge of the first command on either channel, or when the CK, DCLK
or ACLK reset is asserted, so DCLK and ACLK rise together exactly one CK edge
after that command. After the divider's own reset is released they rise on the
first CK edge.

2. Command port
===============

2.1 Sampling
------------

``chN_ca`` and ``chN_cs`` are sampled on each CK rising edge. The PHY presents
both halves of the LPDDR5X command word together, the rising-edge half in
``ca[13:7]`` and the falling-edge half in ``ca[6:0]``. A command is present when
any bit of ``chN_cs`` is 1. The command addresses core die ``d``, the lowest
``d`` whose chip select is 1. The opcode is ``ca[13:10]`` and the operand
``ca[9:0]``. Operand bits that a command does not use are ignored.

2.2 Commands
------------

The command encoding is given in the following table. ``BA`` is the bank, ``R``
the row and ``C`` the column. A column addresses one 256-bit burst word.

======  ========  ==============================================  =================
Code    Command   Operand                                         Array slot
======  ========  ==============================================  =================
0x0     NOP       none                                            none
0x1     ACT-1     BA = [9:6], R[15:10] = [5:0]                    none
0x2     ACT-2     R[9:0] = [9:0]                                  ACT
0x3     PRE       BA = [9:6], [5] = 1 for all banks (PREab)       PRE or PREAB
0x4     REF       BA = [9:6], [5] = 1 for all banks (REFab)       REFPB or REFAB
0x5     CAS       [0] = auto-precharge for the next RD or WR      none
0x6     RD16      BA = [9:6], C = [5:0]                           RD16
0x7     RD32      BA = [9:6], C = [5:1], C[0] taken as 0          RD32
0x8     WR16      BA = [9:6], C = [5:0]                           write slot
0x9     WR32      BA = [9:6], C = [5:1], C[0] taken as 0          two write slots
0xA     MRW-1     MA = [6:0], OP[7] = [7]                         none
0xB     MRW-2     OP[6:0] = [6:0]                                 none
0xC     MRR       MA = [6:0]                                      none
0xD     SRE/SRX   [0] = 1 entry, 0 exit                           self-refresh port
0xE     PDE/PDX   [0] = 1 entry, 0 exit                           none
0xF     reserved  none                                            none, illegal
======  ========  ==============================================  =================

In 8-bank mode BA[3] is taken as 0 by every command, and the array command
carries the bank so formed. A RD32 or WR32 covers columns ``C`` and ``C+1``.

2.3 Two-cycle commands
----------------------

ACT-1 and ACT-2 form one activate. ACT-2 completes the ACT-1 that is pending on
the channel if its C0 is at most 8 CK after that of ACT-1 and it selects the same
core die. Any other command may come between them. A second ACT-1 replaces the
pending one, which is dropped as illegal. An ACT-1 that is not completed within
8 CK is dropped as illegal, and so is an ACT-2 with nothing pending or with
another die. An ACT-2 with another die is dropped and leaves the pending ACT-1
pending. The activate is checked and sent at the C0 of ACT-2.

The bank state and the open row (section 2.4) change only when ACT-2 completes
the activate and the activate is legal. A command between ACT-1 and ACT-2 sees
the bank as it was before the pair, and an ACT-1 that is dropped loads nothing.

CAS applies only to a RD16, RD32, WR16 or WR32 at the next CK edge on the same
die, and then sets its auto-precharge. A CAS followed by anything else is
dropped as illegal, and the command that follows is taken as it stands.

MRW-2 must follow MRW-1 at the next CK edge, on any die. The register is written
when MRW-2 is taken. An MRW-1 not followed by MRW-2, and an MRW-2 without MRW-1,
are dropped as illegal.

2.4 Bank state
--------------

The channel keeps, for each bank of each tracked core die, one of the states
IDLE, ACTIVE and BUSY with the CK edge at which BUSY ends, and for an ACTIVE
bank its open row R[15:0]. Every rule counts from the C0 edges of the commands
concerned, and the values are those of the operating set (section 5) when the
command is taken. A command is legal under the rules of the following table,
and an illegal command is dropped and sets STATUS.ILLEGAL.

=========  =====================================  ===============================================
Command    Legal when                             Effect
=========  =====================================  ===============================================
ACT        bank IDLE                              ACTIVE with row R, usable from C0 + TRCD
RD, WR     bank ACTIVE and C0 >= ACT C0 + TRCD    with auto-precharge, BUSY until C0 + TRDAP or
           with the TRCD of the set operating at  C0 + TWRAP, then IDLE
           the ACT's C0
PRE        bank IDLE or ACTIVE                    BUSY until C0 + TRP
PREab      no bank of the die BUSY                every bank of the die BUSY until C0 + TRP
REFpb      bank IDLE                              BUSY until C0 + TRFCPB
REFab      every bank of the die IDLE             every bank of the die BUSY until C0 + TRFCAB
SRE        every bank of every die IDLE           channel in self-refresh
PDE        channel not in power-down or SR        channel in power-down
SRX, PDX   channel in self-refresh or PD          channel back in normal operation
MRW, MRR   channel in normal operation            section 5
=========  =====================================  ===============================================

A bank is BUSY at C0 edges before its end edge and IDLE from it. The block
does not check write recovery or write-to-read time. The host keeps a PRE, PREab
or auto-precharge to a bank at least its write recovery time after the end of a
write's data. A RD to the bank of a WR returns the written data when its C0 is at
least WL + BL/n + 1 CK after the C0 of the WR (BL/n is 2 for a WR16 and 4 for a
WR32), and a nearer RD returns either the old or the new data. TRP, TRFCPB, TRDAP
and TWRAP must be at least 8, and TWRAP at least WL + 12. In bank-group
mode a RD or WR is also illegal when its C0 is less than TCCDL after the last
legal RD or WR to the same bank group (BA[3:2]) of the same die. A RD or WR
whose data burst would overlap the previous one on the channel is illegal: the
C0 of a command after a RD16 or WR16 must be at least 2 CK later, and after a
RD32 or WR32 at least 4 CK later, whatever the die. An MRR counts as a RD16
in this rule. SRX is legal only in self-refresh and PDX only in power-down. In self-refresh or
power-down every command but SRX, PDX and NOP is illegal. NOP is always legal
and does nothing. The reserved opcode is illegal.

The open row of a bank is loaded when an ACT to it is taken and is valid exactly
while the bank is ACTIVE. PRE, PREab, a RD or WR with auto-precharge and the CK
reset leave it invalid, and REFpb and REFab, which need the bank IDLE, leave it
so. In 8-bank mode the row is kept under the bank with BA[3] taken as 0, like
the state. A RD or WR takes the row that its bank holds when the command is
taken, and carries it to its command slot or write slots. A RD or WR to a bank
that is not ACTIVE is illegal and dropped, so every read and write on the array
bus carries the row of a bank that was open when the command was taken. A write
keeps that row when its bank closes before its slot leaves, as it always does
after a write with auto-precharge.

2.5 Array command slots
-----------------------

The array bus carries four command slots per ACLK period. The command register
is loaded at ACLK edge ``A``, and slot ``p`` stands for CK edge ``A + p``. Every
ACT, PRE, PREab, REFpb, REFab, RD16 and RD32 that is taken with C0 at edge
``e`` is placed in the slot for which ``A + p = e + 7``. The core dies therefore
see every row and read command exactly 7 CK after its C0, with the host's
spacing. A slot with no command has its valid bit at 0 and its other fields at
0, and a PREAB or REFAB slot carries bank 0. The slot opcodes and their address
fields are given in the following table.

=====  =======  ========================  ===========
Code   Opcode   ``addr``                  ``col``
=====  =======  ========================  ===========
0      ACT      row R[15:0]               0
1      PRE      0                         0
2      PREAB    0                         0
3      REFPB    0                         0
4      REFAB    0                         0
5      RD16     row of the bank           column C
6      RD32     row of the bank           column C
=====  =======  ========================  ===========

2.6 Array write slots
---------------------

Each 256-bit word of a write leaves in a write slot with its die, bank, row,
column and byte masks. The row is the one that the write took from the bank
state (section 2.4). A write word is loaded into W1 (section 3.2) at DCLK edge
``w``, one DCLK after W0. When no older word waits and the ACLK domain is out of reset,
it is placed in the write slots of the first ACLK edge ``A`` after ``w``: slot 0
when ``w`` is itself an ACLK edge, else slot 1. Otherwise it waits in the write
buffer, which sends the oldest words first, up to two per ACLK in slot order,
and later words queue behind them. The buffer holds 64 words.
The auto-precharge bit is set on the last word of a write that CAS marked. An
empty write slot has its valid bit, fields, data and masks at 0.

The core dies apply the write slots of one ACLK period ahead of its command
slots, slot 0 before slot 1. A read in any command slot of the ACLK period in
which a write to the same column leaves therefore sees the new data.

2.7 Array read data
-------------------

The core dies return read data in command order, one 256-bit half in each data
slot, slot 0 before slot 1, so that a lone half is in slot 0, with
``chN_arr_rvalid`` set for each slot that holds a half. A RD16 takes one half
and a RD32 two (columns ``C`` then ``C+1``). Data is taken only for reads whose
C0 follows the last reset of any CK-derived domain (section 7), and halves that
no read expects are discarded.

The core dies must return the halves of the reads in one ACLK command word
``Nacc`` ACLK periods after that word is loaded, two halves per ACLK period. A
half that does not fit, because the word holds three halves, is returned in the
next period. ``Nacc`` counts from the loading of the word, so it must cover the
slot offset of up to 3 CK as well as the core dies' access time (section 5.3).

3. Data ports
=============

3.1 Link ECC
------------

Each 256-bit word has two byte lanes. Lane ``L`` holds bits ``[128L+127:128L]``,
byte ``k`` of the word is bits ``[8k+7:8k]``, and ``wr_mask[k]`` covers byte
``k``. Each lane is protected by a (137,128) SEC-DED code whose 9 check bits are
``parity[9L+8:9L]``. Check bits 0 to 7 form a Hamming code over codeword
positions 1 to 136. Check bit ``i`` sits at position ``2^i``, and the data bits
fill the other positions in order, data bit 0 at position 3. Check bit ``i`` is
the XOR of the data bits whose position has bit ``i`` set. Check bit 8 is the
XOR of all 128 data bits and check bits 0 to 7.

On receipt, the syndrome ``s`` is the XOR of the received and recomputed check
bits 0 to 7, and ``q`` is the XOR of every received bit of the lane. The outcome
is given in the following table.

========  ========  ========================================================
``q``     ``s``     Outcome
========  ========  ========================================================
0         0         no error
1         any       single error: the bit at position ``s`` is inverted if it
                    is a data bit, and STATUS.ECC_CORR is set
0         not 0     double error: every byte of the lane is masked and
                    STATUS.ECC_UNCORR is set
========  ========  ========================================================

The read port sends each lane with the same code.

3.2 Write data
--------------

The PHY presents each 256-bit write word whole, with ``chN_wr_valid``, to be
sampled on one DCLK edge. For a WR16 with C0 at ``e``, the word is sampled at the
first DCLK edge later than CK edge ``e + WL + 2``. A WR32 has a second word at the
next DCLK edge. Each taken WR gives a token for each word, due at that edge. A
word is taken (W0) only at a DCLK edge at which a token is due. A word presented
without a due token is ignored and sets STATUS.WR_NOTOKEN. A token whose word is
not presented sets STATUS.WR_MISSING, and its write slot is still sent, with
every byte masked and with its auto-precharge bit, so that the core die closes
the bank as the bank state expects. W1 corrects and merges the masks on the next DCLK
edge.

3.3 Read data
-------------

The word of a RD16 with C0 at ``e`` is driven on ``chN_rd_data`` with
``chN_rd_valid`` from the DCLK edge ``d`` that is the last DCLK edge at or before
CK edge ``e + RL``, for one DCLK period. ``chN_rd_phase`` is 1 with the word
when ``e + RL`` is not a DCLK edge, and tells the PHY that the burst starts one
CK later. A RD32 drives its second word from the next DCLK edge with the same
phase. When no word is driven, ``chN_rd_valid``, ``chN_rd_phase``, the data and
the parity are 0.

A half sampled from array slot ``s`` at ACLK edge ``T`` can be driven from DCLK
edge ``T + 6 + 2s`` on (3 or 4 DCLK periods). A word whose half has not arrived
by its edge ``d`` is not driven, sets STATUS.RD_LATE, and its half is discarded
when it arrives. The least read latency of section 5.3 keeps every read on time.

An MRR is answered like a RD16 at the same latency, with the register value in
bits ``[7:0]`` and 0 in every other data bit, and the check bits of that word.
Reads and MRR answers leave in command order.

4. Self-refresh port
====================

``chN_arr_srf_active`` is 1 while the channel is in self-refresh, and the core
dies start a refresh only while it is 1. ``chN_arr_srf_toggle`` changes once for
each refresh. Both are ROSC registers. SRE reaches the ROSC domain through a
2-stage synchronizer and sets the active level. The first refresh is issued
SRFINT + 1 ROSC periods after the active level rises, and one more every
SRFINT + 1 periods after that. The decoded SRX clears the active level
asynchronously, ahead of any synchronizer, and holds it cleared until the next
SRE, so an SRE still in the synchronizer cannot set it again. A CK reset clears
it in the same way. After ``rosc_rst_n`` is released during self-refresh, the
active level returns through the synchronizer. The toggle is never cleared by SRX,
so it never changes because of an exit, and a change made after the exit is
ignored by the core dies because the active level is already 0. A refresh
issued in the ROSC period in which SRX arrives may reach the core dies, and the
host's exit time must cover it. ``rosc_rst_n`` clears both outputs.

5. Registers
============

5.1 Access
----------

MRW writes and MRR reads the registers of the following table. A per-set
register exists once for each of the three frequency sets. MRW and MRR reach the
set selected by FSP.WR, and the channel operates with the set selected by
FSP.OP. An MRW to an unlisted address or to a read-only register does nothing,
and an MRR of an unlisted address returns 0.

=====  ========  =======  =========================================  ==============
MA     Name      Kind     Function                                   Reset (0/1/2)
=====  ========  =======  =========================================  ==============
0x01   RL        per set  read latency, CK                           33 / 29 / 25
0x02   WL        per set  write latency, CK                          12 / 10 / 6
0x03   BANKMODE  per set  [1:0]: 0 bank group, 1 8-bank, 2 16-bank   0 / 0 / 2
0x04   TRCD      per set  ACT to RD or WR, CK                        18 / 14 / 8
0x05   TRP       per set  precharge time, CK                         18 / 14 / 8
0x06   TRFCPB    per set  per-bank refresh time, CK                  120 / 90 / 45
0x07   TRFCAB    per set  all-bank refresh time, CK                  240 / 180 / 90
0x08   TRDAP     per set  RD with auto-precharge to IDLE, CK         24 / 18 / 10
0x09   TWRAP     per set  WR with auto-precharge to IDLE, CK         48 / 36 / 20
0x0A   TCCDL     per set  same bank group column spacing, CK         4 / 4 / 4
0x10   FSP       channel  [1:0] FSP.WR, [3:2] FSP.OP                 0
0x11   SRFINT    channel  self-refresh interval, ROSC periods - 1    63
0x12   STATUS    channel  sticky flags, read only; MRW clears all    0
=====  ========  =======  =========================================  ==============

A value of 3 in either FSP field makes the whole MRW illegal. BANKMODE 3 is
taken as 16-bank mode. The latencies use RL[5:0] and WL[5:0], and RL below 8 and
WL below 2 are taken as 8 and 2. MRR returns the value as written, but bits
[7:4] of FSP read as 0.

5.2 Status flags
----------------

The STATUS bits are given in the following table. Each is set by its event and
cleared only by an MRW to address 0x12 (any value) or by the CK reset.

=====  ===========  ========================================================
Bit    Name         Set by
=====  ===========  ========================================================
0      ILLEGAL      a command dropped by sections 2.3 and 2.4
1      REFUSED      a command refused because of a reset or the read quiet time
2      ECC_CORR     a single error corrected in a write word
3      ECC_UNCORR   a double error in a write word
4      WR_NOTOKEN   a write word presented without a due token
5      WR_MISSING   a due token without its write word
6      RD_LATE      a read word not ready at its edge
=====  ===========  ========================================================

An MRR returns every flag whose event came 10 CK or more before its C0 and none
whose event came 10 CK or more after it. An MRW to 0x12 clears the flags of
events 10 CK or more before the C0 of its MRW-2 and keeps those 10 CK or more
after it. An event is at the C0 of its command, at the DCLK edge at which its
write word is sampled or due, or at the edge ``d`` of its read word.

5.3 Frequency sets
------------------

The three sets are meant for the set points in the following table. ``Nacc``
is given for core dies with an access time of 15 ns, counted from the slot time
at which a die takes the command, plus the slot offset of up to 3 CK. The least
read latency is ``4 Nacc + 13`` CK, derived in the plan, and the reset values of
RL are those least values.

=====  ==========  ===========  =====  =======  ========
Set    Data rate   CK period    Nacc   Mode     Least RL
=====  ==========  ===========  =====  =======  ========
0      8,533 Mbps  0.938 ns     5      BG, 8B   33
1      6,400 Mbps  1.250 ns     4      BG, 8B   29
2      3,200 Mbps  2.500 ns     3      any      25
=====  ==========  ===========  =====  =======  ========

An MRW that changes FSP.OP is a frequency-set switch. The new set applies to
every command from the next C0 edge on. A command takes its latencies and timing
values from the set operating at its own C0, so the host must let every burst
finish before the switch, and before an MRW that changes RL or WL of the
operating set. BANKMODE changes into or out of 8-bank mode, by MRW or by a
frequency-set switch, only while every bank of every die is IDLE.

6. CK stop and the divider
==========================

SRE, PDE and a frequency-set switch each let the host stop CK. A channel allows
the stop from such a command until its next command. Any command with a chip
select, NOP and illegal commands included, ends the allowance and releases a
parked divider. The divider parks once both channels allow it and both have
drained, which means that no command is in the pipeline or the array command
register, no write token, write word or read is outstanding, and one full ACLK
period has passed with the array and read ports idle since. It does not park
while any CK-derived domain is in reset, and stays awake until the CK domain is
out of reset and sees the DCLK and ACLK internal resets released, one CK
register after their own release. The host may stop CK, high or low, when both
channels have allowed it for 40 CK, at least 13 CK after ``e + RL`` for the last
read taken at ``e``, and at least 20 CK after ``e + WL`` for the last write
taken at ``e``. A frequency-set switch is complete only when both channels have
switched.

On restart the first command on either channel releases the divider, and DCLK
and ACLK rise at the next CK edge (section 1.3). The phase of DCLK and ACLK to CK
is then the same as after reset, counted from that command.

7. Resets
=========

7.1 Release and assertion
-------------------------

Each domain reset input is asserted asynchronously and released through a
2-stage synchronizer in its own domain, followed by two plain registers that
drive every synchronous reset in the domain. Both assertion and release are
therefore synchronous. A port still takes the transfer sampled at the second
edge of its domain's clock after the input falls, and nothing from the third
edge on. After the input rises, the first transfer taken is the one sampled at
the fifth edge. The divider runs through the reset of any one domain. While
``ck_rst_n``, ``dclk_rst_n`` and ``aclk_rst_n`` are all 0, it runs for 24 CK
after the last of the three falls, or after ``test_mode`` falls if that is
later, so that the DCLK and ACLK internal resets act on at least two of their
own edges and every DCLK and ACLK output is idle, and only then stops with DCLK
and ACLK low, at its next phase 3 (24 to 27 CK after that fall). If any of the
three rises within those 24 CK, the divider does not stop. The count starts from the power-up state of its registers, so after
power-up the divider can stop earlier. Every DCLK and ACLK output is therefore 0
from the first CK edge after each stop until its domain's reset has acted on two
of its own edges after the release. The divider's reset is released ahead of
the DCLK and ACLK resets. While ``test_mode`` is 1 every internal reset is
inactive.

7.2 One domain in reset
-----------------------

A domain in reset takes nothing at its ports and drives its outputs idle. The
CK, DCLK and ACLK domains each see the other two's reset state through one
register. A command is refused for a DCLK or ACLK reset when the CK domain's
view of that reset is asserted before its C0 edge, and the read quiet time counts
from the last CK edge at which the CK domain sees any of the three resets. The outcome of each reset alone is given in the following table.

==============  ==============================================================
Reset           Outcome
==============  ==============================================================
``ck_rst_n``    Commands are ignored and the registers return to their reset
                values. The DCLK and ACLK domains cancel every token, write word,
                buffered write and expected read, and drive idle.
``dclk_rst_n``  Write and read ports idle. The CK domain refuses every command
                but NOP and MRW with REFUSED, and cancels the commands in its
                pipeline. The ACLK domain drops its write slots.
``aclk_rst_n``  Array outputs idle and array inputs ignored. The CK domain
                refuses every command but NOP and MRW with REFUSED, and cancels
                the row and read commands in its pipeline. The DCLK domain
                cancels its expected reads. Every write taken at C2 before the
                reset completes: its tokens stay due, its words are taken at W0
                and wait in the write buffer, and they leave in order once the
                ACLK domain is out of reset.
``rosc_rst_n``  Self-refresh outputs 0. The other domains are unaffected.
==============  ==============================================================

Each write word is either sent with its own command, data and masks, or not
at all. Only a CK or DCLK reset can cut a WR32 between its two words, and then
the word not yet sent is dropped. A read either returns its own data or returns
nothing.

When the CK, DCLK and ACLK domains are all out of reset, RD16, RD32 and MRR are
refused with REFUSED for the next 32 CK edges. That read quiet time outlasts the
return of every read sent before the reset at every set point, so no read taken
after it can be given old data. While writes kept through an ACLK
reset are still in the write buffer, ACT, PRE, REF, WR16 and WR32 are refused
with REFUSED too, so that no row command overtakes them. Every other command is
taken from the first edge after the reset ends. The core dies are not reset, so
after a reset of the CK, DCLK or ACLK domain the host must send PREab to every
core die (after SRX, if the channel was in self-refresh) before any other row or
column command.

8. Test mode
============

While ``test_mode`` is 1, the array command and write valid bits,
``chN_arr_srf_active``, ``chN_arr_srf_toggle``, ``chN_rd_valid`` and both
forwarded clocks are held at 0, and ``sclk`` clocks every register through the
clock multiplexers.
