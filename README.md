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

![Placed lane by unit: store (red) in the west strip, band at the north end with renderer (violet), intake (cyan), filter (yellow), matcher (blue), control (grey); table registers (green) by the SRAMs (dark)](doc/images/ras_lane_units.png)

The picture is the placed lane of run R49, coloured by unit without the
power grid (`make pictures`, from `scripts/unit_picture.py`). The routed lane
and the routed top are in `doc/images/ras_lane_routed.png` and
`doc/images/ras_routed.png`.

**Status: not signed off.** Both levels are placed, routed and
checked by one whole sign-off run of commit ffdc797 from a clean checkout
(R49 lane, R50 top). Most checks pass, but not all. The lane holds a
smoothed-edge store of two banks between its filter and renderer, so every
line that meets the one input condition keeps 512 cycles (specification,
section 7). Setup and hold pass at every corner and in both modes at both
levels, as do DRC, LVS of the lane, antennas, IR drop, equivalence, coverage
and mutants. What fails is listed under "Closed and open" and in
`signoff/pending`: the lane's port skew (0.543 ns against 0.5), gate-level
runs that time out on the store's latches, the top's LVS and level check,
which wait for a lane run that passes, the stale recorded figures, the
shift-mode constraint check (a fault of the command), and two of the
project's own checks.

**RTL freeze** is declared again at commit 1ab9bde, the last change of the
RTL (the smoothed-edge store, for the failing line-rate goal and the second
review of the plan). Every layout and sign-off figure below is of that RTL.

Figures come from the runs named in the table (`runs/index.rst`). R49 and
R50 are the whole sign-off of commit ffdc797 from a clean checkout: `make
signoff` built both levels and the hand-off views and ran the lane's whole
sign-off (R49); the top's whole sign-off (R50) was run by hand beside it with
the same command and configuration, to shorten the run, and `make
own-checks` followed. Commits after ffdc797 change documents,
records and the RC check's tolerance only.

## Targets and results

The targets are given below with the measured figures and the run of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane passes (sign-off's figure reads 0 ns because the store's latches borrow time), top +0.609 ns | R49, R50 |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.126 ns, top +0.087 ns (ff) | R49, R50 |
| Clock tree | clock-pin slew at most 150 ps at tt, port registers within 0.5 ns of the mean | lane 117.9 ps, port skew 0.543 ns (fails, listed); top 105.0 ps, 0.035 ns | R49, R50 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains, both modes | constraints |
| Line rate | one line per 512 cycles a lane | 512 on the sustained workload, lines dense on the left, on the right, alternating and spread evenly; 544 on the review's line at a 2-pixel pitch, beyond the input condition; 575 on the densest lines | R49, R50 (bench) |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted; 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 150,689 synthesized cells (lane 29,851 with 10,240 store latches, top 1,434), ten SRAMs; the estimate had no room for the store (specification, section 9) | R49, R50 |
| Total area | outline goal at most 7,900,000 um2 | die 4,158.4 x 1,898.56 um, 7,894,972 um2, 2.19 to 1 | R50 |
| Floorplan | about 2:1, starting utilization 55% of each region | band 57.6%, store 63.1%, matcher 54.0% placed; whole lane 47.8% of its free core | floorplan check on R46 |
| Routing, DRC, LVS | met1 to met4, no DRC | both levels route clean; DRC passes at both levels; LVS passes in the lane (187 items), the top's 102 own items pass and it fails on the lane not yet signed off | R49, R50 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane 0.031%, top 0.011% | R49, R50 |
| Power | on the workload | 50.4 mW a lane (21.1 mW in its SRAMs), 2.0 mW at the top, about 254 mW for the block | R49, R50 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | both final netlists pass `make check-cells` | own checks on R49, R50 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | both flows use their fitted values; lane (fitted on R27) passes on R49, every layer within 5% and a WNS gap of -0.098 ns; top WNS gap -0.267 ns, but met4 capacitance -5.17% (fails, listed) | own checks on R49, R50 |
| Setup margin per stage | set from this block's runs | margin table from `make stage-margins` on R49 and R50 (0.100 to 0.474 ns a stage) | own checks |
| Scan | every chain shifts | lane 2 chains of 1,272; top 10 of 1,272 and one of 343, all shift | own checks on R49, R50 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | bench 15 and 16 runs pass, coverage 100% of lines, 99.0 and 99.2% of branches; gate level passes at the top (24 items), in the lane 8 of 24 runs pass and the rest time out (listed) | R49, R50 |
| Mutants | 26 of 30 and 14 of 20 caught | lane 90% and 100%, top 93.3% and 95% | R49, R50 |
| Equivalence | last netlist equal to the RTL | passes at both levels | R49, R50 |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, line rate, clocking, floorplan, budgets, verification |
| `doc/interface.rst` | ports, registers, parameter bus, resets, requests that meet |
| `doc/integration.rst` | views, placement in the chip, power, clocks, test |
| `doc/design_review.rst` | both reviews of the plan, findings and covering tests |
| `runs/index.rst` | table of runs and their records |
| `flow/README.rst` | the flow's set-up, its hooks and its run-time copies of kit files |
| `tools/README.rst` | the programs behind synthesis, layout, extraction, simulation and equivalence |

## Building and testing

The project needs the machine's EDA image: the sign-off command `signoff`
(required: it judges every result), the synthesis, layout, simulation and
equivalence programs named in `tools/README.rst`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130A kit in `$PDK_ROOT`.
`build/` may be a link to a cache folder; it starts empty.

| Command | Does |
|---|---|
| `make test` | the test command: sign-off lock, design, bench, coverage and mutants at both levels; both levels synthesized, placed and routed at full size with the timing ECO; pre-routing sign-off, floorplan check, routed checks (placement, macros, grid, routing, constraints, slack), equivalence proofs, scan shift, reset simulation and the cell check |
| `make signoff` | every level from the RTL to GDS and hand-off views, the whole sign-off of both levels, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty a corner, netlists, SPEF a corner and SDC of both levels in `build/handoff` |
| `make own-checks` | scan shift, reset simulation, cell check, RC check, flat timing, layout figures and stage margins |
| `make pictures` | the committed layout pictures from the last layouts |
| `make record` | whole sign-off runs that write `runs/signoff.csv` |
| `make cases` | the test cases again from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

## Closed and open

Closed: the smoothed-edge store in the specification, the model, the RTL and
the bench, with the line rate of 512 cycles on the sustained workload; the
second review of the plan (`doc/design_review.rst`, section 4); the lane's
floorplan from its data flow and the top's outline within 7,900,000 um2; the
lane's clock tree (store entries drawn to their gates, a slew aim, R41 to
R45) and the top's clock trunk along the south channel with the control tree
matched to it (R26 to R28); the `scan_en` and scan-chain budgets; antenna
cures that leave clock nets to clock cells; the timing ECO stage on the
routed database of each level (`flow/scripts/eco_timing.tcl`, run by make and
CI); setup and hold of both levels at every corner and in both modes.

Open, each with its row in `signoff/pending` where sign-off judges it:

* The lane's port skew (`ras_lane:clocks`): 0.543 ns at ss against 0.5 ns on
  38 of 2,544 flops. With the fitted wire RC the tree builder placed the
  matcher's flops about 0.5 ns after the store's latches.
* The lane's gate-level runs (`ras_lane:gatesim`): runs with the store's
  latches as cells gave no verdict within 20 minutes (core_reset,ctrl_reset,
  and commit,enable on the final netlist), so the later runs were not made.
  The bench's runs take 62 to 66 s together at RTL, over the 40 s that keeps
  gate-level runs short.
* The top's level and LVS checks (`ras:levels`, `ras:lvs`) wait for a lane
  run that passes; the top's own LVS items pass.
* The recorded figures in `runs/signoff.csv` (`ras_lane:record`,
  `ras:record`) are of the RTL before the store; `make record` was not run.
* The top's shift-mode constraint check (`ras:sdc`, a fault of the command).
* The top's met4 capacitance estimate is 5.17% above extraction (`layer_rc`).
* Flat timing (`make flat-timing`) finds the die's `rst_n` to lane 4's reset
  bypass mux at 5.336 ns against the die's 5.0 ns bound, since the lane's own
  4.0 ns bound leaves the 3.3 mm of south channel 1.0 ns; its shift-mode
  session stops on a group with no register of the top's own.
* The release run, the hand-off's correlation figures and the style pass of
  every document are not started.
