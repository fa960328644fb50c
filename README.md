# odell-dsq

odell-dsq is the command and data-path sequencer of an LPDDR5X logic base die.
It serves two x16 channels. Each channel takes commands and write data from the
PHY, keeps the state and open row of every bank of the core dies above it, and
drives their column buses through the TSV field on a 1,024-bit array bus, where
every read and write column command carries the open row of its bank. Read data
returns to the PHY with link-ECC parity at the programmed read latency. The
block is one flat ASAP7 level, an L of 177.12 um wrapped around the PHY, clocked
by CK at 1,066 MHz with on-block DCLK (CK/2) and ACLK (CK/4), and holds 18
`fakeregfile_64x64` macros. Every CK signal that a DCLK or ACLK register, an
SRAM pin or a divided clock gate captures passes a CK latch at the capturing
end, so that netlist simulation without delays sees the same cycles as the
silicon.

![Routed layout of run 6](doc/figures/layout.png)

The block is **not signed off**, and the current design has **no routed
database**. The picture is the routed layout of run 6, on the RTL before the
open row and the crossing latches (172.8 um die). Since then the RTL holds the
open row and the crossing latches (46,851 cells after synthesis), the outline
follows the 53% starting utilization (S = 88.56 um), and runs 7 to 13 took the
new design to global routing and twice into detailed routing. Run 10's route
left 2,049 violations after five iterations. The flow then mended hold with
the kit's hold buffers (4,195 hold cells in place of 9,467) and held back more
of M2 and M3 in global routing (run 12), and run 13 routed that database to
308 violations after seven iterations (four and a half hours), where it stalled:
nine tenths of what was left lay in one band between a channel 0 read-buffer
macro and the top edge, on the gated clock trees of the row table and the
clock balance nets (`runs/009_run13_route_band.rst`). The flow now holds global
placement to 35% in that band, which emptied it to a quarter of its cells at
global route and took setup there from -33.4 to -14.7 ps (run 13A), but that
has not yet been routed in detail. No `signoff` run of the current design
exists; the last full sign-off run is run 6, whose figures are in
`runs/006_full_pass.rst` and `runs/signoff.csv`. What stands open is listed in
`signoff/pending` with its figure and cause.

## RTL freeze

The RTL was frozen at commit d9cdd2a. Every later change carries its reason in
its commit message: the open row of requirement 1 (the bank sequencers hold the
state and open row of every bank) and the row carried by writes (review
finding R3-02), the CK crossing latches and the divider's ordinary
nonblocking assignments (the zero-delay race that failed the gate, power and
IR checks of run 6, and finding R3-01), and one slot-phase register in the write
path in place of two equal ones that synthesis merged (the `rtl` check of run
6).

## Sign-off status

No `signoff` run exists of the current design. The table gives, for each check,
the last result and what changed since.

| Check | Last result | Since then |
|---|---|---|
| lock, design, bench, coverage, mutants | pass in CI on the current RTL | mutants 28 of 30, 20 of 20 in control |
| early (sdc, constrained, exceptions, placement) | pass in CI on the current placement | |
| size, structure, crossings, equiv, rtl, gatesim | run 6 on the old RTL | the `rtl` fault's cause removed; gatesim on the synthesised netlist passed in a scratch run |
| slack | run 6: setup met, hold and removal missed with no ECO | run 12 misses setup by 33.4 ps and hold by 15.4 ps at global route, before the ECO (see `signoff/pending`) |
| clocks, electrical, routing | run 6: clock slew, 141 slew pins and 42 unbuffered ports, 5 rail shorts | divider clock buffer, tie cells per load, port buffers and rows cut beside macros are in the flow; run 13's detailed route stalled at 308 violations; the placement blockage over the band above RB3 is in the flow, not yet routed |
| power, ir | run 6 failed on the zero-delay race | the race is removed in the design; no final netlist yet |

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
| Divider phase over 20 switches | same phase after every restart | met on RTL | bench `divider` |
| Setup slack with OCV, every corner | 0 or better | -33.4 ps at SS in `func` (TNS -0.17 ns); run 10 met setup at FF and in `shift` | run 12, global route (commit 6f83b5e) |
| Hold slack, every corner | 0 or better | -15.4 ps at SS (repaired at placement parasitics only); run 10 gave -25.7 ps at FF | run 12, global route (commit 6f83b5e) |
| Insertion delay at SS | CK 350, DCLK 420, ACLK 420 ps | CK 413.2, DCLK 489.3, ACLK 484.3 ps (clock wires estimated on M5) | run 12, `make clock_report` at global route (commit 6f83b5e) |
| Crossing skew at SS | at most 80 ps | 57.1 ps worst (CK to DCLK), forwarded clocks within 54.0 ps of their mean | run 12, `make clock_report` at global route |
| SLVT share | at most 32% of cells | 0.5% | run 6, `make check_vt` |
| Starting utilization | 53% | 52.85% after placement (S = 88.56 um) | run 9, `make check_floorplan` |
| Die area | at most 32,530 um2 | 31,371 um2 (177.12 um square) | run 9 floorplan |
| Line and branch coverage | 90% | 100% and 100% | CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI |
| Size | about 44,000 cells at synthesis | 46,851 | `make synth`, `make unit_cells` |

`DIES_PER_CHANNEL` is 3. The plan's unit table gives each unit's measured
count beside its estimate (`make unit_cells`).

Two mutants survive: `sees_dclk_rst` in the write slot clear of
`dsq_array_if`, which no port can show because the DCLK domain's own reset
has already emptied the slots, and `test_enable` of the clock gate wrapper,
which only a scan shift through the netlist can show (the RTL has no chains).
Both stand as known weaknesses of the bench.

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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state simulation, the crossing check, the flow through global placement, the floorplan check and `signoff --early` |
| `make model` | both Murphi models, outside CI |
| `make place`, `make cts`, `make global_route`, `make route`, `make gds` | the flow stage by stage, each saving a database in `build/odell_dsq/` |
| `make check_crossings` | the own check that every CK path into a DCLK or ACLK register, SRAM pin or divided clock gate starts at a crossing latch |
| `make unit_cells` | cells per unit, with the units kept apart in synthesis |
| `make scan_sim`, `make clock_report` | the project's own scan shift simulation and clock report |
| `make ir_drop` | the project's own vectorless drop estimate |
| `make signoff` | a clean rebuild to GDS, ECO included, and the full sign-off run with the project's own scripts (`ECO_MODE=none` skips the timing ECO, as run 6 did) |
| `make handoff`, `make check_handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for the integrator, and their read-back check |

`build/` is not kept in the repository. Every result rebuilds from the committed
files.
