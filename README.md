# Bergelmir-RAS edge-smoothing rasterizer

Bergelmir-RAS is the edge-smoothing rasterizer of a laser mask writer's
data-path chip, built on the sky130 high-density cells at 100 MHz. Five lanes
each take a sorted stream of edge records, match every edge against the
previous line within a programmable window, keep its last four positions in a
table of two SRAM macros, smooth it with a five-tap Q15 filter and render
4,096 gray pixels a line, eight a cycle. The block delivers 40 pixels per core
cycle and is configured over AXI4-Lite. It is built in two levels: the lane
`ras_lane`, hardened once, and the top `ras`.

![Routed lane: SRAM column between the logic strips, north pins over the west strip](doc/images/ras_lane_routed.png)

The picture is the routed lane (run R08, signed off in R19), one of five
placed side by side at the top; the routed top is in
`doc/images/ras_routed.png` (R21).

**Status: not signed off.** The lane now holds a smoothed-edge store of two
banks between its filter and renderer, so every line that meets the one input
condition keeps 512 cycles (specification, section 7). The bench passes every
run on this RTL with `line_cycles` 512, and coverage and mutants pass. Both
levels are placed and routed at the new outline (4,158.4 x 1,898.56 um) with
the stock clock trees (R25, R26), and miss setup: the lane by 0.96 ns on
`scan_en` into its data-path clock gate, which sits near the root of a
4.2 ns tree, and the top with it. No whole sign-off run has been made on this
RTL and layout; the figures of the last whole runs (R19, R22) are of the
previous RTL and floorplan, without the store, and are marked so below.
What is open stands in `signoff/pending` and below.

**RTL.** The RTL changed after the freeze declared at d3b70d4, for the failing
line-rate goal (744 cycles on lines dense on the right) and the second review
of the plan (`doc/design_review.rst`, section 4). Its last change is commit
1ab9bde; freeze is not declared again until the layout closes on it.

Figures come from the runs named in the table (`runs/index.rst`). The new
figures are of the tree of this commit: bench and synthesis of commit 1ab9bde,
layout runs R25 (lane) and R26 (top), and the slack and layer RC of R32
(lane) and R33 (top).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane 0.000 ns (slack check, latches of the store borrow; no failing path); top -1.273 ns (319 endpoints, `scan_en` into the lanes); before the store: lane +0.451, top +0.212 ns | R32, R33; R19, R22 |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.137 ns, top +0.083 ns (ff, sign-off); before the store: lane +0.144, top +0.082 ns | R32, R33; R19, R22 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains, both modes; shift mode now defines ctrl_clk as clk divided by one | constraints |
| Line rate | one line per 512 cycles a lane | 512 on the sustained workload, lines dense on the left, on the right, alternating and spread evenly (744 before the store); 544 on the review's line at a 2-pixel pitch, beyond the input condition | bench of 1ab9bde |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted; 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 150,533 synthesized cells (lane 29,818 with 10,240 store latches, top 1,443), ten SRAMs; the estimate had no room for the store (specification, section 9) | synthesis of 1ab9bde |
| Total area | about 4.5 mm2; outline goal at most 7,900,000 um2 | die 4,158.4 x 1,898.56 um, 7.895 mm2, 2.19 to 1; north edge 4,158 um (3,399 um before) | R26 |
| Floorplan | about 2:1, starting utilization 55% of each region | band 57.5%, store 60.6%, matcher 53.8% placed; whole lane 46.3% with channels | R25, floorplan check |
| Routing, DRC | met1 to met4, no DRC | lane routed with no router DRC (routed checks pass but slack); top see `runs/r11_store.rst` | R25, R26 |
| Static IR drop, power, antennas, DRC and LVS by sign-off | 3% a rail (2.0% lane, 1.0% top) | not run on the new layout; before the store: lane passes, top 0.015%, 248.3 mW | R19, R22 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | lane tree now takes clock cells only; not run on R25's final netlist | R19, R21 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | both flows use their fitted values; lane fitted on R27 and checked on R32: -0.81 to +0.35% a layer, WNS gap 0.000 ns, but `make check-rc` stops on one net whose extraction differs from sign-off's by 0.097 fF; top on R33: -4.44 to -0.04%, WNS gap +0.355 ns after its ECO (listed) | R27, R32, R33 |
| Setup margin per stage | set from this block's runs | not set again for the new layout | |
| Scan | every chain shifts | not run on the new layout; before: lane 2 chains of 1,800, top 10 of 1,800 and one of 343 | R21 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | bench 12 of 12 runs, coverage 100% of lines and 99.2% of branches; gate level not run on the new netlists | bench of 1ab9bde |
| Mutants | 26 of 30 and 14 of 20 caught | pass at the top's configuration | bench of 1ab9bde |
| Equivalence | last netlist equal to the RTL | the lane's routed netlist with the store proved equal (latches included); top in CI | R25 |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, line rate, clocking, floorplan, budgets |
| `doc/interface.rst` | ports, registers, parameter bus, resets, requests that meet |
| `doc/integration.rst` | views, placement in the chip, power, clocks, test |
| `doc/design_review.rst` | both reviews of the plan, findings and covering tests |
| `runs/index.rst` | table of runs and their records |
| `tools/README.rst` | the programs behind synthesis, layout, extraction, simulation and equivalence |

## Building and testing

The project needs the machine's EDA image: the sign-off command `signoff`
(required: it judges every result), the synthesis, layout, simulation and
equivalence programs named in `tools/README.rst`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130A kit in `$PDK_ROOT`.
`build/` may be a link to a cache folder; it starts empty.

| Command | Does |
|---|---|
| `make test` | the test command: sign-off lock, design, bench, coverage and mutants at both levels; both levels synthesized, placed and routed at full size; pre-routing sign-off, floorplan check, routed checks (placement, macros, grid, routing, constraints, slack), equivalence proofs, scan shift, reset simulation and the cell check |
| `make signoff` | every level from the RTL to GDS and hand-off views, the whole sign-off of both levels, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty a corner, netlists, SPEF a corner and SDC of both levels in `build/handoff` |
| `make own-checks` | scan shift, reset simulation, cell check, RC check, flat timing, layout figures and stage margins |
| `make record` | whole sign-off runs that write `runs/signoff.csv` |
| `make cases` | the test cases again from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

## Open items

Closed: the smoothed-edge store in the specification, the model, the RTL and
the bench; the second review of the plan (section 4 of the review table); the
lane's floorplan from its data flow (logic band at the north end, store in
the west strip, regions sized at 55% of their own cells, north pins spread
over the band) and the top's outline; the timing ECO stage on the routed
database of each level (`flow/scripts/eco_timing.tcl`, run by make and CI).

Open, each with its row in `signoff/pending` where sign-off judges it:

* Setup of the top (`ras:slack`), -1.273 ns on `scan_en` into the lanes in
  R33. A balanced top tree along the south channel is the next change. The
  lane meets setup since the `scan_en` budget counts from its data-path gate
  (R32).
* The top's sdc check in shift mode (`tool:` row), to be run again on the new
  shift SDC.
* Layer RC (row `layer_rc`). The lane now estimates with its fitted values;
  its global routes were never long, but the router's estimate counted the
  crowded wires' coupling twice and sent nets round the SRAM column
  (`runs/r13_layer_rc.rst`). `make check-rc` still fails: on the lane for one
  net whose own extraction differs from sign-off's by 0.097 fF, and on the
  top for a WNS gap of 0.355 ns, which its timing ECO makes.
* No whole sign-off run, hand-off or own-check run on the new RTL and layout;
  release 1.0 is not started.
* The bench's runs take 85 s together, over the 40 s that keeps gate-level
  runs and mutants short; the store's latches in the netlists simulate
  slowly as cells.
