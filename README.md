# odell-dsq

odell-dsq is the command and data-path sequencer of an LPDDR5X logic base die.
It serves two x16 channels. Each channel takes commands and write data from the
PHY, keeps the state of every bank of the core dies above it, and drives their
column buses through the TSV field on a 1,024-bit array bus. Read data returns to
the PHY with link-ECC parity at the programmed read latency. The block is one
flat ASAP7 level, an L of 172.8 um wrapped around the PHY, clocked by CK at
1,066 MHz with on-block DCLK (CK/2) and ACLK (CK/4), and holds 18
`fakeregfile_64x64` macros.

![Layout](doc/figures/layout.png)

STATUS_PARAGRAPH

## Targets and results

TARGET_TABLE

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
