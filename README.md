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

The picture is the placed lane of run R135, coloured by unit without the
power grid (`make pictures`, from `scripts/unit_picture.py`). The routed lane
and the routed top are in `doc/images/ras_lane_routed.png` and
`doc/images/ras_routed.png` (R143), and the ECO's routed lane of release 1.1, with
its added cells in white, in `doc/images/ras_lane_tone_eco.png` (R136,
`make pictures-tone`).

## 1 Status

**The design is signed off at commit 0c2b6d3.** A clean clone of it ran
`make signoff` with an empty build folder (R144 to R149): every level of
release 1.0 from the RTL to GDS, the ECO of release 1.1, the whole sign-off
of all four configurations with `--record`, and the project's own checks
on both releases.

| Configuration | Release | Result | Run |
|---|---|---|---|
| `signoff/ras_lane.toml` | 1.0 | SIGNOFF PASS, 28 checks passed | R145 |
| `signoff/ras_lane_tone.toml` | 1.1 | SIGNOFF PASS, 29 checks passed, `frozen` among them | R146 |
| `signoff/ras.toml` | 1.0 | SIGNOFF PASS, 29 checks passed, `levels` among them | R147 |
| `signoff/ras_tone.toml` | 1.1 | SIGNOFF PASS, 30 checks passed, `frozen` and `levels` among them | R148 |
| own checks, both releases | 1.0, 1.1 | scan shift, reset simulation, cell check, RC check, flat timing, layout figures, stage margins and lane margins all pass | R149 |

The layouts are those of the mended RTL (a line's first decision taken with
the previous set's window, a line handed to the renderer before its last
decision, and a 4-bit count of begun lines), with the top's `clk` port
budgets counted from the lanes' registers and each level's layer RC fitted
to the flow's own estimate. The lanes are byte for byte those of R135
(release 1.0) and R136 (release 1.1's ECO), and the top was laid out again
with its refitted layer RC (R143). The commits after 0c2b6d3 change only
documents, records and pictures.

The release runs (`--release`) were not made on these layouts, and the tags
`v1.0` and `v1.1` mark the releases before these mends.

The RTL of release 1.0 is frozen at commit 0bd14a8, the last mend;
release 1.1's change is the patch `eco/tone.patch`, which make applies to
a copy of the sources.

## 2 Targets and results

The targets are given below with the measured figures and the run of each
(run records, section 1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane +0.126 ns at its other endpoints, and each store latch at least 0.805 ns inside the most that it may borrow (sign-off's own figure reads 0 ns while the latches borrow), top +0.304 ns | R149 (lane margins), R147 |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.105 ns, top +0.099 ns (ff) | R145, R147 |
| Clock tree | clock-pin slew at most 150 ps at tt, port registers within 0.5 ns of the mean | lane 102.4 ps with port skew 0.286 ns, top 87.1 ps with 0.026 ns | R145, R147 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains, both modes | constraints |
| Port budgets of the die | from the mean clock arrival at the registers | the `clk` ports count from the lanes' registers' mean, 4.96 ns at ss and 1.86 ns at ff, by each lane pin's arrival and the lane's insertion table, and hold against the control registers' 4.91 and 1.87 ns as well | R149 (layout figures) |
| Line rate | one line per 512 cycles a lane | 512 on the sustained workload (lines dense on the left, on the right, alternating and spread evenly) and on a burst after an idle lane, 544 on the review's line at a 2-pixel pitch, beyond the input condition, and 575 on the densest lines | R145 (bench) |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted, 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 149,548 cells in the synthesized netlists (lane 29,623 with 10,240 store latches, top 1,433) and ten SRAMs; release 1.1 150,945. The estimate had no room for the store (specification, section 9) | R145, R147 |
| Total area | outline goal at most 7,900,000 um2 | die 4,158.4 x 1,898.56 um, 7,894,972 um2, 2.19 to 1 | R135 (floorplan check) |
| Floorplan | about 2:1, starting utilization 55% of each region | band 57.7%, store 62.7% and matcher 54.2% placed, whole lane 47.6% of its free core | floorplan check on R135 |
| Routing, DRC, LVS | met1 to met4, no DRC | both levels route clean, and DRC and LVS pass at both levels of both releases | R145 to R148 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane 0.023%, top 0.015% | R145, R147 |
| Power | on the workload | 49.9 mW a lane, 251.5 mW the whole block | R145, R147 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | both final netlists of each release pass `make check-cells` | R149 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | the flow's estimate against extraction, lane met1 -0.6%, met2 +1.5%, met3 -0.2%, met4 +0.2%, top -1.0%, +0.6%, +3.2% and -0.7%; WNS gap +0.044 ns in the lane apart from the latches and +0.210 ns on their least margin, +0.075 ns at the top | R149 (`make check-rc`) |
| Setup margin per stage | set from this block's runs | margin table from `make stage-margins`: 0.368 ns after placement, 0.192 after the tree, 0.297 after global route and 0.223 after routing, with the lane's figures through its latches | R149 |
| Scan | every chain shifts | lane chains of 1,277 and 1,278, top 10 of them and one of 343, all shifting | R149 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | 12 runs pass at each level, with `first_window`, `idle_burst` and `short_lines`, on the RTL and, from three random starts and all ones, on the synthesized and final netlists; coverage passes at each level | R145, R147 |
| Mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | R145, R147 |
| Equivalence | last netlist equal to the RTL | passes at both levels, in sign-off and in the project's own proof | R145, R147, R149 |

The targets of release 1.1, the ECO, are given below; the rest of the table
above holds for it with the figures of its own runs (R146, R148).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tone reversal | `TONE` at 0x024, INVERT with each line's set, ID version 2 | the 12 runs with six tone tests and the three new tests pass at each level, on the RTL and both netlists, and coverage passes | R146, R148 |
| Setup at ss | 10 ns | lane +0.066 ns apart from the store's latches and each latch at least 0.805 ns inside the most that it may borrow, top +0.278 ns | R149 (lane margins), R148 |
| Hold at ss, tt and ff | no violation | lane +0.070 ns, top +0.102 ns (ff) | R146, R148 |
| Clock tree | 150 ps at tt, port registers within 0.5 ns | lane 102.6 ps with port skew 0.288 ns, top 90.4 ps with 0.030 ns | R146, R148 |
| ECO on the released layouts | no released cell moved; counts recorded | no cell moved at either level (sign-off's frozen check); the lane's edit adds 759 cells and removes 216, the top's adds 113 and removes 35 | R136, R144, R146, R148 |
| New cells in their units' regions | every new cell in its unit's region | 712 of the lane's 759 in regions (band 388, store 291, matcher 33), 47 free, none outside its boxes | floorplan check on R136 |
| Scan | every chain shifts | every chain shifts in the scan shift simulation of the ECO's netlists | R149 |
| Equivalence | ECO'd netlist equal to the patched RTL | passes at both levels, in sign-off and in the project's own proof | R146, R148, R149 |
| Mutants | 26 of 30 and 14 of 20 | lane 27 of 30 and 20 of 20, top 28 of 30 and 19 of 20 | R146, R148 |
| Power | on the workload | 50.3 mW a lane, 253.6 mW the whole block | R146, R148 |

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
* The lane's cases in the main bench.
* The recorded figures, the hand-off views with the constraints written out
  for each level, mode and corner, the integration notes and the flow notes.
* Release 1.0: the release runs at both levels (R92, R93) and the tag `v1.0`.
* The test command: `make test` from a clean clone of 9ab715e with an empty
  build folder passed, with every final DEF equal to the sign-off's (R151).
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
* Three lane faults, mended in the RTL of both releases, each with a test
  that failed before the mend (`first_window`, `idle_burst`, `short_lines`;
  record R131 to R141, section 1).
* The top's `clk` port budgets, counted from the lanes' registers' mean by
  the lane's insertion table (specification, section 11).
* The RC check on the flow's own global-route estimate by layer and, in the
  lane, on the slack apart from the latches and the latches' margins, with
  the layer RC fitted to that estimate, met at both levels (R142, R143).
  Its guard holds the split extraction to sign-off's in sum over the nets.
* The whole sign-off of both releases on the mended RTL (R144 to R149).
* The ECO's plan, which joins a layout net only where both cones agree on
  every combination of their leaves (record R131 to R141, section 4).

The items below are open, or are weaknesses that stay listed.

* The bench's 12 runs take longer than the 40 s that the sign-off advises
  (figures below). The lines of the case files set most of it.
* Survivors of the mutant draws, which the bars allow: the lane's 11 and 18
  (19 at release 1.1) change only a clock gate's enable, 13 only rewrites an
  SRAM entry with its own value, the top's 11 and 13 change only a clock
  gate's enable and test enable, and the top's control mutant 101 shows only
  to an AXI4-Lite master that drops `WVALID` before `WREADY` (record "Bench:
  the lane's cases at the top, and the survivors", section 1; numbers of
  R145 to R148). The bench may not reach inside the design, so
  no test of its own shows them.
* The bench check's reset figure is read on the standalone lane, the first
  instance of `ras_lane` that the check finds, since 70f38da.
* The source SDC files source the sign-off command's Tcl procedures for the
  mean clock arrival. The hand-off also holds each mode written out on the
  final layout, which needs neither (integration notes, section 10).
* A bound on the store latches' borrowing (`set_max_time_borrow`, 4.0 ns) is
  proposed and not in the constraints (record R95 to R102, section 3).
* A bound on the borrowing does not make sign-off's own setup figure a
  margin, since a latch that borrows within it still reads 0 ns, and adding
  it lays the release lane out again from synthesis. The lane's margin is
  read by `make lane-margins` instead.
* The release runs (`--release`) were not made on the signed-off layouts,
  so the tags `v1.0` and `v1.1` still mark the releases before the lane
  faults were mended.
* The lanes' gate-level runs take up to 871 s each on the latch netlist
  (R145, R146), near the sign-off's 20 minutes a run, so the lanes'
  configurations double its time-outs (`patience = 2`).
* The bench's runs take 84 s (lane) and 81 s (top) at release 1.0, and
  92 s and 87 s at release 1.1 (R145 to R148), over the 40 s that the
  sign-off advises. The sign-off allows at most 12 runs, so the tone tests, the
  tests for the second mutant draw and the three tests of the lane faults
  join existing runs.
* A second draw of the lane's mutants (`--seed 2`) left survivors that
  the ports can show. Five tests now catch them (`window_commit`,
  `window_bits`, `disable_idle`, `lane_test_mode`, `lane_stall`), and the
  draw catches 30 of 30 at release 1.0 and 29 of 30 at release 1.1, with 17
  of 20 control mutants at both (R124, R125). Four survivors of that draw
  cannot show at the ports, and stay listed: the filter's INVERT flag never
  reset (release 1.1), the active-edge table's idle term, the store's write
  select and a term of the renderer's window check (record "R124 to R130",
  section 1). On the mended RTL the lane's second draw at release 1.0
  catches 30 of 30 and 17 of 20 and leaves the same three of these (93,
  102 and 104, R150). The top's second draw passes at both releases (27 of
  30 and 17 of 20 at release 1.1 before the mends, 28 of 30 and 18 of 20 at
  release 1.0 after them, R150) and leaves survivors (5, 9, 12, 92, 97 and
  101 at release 1.1, and 9, 12, 92 and 100 at release 1.0) that have not
  been read against the ports yet. The second draw of release 1.1's lane
  was not run on the mended RTL. The bench
  never catches `s_axi_wvalid` held at 1 in the register block's write
  acceptance (top mutant 101).
* `par_data[15:3]` of word 6 staying zero is not checked, since it is
  internal to the top.
* The model's own fact check (`python3 model/ras_model.py check`) fails one
  fact on straight edges, as in release 1.0; CI does not run it.
* The sign-off's lock check is not applicable in a clean clone, which has no
  locked limits beside it; in the working tree `signoff lock` passes.
* The frozen counts are in the sign-off's reports and the run records; the
  sign-off's record file keeps only its main figures.