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

![routed layout of release 1.3](doc/images/release_1_3.png)

Release 1.3, routed: 205.956 x 128.520 um, with the eight SRAMs across the
middle and the cells that its two ECOs added to release 1.2 in orange: the
new read pointer logic south-west of the SRAM row and delay cells for hold,
most of them at the receive inputs on the south edge (run f01).

**Status: release 1.3 is released** (commit `977adac`; later commits add
kufstein_gbx16 and change targets, records and documents, and `make
releases` in clean clones of `b94e4d1` and `df61d1f` rebuilt the DEFs of
releases 1.0 to 1.3 byte for byte, run s09). Release 1.3 fixes a fault of the deskew
read pointer that releases 1.0 to 1.2 carry, keeps at least 8 ps of hold at
FF on every timed end in both modes, and adds tests of the receive lane's
lock logic. It is release 1.2's layout with two ECOs: the read pointer fix
as a functional ECO, and a hold ECO. One `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of `977adac` beside the lock,
with an empty build folder (run s08), rebuilt releases 1.0, 1.1 and 1.2 byte
for byte, built release 1.3 as in runs f01 and s07, passed every own check,
and made the release runs of all four configurations, one at a time: each
ended with SIGNOFF PASS, with `lock` and `record` passing. The Murphi models
failed in that run only because the replaced machine lacked the `rumur`
package, and passed once it was installed. Six DRC draws on release 1.3
found no marker in 173 of the die's 273 windows (run w02). `signoff/pending`
is empty. The records are `runs/s08.rst`, `runs/s07.rst`, `runs/f01.rst`,
`runs/h01.rst`, `runs/b01.rst`, `runs/q01.rst` and `runs/w02.rst`, and the
figures below come from commit `977adac` (run s08, whose release 1.3 figures
equal those of runs f01 and s07) unless another run is named.

## Releases

A release is named by its commit; the repository carries no tags.

| Release | Commit | Signed off by | Change |
|---|---|---|---|
| 1.0 | `8598517` | `make signoff` run s03 (clean clone of `7d40029`, which differs in documents only), `signoff run --release` on `8598517`, and `make signoff` run s04 on `8598517` (`runs/s03.rst`); rebuilt byte for byte and signed off again under the release bars, with `lock`, in run s06 | first release |
| 1.1 | `7d36d74` | `make signoff` run s05 (clean clone of `e42fadc`, which lacks the ECO's views target and two of its own checks, run afterwards, and differs in documents), and `signoff run --release` on both configurations on `7d36d74` (`runs/s05.rst`); rebuilt byte for byte and signed off again under the release bars, with `lock`, in run s06 | `LANE_LOCK_LOST` at `0x114`, by an ECO on the routed release 1.0 (`eco/lane_lock_lost/`, `runs/e02.rst`); shift-mode timing models; testbench cases for two surviving mutants |
| 1.2 | `5cb6282` | `make signoff` run s06 (clean clone of `e1326c0`, beside the lock, which differs in records, documents and make targets that the layouts do not use), `signoff run --release` on the three configurations on `5cb6282` in that clone, and the DRC draws of run w01 (`runs/s06.rst`, `runs/w01.rst`) | a new layout of the release 1.1 function for area and power (`flow/config_1_2.mk`, `runs/m01.rst`, `runs/t01.rst`, `runs/t02.rst`) |
| 1.3 | `977adac` | `make signoff SIGNOFF_FLAGS=--release` run s08 (clean clone of `977adac`, beside the lock, empty build folder), whose sign-off runs are the release runs of all four configurations, and the DRC draws of run w02 (`runs/s08.rst`, `runs/w02.rst`); `make signoff-1.3` run s07 before it | the read pointer fix, by a functional ECO on the routed release 1.2 (`eco/release_1_3/`, `runs/f01.rst`), a hold ECO to 8 ps at FF (`runs/h01.rst`), the `limits` bench run (`runs/b01.rst`) and `patience = 2`, with which sign-off's `rtl` check can finish its proof step and leave 96 compare points to random cycles instead of about 700 (`runs/q01.rst`) |

Releases 1.0, 1.1 and 1.2 raise `ALIGN_ERROR` one row early when a lane is
63 rows ahead of the read row. That state needs more than the 48 words of
lane skew that the receive PHY may have, or transmit lanes that hold back
their requests for as long (`doc/interface.rst`, Core registers).

## kufstein_gbx16, the sixteen-lane derivative (in work, not released)

The chip bridges sixteen receive lanes at 12.5 Gb/s, and the released block
takes twelve. `kufstein_gbx16` is release 1.3's function at `RX_LANES` = 16
under a top, GDS cell, abstract, netlist and views of its own name, in an
outline of its own (specification, section kufstein_gbx16). Its sources are
release 1.3's with the patches in `derivative/kufstein_gbx16/`, and its
layout is made with `RELEASE=2.0` by release 1.2's methods, with hold
repaired to 10 ps before and after routing. It will be release 2.0.
`make signoff` builds and signs off the twelve-lane releases (about three
hours), and `make signoff-gbx16` builds and signs off kufstein_gbx16 alone.
The release runs of releases 1.0 to 1.3 are made by `make signoff
SIGNOFF_FLAGS=--release`, and release 2.0's will be made by `make
signoff-gbx16 SIGNOFF_FLAGS=--release`.

![routed layout of kufstein_gbx16](doc/images/kufstein_gbx16_routed.png)

kufstein_gbx16, routed: 205.362 x 128.520 um, the eight SRAMs across the
middle, each between its two receive lanes, and the 1,088 receive pins on the
south edge (run g02).

**Status.** Closed: the RTL freeze (commit `9c68974`, run g01, placed at SS
with +59.0 ps of setup before it, `runs/rtl_freeze_gbx16.rst`), the
sixteen-lane bench with its run table, coverage and four mutant draws, the
model at sixteen lanes, the derivative's review rows D1 and D2, and a first
routed layout with GDS, views and every own check passing. Its first whole
sign-off run (run g02, in a work tree outside the checkout, without
`--record`) passed every check that it ran but `record`. `make
signoff-gbx16` from a clean clone of `ed98787` beside the lock (run g03)
then rebuilt the same layout byte for byte, passed every own check and
ended with **SIGNOFF PASS** (28 checks, `lock` passing), with hold at least
8 ps at FF on every class of end in both modes. It is not signed off as a
release: no release run was made.

Open: the release of kufstein_gbx16 (closure and release 2.0 follow in their
own work), the specification's limits do not yet carry its outline (the die
area stands as a goal in `signoff/kufstein_gbx16.toml`), and the items in
the open list below that name kufstein_gbx16.

| Target | Specification | kufstein_gbx16, first pass | Source |
|---|---|---|---|
| setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +48.7 ps (func SS) | sign-off, runs g02 and g03 |
| hold at FF by class: port, inside, scan hop, SRAM pin | >= 8 ps, both modes | func +14.6, +23.4, +26.6, +29.6 ps; shift +10.4, +23.4, +10.1, +29.6 ps | `make hold-classes-gbx16`, run g03 |
| hold buffers | <= 3% of standard-cell area | 1.37% (2,102 cells, 164.8 um2) | `make targets-gbx16` |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 301.6, reg_clk 142.1, scan_clk 319.4 ps at SS; 173.6, 191.6 ps (core, scan) at FF | `make targets-gbx16` |
| skew, unscheduled sinks | <= 80 ps | core_clk 24.6, reg_clk 5.3, scan_clk 24.6 ps at SS; 24.3, 31.9 ps at FF | `make targets-gbx16` |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -68.7 to -62.0 ps at SS (plan -60), -38.1 to -34.0 ps at FF (plan -34); other groups within 10.4 ps of 0 | `make targets-gbx16`, [skew schedule](doc/skew_schedule_gbx16.rst) |
| static IR drop per rail | <= 2.5% | VDD 1.03%, VSS 1.09% (estimate: SRAMs at 3 mW) | sign-off, run g02 |
| power, workload | | 114.53 mW (estimate for the SRAMs) | sign-off, run g02 |
| SLVT instances | <= 25% | 0% | `make targets-gbx16` |
| starting utilization | 54% | 54.09% | `make check-gbx16`, `make targets-gbx16` |
| die area | fixed at the RTL freeze | 26,393 um2 (205.362 x 128.520 um, 1.60:1) | sign-off goal |
| size | limit 100,000 cells | 70,981 synthesized, 12,064 um2 of standard cells after layout | synthesis, sign-off |
| throughput, sixteen lanes at 12.5 Gb/s | >= 184.0 Gb/s | 185.06 Gb/s | bench workload |
| row latency | <= 8 cycles | 5 | bench workload |
| coverage | 90% lines and branches | 99.7%, 99.3% | sign-off |
| mutants | sign-off draw and seeds 2, 3, 4 | 28/19, 29/19, 29/19, 28/18 of 30/20 | sign-off, bench README |
| DRC, LVS, router rules | no marker beyond a stock block's | pass, 0 router violations | sign-off, run g02 |
| scan | 16 chains | 16 chains of 1,049 or 1,050 flops | `make check-gbx16`, `make scan-sim-gbx16` |
| hand-off views | read back | within 1.5 ps of the block | `make views-check-gbx16` |

The figures come from the layout of commit `8145ad1`, whose DEF run g03
rebuilt byte for byte from commit `ed98787`, and from the sign-off runs g02
and g03, which read the same figures; `runs/g02.rst` and `runs/g03.rst` give
the runs and their report lines.

## Targets and results

The release 1.3 figures come from run s08 (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone of `977adac`), whose release 1.3
layout and sign-off figures equal those of runs f01 and s07; the release 1.2
figures from run s06, whose release 1.2 layout and sign-off figures equal
those of run t02. The release 1.0 figures come from run s03 and those of
release 1.1 from the ECO part of run s05. Runs s05, s06 and s08 rebuilt the
DEFs of releases 1.0 and 1.1 byte for byte, and runs s07 and s08 that of
release 1.2.

| Target | Specification | Release 1.0 (s03) | Release 1.1 (s05) | Release 1.2 (s06) | Release 1.3 (s08) | Source |
|---|---|---|---|---|---|---|
| core clock | 931 ps | met at SS, TT and FF in func and shift | the same | the same | the same | sign-off, slack 42 of 42 |
| setup slack, 5% OCV, 28 ps uncertainty | >= 0 | +20.1 ps (func SS, `tx_req[1]`) | +22.3 ps | +50.6 ps (func SS) | +21.1 ps (func SS, into the read pointer's credits) | sign-off |
| hold slack at FF, 8 ps uncertainty | >= 0; release 1.3: >= 8 ps | +17.5 ps (both modes) | +17.5 ps | +4.5 ps (shift, a receive input); +7.2 ps in func | +10.1 ps (shift, a scan hop); +14.9 ps in func | sign-off, goal `hold_slack_ns` |
| hold at FF by class: port, inside, scan hop, SRAM pin | release 1.3: >= 8 ps | | | func +7.2, +22.5, +25.8, +47.6 ps; shift +4.5, +6.6, +5.6, +47.6 ps | func +14.9, +22.5, +25.8, +47.5 ps; shift +12.4, +10.3, +10.1, +47.5 ps | `make hold-classes-1.3` |
| standard-cell area | release 1.2 and 1.3: <= 12,070 um2 | 12,427.9 um2 | 12,449.2 um2 | 10,619.6 um2 | 10,647.3 um2 | sign-off goal `cell_area_um2` |
| power, workload | release 1.2 and 1.3: <= 110.9 mW | 112.90 mW (71.5 mW in the SRAMs, an estimate) | 112.96 mW | 109.19 mW | 109.23 mW | sign-off goal `power_mw` |
| hold buffers | < 8% of standard-cell area; release 1.2 and 1.3: < 3.0% | 4.49% (6,443 cells) | 4.54% (6,543 cells) | 0.79% (919 cells, 84.1 um2) | 0.92% (1,152 cells, 97.7 um2) | `make targets`, `make targets-1.3` |
| static IR drop per rail | <= 2.5% | 1.09% | 1.09% | 1.10% | 1.10% | sign-off |
| insertion delay, unscheduled sinks | <= 350 ps | core_clk 316.7, reg_clk 144.9, scan_clk 337.5 ps at SS | 317.0, 144.9, 337.9 ps | 304.8, 157.7, 317.1 ps at SS; 176.3, 83.6, 190.3 ps at FF | the same | `make targets` |
| skew, unscheduled sinks | <= 80 ps | 32.4, 3.3, 32.4 ps at SS | 32.6, 3.3, 32.6 ps | 21.7, 4.9, 21.7 ps at SS; 20.6, 3.6, 33.4 ps at FF | 21.8, 4.9, 21.8 ps at SS; 20.7, 3.6, 33.3 ps at FF | `make targets` |
| scheduled offsets after routing | plan +-20 ps, none beyond 150 ps | SRAM clocks -68.9 to -54.9 ps at SS (plan -60), -39.2 to -31.8 ps at FF (plan -34); other groups -9.8 to +14.2 ps (plan 0) | SRAM clocks the same; others -10.0 to +14.2 ps | SRAM clocks -64.5 to -56.8 ps at SS, -38.2 to -30.8 ps at FF; others -5.1 to +15.0 ps | SRAM clocks -64.5 to -56.8 ps at SS, -38.3 to -30.8 ps at FF; others -5.2 to +15.0 ps | `make targets`, [skew schedule](doc/skew_schedule.rst) |
| SLVT instances | <= 25% | 0% | 0% | 0% | 0% | `make targets` |
| starting utilization | 54% | 54.09% | 54.09% | 48.89% in the outline sized at 54% for the RTL-freeze netlist (recorded) | release 1.2's | `make check`, `make targets` |
| die area | <= 26,470 um2 | 26,469.5 um2 (205.956 x 128.520 um, 1.60:1) | the same | the same (outline, pins and pin order frozen) | the same | sign-off goals and `frozen` |
| size | about 50,000 cells (limit 100,000) | 65,142 synthesized, 77,307 after layout | 64,881 synthesized, 77,486 after the ECO | 62,669 synthesized, 69,844 after layout | 62,371 synthesized, 70,246 after the ECOs | synthesis, sign-off |
| throughput, all lanes at 12.5 Gb/s | >= 138.0 Gb/s | 138.79 Gb/s | 138.79 Gb/s | 138.79 Gb/s | 138.79 Gb/s | bench workload, sign-off goals |
| row latency | <= 8 cycles | 3 | 3 | 3 | 3 | bench |
| coverage | 90% lines and branches | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 (28 of 30 with the bench of release 1.1) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; draws with seeds 2, 3 and 4: 29/20, 29/18, 26/18 | sign-off, run b01 |
| DRC, LVS, router rules | no marker beyond a stock block's | pass, 0 router violations | pass, 0 | pass, 0 | pass, 0 | sign-off |
| scan | 16 chains | 16 chains of 937 or 938 flops, 7 lockup latches | 15 of 939 and one of 938, 7 lockup latches | 16 chains of 938 or 939 flops, 5 lockup latches | 16 chains of 939 flops, 5 lockup latches | `make check`, `make scan-sim` |
| hand-off views | read back | within 0.8 ps of the block (runs v02, s05) | within 0.8 ps | within 1.1 ps; abstract LEF equal to release 1.0's | within 1.1 ps; abstract LEF equal to release 1.2's | `make views-check`, `cmp` |

Timing is flat: the block is one level, so its own timing is the flat
timing. Figures on paths that touch the SRAMs rest on their typical-only
timing view and are estimates, as are the SRAM power and the IR drop.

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

* The Murphi models need the Debian package `rumur`, which `make signoff`
  does not install. The target now checks for it and every other command
  that it needs (`make packages`) before any layout starts, and names the
  package; in run s08 it failed at `model` after three hours of layouts.
* kufstein_gbx16's bench holds transmit lanes three requests behind in its
  full-queue case, where release 1.3's held them six. With six, rows took up
  to 11 cycles at sixteen lanes and the read pointer's `row_latency_bound`
  assertion stopped the run. Both skews lie outside the transmit port's
  request rule, under which the specification bounds row latency, while the
  assertion checks every row. The six-request case stays as a listed miss
  (`make full-queue-case-gbx16` fails).
* The lane dependence of the 63-rows-ahead case is explained in
  kufstein_gbx16's bench README: the old compare goes wrong only when a lane
  after the trailing one in the same row reaches its count before the read
  pointer reads it, which depends on the trailing lane's lead and on slot-1
  lanes being written a cycle late. With a lead of 0.1 word periods the
  sixteen-lane sweep fails on the old read pointer at every lane and passes
  on release 1.3's; the sweep on the twelve-lane bench of release 1.3 is
  unchanged.
* kufstein_gbx16's sign-off `rtl` check leaves 96 compare points to random
  cycles, the transmit lanes' `ready_ones` counts, as release 1.3's does.
* CI took 44 and 42 minutes in two rehearsals (`.ci/run` in clean clones of
  `df61d1f` and `0e24db0` with an empty `HOME`, 16 steps passed each time,
  the first with other runs on the machine), against the 20 minutes it aims
  at, since kufstein_gbx16's bench with coverage and mutants (9 minutes) and
  its placement with the early sign-off (8 minutes) joined it.
* Release 1.3's setup slack at SS is +21.1 ps, against +50.6 ps in release
  1.2, on the read pointer's loop that its functional ECO placed and sized
  anew. The ECO's own sizing could not reach its 20 ps margin on the routed
  layout (+8.7 ps before the last session, +20.9 ps after it on the flow's
  timer).
* The functional ECO copies 901 cells for a change of a few gates, because
  everything behind the read pointer's written test is taken from the new
  synthesis. Five release nets had no net of their function in the routed
  netlist, so their cones were copied. The ECO flow is checked by sign-off's
  `equiv` and by the script's own comparison over four draws, not by a
  proof of its own.
* The 63-rows-ahead case of release 1.3's bench depends on timing: it fails
  on the old RTL only with the trailing lane among lanes 0 to 5 and its words
  0.3 word periods ahead. Several mutant survivors rest on written arguments,
  and mutant 1 of the seed-4 draw (settings taken on their level) has no
  test in release 1.3's bench (run b01). kufstein_gbx16's seed-4 draw holds
  a mutant of that description, and its bench catches it with a sweep of
  short core resets across a restart's handshake.
* DRC has seen 219 of the die's 273 windows of the release 1.2 layout in
  thirteen draws (run w01) and 173 of release 1.3's in six (run w02); the
  windows in no draw lie mostly over the SRAM row. The command offers no way
  to choose a window.
* Release 1.3 keeps 10.1 ps of hold at FF; flat chip timing was not run
  here, so the 4 to 6 ps that it may take come from the tool's notes, not
  from this block.
* Of the recovery candidates, three were not tried for release 1.2: removing
  repair buffers that routing left without a purpose, smaller or slower clock
  buffers, and power recovery after routing. Sizing for power ran at global
  route only.
* Releases 1.2 and 1.3 start at 48.89% utilization, not 54%, because the
  recovery lays a smaller netlist into the outline frozen at RTL freeze. The
  floorplan and targets checks record the figure instead of bounding it.
* Three mutants of the sign-off draw survive (10, 15 and 95), on written
  arguments in the testbench README.
* Sign-off's `rtl` check leaves 96 compare points, the transmit lanes'
  `ready_ones` population counts, to random cycles when its proof step
  finishes (every release run of run s08). That the adder trees are the cause
  is read from the RTL, not from the proof's log. Under load the step can
  still be cut off (686 points in run s07), so `make signoff` gives each
  sign-off run the machine to itself; the time-out was not read from the
  command.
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
| `derivative/kufstein_gbx16/` | the patches that make kufstein_gbx16's RTL, bench, model and own-check benches from release 1.3's, with its design file |
| `constraints/` | the SDC of both modes, and release 1.2's func-mode hold exception on the scan inputs |
| `flow/` | the layout flow's settings and scripts (floorplan, pins, macros, power grid, scan, clock tree, routing, ECOs) |
| `scripts/` | the project's own checks (floorplan and scan targets, PHY pin orders, clock and area targets, scan shift, views read-back) and the generators of the document tables and pictures |
| `tests/` | test inputs that the project writes (`cases/`) and small benches of the own checks |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.3 and of kufstein_gbx16, the specification's limits, the own targets and the pending list |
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
`RELEASE=1.0` they build release 1.0 in `build/kufstein_gbx/`, on which the
release 1.1 ECO is made in `build/kufstein_gbx_lane_lock_lost/`. With
`RELEASE=2.0` they build kufstein_gbx16 in `build/kufstein_gbx16/`.
`make packages` lists any command or Python module that `make signoff` needs
and the machine lacks: the Debian packages `rumur` (the Murphi models),
`gcc`, `patch` and `python3-pytest`, the `klayout` Python module, OpenROAD's
`openroad` and `sta`, and the tools above.

| Command | Result |
|---|---|
| `make test` | the test command of CI: model tests, lock, design and bench checks, the benches of releases 1.1 and 1.3 on their patched sources, the `limits` case on the old and new RTL, the placement of release 1.2, floorplan check, scan enable proof and its bad inputs, equivalence, early sign-off and the four-state simulation, then kufstein_gbx16's model tests, bench with coverage and mutants, and its placement and early sign-off |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make route`, `make eco`, `make gds` | the later layout stages: clock tree, routing, the repair stage on the routed database, and the final database with its GDS |
| `make check` | the floorplan, scan and PHY pin-order check of the placed (and, once built, the final) DEF |
| `make scan-enable-check`, `make scan-enable-check-bad` | the proof that `scan_en` holds every SE pin low in func mode, on which the scan-input hold exception rests, and the same check on four bad inputs, which must fail |
| `make hold-compare` | the flow's hold slack at FF, end by end, against a sign-off run's |
| `make census` | area and power by class of cell and the hold buffers by stage and load, of a routed release |
| `make image` | the layout pictures in `doc/images/` (needs OpenROAD's `openroad` and Python only) |
| `make model` | the Murphi models (needs the Debian package `rumur`; not run in CI, part of `make signoff`) |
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
| `make packages` | checks that every command and Python module that `make signoff` needs is installed; `make signoff`, `make signoff-1.3` and `make signoff-gbx16` run it first |
| `make releases` | the layouts of releases 1.0 to 1.3 from a clean checkout, their DEFs against the release runs' and their abstracts against release 1.0's, without sign-off runs (about 40 minutes) |
| `make source-gbx16`, `make layout-gbx16` | kufstein_gbx16's sources, patched from `derivative/kufstein_gbx16/` on release 1.3's, and its layout, GDS and views (`RELEASE=2.0`) |
| `make check-gbx16`, `make scan-sim-gbx16`, `make targets-gbx16`, `make xcheck-gbx16`, `make scan-enable-check-gbx16`, `make scan-enable-check-bad-gbx16`, `make equiv-gbx16`, `make views-gbx16`, `make views-check-gbx16`, `make hold-classes-gbx16` | kufstein_gbx16's own checks, and hold at FF by class of end from its sign-off run, which fails under 8 ps |
| `make model-tests-gbx16`, `make bench-gbx16`, `make early-gbx16` | kufstein_gbx16's model tests, its bench with coverage and mutants, and the early sign-off of its placed design (in CI) |
| `make full-queue-case-gbx16` | release 1.3's six-request full-queue case on kufstein_gbx16, a listed miss that fails |
| `make signoff-gbx16` | kufstein_gbx16 from a clean checkout: layout and views, its own checks and its whole sign-off run (with `--record`, or the flags in `SIGNOFF_FLAGS`); kept apart from `make signoff`, which the twelve-lane releases fill for about three hours |
| `make signoff` | releases 1.0 and 1.2 from a clean checkout to GDS and views side by side, the ECO on release 1.0 and release 1.3 on release 1.2, the own checks of all four and the Murphi models, and then the whole sign-off of each, one at a time with nothing beside it (with `--record`; `make signoff SIGNOFF_FLAGS=--release` makes them the release runs) |

The final routed database of release 1.2 is
`build/kufstein_gbx_1_2/orfs/results/asap7/kufstein_gbx/base/6_final.odb`,
with its SPEF beside it and its DEF, GDS, netlist and SDC as
`build/kufstein_gbx_1_2/final.*`. `make views` writes the hand-off views to
`build/kufstein_gbx_1_2/views/`: `kufstein_gbx.gds`, `kufstein_gbx.lef`,
`kufstein_gbx_func_SS.lib`, `kufstein_gbx_func_FF.lib`,
`kufstein_gbx_shift_SS.lib`, `kufstein_gbx_shift_FF.lib`, `kufstein_gbx.v`,
`kufstein_gbx.spef`, `kufstein_gbx_func.sdc` and `kufstein_gbx_shift.sdc`.
None of them is committed. Releases 1.0, 1.1 and 1.3 write the same files to
`build/kufstein_gbx/`, `build/kufstein_gbx_lane_lock_lost/` and
`build/kufstein_gbx_1_3/` (`make views-1.3` for release 1.3).
