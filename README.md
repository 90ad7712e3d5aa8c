# Kufstein-GBX

Kufstein-GBX is the narrow-to-wide half of a 16-to-8-lane Interlaken gearbox
in ASAP7. Up to twelve receive lanes at 6.25, 10.3125 or 12.5 Gb/s are
deframed, descrambled and deskewed in eight two-port SRAMs, read back in
stream order three words a cycle, and restriped onto two to eight transmit
lanes at 25.78125 Gb/s with a new Interlaken framing layer. The block is one
flat level, `kufstein_gbx`, clocked by `core_clk` at 931 ps, with a register
port on `reg_clk` and sixteen scan chains on `scan_clk`. Its sixteen-lane
derivative, `kufstein_gbx16`, is in work and not released (section
kufstein_gbx16 below).

![routed layout of release 1.4](doc/images/release_1_4.png)

Release 1.4, routed: 205.956 x 128.520 um in the outline, pins and pin order
of releases 1.0 to 1.3, with the eight SRAMs across the middle and the clock
nets' wires on M4 to M7 (run n01).

**Status: release 1.4 is released** (commit `adb64d7`, run n02).
Release 1.4 mends three faults that releases 1.0 to 1.3 carry: control words
of the sync and scrambler-state types from position 2 on passed through as
payload, a locked lane counted the load of its first scrambler state as a
mismatch, and the register side and the logic behind each reset
synchronizer used asynchronously cleared resets as data. It is a new layout
of the mended RTL by release 1.2's methods, in the outline, pins and pin
order of releases 1.0 to 1.3, with hold repaired to 10 ps. `make signoff-1.4`
in the working build (run n01) ended with **SIGNOFF PASS** (29 checks, `lock`
passing) and every own check passing, and `make signoff-1.4
SIGNOFF_FLAGS=--release` from a clean clone of `adb64d7` beside the lock,
with an empty build folder (run n02), rebuilt the same release 1.4 DEF byte
for byte, passed every own check and ended with **SIGNOFF PASS** under the
release bars (30 checks, `lock` and `record` passing). Each fault has a case that
fails on release 1.3 and passes on release 1.4 (`make mend-cases`, in CI).
kufstein_gbx16, on release 1.4's sources with twelve credits a transmit
lane, is signed off with all of its own checks from a clean clone (run g05)
and not released.
`signoff/pending` is empty. `make signoff` builds and signs off all six
configurations whose figures `runs/signoff.csv` holds: from a clean clone
of `a862662` on a new machine with an empty build folder and an empty
`HOME` (run s10), its `make packages` installed rumur and pytest, every DEF
came out byte for byte as in its recorded run, every own check of
releases 1.0 to 1.4 and the models passed, and releases 1.0 to 1.4 and
kufstein_gbx16 each ended with
**SIGNOFF PASS** (`lock` passing), with figures equal to their rows. The
records are `runs/n01.rst`, `runs/n02.rst`, `runs/g04.rst`,
`runs/g05.rst` and `runs/s10.rst`, and the release 1.4 figures below come from commit
`adb64d7` (run n02) unless another run is named.

## Releases

A release is named by its commit; the repository carries no tags.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | `8598517` | `make signoff` run s03 (clean clone of `7d40029`, which differs in documents only), `signoff run --release` on `8598517`, and `make signoff` run s04 on `8598517` (`runs/s03.rst`); rebuilt byte for byte and signed off again under the release bars, with `lock`, in run s06 | first release |
| 1.1 | `7d36d74` | `make signoff` run s05 (clean clone of `e42fadc`, which lacks the ECO's views target and two of its own checks, run afterwards, and differs in documents), and `signoff run --release` on both configurations on `7d36d74` (`runs/s05.rst`); rebuilt byte for byte and signed off again under the release bars, with `lock`, in run s06 | `LANE_LOCK_LOST` at `0x114`, by an ECO on the routed release 1.0 (`eco/lane_lock_lost/`, `runs/e02.rst`); shift-mode timing models; testbench cases for two surviving mutants |
| 1.2 | `5cb6282` | `make signoff` run s06 (clean clone of `e1326c0`, beside the lock, which differs in records, documents and make targets that the layouts do not use), `signoff run --release` on the three configurations on `5cb6282` in that clone, and the DRC draws of run w01 (`runs/s06.rst`, `runs/w01.rst`) | a new layout of the release 1.1 function for area and power (`flow/config_1_2.mk`, `runs/m01.rst`, `runs/t01.rst`, `runs/t02.rst`) |
| 1.3 | `977adac` | `make signoff SIGNOFF_FLAGS=--release` run s08 (clean clone of `977adac`, beside the lock, empty build folder), whose sign-off runs are the release runs of all four configurations, and the DRC draws of run w02 (`runs/s08.rst`, `runs/w02.rst`); `make signoff-1.3` run s07 before it | the read pointer fix, by a functional ECO on the routed release 1.2 (`eco/release_1_3/`, `runs/f01.rst`), a hold ECO to 8 ps at FF (`runs/h01.rst`), the `limits` bench run (`runs/b01.rst`) and `patience = 2`, with which sign-off's `rtl` check can finish its proof step and leave 96 compare points to random cycles instead of about 700 (`runs/q01.rst`) |
| 1.4 | `adb64d7` | `make signoff-1.4 SIGNOFF_FLAGS=--release` run n02 (clean clone of `adb64d7`, beside the lock, empty build folder), whose sign-off run is the release run of `signoff/kufstein_gbx_1_4.toml` (`runs/n02.rst`); `make signoff-1.4` run n01 before it (`runs/n01.rst`) | three mends (framing types from position 2 on, a locked lane's first scrambler state, resets used as data) in the RTL and constraints (`patches/release_1_4/`, `constraints/kufstein_gbx_1_4.sdc`), with tests that fail on release 1.3; a new layout by release 1.2's methods in the frozen outline, pins and pin order, hold repaired to 10 ps (`flow/config_1_4.mk`) |

Which releases carry each fault:

| Fault | Releases that carry it | Mended in |
|---|---|---|
| `ALIGN_ERROR` one row early when a lane is 63 rows ahead of the read row (a state that needs more than the 48 words of lane skew that the receive PHY may have, or transmit lanes that hold back their requests for as long; `doc/interface.rst`, Core registers) | 1.0, 1.1, 1.2 | 1.3 |
| control words of the sync and scrambler-state types from position 2 on leave the block as payload | 1.0 to 1.3; kufstein_gbx16's first pass (runs g02, g03) | 1.4 and kufstein_gbx16 |
| a locked lane counts the load of its first scrambler state as a mismatch, so a lane that locked without a state can lose lock and raise `ALIGN_ERROR` | 1.0 to 1.3; kufstein_gbx16's first pass | 1.4 and kufstein_gbx16 |
| kufstein_gbx16 only: rows of 9 and 10 cycles at sixteen lanes, 6.25 Gb/s, into four transmit lanes, for want of credits | kufstein_gbx16's first pass (ten credits); no twelve-lane release, whose rows take four read cycles | kufstein_gbx16 (twelve credits) |
| the register side and the logic behind each reset synchronizer use an asynchronously cleared reset as data, so a reset edge near a clock edge can split the acknowledge, the read data, the settings shadow or the settings request | 1.0 to 1.3; kufstein_gbx16's first pass | 1.4 and kufstein_gbx16 |

The layout scripts of the functional and hold ECOs of releases 1.1 and 1.3
(`flow/eco_patch.tcl`, `flow/eco_place.tcl`, `flow/eco_route.tcl`,
`flow/eco_repair.tcl`, `flow/eco_abstract_route.tcl`, `flow/hold_eco.tcl`
and `scripts/eco_patch.py`) have no part in release 1.4's layout or in CI.
They stay in the tree because `make releases`, `make eco-lane-lock-lost` and
`make layout-1.3` rebuild releases 1.1 and 1.3 with them, and they ran as
released at commits `7d36d74` (release 1.1) and `977adac` (release 1.3). The
source patches in `eco/` still make release 1.3's sources, on which release
1.4's patches apply.

## kufstein_gbx16, the sixteen-lane derivative (in work, not released)

The chip bridges sixteen receive lanes at 12.5 Gb/s, and the released block
takes twelve. `kufstein_gbx16` is release 1.4's function at `RX_LANES` = 16,
with twelve credits a transmit lane, under a top, GDS cell, abstract, netlist
and views of its own name, in an outline of its own (specification, section
kufstein_gbx16). Its sources are release 1.4's with the patches in
`derivative/kufstein_gbx16/`, and its layout is made with `RELEASE=2.0` by
release 1.2's methods, with hold repaired to 10 ps before routing and 15 ps
after it (`flow/config_gbx16.mk`). It will be release 2.0. `make
signoff-gbx16` builds and signs off kufstein_gbx16 alone, `make signoff`
with the five twelve-lane configurations, and release 2.0's
release run will be made by `make signoff-gbx16 SIGNOFF_FLAGS=--release`.

![routed layout of kufstein_gbx16](doc/images/kufstein_gbx16_routed.png)

kufstein_gbx16, routed: 209.682 x 131.220 um, the eight SRAMs across the
middle, each between its two receive lanes, the 1,088 receive pins on the
south edge and the clock nets' wires on M4 to M7 (run g04).

**Status.** Closed: the second RTL freeze on release 1.4's sources with
twelve credits (74,202 cells, `runs/rtl_freeze_gbx16.rst`), the sixteen-lane
bench, whose `rate_6g25` run fails with ten credits and passes with twelve
(`make mend-cases`), the model at sixteen lanes, and a second routed layout
with GDS and views. `make signoff-gbx16` in the working build (run g04)
ended with **SIGNOFF PASS** (28 checks, `lock` passing), with hold at least
12.8 ps at FF on every class of end in both modes, and every own check
passed once the pin order table had been written from the new layout.
`make signoff` from a clean clone (run s10) rebuilt the same DEF and ended
with **SIGNOFF PASS** again, with the same figures. `make signoff-gbx16`
from a clean clone of `5dd500d` with an empty build folder and an empty
`HOME` (run g05) rebuilt the same DEF once more, passed all nine own
checks (floorplan and pin order, scan shift, targets, the four-state
simulation of the RTL and the placed netlist with no unknown output, the
proof behind the scan-input hold exception with its four bad inputs
failing it, equivalence, and the views read back) and ended with
**SIGNOFF PASS** (28 checks, `lock` passing), with the same figures. It is
not signed off as a release: no release run was made.

Open: the release of kufstein_gbx16 (release 2.0 follows in its own work),
the specification's limits do not yet carry its outline (the die area
stands as a goal in `signoff/kufstein_gbx16.toml`), and the items in the
open list below that name kufstein_gbx16.

| Target | Specification | kufstein_gbx16 (run g04) | Source |
|---|---|---|---|
| setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +49.4 ps (func SS) | sign-off |
| hold at FF by class: port, inside, scan hop, SRAM pin | >= 8 ps, both modes | func +15.8, +22.7, +29.3, +43.2 ps; shift +12.8, +16.0, +14.9, +43.2 ps | `make hold-classes-gbx16` |
| hold buffers | <= 3% of standard-cell area | 1.41% (2,449 cells, 179.1 um2) | `make targets-gbx16` |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 305.9, reg_clk 148.3, scan_clk 321.7 ps at SS; 174.8, 80.6, 191.8 ps at FF | `make targets-gbx16` |
| skew, unscheduled sinks | <= 80 ps | core_clk 16.8, reg_clk 6.9, scan_clk 30.6 ps at SS; 14.4, 4.7, 34.1 ps at FF | `make targets-gbx16` |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -65.8 to -63.5 ps at SS (plan -60), -39.0 to -33.7 ps at FF (plan -34); other groups -5.9 to +6.0 ps (plan 0) | `make targets-gbx16`, [skew schedule](doc/skew_schedule_gbx16.rst) |
| static IR drop per rail | <= 2.5% | VDD 1.01%, VSS 0.92% (estimate: SRAMs at 3 mW) | sign-off |
| power, workload | | 116.13 mW (estimate for the SRAMs) | sign-off |
| SLVT instances | <= 25% | 0% | `make targets-gbx16` |
| starting utilization | 54% | 54.09% | `make check-gbx16`, `make targets-gbx16` |
| die area | fixed at the RTL freeze | 27,514.5 um2 (209.682 x 131.220 um, 1.60:1) | sign-off goal |
| size | limit 100,000 cells | 74,194 synthesized, 12,689 um2 of standard cells after layout | synthesis, sign-off |
| throughput, sixteen lanes at 12.5 Gb/s | >= 184.0 Gb/s | 185.06 Gb/s | bench workload |
| row latency | <= 8 cycles | 5 at the workload; 8 in `rate_6g25` | bench |
| coverage | 90% lines and branches | 99.7%, 99.3% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | sign-off draw 27 of 30, 17 of 20 in run g04; 27 of 30, 18 of 20 on the bench as it stands | sign-off, bench README |
| DRC, LVS, router rules | no marker beyond a stock block's | pass, 0 router violations | sign-off |
| scan | 16 chains | 16 chains of 1,117 or 1,118 flops, 5 lockup latches | `make check-gbx16`, `make scan-sim-gbx16` |
| hand-off views | read back | within 1.4 ps of the block | `make views-check-gbx16` |
| four-state simulation | no control output unknown after reset | none unknown, RTL and placed netlist (3,007 core and 280 register cycles; run g05) | `make xcheck-gbx16` |

The figures come from the layout of commit `b1ce727` and the sign-off run
of commit `cd8f3dc` in the same build (run g04, `runs/g04.rst`), and the
four-state row from run g05 (`runs/g05.rst`), which rebuilt the same DEF.

## Targets and results

The release 1.4 figures come from run n02 (`make signoff-1.4
SIGNOFF_FLAGS=--release` in a clean clone of `adb64d7`), whose layout and
sign-off figures equal those of run n01; the release 1.3 figures from run
s08 (`make signoff SIGNOFF_FLAGS=--release` in a clean clone of `977adac`),
whose release 1.3 layout and sign-off figures equal those of runs f01 and
s07; the release 1.2 figures from run s06, whose release 1.2 layout and
sign-off figures equal those of run t02. The release 1.0 figures come from
run s03 and those of release 1.1 from the ECO part of run s05. Runs s05, s06
and s08 rebuilt the DEFs of releases 1.0 and 1.1 byte for byte, runs s07,
s08, n01 and n02 that of release 1.2. Run s10 (`make signoff` in a clean
clone of `a862662`) rebuilt all five releases' DEFs byte for byte and
signed each off again with the same figures.

| Target | Specification | Release 1.0 (s03) | Release 1.1 (s05) | Release 1.2 (s06) | Release 1.3 (s08) | Release 1.4 (n02) | Source |
|---|---|---|---|---|---|---|---|
| core clock | 931 ps | met at SS, TT and FF in func and shift | the same | the same | the same | the same | sign-off, slack 42 of 42 |
| setup slack, 5% OCV, 28 ps uncertainty | >= 0 | +20.1 ps (func SS, `tx_req[1]`) | +22.3 ps | +50.6 ps (func SS) | +21.1 ps (func SS, into the read pointer's credits) | +4.7 ps (func SS, `tx_req[5]`) | sign-off |
| hold slack at FF, 8 ps uncertainty | >= 0; releases 1.3 and 1.4: >= 8 ps | +17.5 ps (both modes) | +17.5 ps | +4.5 ps (shift, a receive input); +7.2 ps in func | +10.1 ps (shift, a scan hop); +14.9 ps in func | +15.6 ps (shift, a scan hop); +19.7 ps in func | sign-off, goal `hold_slack_ns` |
| hold at FF by class: port, inside, scan hop, SRAM pin | releases 1.3 and 1.4: >= 8 ps | | | func +7.2, +22.5, +25.8, +47.6 ps; shift +4.5, +6.6, +5.6, +47.6 ps | func +14.9, +22.5, +25.8, +47.5 ps; shift +12.4, +10.3, +10.1, +47.5 ps | func +22.0, +19.7, +24.3, +38.8 ps; shift +27.6, +19.7, +15.6, +38.8 ps | `make hold-classes-1.3`, `make hold-classes-1.4` |
| standard-cell area | releases 1.2 to 1.4: <= 12,070 um2 | 12,427.9 um2 | 12,449.2 um2 | 10,619.6 um2 | 10,647.3 um2 | 10,807.5 um2 | sign-off goal `cell_area_um2` |
| power, workload | releases 1.2 to 1.4: <= 110.9 mW | 112.90 mW (71.5 mW in the SRAMs, an estimate) | 112.96 mW | 109.19 mW | 109.23 mW | 109.38 mW | sign-off goal `power_mw` |
| hold buffers | < 8% of standard-cell area; releases 1.2 to 1.4: < 3.0% | 4.49% (6,443 cells) | 4.54% (6,543 cells) | 0.79% (919 cells, 84.1 um2) | 0.92% (1,152 cells, 97.7 um2) | 2.35% (3,821 cells, 254.5 um2) | `make targets`, `make targets-1.3`, `make targets-1.4` |
| static IR drop per rail | <= 2.5% | 1.09% | 1.09% | 1.10% | 1.10% | 1.09% | sign-off |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 316.7, reg_clk 144.9, scan_clk 337.5 ps at SS | 317.0, 144.9, 337.9 ps | 304.8, 157.7, 317.1 ps at SS; 176.3, 83.6, 190.3 ps at FF | the same | 299.5, 149.7, 315.6 ps at SS; 172.2, 80.3, 188.1 ps at FF | `make targets` |
| skew, unscheduled sinks | <= 80 ps | 32.4, 3.3, 32.4 ps at SS | 32.6, 3.3, 32.6 ps | 21.7, 4.9, 21.7 ps at SS; 20.6, 3.6, 33.4 ps at FF | 21.8, 4.9, 21.8 ps at SS; 20.7, 3.6, 33.3 ps at FF | 20.9, 3.7, 23.3 ps at SS; 16.8, 3.2, 33.1 ps at FF | `make targets` |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -68.9 to -54.9 ps at SS (plan -60), -39.2 to -31.8 ps at FF (plan -34); other groups -9.8 to +14.2 ps (plan 0) | SRAM clocks the same; others -10.0 to +14.2 ps | SRAM clocks -64.5 to -56.8 ps at SS, -38.2 to -30.8 ps at FF; others -5.1 to +15.0 ps | SRAM clocks -64.5 to -56.8 ps at SS, -38.3 to -30.8 ps at FF; others -5.2 to +15.0 ps | SRAM clocks -64.4 to -60.4 ps at SS, -39.6 to -34.9 ps at FF; others -7.7 to +10.9 ps | `make targets`, [skew schedule](doc/skew_schedule.rst) |
| SLVT instances | <= 25% | 0% | 0% | 0% | 0% | 0% | `make targets` |
| starting utilization | 54% | 54.09% | 54.09% | 48.89% in the outline sized at 54% for the RTL-freeze netlist (recorded) | release 1.2's | 48.99% in the same outline (recorded) | `make check`, `make targets` |
| die area | <= 26,470 um2 | 26,469.5 um2 (205.956 x 128.520 um, 1.60:1) | the same | the same (outline, pins and pin order frozen) | the same | the same (outline, pins and pin order frozen against release 1.2's DEF) | sign-off goals and `frozen` |
| size | about 50,000 cells (limit 100,000) | 65,142 synthesized, 77,307 after layout | 64,881 synthesized, 77,486 after the ECO | 62,669 synthesized, 69,844 after layout | 62,371 synthesized, 70,246 after the ECOs | 62,970 synthesized; 62,469 in sign-off's count after layout, buffers and ties aside | synthesis, sign-off |
| throughput, all lanes at 12.5 Gb/s | >= 138.0 Gb/s | 138.79 Gb/s | 138.79 Gb/s | 138.79 Gb/s | 138.79 Gb/s | 138.79 Gb/s | bench workload, sign-off goals |
| row latency | <= 8 cycles | 3 | 3 | 3 | 3 | 3 | bench |
| coverage | 90% lines and branches | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (28 of 30 with the bench of release 1.1) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; draws with seeds 2, 3 and 4: 29/20, 29/18, 26/18 | 28 of 30, 18 of 20 | sign-off, run b01 |
| DRC, LVS, router rules | no marker beyond a stock block's | pass, 0 router violations | pass, 0 | pass, 0 | pass, 0 | pass, 0 | sign-off |
| scan | 16 chains | 16 chains of 937 or 938 flops, 7 lockup latches | 15 of 939 and one of 938, 7 lockup latches | 16 chains of 938 or 939 flops, 5 lockup latches | 16 chains of 939 flops, 5 lockup latches | 16 chains of 939 or 940 flops, 6 lockup latches | `make check`, `make scan-sim` |
| hand-off views | read back | within 0.8 ps of the block (runs v02, s05) | within 0.8 ps | within 1.1 ps; abstract LEF equal to release 1.0's | within 1.1 ps; abstract LEF equal to release 1.2's | within 0.8 ps; abstract LEF equal to release 1.2's | `make views-check`, `cmp` |

Timing is flat: the block is one level, so its own timing is the flat
timing. Figures on paths that touch the SRAMs rest on their typical-only
timing view and are estimates, as are the SRAM power and the IR drop.

## What release 1.4 changes

* **Framing types from position 2 on.** The receive lane decoded only the
  skip and diagnostic types from the descrambled word. It now removes words
  of all four framing types from position 2 on (`gbx_rx_lane.sv`, stage R2).
  Test: the `limits` bench run sends sync- and scrambler-state-type control
  words at positions 3, 103 and L-2 on every lane, and on one lane in place
  of its skip word, at N = 12 and N = 9.
* **A locked lane's first scrambler state.** The word that gave a locked
  lane its first state counted as a mismatch. The state is now compared only
  where the lane already has one; a wrong type at position 1 still counts,
  and three mismatches still lose lock. Test: two `limits` cases, a lane
  that locks without a state and then meets two bad words, and one with five
  bad words from its first sync word.
* **Resets used as data.** Each reset synchronizer now passes its cleared
  stages through two plain flops, so the logic behind it sees one value of
  each reset at every edge. The register side clears its acknowledge, read
  data and requests an edge before the shadow, and the core stays in reset
  until the register side has seen the reset begin and end. The constraints
  (`constraints/kufstein_gbx_1_4.sdc`) bound the reset ports only to the
  synchronizers' clear pins, and the `reset` crossing entries of the sign-off
  configuration name only those stages, each with its reason. The reset
  latencies of the interface changed (`doc/interface.rst`, Register port and
  Core registers). Tests: a simulation of the synthesized netlist with the
  reset edges placed inside `reg_clk` setup windows, on flops that take a
  random value there (`tests/reset_split_tb.sv`, `tests/meta_cells.v`), and a
  list of the registers that each reset port reaches through logic or clear
  pins (`tests/reset_reach.tcl`). Sign-off's crossing check does not follow
  clear pins into the logic behind them, so it passes on release 1.3's
  netlist too and is not the failing test.
* **Layout.** The mended netlist has 62,970 cells. It is laid out anew by
  release 1.2's methods with hold repaired to 10 ps before and after routing
  (`flow/config_1_4.mk`), and sign-off's `frozen` check compares its ports,
  pins, pin order and outline with release 1.2's DEF. The abstract LEF is
  byte for byte release 1.2's.

`make mend-cases` runs `limits`, the reset split and the reset reach on
release 1.3, where each must fail, and on release 1.4, where each must pass
(run n01; in CI).

## What release 1.3 changes

* **Read pointer.** The read pointer's written test and the row-completion
  count compared six bits of a lane's 7-bit write count, so a lane that had
  written the row 63 ahead of the read row read as empty and `ALIGN_ERROR`
  rose one row early. The RTL fix (`eco/release_1_3/rtl.patch`) is brought
  into the routed release 1.2 by the functional ECO flow of release 1.1, with
  more random patterns, the changed instance named, the new cells placed again
  and sized for setup before they are routed, and a second route on the
  run-time SRAM abstract (run f01). Sign-off's `equiv` proves the final
  netlist equal to the fixed RTL's synthesis, and no release 1.2 cell is moved
  or resized.
* **Hold margin.** Release 1.2 met hold at FF by 4.5 ps. A chip that times the
  block flat reads hold inside a block 4 to 6 ps worse than the block alone,
  so release 1.3 mends hold to 10 ps on the flow's timer with new delay cells
  only, and sign-off reads at least 10.1 ps on every class of end (runs h01
  and f01). No timing exception was added.
* **Tests.** The bench's new `limits` run tests the receive framers' lock
  rules on lanes chosen at random, the slot map at every M, status reads
  racing requests, queues that stay full and the deskew buffer at 63 and 64
  rows ahead; it found the read pointer fault (run b01).
* **Sign-off's `rtl` check.** Its proof step was cut off by a time-out and
  left about 700 compare points to random cycles. With `patience = 2` in
  every configuration it finished in runs q01 and f01, and 96 points were
  left; in run s07, with three DRC draws beside it, it was cut off again
  (686 points). `make signoff` now runs the own checks first and each
  sign-off run alone, and in run s08 every release's `rtl` check left 96.

## How release 1.2 saves area and power

The census of release 1.1 (run m01) found the cost in the logic, the
registers' clock pins and the hold buffers, and each was taken at its cause:

* Synthesis and layout may use the fractional-drive cells, which the
  platform bars by default. The router reached all of them (run t01), and
  the logic fell from 8.4 to 5.2 mW.
* 2,915 hold buffers of release 1.1 sat on scan hops, because func mode
  times the scan flop's SI pin through a check without a condition. A
  func-mode hold exception on the SI pins (`constraints/kufstein_gbx_scan.sdc`)
  removes that check, and `make scan-enable-check` proves that `scan_en` = 0
  holds every SE pin low (run m02).
* The layout tool's hold repair also padded ends that met their margin.
  Release 1.2 repairs only the ends that miss.
* The flow's hold timing differed from sign-off's through its extraction and
  through timing both corners in one session (run m03). Release 1.2 extracts
  as sign-off does, repairs one corner a session and keeps 3 ps after routing.
* Cells on paths with slack are sized down for power at global route.

Clock gating of register enables took power to 99.8 mW on a trial, but its
tree missed the insertion-delay target (374 ps at SS) and the skew schedule,
so release 1.2 goes without it (run t01).

## Open items and known weaknesses

Nothing is open in `signoff/pending`. These points are open or were noticed
and left as they are:

* Release 1.4 meets setup at SS by 4.7 ps, against 21.1 ps in release 1.3,
  on `tx_req[5]` into its port register: that register's clock arrives 46 ps
  before the arrival that the port budgets count from, so the input carries
  five hold buffers at FF and loses their delay at SS (run n01).
* Release 1.4's hold buffers take 2.35% of the standard-cell area (3,821
  cells), against 0.92% in release 1.3 and a bound of 3%, since repair works
  to 10 ps at FF before and after routing.
* The core leaves reset only after the register side has seen the reset end,
  so `reg_clk` must run for the core to leave reset (interface, Core
  registers; integration notes, Resets).
* The reset split test models a flop that captures a changing input as a
  random value at that edge; it does not model metastability that lasts
  beyond a cycle.
* A lane that locks without a scrambler state and then meets three bad
  scrambler-state words in a row after it has loaded a state still loses lock
  and raises `ALIGN_ERROR` once the aligner has armed, as the specification
  asks.
* kufstein_gbx16's twelve credits were sized by searches of the cycle model
  and the RTL (specification, Row latency at sixteen lanes), not by a proof.
* Mutant 0 of kufstein_gbx16's sign-off draw (the first read candidate's
  credit test always passes) survives on a written argument in its bench
  README: no legal case used all twelve credits of a lane in the searches,
  and the runs that break the request rule to use them (lanes six requests
  behind in `limits`, lane 4 seven behind in a scratch run) pass with the
  mutant. Its survivors 11, 15, 92 and 96 have arguments too,
  and survivor 97 of run g04 (receive lane 14's diagnostic decode stuck at 1)
  is caught since `back_to_back` puts a skip word and a payload word at
  position L-1 on every lane. Release 1.4's twelve-lane bench has no such
  case.
* Mutant 92 of release 1.4's sign-off draw (the reset value of
  `status_req_last` stuck at 0) survives on a written argument in the bench
  README, beside the older survivors 11, 15 and 96 (mutants 10, 15 and 95 of
  release 1.3's draw). Seeds 2, 3 and 4 were not drawn on release 1.4.
* DRC has seen only the windows of sign-off's own draw on release 1.4; no
  further draws were made on it. Release 1.2's layout was seen in 219 of the
  die's 273 windows in thirteen draws (run w01) and release 1.3's in 173 in
  six (run w02); the windows in no draw lie mostly over the SRAM row, and the
  command offers no way to choose a window.
* The lane dependence of the 63-rows-ahead case is explained in
  kufstein_gbx16's bench README: the old compare goes wrong only when a lane
  after the trailing one in the same row reaches its count before the read
  pointer reads it, which depends on the trailing lane's lead and on slot-1
  lanes being written a cycle late. On the twelve-lane bench of release 1.3
  the case fails on the old RTL only with the trailing lane among lanes 0 to
  5 and its words 0.3 word periods ahead.
* Sign-off's `rtl` check leaves 96 compare points, the transmit lanes'
  `ready_ones` population counts, to random cycles when its proof step
  finishes, in every release and in kufstein_gbx16. That the adder trees
  are the cause is read from the RTL, not from the proof's log. Under load
  the step can be cut off (686 points in run s07), so each sign-off run gets
  the machine to itself; the time-out was not read from the command.
* CI took 21 minutes in its last rehearsal (`.ci/run` in a clean clone of
  `9f2df70` with an empty `HOME` and the machine to itself; 21 steps
  passed; the next commit changes the README only), 26 minutes beside run
  g05 and 23 minutes on a machine without rumur and pytest, which `.ci/run`
  and its `packages` step installed (`3c8ffc7`), against the 20 minutes it
  aims at, since the benches with coverage and mutants of releases 1.0
  and 1.4 and of kufstein_gbx16, the mend cases and two placements with
  early sign-off are in it.
* Release 1.3's functional ECO copies 901 cells for a change of a few gates,
  because everything behind the read pointer's written test is taken from
  the new synthesis. The ECO flow is checked by sign-off's `equiv` and by
  the script's own comparison over four draws, not by a proof of its own.
* Mutant 1 of release 1.3's seed-4 draw (settings taken on their level) has
  no test in the twelve-lane bench; kufstein_gbx16's bench catches a mutant
  of that description with a sweep of short core resets across a restart's
  handshake.
* Flat chip timing was not run here, so the 4 to 6 ps of hold that it may
  take inside a block come from the tools' notes, not from this block.
* Of the recovery candidates, three were not tried for release 1.2:
  removing repair buffers that routing left without a purpose, smaller or
  slower clock buffers, and power recovery after routing.
* Releases 1.2 to 1.4 start at 48.89% utilization or so, not 54%, because a
  smaller netlist is laid into the outline frozen at release 1.0's RTL
  freeze. The floorplan and targets checks record the figure instead of
  bounding it.
* Inherited from release 1.1: its ECO's 100 hold buffers sit on scan links,
  and the worst data slew after it is 296 ps against 320 ps on a new gate.
* Inherited from release 1.0: the router reaches the SRAM pins on a run-time
  copy of the SRAM abstract, and the extra M9 rectangles remain.

The design review table is `doc/design_review.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation model |
| `tb/` | the self-checking top-level testbench and its README |
| `model/` | the Python reference model, the cycle model and two Murphi models |
| `eco/` | the patches of releases 1.1 and 1.3 on the sources of the release before them, with their design files |
| `patches/release_1_4/` | the patches that make release 1.4's RTL, bench and model from release 1.3's, with its design file |
| `derivative/kufstein_gbx16/` | the patches that make kufstein_gbx16's RTL, bench, model and own-check benches from release 1.4's, with its design file |
| `constraints/` | the SDC of both modes (release 1.4 and kufstein_gbx16 have their own, `kufstein_gbx_1_4.sdc`), and release 1.2's func-mode hold exception on the scan inputs |
| `flow/` | the layout flow's settings and scripts (floorplan, pins, macros, power grid, scan, clock tree, routing, ECOs) |
| `scripts/` | the project's own checks (floorplan and scan targets, PHY pin orders, clock and area targets, scan shift, views read-back) and the generators of the document tables and pictures |
| `tests/` | test inputs that the project writes (`cases/`), small benches of the own checks, and the reset split bench and reset reach script of release 1.4 |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.4 and of kufstein_gbx16, the specification's limits, the own targets and the pending list |
| `doc/` | the specification, interface, integration notes, design review, and the generated skew schedule, hold-buffer and PHY pin-order tables |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions |

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD's
`openroad` (extraction of release 1.2 and the pictures), Verilator, Python
3.11 with pytest, and the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst). Build output goes to
`build/`.

The layout targets build release 1.2 in `build/kufstein_gbx_1_2/`. With
`RELEASE=1.4` they build release 1.4 in `build/kufstein_gbx_1_4/`, with
`RELEASE=1.0` release 1.0 in `build/kufstein_gbx/`, on which the release 1.1
ECO is made in `build/kufstein_gbx_lane_lock_lost/`, and with `RELEASE=2.0`
kufstein_gbx16 in `build/kufstein_gbx16/`.
`make packages` checks every command and Python module that `make signoff`
needs, and installs what is missing where a package serves: the Debian
packages `rumur` (the Murphi models) and `gcc` with apt-get (as
root, or through `sudo` without a password), and pytest with pip for the
`python3` on `PATH`, or else Debian's `python3-pytest`. It then checks again
and fails, naming each one, on whatever is still missing: `patch`,
`sha256sum`, the `klayout` Python module, OpenROAD's `openroad` and `sta`,
the `signoff` command and the tools above are only checked. `make packages
PACKAGES_INSTALL=0` only lists. The signoff targets and CI run it first.

| Command | Result |
|---|---|
| `make test` | the test command of CI: model tests, lock, design and bench checks, the benches of releases 1.1 and 1.3 on their patched sources, the `limits` case on the release 1.1 and 1.3 RTL, release 1.4's model tests and bench with coverage and mutants, the mend cases, release 1.4's placement, floorplan check, scan enable proof and its bad inputs, equivalence, early sign-off, crossing check and four-state simulation, then kufstein_gbx16's model tests, bench with coverage and mutants, and its placement and early sign-off |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make route`, `make eco`, `make gds` | the later layout stages: clock tree, routing, the repair stage on the routed database, and the final database with its GDS |
| `make check` | the floorplan, scan and PHY pin-order check of the placed (and, once built, the final) DEF |
| `make scan-enable-check`, `make scan-enable-check-bad` | the proof that `scan_en` holds every SE pin low in func mode, on which the scan-input hold exception rests, and the same check on four bad inputs, which must fail |
| `make hold-compare` | the flow's hold slack at FF, end by end, against a sign-off run's |
| `make census` | area and power by class of cell and the hold buffers by stage and load, of a routed release |
| `make image` | the layout pictures in `doc/images/` (needs OpenROAD's `openroad` and Python only) |
| `make model` | the Murphi models (needs the Debian package `rumur`, which `make packages` installs; not run in CI, part of `make signoff`) |
| `make scan-sim`, `make targets` | the own scan shift simulation and target checks on the newest layout database |
| `make views` | the hand-off views: GDS, netlist, SPEF, abstract LEF, SS and FF timing models of each mode and the SDC of each mode (integration notes, section Views) |
| `make views-check` | the views read back under a wrapper netlist, with the model's port timing compared with the routed block's at SS and FF |
| `make doc-tables` | the generated tables of the skew schedule, the hold buffers and the PHY pin orders in `doc/` |
| `make eco-source`, `make eco-synth` | the sources of release 1.1, patched from `eco/lane_lock_lost/` in the ECO's build folder, and their synthesis |
| `make eco-lane-lock-lost` | the ECO on the routed release 1.0 database: patch, placement of the new cells, routing of the touched nets, repair and GDS |
| `make eco-check`, `make eco-scan-sim`, `make eco-targets`, `make eco-xcheck`, `make eco-views`, `make eco-views-check` | the own checks and the hand-off views of the ECO |
| `make source-1.3`, `make synth-1.3`, `make patch-1.3` | the sources of release 1.3, patched from `eco/release_1_3/` on those of release 1.1, their synthesis, and the patch that release 1.2 lacks |
| `make layout-1.3` | release 1.3's layout: the functional ECO on the routed release 1.2 (patch, placement and setup repair of the new cells, route, second route on the SRAM abstracts) and the hold ECO, with GDS |
| `make views-1.3`, `make views-check-1.3`, `make check-1.3`, `make scan-sim-1.3`, `make targets-1.3`, `make xcheck-1.3`, `make scan-enable-check-1.3` | release 1.3's views and own checks |
| `make hold-classes-1.3`, `make hold-compare-1.3` | hold at FF by class of end from release 1.3's sign-off run, which fails under 8 ps, and the flow's hold against it |
| `make bench-1.3`, `make limits-case` | release 1.3's model tests and bench, and the `limits` run on the release 1.1 RTL, where it must fail, and on release 1.3's, where it must pass |
| `make signoff-1.3` | release 1.2's layout and views, release 1.3's layout and views, release 1.3's own checks and then its whole sign-off (with `--record`, or the flags in `SIGNOFF_FLAGS`); about an hour and a half |
| `make packages` | checks that every command and Python module that `make signoff` needs is installed, installs what a package serves and checks again (`PACKAGES_INSTALL=0` only lists); `make signoff`, `make signoff-1.3`, `make signoff-1.4`, `make signoff-gbx16` and CI run it first |
| `make packages-bad` | `make packages` with a command that no package gives, which must fail (in CI) |
| `make releases` | the layouts of releases 1.0 to 1.4 from a clean checkout, their DEFs against the release runs' and their abstracts against release 1.0's, without sign-off runs |
| `make source-1.4`, `make layout-1.4` | release 1.4's sources, patched from `patches/release_1_4/` on release 1.3's, and its layout, GDS and views (`RELEASE=1.4`) |
| `make check-1.4`, `make scan-sim-1.4`, `make targets-1.4`, `make xcheck-1.4`, `make scan-enable-check-1.4`, `make scan-enable-check-bad-1.4`, `make equiv-1.4`, `make views-1.4`, `make views-check-1.4`, `make hold-classes-1.4`, `make place-1.4`, `make early-1.4`, `make crossings-1.4` | release 1.4's own checks, hold at FF by class of end from its sign-off run (fails under 8 ps), and its placement with the early sign-off and crossing checks (in CI) |
| `make model-tests-1.4`, `make bench-1.4` | release 1.4's model tests and its bench with coverage and mutants (in CI) |
| `make mend-cases` | each of release 1.4's faults on the old and the mended design: `limits` on the RTL of releases 1.3 and 1.4, the reset split bench and the reset reach on their synthesized netlists, and kufstein_gbx16's `rate_6g25` with ten and twelve credits; each must fail on the first and pass on the second (in CI) |
| `make signoff-1.4` | release 1.2's layout beside release 1.4's layout and views, release 1.2's DEF against its release hash and the two abstracts compared, release 1.4's own checks and then its whole sign-off (with `--record`, or the flags in `SIGNOFF_FLAGS`; `SIGNOFF_FLAGS=--release` makes it the release run) and hold by class; about 50 minutes |
| `make source-gbx16`, `make layout-gbx16` | kufstein_gbx16's sources, patched from `derivative/kufstein_gbx16/` on release 1.4's, and its layout, GDS and views (`RELEASE=2.0`) |
| `make check-gbx16`, `make scan-sim-gbx16`, `make targets-gbx16`, `make xcheck-gbx16`, `make scan-enable-check-gbx16`, `make scan-enable-check-bad-gbx16`, `make equiv-gbx16`, `make views-gbx16`, `make views-check-gbx16`, `make hold-classes-gbx16` | kufstein_gbx16's own checks, and hold at FF by class of end from its sign-off run, which fails under 8 ps |
| `make model-tests-gbx16`, `make bench-gbx16`, `make early-gbx16` | kufstein_gbx16's model tests, its bench with coverage and mutants, and the early sign-off of its placed design (in CI) |
| `make signoff-gbx16` | kufstein_gbx16 from a clean checkout: layout and views, its own checks (those of the row above but hold by class, as release 1.4 has them) and its whole sign-off run (with `--record`, or the flags in `SIGNOFF_FLAGS`) and hold by class; `make signoff` runs the same parts among the others |
| `make signoff` | every configuration whose figures `runs/signoff.csv` holds, from a clean checkout: the layouts and views of releases 1.0 to 1.4 and kufstein_gbx16 in two lanes side by side (1.0, the 1.1 ECO on it and 1.4; 1.2, 1.3 on it and kufstein_gbx16), each DEF against its recorded run's, the own checks of all six and the Murphi models, and then the whole sign-off of each of the six, one at a time with nothing beside it (with `--record`; `make signoff SIGNOFF_FLAGS=--release` makes them release runs), with hold compared and by class |

The final routed database of release 1.2 is
`build/kufstein_gbx_1_2/orfs/results/asap7/kufstein_gbx/base/6_final.odb`,
with its SPEF beside it and its DEF, GDS, netlist and SDC as
`build/kufstein_gbx_1_2/final.*`. `make views` writes the hand-off views to
`build/kufstein_gbx_1_2/views/`: `kufstein_gbx.gds`, `kufstein_gbx.lef`,
`kufstein_gbx_func_SS.lib`, `kufstein_gbx_func_FF.lib`,
`kufstein_gbx_shift_SS.lib`, `kufstein_gbx_shift_FF.lib`, `kufstein_gbx.v`,
`kufstein_gbx.spef`, `kufstein_gbx_func.sdc` and `kufstein_gbx_shift.sdc`.
None of them is committed. Releases 1.0, 1.1, 1.3 and 1.4 write the same
files to `build/kufstein_gbx/`, `build/kufstein_gbx_lane_lock_lost/`,
`build/kufstein_gbx_1_3/` (`make views-1.3`) and `build/kufstein_gbx_1_4/`
(`make layout-1.4`), and kufstein_gbx16 writes its own, named after its
cell, to `build/kufstein_gbx16/views/`.
