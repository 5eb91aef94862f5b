# Bergelmir-RAS edge-smoothing rasterizer

Bergelmir-RAS is the edge-smoothing rasterizer of a laser mask writer's
data-path chip, built on the sky130 high-density cells at 100 MHz. Five lanes
each take a sorted stream of edge records, match every edge against the
previous line within a programmable window, keep its last four positions in a
table of two SRAM macros, smooth it with a five-tap Q15 filter, hold the
smoothed line in a store of two banks and render 4,096 gray pixels a line,
eight a cycle. The block delivers 40 pixels per core cycle and is configured
over AXI4-Lite. It is built in two levels: the lane `ras_lane`, hardened
once, and the top `ras`.

![Placed lane by unit, with the store (red) in the west strip, the band at the north end with the renderer (violet), intake (cyan), filter (yellow), matcher (blue) and control (grey), and the table registers (green) by the SRAMs (dark)](doc/images/ras_lane_units.png)

The picture is the placed lane of runs R70 and R74 (equal to R89's), coloured by unit without the
power grid (`make pictures`, from `scripts/unit_picture.py`). The routed lane
and the routed top are in `doc/images/ras_lane_routed.png` and
`doc/images/ras_routed.png`.

## 1 Status

Both levels are signed off. The whole `make signoff` of commit a963105 from
a clean checkout gave SIGNOFF PASS for the lane (R89, 30 checks) and for the
top (R90, 31 checks), and every one of the project's own checks passed. The
release runs (`signoff run --release`) on the same commit gave SIGNOFF PASS
at both levels (R92 for the lane, R93 for the top). Release 1.0 is tagged
`v1.0` on the commit that adds these records; it changes only documents and
records against a963105.

The top's shift mode had been open since R28 on the port budgets that the
constraint check reads. Its constraints now leave `scan_en` free, so that
they also time the capture cycles at the shift clock, and the check passes
(specification, section 8.1; runs R83 to R88).

The RTL freeze is declared at commit 1ab9bde, the last change of the RTL (the
smoothed-edge store). Every layout and sign-off figure below is of that RTL.
The bench gained a standalone lane in 70f38da and no RTL changed.

## 2 Targets and results

The targets are given below with the measured figures and the run of each
(run records, section 1).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane +0.178 ns at its other endpoints, and each store latch at least 1.213 ns inside the most that it may borrow (sign-off's own figure reads 0 ns while the latches borrow), top +0.390 ns | R96, R90 |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.129 ns, top +0.064 ns (ff) | R89, R90 |
| Clock tree | clock-pin slew at most 150 ps at tt, port registers within 0.5 ns of the mean | lane 125.9 ps with port skew 0.421 ns, top 110.7 ps with 0.020 ns | R89, R90 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains, both modes | constraints |
| Line rate | one line per 512 cycles a lane | 512 on the sustained workload (lines dense on the left, on the right, alternating and spread evenly), 544 on the review's line at a 2-pixel pitch, beyond the input condition, and 575 on the densest lines | R89, R90 (bench) |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted, 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 150,687 synthesized cells (lane 29,851 with 10,240 store latches, top 1,432) and ten SRAMs. The estimate had no room for the store (specification, section 9) | R89, R90 |
| Total area | outline goal at most 7,900,000 um2 | die 4,158.4 x 1,898.56 um, 7,894,972 um2, 2.19 to 1 | R90 |
| Floorplan | about 2:1, starting utilization 55% of each region | band 57.6%, store 63.1% and matcher 54.0% placed, whole lane 47.8% of its free core | floorplan check on R46 |
| Routing, DRC, LVS | met1 to met4, no DRC | both levels route clean, and DRC and LVS pass at both levels (lane 186 items, top 101 with the lane's passed run) | R89, R90 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane 0.026%, top 0.0155% | R89, R90 |
| Power | on the workload | 50.4 mW a lane, 254.0 mW for the block with the top's own 2.1 mW | R89, R90 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | both final netlists pass `make check-cells` | own checks on R89, R90 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | every layer within 3.2% at both levels, WNS gap 0.000 ns in the lane and +0.068 ns at the top | own checks on R89, R90 |
| Setup margin per stage | set from this block's runs | margin table from `make stage-margins`, 0.100 to 0.260 ns a stage, with the lane's figures through its latches (record R95 to R102, section 5) | R102 |
| Scan | every chain shifts | lane 2 chains of 1,272, top 10 of 1,272 and one of 343, all shifting | own checks on R89, R90 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | 12 runs pass at each level, lines 100%, branches 99.0% (lane) and 99.2% (top), gate level 24 of 24 items at each level | R89, R90 |
| Mutants | 26 of 30 and 14 of 20 caught | lane 90% and 100%, top 93.3% and 95%, on the main bench alone | R89, R90 |
| Equivalence | last netlist equal to the RTL | passes at both levels | R89, R90 |

## 3 Documents

The project's documents are listed below by path.

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, line rate, clocking, floorplan, budgets, verification |
| `doc/interface.rst` | ports, registers, parameter bus, resets, requests that meet |
| `doc/integration.rst` | views, placement in the chip, power, clocks, test, ECOs |
| `doc/design_review.rst` | both reviews of the plan, findings and covering tests |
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
| `make test` | the test command, with the sign-off lock, design, bench, coverage and mutants at both levels, both levels synthesized, placed and routed at full size with the timing ECO, then the pre-routing sign-off, floorplan check, routed checks (placement, macros, grid, routing, constraints, slack), equivalence proofs, scan shift, reset simulation and the cell check |
| `make signoff` | every level from the RTL to GDS and hand-off views, the whole sign-off of both levels, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty and mean clock arrival a corner, netlists, SPEF a corner and SDC of each mode of both levels in `build/handoff`, with a manifest |
| `make own-checks` | scan shift, reset simulation, cell check, RC check, flat timing, layout figures, stage margins and the lane's margins |
| `make lane-margins` | the lane's setup figures at ss on sign-off's parasitics: the worst slack apart from the store's latches, and the latches' borrowing against the most that each may borrow |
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

The items below are open, or are weaknesses that stay listed.

* The bench's 12 runs take about 46 s together at RTL on a quiet machine and
  49 s to 60 s on a loaded one (R89 to R93), over the 40 s that the sign-off
  advises. The lines of the case files set most of it. Every gate-level run
  ends within 5 minutes (R54, R89).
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
* A later functional ECO is written down (integration notes, section 9) but
  has no make target. The timing ECO stage has its mode for one, in which
  every cell keeps its origin (`ECO_KEEP_ORIGINS=1`), tried on the release
  lane only (R100).
* A bound on the store latches' borrowing (`set_max_time_borrow`, 4.0 ns) is
  proposed and not in the constraints (record R95 to R102, section 3).
* The lane's final layout changed with the ECO's new trigger (R101): one
  cell is smaller and stays in place, and the SRAMs and tap cells stay
  fixed. Its views, the top on it and its whole sign-off were not run.
