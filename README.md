# Bergelmir-RAS edge-smoothing rasterizer

Bergelmir-RAS is the edge-smoothing rasterizer of a laser mask writer's
data-path chip, built on the sky130 high-density cells at 100 MHz. Five lanes
each take a sorted stream of edge records, match every edge against the
previous line within a programmable window, keep its last four positions in a
table of two SRAM macros, smooth it with a five-tap Q15 filter, hold the
smoothed line in a store of two banks and render 4,096 gray pixels a line,
eight a cycle. The block delivers 40 pixels per core cycle and is configured
over AXI4-Lite. It is built in two levels: the lane `ras_lane`, hardened
once, and the top `ras`. Release 1.1 adds tone reversal for negative-tone
resist: a parameter set may invert every gray value of the lines drawn with
it. Release 1.1 is made as a functional ECO on the released layouts of
release 1.0, which the same tree still builds.

![Placed lane by unit, with the store (red) in the west strip, the band at the north end with the renderer (violet), intake (cyan), filter (yellow), matcher (blue) and control (grey), and the table registers (green) by the SRAMs (dark)](doc/images/ras_lane_units.png)

The picture is the placed lane of runs R70 and R74 (equal to R89's), coloured by unit without the
power grid (`make pictures`, from `scripts/unit_picture.py`). The routed lane
and the routed top are in `doc/images/ras_lane_routed.png` and
`doc/images/ras_routed.png`, and the ECO's routed lane of release 1.1, with
its 584 added cells in white, in `doc/images/ras_lane_tone_eco.png` (R113,
`make pictures-tone`).

## 1 Status

Release 1.1 is made and checked as a functional ECO on the layouts of
release 1.0 (integration notes, section 9; runs R103 to R113). The whole
`make signoff` of commit 6c03ffd from a clean checkout, with `--record`,
gave the verdicts below (R115 to R119). Commit ab59cfa adds five tests to
the bench of both releases and changes nothing else that a run reads. All
four configurations were signed off again on it, in the same build, with
the same layouts and every recorded figure unchanged (R126 to R130).
Section 5 lists what stays open.

| Configuration | Release | Verdict at 6c03ffd | Verdict at ab59cfa |
|---|---|---|---|
| `signoff/ras_lane.toml` | 1.0 | SIGNOFF PASS, 28 checks (R115) | SIGNOFF PASS, 28 checks (R126) |
| `signoff/ras_lane_tone.toml` | 1.1 | SIGNOFF PASS, 29 checks, frozen included (R116) | SIGNOFF PASS, 29 checks (R127) |
| `signoff/ras.toml` | 1.0 | SIGNOFF PASS, 29 checks (R117) | SIGNOFF PASS, 29 checks (R128) |
| `signoff/ras_tone.toml` | 1.1 | SIGNOFF PASS, 30 checks, frozen included (R118) | SIGNOFF PASS, 30 checks (R129) |
| own checks, both releases | 1.0, 1.1 | every one passes: scan shift, reset simulation, cell check, RC check, flat timing, layout figures, stage margins, lane margins (R119) | every one passes (R130) |

The release runs (`--release`) on the two ECO configurations pass in the
build of commit 6c03ffd, which `v1.1` marks (they were not run on ab59cfa): the lane's with 30 checks (R123) and the
top's with 31 (R122), with the figures of R116 and R118 unchanged.

| Configuration | Release | Verdict | Run |
|---|---|---|---|
| `signoff/ras_lane_tone.toml --release` | 1.1 | SIGNOFF PASS, 30 checks | R123 |
| `signoff/ras_tone.toml --release` | 1.1 | SIGNOFF PASS, 31 checks | R122 |

Release 1.0 is built from the same tree as before. Its timing ECO stage now
judges the lane's setup apart from the store's latches (R95 to R102), so the
stage no longer repairs setup on every lane build; the release lane differs
from v1.0 in one cell, sized in place instead of moved, and in the SRAMs and
tap cells staying fixed. The release 1.0 configurations were signed off
again on that layout (R115, R117). Release 1.0 is tagged `v1.0` and
release 1.1 `v1.1`.

The RTL of release 1.0 is frozen at commit 1ab9bde; release 1.1's change is
the patch `eco/tone.patch`, which make applies to a copy of the sources.

## 2 Targets and results

The targets are given below with the measured figures and the run of each
(run records, section 1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane +0.178 ns at its other endpoints, and each store latch at least 1.213 ns inside the most that it may borrow (sign-off's own figure reads 0 ns while the latches borrow), top +0.219 ns | R96, R117 |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.129 ns, top +0.074 ns (ff) | R115, R117 |
| Clock tree | clock-pin slew at most 150 ps at tt, port registers within 0.5 ns of the mean | lane 125.8 ps with port skew 0.421 ns, top 106.0 ps with 0.024 ns | R115, R117 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains, both modes | constraints |
| Line rate | one line per 512 cycles a lane | 512 on the sustained workload (lines dense on the left, on the right, alternating and spread evenly), 544 on the review's line at a 2-pixel pitch, beyond the input condition, and 575 on the densest lines | R115, R117 (bench) |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted, 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 150,687 synthesized cells (lane 29,851 with 10,240 store latches, top 1,432) and ten SRAMs; release 1.1 151,892 (runs index, section 2). The estimate had no room for the store (specification, section 9) | R115, R117 |
| Total area | outline goal at most 7,900,000 um2 | die 4,158.4 x 1,898.56 um, 7,894,972 um2, 2.19 to 1 | R90 |
| Floorplan | about 2:1, starting utilization 55% of each region | band 57.6%, store 63.1% and matcher 54.0% placed, whole lane 47.8% of its free core | floorplan check on R46 |
| Routing, DRC, LVS | met1 to met4, no DRC | both levels route clean, and DRC and LVS pass at both levels of both releases | R115 to R118 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane 0.026%, top 0.0147% | R115, R117 |
| Power | on the workload | 50.4 mW a lane, 253.9 mW for the block | R115, R117 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | both final netlists pass `make check-cells` | own checks on R89, R90 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | capacitance not met: the flow's global-route estimate against extraction is +12.1%, +10.9%, +9.5% and -3.6% on met1 to met4 in the lane, and -10.9%, +20.8%, +36.7% and -22.4% at the top. WNS gap -0.105 ns in the lane apart from the store's latches and -0.008 ns on their least margin, +0.075 ns at the top | `make check-rc` on the build of 98ed5a7 |
| Setup margin per stage | set from this block's runs | margin table from `make stage-margins`, 0.100 to 0.260 ns a stage, with the lane's figures through its latches (record R95 to R102, section 5) | R102 |
| Scan | every chain shifts | lane 2 chains of 1,272, top 10 of 1,272 and one of 343, all shifting | own checks on R89, R90 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | 12 runs pass at each level, lines 100%, branches 99.5% (lane) and 99.6% (top), gate level 24 of 24 items at each level | R126, R128 |
| Mutants | 26 of 30 and 14 of 20 caught | lane 90% and 100%, top 93.3% and 95%, on the main bench alone; a second draw at the lane 100% and 85% | R126, R128, R125 |
| Equivalence | last netlist equal to the RTL | passes at both levels | R115, R117 |

The targets of release 1.1, the ECO, are given below; the rest of the table
above holds for it with the figures of its own runs (R116, R118).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tone reversal | `TONE` at 0x024, INVERT with each line's set, ID version 2 | the 12 runs with six tone tests pass at each level, lines 100%, branches 99.5% (lane) and 99.6% (top), gate level 24 of 24 items at each level | R127, R129 |
| Setup at ss | 10 ns | lane +0.103 ns apart from the store's latches and each latch at least 1.215 ns inside the most that it may borrow, top +0.202 ns | R113, R118 |
| Hold at ss, tt and ff | no violation | lane +0.097 ns, top +0.074 ns (ff) | R116, R118 |
| Clock tree | 150 ps at tt, port registers within 0.5 ns | lane 125.8 ps with port skew 0.423 ns, top 108.7 ps with 0.025 ns | R116, R118 |
| ECO on the released layouts | no released cell moved; counts recorded | no cell moved at either level; lane 584 cells added, 210 removed, 2 resized and 1,799 nets routed again; top 111, 32, 0 and 342 | R116, R118 |
| New cells in their units' regions | every new cell in its unit's region | 580 of the lane's 584 in regions (band 399, store 178, matcher 3), 4 free, none outside its boxes | floorplan check on R113 |
| Scan | every chain shifts | lane chains of 1,300 and 1,274, top's control chain of 345, all shifting | own checks R119 |
| Equivalence | ECO'd netlist equal to the patched RTL | passes at both levels, in sign-off and in the project's own proof | R116, R118, R119 |
| Mutants | 26 of 30 and 14 of 20 | lane 90% and 100%, top 93.3% and 95%; second draws 96.7% and 85% (lane), 90% and 85% (top) | R127, R129, R125 |
| Power | on the workload | 50.7 mW a lane, 255.8 mW for the block | R116, R118 |

## 3 Documents

The project's documents are listed below by path.

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, line rate, clocking, floorplan, budgets, verification |
| `doc/interface.rst` | ports, registers, parameter bus, resets, requests that meet |
| `doc/integration.rst` | views, placement in the chip, power, clocks, test, ECOs |
| `doc/design_review.rst` | the reviews of the plan and of tone reversal, findings and covering tests |
| `eco/` | release 1.1 as a patch of the sources, and the make targets of its ECO |
| `runs/index.rst` | table of runs and their records |
| `flow/README.rst` | the flow's set-up, its hooks and its run-time copies of kit files |
| `tools/README.rst` | the programs behind synthesis, layout, extraction, simulation and equivalence |

## 4 Building and testing

The project needs the machine's EDA image: the sign-off command `signoff`
(required, since it judges every result), the synthesis, layout, simulation
and equivalence programs in `tools/` (Tools of the flow, section 1), OpenROAD
and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130A kit in
`$PDK_ROOT`. `build/` may be a link to a cache folder, and it starts empty.
Every stage is redone when the content of its inputs changes.

The make targets are listed below.

| Command | Does |
|---|---|
| `make test` | the test command, with the sign-off lock, design, bench, coverage and mutants at both levels of both releases, both levels of release 1.0 synthesized, placed and routed at full size with the timing ECO, then the pre-routing sign-off, floorplan check, routed checks (placement, macros, grid, routing, constraints, slack), equivalence proofs, scan shift, reset simulation and the cell check, then the ECO of release 1.1 at both levels through detailed routing, its timing ECO stage and finish, with its cells' regions and its equivalence proofs |
| `make signoff` | every level of release 1.0 from the RTL to GDS and hand-off views, the ECO of release 1.1, the whole sign-off of all four configurations, then the project's own checks on both releases (`SIGNOFF_FLAGS=--record` records, `SIGNOFF_TONE_FLAGS=--release` applies the release bars to the ECO; the sign-off refuses the two in one run) |
| `make eco` | release 1.1: the patched copy of the sources, its synthesis, and the ECO of both levels on copies of the released databases, through views and GDS |
| `make eco-frozen` | the ECO's frozen tables, `signoff/*_tone.frozen.toml`, from its edit reports |
| `make release-tone` | the release bars on both ECO configurations, in the build folder of a passed `make signoff` |
| `make own-checks-tone` | every own check on the ECO's levels |
| `make equiv-tone`, `make check-floorplan-tone`, `make pictures-tone` | the ECO's netlists proved equal to the patched RTL, its cells' regions, its picture |
| `make handoff` | GDS, LEF, Liberty and mean clock arrival a corner, netlists, SPEF a corner and SDC of each mode of both levels in `build/handoff`, with a manifest |
| `make own-checks` | scan shift, reset simulation, cell check, RC check, flat timing, layout figures, stage margins and the lane's margins |
| `make lane-margins` | the lane's setup figures at ss on sign-off's parasitics: the worst slack apart from the store's latches, and the latches' borrowing against the most that each may borrow |
| `make check-rc` | each level's global-route estimate, made by the flow with its own RC script and split by layer, against sign-off's extraction over the routed nets (5% a layer), and the global-route setup figures against the same figures on sign-off's parasitics (0.3 ns): in the lane the worst slack apart from the latches and the least latch margin |
| `make fit-rc-estimate` | each layer's capacitance scaled so that the flow's global-route estimate equals extraction on the current layouts (`FIT_OUT` names the file written) |
| `make pictures` | the committed layout pictures from the last layouts |
| `make record` | whole sign-off runs that write `runs/signoff.csv` |
| `make cases` | the test cases again from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

## 5 Closed and open

The items below are closed.

* The smoothed-edge store, with the line rate of 512 cycles on the sustained
  workload.
* The review of the smoothed-edge store, with its five cases and their tests
  (design review, section 4).
* The lane's floorplan from its data flow, and the top's outline within
  7,900,000 um2.
* The lane's clock tree, with its late branches sized up after the tree (port
  skew 0.421 ns, R59).
* The top's clock trunk, with the control tree matched to it.
* The die's reset, bounded at the lanes' pins, with a buffer beside each
  lane's reset pin.
* The timing ECO stage on the routed database of each level, which also
  mends slew by sizing (`flow/scripts/eco_timing.tcl`, run by make and CI).
  It judges the lane's setup apart from the store's latches and on each
  latch's borrowing, so it no longer repairs a lane that meets its margins
  (R100, R101).
* The top's shift-mode constraint check, with `scan_en` left free in the
  top's shift constraints (R83 to R88). The pending list is empty.
* The cell lists: synthesis, the layout stages, the tree builder, the clock
  hooks and the timing ECO all read the don't-use, tree and hold-fix lists
  generated from the installed Liberty (R78).
* The lane's parameter-bus and bank-reset sequences, in the main bench on a
  standalone lane (`lane_bus` and `lane_bank_reset`), which catch the lane's
  mutants 12, 105 and 107 (R79).
* The bench's gate-level runs, each within 5 minutes, and the lane's cases in
  the main bench.
* Fitted wire RC at both levels, within the correlation targets on layouts
  that the values were not fitted on.
* The recorded figures, the hand-off views with the constraints written out
  for each level, mode and corner, the integration notes and the flow notes.
* Release 1.0: the release runs at both levels (R92, R93) and the tag `v1.0`.
* The test command: `make test` from a clean clone of a963105 with an empty
  build folder passed in 32 min 32 s (R94).
* Release 1.1, tone reversal, as a functional ECO on the released layouts,
  lane first (`make eco`, R103 to R113): the patch, the patched bench with
  six tone tests, the plan from the two netlists, the edit with its regions,
  scan and repair, the timing ECO stage that keeps every released cell at
  its origin, the frozen tables, and its sign-off at both levels (R116,
  R118). A clean clone rebuilt all four final DEFs byte for byte (R114).
* The review of tone reversal, with its four cases and their tests (design
  review, section 5).
* Release 1.1: the release runs on both ECO configurations (R122, R123) and
  the tag `v1.1`.
* The lane's real setup margin, read through the store's latches, in the
  timing ECO stage, the stage reports and the margin table (R95 to R102).
* Tests for the survivors of a second mutant draw, in the bench of both
  releases (R124, R125).

The items below are open, or are weaknesses that stay listed.

* The bench's 12 runs take longer than the 40 s that the sign-off advises
  (figures below). The lines of the case files set most of it. Every
  gate-level run ends within 5 minutes (R54, R89).
* Survivors of the mutant draws, which the bars allow: the lane's 11 and 18
  change only a clock gate's enable, 13 only rewrites an SRAM entry with its
  own value, and the top's 100 shows only to an AXI4-Lite master that drops
  `WVALID` before `WREADY` (record "Bench: the lane's cases at the top, and
  the survivors", section 1). The bench may not reach inside the design, so
  no test of its own shows them.
* The bench check's reset figure is read on the standalone lane, the first
  instance of `ras_lane` that the check finds, since 70f38da.
* The source SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival. The hand-off also holds each mode written out on the
  final layout, which needs neither (integration notes, section 10).
* A bound on the store latches' borrowing (`set_max_time_borrow`, 4.0 ns) is
  proposed and not in the constraints (record R95 to R102, section 3).
* The flow's global-route estimate misses the capacitance target on every
  layer of the top and on met1 to met3 of the lane. In the lane it adds
  capacitance at the ends of short and clock wires, and at both levels the
  global routes put wire on other layers than the detailed routes. Values
  that `make fit-rc-estimate` scales to the estimate meet it on the current
  layouts, and are not committed, since they would change every stage's
  estimate and need a new layout to judge.
* A bound on the borrowing does not make sign-off's own setup figure a
  margin, since a latch that borrows within it still reads 0 ns, and adding
  it lays the release lane out again from synthesis. The lane's margin is
  read by `make lane-margins` instead.
* The bench's runs take 58 s (lane) and 70 s (top) at release 1.0, and
  77 s and 90 s at release 1.1 (R126 to R129), over the 40 s that the
  sign-off advises. The sign-off allows at most 12 runs, so the tone tests
  and the tests for the second mutant draw join existing runs.
* A second draw of the lane's mutants (`--seed 2`) left survivors that
  the ports can show. Five tests now catch them (`window_commit`,
  `window_bits`, `disable_idle`, `lane_test_mode`, `lane_stall`), and the
  draw catches 30 of 30 at release 1.0 and 29 of 30 at release 1.1, with 17
  of 20 control mutants at both (R124, R125). Four survivors of that draw
  cannot show at the ports, and stay listed: the filter's INVERT flag never
  reset (release 1.1), the active-edge table's idle term, the store's write
  select and a term of the renderer's window check (record "R124 to R130",
  section 1). The top's second draw at release 1.1 passes (27 of 30, 17
  of 20) and leaves six survivors (5, 9, 12, 92, 97 and 101) that have not
  been read against the ports yet; release 1.0's was not run. The bench
  never catches `s_axi_wvalid` held at 1 in the register block's write
  acceptance (top mutant 100).
* `par_data[15:3]` of word 6 staying zero is not checked, since it is
  internal to the top.
* The model's own fact check (`python3 model/ras_model.py check`) fails one
  fact on straight edges, as in release 1.0; CI does not run it.
* The sign-off's lock check is not applicable in a clean clone, which has no
  locked limits beside it; in the working tree `signoff lock` passes.
* The frozen counts are in the sign-off's reports and the run records; the
  sign-off's record file keeps only its main figures.