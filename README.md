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

The picture is the routed lane (run R08), one of five placed side by side at
the top; the placed top is in `doc/images/ras_place.png` (run R05).

**Status: not signed off.** Both levels are synthesized, placed, scan
stitched, clock-tree built and routed at full size with no router DRC. The
lane meets setup and hold in both modes at every corner; the top misses setup
on lane ports (cause in `runs/r04_routing.rst`). The whole sign-off run, GDS
hand-off views and RTL freeze are open. The first whole sign-off runs passed
DRC, LVS, IR drop and most other checks at both levels (R12, R13); every miss
stands in `signoff/pending`.

Figures come from the runs named in the table: placement (R04, R05) at commit
da7602a, routing (R08 to R10) at 08673a4, the lane's sign-off figures (R11,
R12) at 4b11a4b and 8994f19, the top's (R13) on the layout of R10 with the bench of c4eeda8. A CI run of commit
c4eeda8 from an empty build folder passed in 26 minutes, with the routed
checks, the bench and both mutant draws at both levels.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane +0.451 ns (sign-off extraction, both modes); top -1.27 ns on lane ports | R11, R10 |
| Hold at ss and ff, 50 ps | no violation | lane +0.144 ns; top +0.448 ns | R11, R10 |
| Port budgets | edges 4.0 ns, pixels 4.5 ns, AXI4-Lite 10 ns | in the constraints; the pre-routing sign-off passes at both levels | R04, R05 |
| Line rate | one line per 512 cycles a lane | 512 cycles on the sustained workload; 757 on dense lines beyond the rate condition (known miss) | bench |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted; 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 75,597 synthesized cells (lane 14,833, top 1,432), ten SRAMs | R01, R04, R05 |
| Total area as placed | about 4.5 mm2 | die 3,399 x 1,583 um, 5.38 mm2 (set by the SRAMs) | R05 |
| Floorplan | about 2:1, starting utilization 55% | 2.15 to 1; lane at 59 to 61% | R04, R05 |
| Routing, DRC, LVS | met1 to met4, no DRC | both levels routed with no router DRC; both pass the kit's DRC and LVS; one antenna fault at the top | R08, R10, R12, R13 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane within its 2.0% and top within its 1.0% (sign-off ir checks pass) | R12, R13 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | not checked yet | |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | not measured yet | |
| Setup margin per stage | set from this block's runs | not set yet | |
| Bench, coverage | every run passes, 90% lines and branches | the top bench's 12 runs and the lane bench's 4 pass; coverage passes at both levels; gate-level runs fail at reset (bench) | bench, R12 |
| Mutants | 26 of 30 and 14 of 20 caught | lane 27 of 30 and 19 of 20; top 28 of 30 and 18 of 20 | mutants |
| Equivalence | last netlist equal to the RTL | routed netlists of both levels proved equal | equiv |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, line rate, clocking, floorplan, budgets |
| `doc/interface.rst` | ports, registers, parameter bus, resets, requests that meet |
| `doc/integration.rst` | views, placement in the chip, power, clocks, test |
| `doc/design_review.rst` | review of the plan, findings and covering runs |
| `runs/index.rst` | table of runs and their records |
| `tools/README.rst` | the programs behind synthesis, layout, simulation and equivalence |

## Building and testing

The project needs the machine's EDA image: the sign-off command `signoff`
(required: it judges every result), the synthesis, layout, simulation and
equivalence programs named in `tools/README.rst`, OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, and the sky130A kit in `$PDK_ROOT`. `build/` may be a link to
a cache folder; it starts empty.

| Command | Does |
|---|---|
| `make test` | the test command: sign-off lock, design, bench and mutants at both levels; both levels synthesized, placed and routed; pre-routing sign-off, floorplan check, routed checks (placement, macros, grid, routing, constraints, slack) and equivalence proofs |
| `make layout` | the layout part of `make test` |
| `make function` | the function part of `make test` |
| `make signoff` | every sign-off check of both levels on the last layout |
| `make cases` | the test cases again from the reference model |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

## Open items

Closed: the specification, interface, integration notes and review table;
the reference model and test cases; the RTL of every unit at full size; the
testbench with every run passing and coverage met at both levels; the
constraints of both levels and modes; the tool set-up; both levels placed,
scan stitched, clock-tree built and routed; the pre-routing sign-off, the
floorplan check, the routed checks and the equivalence proofs in CI.

Open, each with its row in `signoff/pending` where the sign-off judges it:

* Gate-level runs: the bench judges the ports before a reset that is active
  from time zero has acted, so every run fails at 5 ns.
* One antenna fault on a clock net into a lane at the top.
* The top's setup on lane ports: its port budgets count from the ideal clock
  while the lanes' registers see about 4 ns of tree.
* A whole sign-off run that passes, with the figure record, and the
  hand-off views.
* The project's own scripts for scan shift, the four-state reset simulation,
  flat timing across the levels, the cell lists, the fitted layer RC and the
  margin table.
* Lines whose decisions crowd into one part of the line break the rate
  condition and take up to 757 cycles in the bench's dense run (a known miss
  of the line rate, specification section 7.2).
* RTL freeze is not declared.
