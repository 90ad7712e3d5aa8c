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
middle and the clock wires drawn (run s03).

**Status: releases 1.0 and 1.1 are signed off.** Release 1.1 adds the
`LANE_LOCK_LOST` register as a functional ECO on the routed release 1.0. One
`make signoff` from a clean checkout (run s05, commit `e42fadc`) rebuilt the
release 1.0 layout byte for byte (the DEF of run s03), built the ECO on it,
and ended with SIGNOFF PASS for both sign-off configurations: 27 checks for
release 1.0 and 28 for the ECO, whose frozen check holds the release's
ports, pins, pin order, outline, placement and clock tree. Every own check
passed on both, and the Murphi models passed. `signoff/pending` is empty.
The release run (`signoff run --release` on both configurations) passed on
the release commit `7d36d74`. The record is `runs/s05.rst`.

## Releases

A release is named by its commit; the repository carries no tags.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | `8598517` | `make signoff` run s03 (clean clone of `7d40029`, which differs in documents only), `signoff run --release` on `8598517`, and `make signoff` run s04 on `8598517` (`runs/s03.rst`) | first release |
| 1.1 | `7d36d74` | `make signoff` run s05 (clean clone of `e42fadc`, which lacks the ECO's views target and two of its own checks, run afterwards, and differs in documents), and `signoff run --release` on both configurations on `7d36d74` (`runs/s05.rst`) | `LANE_LOCK_LOST` at `0x114`, by an ECO on the routed release 1.0 (`eco/lane_lock_lost/`, `runs/e02.rst`); shift-mode timing models; testbench cases for two surviving mutants |

## Targets and results

The release 1.0 figures come from run s03: `make signoff` in a fresh clone
of commit `7d40029`, which rebuilt the layout from the frozen RTL
(`61ea112`) and ran the whole sign-off (`runs/s03.rst`, `runs/signoff.csv`)
and the own checks. Run s05 rebuilt the same DEF and gave the same sign-off
figures. The release 1.1 figures come from the ECO part of run s05 (commit
`e42fadc`), measured by the same checks on the ECO's layout.

| Target | Specification | Release 1.0 (s03) | Release 1.1 (ECO, s05) | Source |
|---|---|---|---|---|
| core clock | 931 ps | setup met at SS, TT and FF in func and shift modes | the same | sign-off, slack 42 of 42 |
| setup slack, 5% OCV, 28 ps uncertainty | >= 0 | +20.1 ps (worst, func at SS, `tx_req[1]`) | +22.3 ps (func at SS) | sign-off |
| hold slack, 8 ps uncertainty | >= 0 | +17.5 ps (worst, FF in both modes) | +17.5 ps (FF in both modes) | sign-off |
| power, workload | none | 112.9 mW (71.5 mW in the SRAMs, an estimate) | 113.0 mW | sign-off |
| static IR drop per rail | <= 2.5% | 1.09% (7.7 mV) on the worst rail | 1.09% (7.7 mV) | sign-off |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 316.7 ps, reg_clk 144.9 ps, scan_clk 337.5 ps at SS; 176.8, 77.1 and 196.1 ps at FF | 317.0, 144.9 and 337.9 ps at SS; 177.9, 77.1 and 197.3 ps at FF | `make targets`, `make eco-targets` |
| skew, unscheduled sinks | <= 80 ps | core_clk 32.4 ps, reg_clk 3.3 ps, scan_clk 32.4 ps at SS; 19.9, 2.9 and 32.5 ps at FF | 32.6, 3.3 and 32.6 ps at SS; 21.0, 2.9 and 33.7 ps at FF | `make targets`, `make eco-targets` |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -68.9 to -54.9 ps at SS (plan -60), -39.2 to -31.8 ps at FF (plan -34); crossbar register and transmit port registers within -9.8 to +14.2 ps (plan 0) | SRAM clocks the same; the other groups within -10.0 to +14.2 ps | `make targets`, [skew schedule](doc/skew_schedule.rst) |
| hold buffers | < 8% of standard-cell area | 4.49% (6,443 cells, 558.0 um2) | 4.54% (6,543 cells, 565.4 um2) | `make targets`, [hold buffers](doc/hold_buffers.rst) |
| SLVT instances | <= 25% | 0% | 0% | `make targets` |
| starting utilization | 54% | 54.09% (58.60% routed) | 54.09% (58.68% routed) | `make targets` |
| die area | <= 26,470 um2 | 26,469.5 um2 (205.956 x 128.520 um, 1.60:1) | the same (outline frozen) | sign-off goals, `make check` |
| size | about 50,000 cells (limit 100,000) | 65,142 synthesized, 77,307 after layout at RX_LANES = 12 | 64,881 synthesized, 77,486 after the ECO (240 cells added, 61 removed, none moved or resized) | synthesis, sign-off |
| throughput, all lanes at 12.5 Gb/s | >= 138.0 Gb/s | 138.79 Gb/s | 138.79 Gb/s | bench workload, sign-off goals |
| row latency | <= 8 cycles | 3 in the workload; the assertion holds on every row of every run | 3 | bench |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | 99.7%, 99.3% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; 28 of 30 with the bench of release 1.1 (s05) | 28 of 30, 19 of 20 | sign-off |
| DRC, LVS, router rules | no marker beyond a stock block's | pass, 0 router violations | pass, 0 | sign-off |
| scan | 16 chains | 16 chains of 937 or 938 flops, 7 lockup latches; shift simulation passes through every chain | 15 chains of 939 flops and one of 938, 7 lockup latches; shift simulation passes | `make check`, `make scan-sim`, `make eco-scan-sim` |
| hand-off views | read back | every port of the func and shift models at SS and FF within 0.8 ps of the block (run v02, s05) | within 0.8 ps | `make views-check`, `make eco-views-check` |

Timing is flat: the block is one level, so its own timing is the flat
timing. Figures on paths that touch the SRAMs rest on their typical-only
timing view and are estimates, as are the SRAM power and the IR drop.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. These points were noticed and left as
they are:

* DRC runs on the sign-off command's sample of 55 of the die's 273 windows,
  of which 2 lie on the SRAM row.
* The router reaches the SRAM pins on a run-time copy of the SRAM abstract
  and then routes again against the kit's abstract. The M3 keep-out along
  each pin column (`runs/d13.rst`) closed the last markers; the ECO stage
  reroutes any net that is still marked, which did not close a marker when
  it was tried without the keep-out.
* The ECO stage inserts about 1,900 hold buffers to lift hold from about
  11 ps to 15 ps at FF, and the worst setup path is a `tx_req` input that
  still carries hold buffers from the repairs before routing.
* Three mutants of the sign-off draw survive (10, 15 and 95). The testbench
  README gives, for each, the argument that no run which keeps the ports'
  rules can show it; these are arguments, not proofs by a tool. Mutant 95
  rests on the row-latency bound, which the read pointer's assertion checks
  in every run.
* The ECO adds 100 hold buffers, all on the scan links into and out of the
  new registers, and places a few new scan flops up to 79 um from their
  place in a chain, because only the shortest chains took them.
* The worst data slew after the ECO is on a new gate (`eco_cell_16/B1`,
  296 ps against the 320 ps limit).
* The ECO's views are built by the release's rules on the ECO's build
  folder, which makes print warnings about overridden recipes.

The design review table is `doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | the self-checking top-level testbench and its README |
| `model/` | the Python reference model, the cycle model and two Murphi models |
| `constraints/` | the SDC of both modes |
| `flow/` | the layout flow's settings and scripts (floorplan, pins, macros, power grid, scan, clock tree, routing, ECO) |
| `scripts/` | the project's own checks (floorplan and scan targets, PHY pin orders, clock and area targets, scan shift, views read-back) and the generators of the document tables and pictures |
| `tests/` | test inputs that the project writes (`cases/`) and small benches of the own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the specification, interface, integration notes, design review, and the generated skew schedule, hold-buffer and PHY pin-order tables |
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
| `make test` | the test command of CI: model tests, lock, design and bench checks, the ECO's bench on its patched sources, placement, floorplan check, equivalence, early sign-off and the four-state simulation |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make route`, `make eco`, `make gds` | the later layout stages: clock tree, routing, the ECO stage on the routed database, and the final database with its GDS |
| `make check` | the floorplan, scan and PHY pin-order check of the placed (and, once built, the final) DEF |
| `make image` | the layout pictures in `doc/images/` (needs OpenROAD's `openroad` and Python only) |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI, part of `make signoff`) |
| `make scan-sim`, `make targets` | the own scan shift simulation and target checks on the newest layout database |
| `make views` | the hand-off views: GDS, netlist, SPEF, abstract LEF, SS and FF timing models of each mode and the SDC of each mode (integration notes, section Views) |
| `make views-check` | the views read back under a wrapper netlist, with the model's port timing compared with the routed block's at SS and FF |
| `make doc-tables` | the generated tables of the skew schedule, the hold buffers and the PHY pin orders in `doc/` |
| `make eco-source`, `make eco-synth` | the sources of release 1.1, patched from `eco/lane_lock_lost/` in the ECO's build folder, and their synthesis |
| `make eco-lane-lock-lost` | the ECO on the routed release 1.0 database: patch, placement of the new cells, routing of the touched nets, repair and GDS |
| `make eco-check`, `make eco-scan-sim`, `make eco-targets`, `make eco-xcheck`, `make eco-views`, `make eco-views-check` | the own checks and the hand-off views of the ECO |
| `make signoff` | release 1.0 from a clean checkout to GDS and its views, the ECO on it, the whole sign-off (with `--record`) and the own checks of both, and the Murphi models; about 2 h 20 min on 15 cores |

The final routed database is
`build/kufstein_gbx/orfs/results/asap7/kufstein_gbx/base/6_final.odb`, with
its SPEF beside it and its DEF, GDS, netlist and SDC as
`build/kufstein_gbx/final.*`. `make views` writes the hand-off views to
`build/kufstein_gbx/views/`: `kufstein_gbx.gds`, `kufstein_gbx.lef`,
`kufstein_gbx_func_SS.lib`, `kufstein_gbx_func_FF.lib`,
`kufstein_gbx_shift_SS.lib`, `kufstein_gbx_shift_FF.lib`, `kufstein_gbx.v`,
`kufstein_gbx.spef`, `kufstein_gbx_func.sdc` and `kufstein_gbx_shift.sdc`.
None of them is committed. The ECO writes the same files of release 1.1 to
`build/kufstein_gbx_lane_lock_lost/` (`final.*` and `views/`).
