# odell-dsq

odell-dsq is the command and data-path sequencer of an LPDDR5X logic base die.
It serves two x16 channels. Each channel takes commands and write data from the
PHY, keeps the state and open row of every bank of the core dies above it, and
drives their column buses through the TSV field on a 1,024-bit array bus, where
every read and write column command carries the open row of its bank. Read data
returns to the PHY with link-ECC parity at the programmed read latency. The
block is one flat ASAP7 level, an L of 179.28 um wrapped around the PHY, clocked
by CK at 1,066 MHz with on-block DCLK (CK/2) and ACLK (CK/4), and holds 18
`fakeregfile_64x64` macros. Every CK signal that a DCLK or ACLK register, an
SRAM pin or a divided clock gate captures passes a CK latch at the capturing
end, so that netlist simulation without delays sees the same cycles as the
silicon.

![Routed layout of run 31](doc/figures/layout.png)

The block is **not signed off**. The picture is run 31's routed block
(`runs/020_run30_31_trees.rst`), built with the flow of commit a6d148a from
run 30's placement of the RTL of commit 2bd87d4. Its sign-off run gave
**SIGNOFF FAIL**: setup misses by 0.47 ps at SS in `func` on one SRAM
write-data pin behind a read-path crossing latch, and the clock slew limit of
60 ps at TT is missed on one leaf net of the DCLK tree. Hold is met in both
modes at every corner, and every other check passes. The project's own
scripts pass on it (scan shift, four-state, power-up sweep, crossings,
floorplan and chains, IR drop, threshold share), except the clock report,
which misses the 80-ps skew within CK at SS and the plan's 45-ps spread
budgets. Every insertion delay target is met.

The flow builds the block from synthesis to GDS in about 75 minutes: the
stages ahead of the route at 8 threads, the detailed route alone at 14
threads (13 to 14 minutes, since the trees carry no non-default rule), then the
threshold-flavour swaps that keep every wire and a hold repair on the routed
block with a detailed route of the nets it changes. The earlier runs and
their records are listed in `runs/README.rst`. What stands open is listed in
`signoff/pending` with its figure and cause.

## RTL freeze

The RTL was frozen at commit d9cdd2a. Every later change carries its reason in
its commit message: the open row of requirement 1 (the bank sequencers hold the
state and open row of every bank) and the row carried by writes (review
finding R3-02), the CK crossing latches and the divider's ordinary
nonblocking assignments (the zero-delay race that failed the gate, power and
IR checks of run 6, and finding R3-01), and one slot-phase register in the write
path in place of two equal ones that synthesis merged (the `rtl` check of run
6). Commits a51eb30 and b57cfac mend five faults against the interface
specification: the divider's stop in a full reset, its park while a reset is
being released, TCCDL changed between two column commands, the self-refresh
exit time and an ACT-1 sent in power-down or self-refresh. Each has a bench
test that failed before the mend. Commits 1fca485 and 2bd87d4 mend the stop
once more: `test_mode` clears the stop line, so the 24 CK count starts again
when it falls, and a flag in each divided domain holds its ports at 0 after a
stop from the power-up state until the domain has been reset. The bench's
test-mode exit episodes and the four-state runs failed before this mend.

## Sign-off status

The last `signoff` run is run 31's, on the block that the flow of commit
a6d148a builds from the RTL of commit 2bd87d4 (`runs/020_run30_31_trees.rst`),
with `--record`. It gave SIGNOFF FAIL. The table gives each check's result in
that run and in the run on run 30's block, which the flow of commit 9e35f48
built.

| Check | Run 30 | Run 31 |
|---|---|---|
| lock, design, bench, coverage, mutants, gatesim | pass (gatesim 24 of 24) | pass (gatesim 24 of 24) |
| size, placement, structure, grid, macros, equiv, rtl, crossings | pass | pass |
| parasitics, corners, lvs, drc, routing, power | pass: 69.06 mW at SS | pass: 69.04 mW at SS |
| ir | error: a feed point under the notch of the new die (feed points written again in commit 50aa732) | pass |
| slack | met in both modes at every corner (setup +3.1 ps, hold +2.0 ps); failed only because nothing failed under its pending row | open: setup -0.47 ps at SS in `func` (1 endpoint), hold met in both modes at every corner |
| electrical | fail: scan-in pins up to 372 ps of slew at SS, scan-enable pins 324 ps at FF, against 320 ps | pass |
| clocks | fail: clock slew at TT 111.5 ps against 60 ps on one DCLK leaf net (6 pins) | fail: clock slew at TT 109.2 ps against 60 ps on the same DCLK leaf net (6 pins) |
| sdc, constrained, exceptions, goals | pass | pass |
| clock report (own) | insertion met; CK 84.9 ps and DCLK 97.9 ps at SS across their branches | insertion met; CK 88.9 ps across both branches at SS |

## Targets and results

Each target of the specification is given with the measured result and the
run that made it. "Bench" is `signoff run --only bench` in CI on the current
RTL, and runs are the records in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, bank-group mode, 8,533 Mbps | at least 128 bits per CK per channel | 128 | bench, `workload` |
| Throughput, 16-bank mode, 3,200 Mbps | at least 128 bits per CK per channel | 128 | bench, `bank16` |
| READ to array column command | at most 8 CK | 7 (every read, every run) | bench |
| Array read data to PHY port | at most 6 DCLK | 4 | bench, `workload` and `latency` |
| Open row with every column command | every read and write slot | checked on every slot of every run | bench |
| Divider phase over 20 switches | same phase after every restart | met on RTL, and on run 31's synthesised and final netlists | bench `divider`; run 31 `gatesim` |
| Setup slack with OCV, every corner | 0 or better | missed: -0.47 ps at SS in `func` (1 endpoint, RB0 write data of channel 1 behind a read-path crossing latch); met at TT, FF and in `shift`; run 30 met it (+3.1 ps) | run 31, `signoff` (flow of commit a6d148a) |
| Hold slack, every corner | 0 or better | met in both modes at SS, TT and FF | run 31, `signoff` (flow of commit a6d148a) |
| Insertion delay at SS | CK 350, DCLK 420, ACLK 420 ps | met: CK 350.1, DCLK 411.0, ACLK 406.0 ps (crossing branch 392.7, SRAM 396.1) | run 31 routed, `make clock_report` (`runs/020_run30_31_trees.rst`) |
| Skew within each domain, SS and FF | at most 80 ps | missed for CK at SS: 82.5 ps over the CK tree, 88.9 across both branches (run 24: 78.1 and 82.4); met for DCLK (66.0 with the SRAM branch) and ACLK (46.7) at SS, and for every domain at FF (CK 47.6, DCLK 65.9, ACLK 44.6) | run 31 routed, `make clock_report` (`runs/020_run30_31_trees.rst`) |
| Crossing skew, SS and FF | at most 80 ps | 61.6 ps at SS (CK to DCLK) and 51.3 ps at FF worst, forwarded clocks within 15 ps of their mean | run 31 routed, `make clock_report` |
| Static IR drop at SS | at most 3% per rail | VDD 0.74%, VSS 0.77% | run 31, `make ir_drop` (`signoff` `ir` passes) |
| Power per SRAM at 533 MHz | at least 1.5 mW | 2.75 to 2.79 mW (estimate, typical-only view) | run 14, `signoff` `power` |
| SLVT share | at most 32% of cells | 5.4% (3,225 of 59,717 cells) | run 31, `make check_vt` |
| Starting utilization | 53% | 52.95% after placement (S = 89.64 um) | CI at commit 2bd87d4, `make check_floorplan` on the stitched database |
| Die area | at most 32,530 um2 | 32,141 um2 (179.28 um square) | run 30 floorplan (commit 2bd87d4) |
| Line and branch coverage | 90% | 100% and 100% | CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (one more proved equivalent by `signoff`) | CI at commit 2bd87d4 |
| Size | about 44,000 cells at synthesis | 47,012 | runs 30 and 31 (one synthesis), `signoff` `size`; the plan's unit table, `make unit_cells` |

`DIES_PER_CHANNEL` is 3. The plan's unit table gives each unit's measured
count beside its estimate (`make unit_cells`).

Three mutants survive. `sees_dclk_rst` in the write slot clear of
`dsq_array_if` cannot be shown at any port, because the DCLK domain's own
reset has already emptied the slots. `test_enable` of the clock gate wrapper
can only be shown by a scan shift through the netlist (the RTL has no
chains). `~divider_sync_n` in the input of `stop_settled` in `dsq_rstgen` is
equivalent, because the divider's reset is already released while
`divider_sync_n` is 1. All three stand as known weaknesses of the bench.

Other known weaknesses:

- The four-state simulation cannot resolve a free-running divider from an
  unknown state. It judges the DCLK and ACLK ports idle from the divider's
  stop in the power-up reset, and the control outputs known from each
  clock's fourth edge after the release. Without an asserting reset edge at
  time zero (its `time_zero` run) the synchronizers and the port flags stay
  unknown in Icarus after the release, so that run judges the ports idle only
  up to the release. The `reset_edge` run judges them to the first command.
- The power-up sweep (`make powerup`, 2,002 random starts) passes on the RTL
  before the last mend as well, because no random start stopped the divider
  there before the domain resets had acted (the earliest of 40,000 starts
  stopped at CK edge 12). It fails on a copy of this RTL with the port flags
  tied off, whose all-ones start stops the divider at the first edge.
- The bench changes `test_mode` only while CK is low. A fall of `test_mode`
  while CK is high gives the CK tree an extra edge through the clock
  multiplexer, and the stop then came 23 CK after the fall. The interface
  specification calls `test_mode` static and does not say more.
- The read path's occupancy assertion (`rtl/dsq_rd_path.sv`) can fire before
  reset has acted when the bench is started from random register values. The
  power-up sweep and the bench's test-mode exit episodes switch assertions
  off (`$assertoff`) until the resets have acted, and the bench's other runs
  do not start from random values.
- The test-mode exit episodes judge the ports from each clock's fourth edge
  after `test_mode` falls, and have not been run on the netlists.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks, crossings, pipeline, latencies, floorplan, power |
| `doc/interface.rst` | ports, commands, slots, open row, registers, CK stop and resets |
| `doc/protocol_models.rst` | the two Murphi models and what they settled |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/integration.rst` | the hand-off views and what the PHY, the core dies and the die must provide |
| `runs/README.rst` | every flow run that decided something, with its record |

## Running

The tools are those of the machine: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, KLayout with its Python module, and
Debian's `rumur` for the protocol models. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state simulation, the power-up sweep, the crossing check, the flow through scan stitching, the floorplan and chain check (and its failure on a copy with broken chains) and `signoff --early` on the stitched database |
| `make model` | both Murphi models, outside CI |
| `make place`, `make cts`, `make global_route`, `make eco_repair`, `make route`, `make final`, `make gds` | the flow stage by stage, each saving a database in `build/odell_dsq/`: the ECO's repair sessions on the global-routed block (`6_10_eco_sizing`), one detailed route to its end with its extraction (`6_11_route`), then the threshold-flavour swaps that keep every wire (`6_final`) |
| `make check_crossings` | the own check that every CK path into a DCLK or ACLK register, SRAM pin or divided clock gate starts at a crossing latch |
| `make unit_cells` | cells per unit, with the units kept apart in synthesis |
| `make scan_sim`, `make clock_report` | the project's own scan shift simulation and clock report |
| `make ir_drop` | the project's own vectorless drop estimate |
| `make signoff` | a clean rebuild to GDS, ECO included, and the full sign-off run with the project's own scripts (`ECO_MODE=none` skips the timing ECO, as run 6 did) |
| `make handoff`, `make check_handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for the integrator, and their read-back check |

`build/` is not kept in the repository. Every result rebuilds from the committed
files.
