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

**Status: not signed off.** Both levels are routed to GDS with no router DRC,
and a whole sign-off run has been made at each level in both modes and at
every corner. The lane's run (R19) passes every check but the line-rate goal,
and the top's (R22) every check but that goal, the sdc check in shift mode
(a fault of the check) and `levels`, which follows the lane: SIGNOFF OPEN at
both levels (`runs/r10_signoff.rst`).
What is open stands in `signoff/pending` and below.

**RTL freeze.** The RTL is frozen at commit d3b70d4, its last change, and the
freeze is declared with this text. A later RTL change needs a reason from a
report, a review or a failing test.

Figures come from the runs named in the table (`runs/index.rst`): the lane's
layout of R08 at commit 08673a4, unchanged since, and the top's layout of R21;
their whole sign-off runs R19 and R22 and the own checks ran on the tree of
commit c5c0555 (figures in `runs/signoff.csv`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 10 ns, 300 ps uncertainty, 5% OCV | lane +0.451 ns, top +0.212 ns (sign-off, both modes); flat across both levels +0.211 ns | R19, R22, flat timing |
| Hold at ss, tt and ff, 50 ps | no violation | lane +0.144 ns, top +0.082 ns; flat +0.082 ns | R19, R22 |
| Clock-port offset | 0.25 ns either way between clk and ctrl_clk | in the uncertainty of every transfer between the domains | R22 |
| Port budgets | edges 4.0 ns, pixels 4.5 ns, AXI4-Lite 10 ns, from the mean clock arrival | met; the top's tree delays ctrl_clk to the lanes' registers (4.40 against 4.17 to 4.24 ns at ss after extraction) | R21, R22 |
| Line rate | one line per 512 cycles a lane | 512 on lines that meet the rate condition; 744 on lines dense on the right and 757 on dense lines (known miss) | R19 bench |
| Lanes and pixel rate | 5 planned, 3 to 6 accepted; 40 pixels a cycle | 5 lanes, 40 pixels a cycle | R01 |
| Size | about 90,000 cells and ten SRAMs | 75,585 synthesized cells (lane 14,831, top 1,430), ten SRAMs | R01, R19, R22 |
| Total area | about 4.5 mm2 | die 3,399 x 1,583 um, 5.38 mm2 (set by the SRAMs) | R05 |
| Floorplan | about 2:1, starting utilization 55% | 2.15 to 1; lane 67.2% routed | R05, layout figures |
| Routing, antennas, DRC, LVS | met1 to met4, no DRC | both levels routed with no router DRC; lane and top pass antenna, DRC and LVS | R19, R22 |
| Static IR drop | 3% a rail (2.0% lane, 1.0% top) | lane passes its 2.0%; top 0.015% against its 1.0% | R19, R22 |
| Power | at the signed-off period | lane 49.2 mW, block 248.3 mW on the workload (typical corner) | R19, R22 |
| Don't-use, clock and hold-fix cell lists | from the installed Liberty | both final netlists pass (`make check-cells`) | R19, R21 |
| Layer RC fitted to extraction | 5% capacitance, 0.3 ns WNS | fitted values within 3.4% per layer; flow's global-route WNS within 0.093 ns (lane) and 0.184 ns (top) of sign-off's; the top's flow uses its fitted values, the lane's keeps the platform's (listed) | `make check-rc`, R22 |
| Setup margin per stage | set from this block's runs | `make stage-margins` (table in `runs/r10_signoff.rst`); top after the tree 0.30 ns | R19, R21 |
| Scan | every chain shifts | lane 2 chains of 1,800; top 10 of 1,800 and one of 343 (`make scan-shift`) | R21 |
| Reset | no control output unknown after reset | RTL and netlists of both levels, idle and with traffic (`make reset-sim`) | R21 |
| Bench, coverage, gate level | every run passes, 90% lines and branches | all pass at both levels, gate-level runs from three random starts and all ones | R19, R22 |
| Mutants | 26 of 30 and 14 of 20 caught | pass at both levels | R19, R22 |
| Equivalence | last netlist equal to the RTL | routed netlists of both levels proved equal | R19, R22, CI |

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

Closed: specification, interface, integration notes and both review tables;
reference model, cases and benches; the RTL, now frozen; constraints of
both levels and modes; both levels routed to GDS; the whole sign-off run of
each level; the project's own checks; hand-off views.

Open, each with its row in `signoff/pending`:

* Line rate: lines dense on the right take 744 cycles and dense lines 757,
  against 512 (specification, section 7.2). A fix needs two lines of smoothed
  edges between matcher and renderer, about 20,000 cells a lane.
* The top's sdc check in shift mode counts the clk ports from the port's edge
  (a fault of the check: `tool:` row); flat timing stands in and passes.
* The lane's flow keeps the platform's wire RC, since with the lane's fitted
  values its global-route WNS fell 0.65 ns below the extracted figure (row
  `layer_rc`); the top uses its fitted values.
* The top's `levels` check stays open while the lane's goal is open.
