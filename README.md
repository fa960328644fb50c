# odell-dsq

odell-dsq is the command and data-path sequencer of an LPDDR5X logic base die.
It serves two x16 channels. Each channel takes commands and write data from the
PHY, keeps the state of every bank of the core dies above it, and drives their
column buses through the TSV field on a 1,024-bit array bus. Read data returns to
the PHY with link-ECC parity at the programmed read latency. The block is one
flat ASAP7 level, an L of 172.8 um wrapped around the PHY, clocked by CK at
1,066 MHz with on-block DCLK (CK/2) and ACLK (CK/4), and holds 18
`fakeregfile_64x64` macros.

![Placement](doc/figures/placement.png)

The block is **not signed off**. The RTL, the testbench, the protocol models,
the constraints and the flow through placement are complete, and CI holds them
to the bench, coverage, mutant, four-state, floorplan and early sign-off checks.
The first full pass reached global routing with no overflow and the clock trees
with every crossing skew met. Detailed routing was converging (13,623
violations after its first iteration, 2,788 after its second) when it was
stopped, so no GDS and no full `signoff` run exists yet. Early logic and grid
checks on the global-routed database found three flow faults (run 4), which
are fixed in the scripts but not yet rebuilt. RTL freeze has not been
declared. The open items stand in `signoff/pending`. The block is one level, so
its own timing is also its flat timing.

The picture is the placement of run 3 (the notch at the lower left holds the
PHY). The figures below come from the RTL of commit d9cdd2a at
`DIES_PER_CHANNEL` = 3 (runs 3 and later) and from the bench as CI runs it.

## Targets and results

Each target of the specification is given with the measured result and the
run that made it. "Bench" is `signoff run --only bench` in CI, and runs are the
records in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, bank-group mode, 8,533 Mbps | at least 128 bits per CK per channel | 128 | bench, `workload` |
| Throughput, 16-bank mode, 3,200 Mbps | at least 128 bits per CK per channel | 128 | bench, `bank16` |
| READ to array column command | at most 8 CK | 7 (every read, every run) | bench |
| Array read data to PHY port | at most 6 DCLK | 4 | bench, `workload` and `latency` |
| Divider phase over 20 switches | same phase after every restart | met on RTL; netlists not run | bench, `divider` |
| Setup slack at SS with OCV | 0 or better | +39.3 ps placed (ideal clocks); -2.9 ps after the trees on global-route estimates | run 3 |
| Hold slack at SS and FF | 0 or better | not measured on extracted parasitics | open |
| Insertion delay at SS | CK 350, DCLK 420, ACLK 420 ps | 409.0, 429.5, 423.3 ps (placement estimate) | run 3 |
| Skew within each domain | 80 ps | CK 47.6, DCLK 38.2 ps | run 3 |
| Skew between CK, DCLK and ACLK at exchanging registers | 80 ps | 32.9 ps at SS, 29.1 ps at FF (worst pair) | run 3 |
| SLVT share | at most 32% of cells | 0.6% after global route | `scripts/check_vt.tcl`, run 3 |
| Starting utilization | 53% | 49.7% (S set by the macro row) | run 3, `scripts/check_floorplan.tcl` |
| Static IR drop at SS | 3% per rail | not measured | open |
| Line and branch coverage | 90% | 100% and 100% | CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | CI |
| Size | about 52,000 instances | 39,787 cells after synthesis at 3 dies; 56,586 instances after the trees and hold repair | runs 1 and 3 |

`DIES_PER_CHANNEL` is 3, the value whose synthesised size lies nearest 52,000
(35,145, 37,336 and 40,339 cells at 1, 2 and 3 dies in run 1). The block is
12,000 cells short of the estimate at every value, and no logic is added to
reach it.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: units, clocks, pipeline, latencies, floorplan, power |
| `doc/interface.rst` | ports, commands, slots, registers, CK stop and resets |
| `doc/protocol_models.rst` | the two Murphi models and what they settled |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/integration.rst` | what the PHY, the core dies and the host must provide |
| `runs/README.rst` | every flow run that decided something, with its record |

## Running

The tools are those of the machine: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog 13, KLayout, and Debian's `rumur` for the
protocol models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state simulation, the flow through global placement, the floorplan check and `signoff --early` |
| `make model` | both Murphi models, outside CI |
| `make place`, `make cts`, `make route`, `make gds` | the flow stage by stage, each saving a database in `build/odell_dsq/` |
| `make scan_sim`, `make clock_report` | the project's own scan shift simulation and clock report |
| `make signoff` | a clean rebuild to GDS and the full sign-off run with the project's own scripts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for the integrator |

`build/` is not kept in the repository. Every result rebuilds from the committed
files.
