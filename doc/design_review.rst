=======================
odell-dsq design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the block's requirements and the plan. They worked concrete
cases through it step by step and reported only the faults that they could show
with a failing case. DR-01 to DR-14 come from that review, R2-1 to R2-6 from
a second review of the revised plan, and R3-01 to R3-04 from the review of its
revision after the first full pass (open row, crossing latches, size and
outline). M-1 to M-7 are the faults that the
protocol models found in the interface specification. Every fix is now part of
the specification.

Each finding stays open until the test or run that covers it passes, and this
table records no result. The bench runs are those of the testbench, and each
trace is a file in ``tests/cases/`` replayed by the ``cases`` run. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Channel 1 streams reads while channel 0 takes power-down entry or its
       frequency-set switch. A divider that parks on one channel's command stops
       DCLK and ACLK under channel 1's stream.
     - serious
     - The divider parks only when both channels allow the stop and have
       drained. A command on either channel or a CK-derived reset releases it,
       and a switch is complete only when both channels have switched.
     - ``divider``
   * - DR-02
     - A RD16 and a RD32 two CK apart leave one free data slot in the ACLK
       period, so the RD32 leaves 9 CK after its C0. An alternating stream adds
       2 CK of backlog every 6 CK.
     - serious
     - Each 256-bit half takes its own data slot in the order the halves use the
       data bus, and a BL32 may span two ACLK periods.
     - ``bursts``, ``latency``
   * - DR-03
     - At 3,200 Mbps the host's write-to-read time is about 4 CK. Three write
       stages and the buffer put the write slot after the command slot of the
       read that follows.
     - serious
     - One correction stage, a bypass from W1 into the slot register, and a
       write-to-read timeline for each set point in the specification.
     - ``bursts``
   * - DR-04
     - With two row-command slots per ACLK, ACT-2, PRE and PRE in one period
       delay a PRE by 4 CK. The core die then sees the next ACT 16 CK after the
       PRE instead of the host's 20.
     - moderate
     - Four command slots per ACLK, one for each CK phase, so every row and read
       command reaches the core dies exactly 7 CK after its C0.
     - every bench run, ``bursts``
   * - DR-05
     - A RD16 at an odd CK edge with an even RL starts between two DCLK words
       and cannot be placed on the DCLK read port.
     - moderate
     - ``chN_rd_phase`` marks a burst that starts one CK late, and the PHY shifts
       it. The PHY delivers each write burst whole with ``chN_wr_valid``.
     - ``bursts``
   * - DR-06
     - The divider was held by ``ck_rst_n`` while most registers have
       synchronous resets. No DCLK or ACLK edge came during a full reset, so the
       array outputs came up unknown, and a CK reset alone froze both divided
       domains.
     - serious
     - The divider runs through the reset of any one domain, stops only once
       all three CK-derived resets have been asserted for 24 CK, counted again
       from the fall of ``test_mode``, so that the DCLK and ACLK domains take
       their resets first, and is released ahead of the DCLK and ACLK resets.
       A stop from the power-up state holds the DCLK and ACLK ports at 0 until
       their domains have been reset.
     - ``tests/fourstate/run.sh``, ``resets``, ``tests/powerup/run.sh``
   * - DR-07
     - Every latency is fixed in cycles, so at 3,200 Mbps the path from RD to the
       PHY port is far longer in nanoseconds than at 8,533 Mbps. A read latency
       taken from the core dies alone would be too short.
     - serious
     - The cycle limits stay. The specification derives the least read latency
       of 4 Nacc + 13 CK for each set point and the integration notes state it.
       No shorter low-frequency pipeline is added, because it would need a third
       timing mode.
     - ``latency``
   * - DR-08
     - SRX reaches the ROSC domain only after two ROSC periods, so a refresh
       issued in that time runs past the host's exit time. With ACLK parked, the
       core dies also had no clock for the ROSC outputs.
     - serious
     - The self-refresh outputs are levels that the core dies synchronize, and
       SRX clears the active level asynchronously, ahead of any synchronizer.
     - ``selfrefresh``
   * - DR-09
     - A ``dclk_rst_n`` pulse around a WR lets its data reach the port with no
       command to own it, and every later write takes the wrong data. A WR taken
       just before the reset loses its data and blocks its bank.
     - serious
     - A token per write word at its write latency, words taken only with a due
       token, and work that depends on a domain in reset cancelled, so a write is
       sent whole or not at all.
     - ``resets``
   * - DR-10
     - In scan shift the forwarded clocks toggle at 100 MHz and the array command
       outputs carry shift data, so every load presents random commands to the
       core dies.
     - moderate
     - ``test_mode`` holds both forwarded clocks and the array command, write
       valid, self-refresh and read valid outputs at 0.
     - ``make scan_sim``
   * - DR-11
     - Nine SRAMs side by side in channel 0's 87-um arm leave 11.8 um in all,
       less than one tapped channel, so seven macros face a neighbour's back and
       their pins cannot be reached.
     - serious
     - Pin-facing MY and R0 pairs around logic channels of at least 14 um,
       channel 0 in rows of five and four, and S and the band depths derived
       again at the first synthesis.
     - ``scripts/check_floorplan.tcl``, the sign-off routing check
   * - DR-12
     - CK registers at 350 ps and a crossing branch at the divided clocks'
       420 ps already differ by 70 ps, so any tree spread over 10 ps breaks the
       80-ps skew limit.
     - serious
     - The crossing branch at about 385 ps, 35 ps from both targets, and each
       tree's own spread within 45 ps.
     - ``scripts/clock_report.tcl``, at SS and FF
   * - DR-13
     - The SRAM's Liberty view already charges about 3.0 mW per macro, so a
       further 1.5 mW per macro counts macro power twice. The block's share of
       the IR drop was also not stated.
     - moderate
     - No macro power is added. The share is not split, because the block is
       one level and the whole 3% is its own. The integration notes state that
       the die's drop above M7 is outside it.
     - the sign-off ``ir`` check at SS, sources at the M8 crossings
   * - DR-14
     - The second write-buffer read of an ACLK period replaces the first read's
       SRAM output about 2.1 ns after the first DCLK edge, before the ACLK slot
       register captures at 3.75 ns.
     - moderate
     - A DCLK staging register holds the first read of each ACLK period.
     - ``workload``, every array write slot against the reference model
   * - R2-1
     - At 3,200 Mbps four row commands fill the command slots of the ACLK period
       in which a write's command must leave. The write waits one period, and a
       same-bank read at the host's least gap reaches the core dies first and
       returns old data.
     - serious
     - Two write command slots per ACLK, separate from the four command slots,
       which the core dies apply ahead of the command slots. A same-bank RD sees
       the new data from C0 at least WL + BL/n + 1 CK after the C0 of the WR.
     - ``bursts``, ``cases`` with ``set2_read_behind_write.cmd``
   * - R2-2
     - The divider parks while a row command still waits in the queue for its
       ACLK edge. The command reaches the core dies only after the restart, out
       of its slot.
     - serious
     - The divider parks only after full drain of the pipeline, the command
       register, tokens, write words and reads, and one more ACLK period with the
       array and read ports idle. The host stops CK no sooner than 40 CK after
       both channels allow it, 13 CK after RL of the last read and 20 CK after
       WL of the last write.
     - ``divider``, ``cases`` with ``refab_powerdown_park.cmd``
   * - R2-3
     - The synchronizer asserts a reset between clock edges into registers with
       synchronous resets. Some registers of one array command reset an edge
       before the others, and the core dies receive a half-reset command.
     - serious
     - Two plain registers after each reset synchronizer, so that assertion is a
       timed path like release.
     - the sign-off ``slack`` check on the reset retiming paths, ``resets``
   * - R2-4
     - Clearing the self-refresh toggle at exit changes it whenever it was 1,
       and the core dies take that change as one more refresh request.
     - serious
     - SRX never clears the toggle. It clears the active level and both
       synchronizer stages asynchronously until the next SRE, and the core dies
       refresh only while the active level is 1.
     - ``selfrefresh``
   * - R2-5
     - After an ACLK reset, halves of reads sent before the reset can still
       arrive and be matched to a read taken just after the reset ends.
     - serious
     - Reads are refused for 32 CK after every CK-derived reset, which outlasts
       every old return at every set point, and halves that no read expects are
       discarded. Writes taken before an ACLK reset are kept and leave after it,
       and ACT, PRE, REF and WR are refused while they wait.
     - ``resets``
   * - R2-6
     - With one chip select per channel nothing defines which core die a command
       addresses, so the bank state of two or three dies cannot be kept.
     - moderate
     - One chip select per tracked die, ``chN_cs[DIES_PER_CHANNEL-1:0]`` with
       ``DIES_PER_CHANNEL`` = 3, and the lowest selected die is addressed.
     - ``random``, ``cases`` with ``two_die_bank3.cmd``
   * - M-1
     - A WR16 with auto-precharge whose word is not presented leaves the bank
       open on the core die, and the next ACT reaches an open bank.
     - serious
     - The write slot of a missing word is still sent, with every byte masked
       and its auto-precharge bit, and sets STATUS.WR_MISSING.
     - ``cases`` with ``model_wr_missing_autoprecharge.cmd``, ``make model``
   * - M-2
     - SRX before the self-refresh active level has risen lets the synchronized
       SRE raise it after the exit.
     - serious
     - SRX clears the active level and both synchronizer stages asynchronously
       and holds them until the next SRE.
     - ``selfrefresh``, ``cases`` with ``model_srx_before_srf_active.cmd``,
       ``make model``
   * - M-3
     - A CK reset in self-refresh leaves the active level at 1, and SRX is
       illegal in normal operation.
     - serious
     - The CK reset clears the active level and both synchronizer stages as SRX
       does.
     - ``cases`` with ``model_ck_reset_in_self_refresh.cmd``, ``make model``
   * - M-4
     - A ROSC reset in self-refresh clears the active level, and only a new SRE
       would set it again.
     - moderate
     - The ROSC reset leaves the first synchronizer stage set, so the level
       returns through the synchronizer after ``rosc_rst_n`` is released.
     - ``cases`` with ``model_rosc_reset_in_self_refresh.cmd``, ``make model``
   * - M-5
     - A RD32 at ``e`` and PDE at ``e + 5`` let the host stop CK at ``e + 45``
       under a read term of RL + 10, before the divider parks.
     - serious
     - The host's read term is ``e + RL + 13``, and RL + 12 fails in the bank
       pipeline model.
     - ``divider``, ``cases`` with ``model_ck_stop_after_read.cmd``,
       ``make model``
   * - M-6
     - No rule bounds a same-bank RD or PRE after a WR, so a PRE can reach the
       core die ahead of the write and a near RD returns old data.
     - serious
     - A RD to a WR's bank sees the new data from C0 at least WL + BL/n + 1 CK
       after the WR's C0, and a nearer one returns old or new data. PRE and
       PREab after a write are timed by the host's write recovery, and TWRAP is
       at least WL + 12.
     - ``bursts``, ``cases`` with ``model_write_read_least_gap.cmd`` and
       ``model_write_precharge_gap.cmd``, ``make model``
   * - M-7
     - After a CK reset the bank table is IDLE while a core die holds an open
       row, and a DCLK or ACLK reset cancels row commands that the table
       already holds.
     - serious
     - After any CK, DCLK or ACLK reset the host sends PREab to every core die,
       after SRX if needed, before any other row or column command.
     - ``resets``, ``cases`` with ``model_ck_reset_open_row.cmd``,
       ``make model``
   * - R3-01
     - A crossing latch beside the launching CK register leaves half a CK,
       about 265 ps at SS, for the wires and fan-out behind it, such as the
       read-buffer slot select from the divider corner into each arm and the
       slot-phase registers across the SRAM band.
     - serious
     - The latch sits at the capturing end, after the crossing's logic and
       wires, one per bit and capture region. Data reaches it after it opens
       at the CK fall and borrows, so each path keeps one CK less the latch
       delay, timed with no exception.
     - ``make check_crossings`` (every CK path into a DCLK or ACLK register,
       SRAM pin or clock-gate enable starts at a crossing latch), placed and
       routed timing at SS with the worst path per capture clock in the run
       record
   * - R3-02
     - A write with auto-precharge invalidates its bank's row at C2, and its
       slot leaves about 20 CK later, so a row looked up when the slot leaves
       finds none.
     - serious
     - The row is looked up once, when the column command is decoded, and
       travels with the write in its queue entry, data token, W0 and W1 tags,
       staging register and the write buffer's tag word.
     - ``cases`` with ``wra_every_set.cmd`` and
       ``write_precharge_gap_sets.cmd`` at every frequency-set point, and the
       row check of every column command at the port in every run
   * - R3-03
     - With S rounded up to the next row pair, the die-area goal could not be
       met on the row grid, and the design lay more than half a point below
       the starting utilization.
     - moderate
     - The planned area is 12,790 um2, S is the row pair nearest 53%, and the
       goal on the die is at most 32,530 um2.
     - the sign-off goal on ``die_area_um2``, and ``make check_floorplan``
       holding the placed design within half a point of 53%
   * - R3-04
     - A ceiling of 88,000 cells lets synthesis reach 132,000 cells before the
       size check fails.
     - low
     - Not taken. The ceiling is twice the plan, because synthesis settings
       alone move the count by half. The plan's unit table tracks the
       measured count against 44,000, and a count more than 30% away is
       explained in the run record.
     - the unit table in the plan, measured at synthesis
