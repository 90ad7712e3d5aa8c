# Kufstein-GBX

Kufstein-GBX is the narrow-to-wide half of a 16-to-8-lane Interlaken gearbox
in ASAP7. Up to twelve receive lanes at 6.25, 10.3125 or 12.5 Gb/s are
deframed, descrambled and deskewed in eight two-port SRAMs, read back in
stream order three words a cycle, and restriped onto two to eight transmit
lanes at 25.78125 Gb/s with a new Interlaken framing layer. The block is one
flat level, `kufstein_gbx`, clocked by `core_clk` at 931 ps, with a register
port on `reg_clk` and sixteen scan chains on `scan_clk`.

![routed layout](doc/images/routed.png)

The routed block, 205.956 x 128.520 um, with the eight SRAMs across the
middle and the clock wires drawn (run d07).

**Status: not signed off.** The whole sign-off run s02 on the routed layout
ended SIGNOFF FAIL: 25 checks passed, and static IR drop and 12 router-rule
markers at the SRAM pin columns failed, with the throughput goal open. Both
failures now stand in the pending list. See
[Open items](#open-items).

## Targets and results

Figures come from layout run d07 (flow at commit `0617e01`, RTL frozen at
`61ea112`) and from the whole sign-off run s02 on that layout (configuration
at `0617e01` with the layout paths given by `-D`). `runs/` holds the records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 931 ps | setup met at SS and FF in func and shift modes | sign-off s02, slack 42 of 42 |
| setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +11.3 ps (worst of every mode and corner) | sign-off s02 |
| hold slack, SS and FF, 8 ps uncertainty | >= 0 | +3.6 ps (worst of every mode and corner) | sign-off s02 |
| power, workload | none | 112.5 mW (SRAMs at 3 mW each, an estimate) | sign-off s02 |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 303.2 ps at SS, 169.9 ps at FF; reg_clk 146.0 ps; scan_clk up to 353.4 ps at SS in shift mode (open) | `make targets` and flow report, run d07 |
| skew, unscheduled sinks | <= 80 ps | core_clk 19.6 ps at SS, 16.1 ps at FF | `make targets`, run d07 |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -69.8 to -62.2 ps (plan -60); crossbar register -6.6 to -0.4 ps (plan 0); transmit port registers -6.1 to +8.5 ps (plan 0), all at SS | `make targets`, run d07 |
| hold buffers | < 8% of standard-cell area | 3.34% (4,566 cells, 408.9 um2) | `make targets`, run d07 |
| SLVT instances | <= 25% | 0% | `make targets`, run d07 |
| static IR drop per rail | <= 2.5% | VDD 5.19%, VSS 4.56% (open) | sign-off s02 |
| starting utilization | 54% | 54.09% (57.92% routed) | `make targets`, run d07 |
| size | about 50,000 cells | 65,142 synthesized, 75,543 placed at RX_LANES = 12 | run d07 |
| throughput, all lanes at 12.5 Gb/s | locked goal 184 Gb/s | 138.79 Gb/s (138.8 offered at twelve lanes; open) | bench workload, sign-off s02 |
| row latency | <= 8 cycles | 3 in the workload; the assertion holds on every row of every run | bench, sign-off s02 |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | sign-off s02 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off s02 |
| DRC, LVS | no marker beyond a stock block's | pass | sign-off s02 |
| router rules | no marker | 12 M4 spacing markers at SRAM pin columns (open) | sign-off s02 |
| scan | 16 chains | 16 chains of 937 or 938 flops, 7 lockup latches; shift simulation passes through every chain | `make check`, `make scan-sim`, run d07 |

Timing is flat: the block is one level, so its own timing is the flat
timing. Figures on paths that touch the SRAMs rest on their typical-only
timing view and are estimates, as are the SRAM power and the IR drop.

## Open items

The pending list `signoff/pending` holds every open item with its figure:

* **Static IR drop** of 5.19% on VDD and 4.56% on VSS, at the SRAMs. Their
  current enters the grid through the M4 supply stripes with too few M5 vias,
  and the denser M7 and M8 straps cover only each macro.
* **Router rules**: 12 M4 spacing markers between SRAM supply stripes and
  signal wires. The router worked on a run-time copy of the SRAM abstract
  whose supply stripes start further inside the edge than the kit's, which
  the sign-off command checks.
* **Throughput goal**: the locked goal of 184 Gb/s assumes sixteen receive
  lanes. The trial synthesis set `RX_LANES` to twelve (the value nearest the
  planned 50,000 cells), which offers 138.8 Gb/s. The locked limits also plan
  100,000 cells where the requirements plan about 50,000.
* **scan_clk insertion delay** in shift mode reaches 353.4 ps at SS in the
  flow's report, and the own targets script does not yet judge scan_clk.

Also not done: the outline is still derived from the netlist rather than
typed into the flow's settings, the scheduled offsets are judged at SS only
(the SRAM clocks sit at -43.6 to -32.9 ps at FF), and no ECO stage exists
yet. The design review table is `doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | the self-checking top-level testbench and its README |
| `model/` | the Python reference model, the cycle model and two Murphi models |
| `constraints/` | the SDC of both modes |
| `flow/` | the layout flow's settings and scripts (floorplan, pins, macros, power grid, scan, clock tree, routing) |
| `scripts/` | the project's own checks (floorplan and scan targets, clock and area targets, scan shift) |
| `tests/` | test inputs that the project writes (`cases/`) and small benches of the own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, interface, integration notes and design review |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions |

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Python 3.11 with pytest, and the synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst). Build
output goes to `build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: model tests, lock, design and bench checks, placement, floorplan check, equivalence, early sign-off and the four-state simulation |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make route`, `make gds` | the later layout stages |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI) |
| `make scan-sim`, `make targets` | the own scan shift simulation and target checks on the newest layout database |
| `make views` | the hand-off views: GDS, netlist, SPEF, abstract LEF, SS and FF timing models and the SDC of each mode (integration notes, section Views) |
| `make views-check` | the views read back under a wrapper netlist, with the model's port timing compared with the routed block's at SS and FF |
| `make doc-tables` | the generated tables of the skew schedule, the hold buffers and the PHY pin orders in `doc/` |
| `make signoff` | every stage from a clean checkout to GDS and the views, then the whole sign-off and the own checks |
