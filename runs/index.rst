=====================================
Bergelmir-RAS rasterizer: run records
=====================================

1 Runs
======

Every run of the layout that decided something is listed below, failed ones
too. Timing is at the slow corner (ss, 1.60 V, 100 C) with 5% derates, 300 ps
setup uncertainty and scan flops; before the clock tree it uses ideal clocks,
so hold is not yet judged. Area is the placed standard-cell area, taps
included, over the core less the macros.

===  ========  ============  ========  ========  =========  ========  ===  ================  =======================
Run  Level     Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2, util)  Record
===  ========  ============  ========  ========  =========  ========  ===  ================  =======================
R01  ras_lane  synthesis     +0.10     0         n/a        n/a       n/a  176,000 (est.)    ``r01_lane_count.rst``
R02  ras_lane  placement     -0.752    -2.151    n/a        n/a       n/a  218,756 (60.4%)   ``r02_lane_repair.rst``
R03  ras_lane  placement     +0.492    0         n/a        n/a       n/a  216,576 (59.8%)   ``r02_lane_repair.rst``
R04  ras_lane  placement     +0.524    0         n/a        n/a       n/a  220,190 (60.8%)   ``r03_grid.rst``
R05  ras       placement     +0.431    0         n/a        n/a       n/a  29,087 (4.9%)     ``r03_grid.rst``
R06  ras_lane  global route  n/a       n/a       n/a        10,709    n/a  214,516 (59.2%)   ``r04_routing.rst``
R07  ras_lane  global route  +0.358    0         +0.146     8         n/a  214,516 (59.2%)   ``r04_routing.rst``
R08  ras_lane  routed        +1.190    0         +0.033     0         0    214,516 (59.2%)   ``r04_routing.rst``
R09  ras       global route  -1.491    -14.18    +0.503     1         n/a  28,580 (4.8%)     ``r04_routing.rst``
R10  ras       routed        -0.546    -2.208    +0.092     0         0    28,580 (4.8%)     ``r04_routing.rst``
R11  ras_lane  routed        +0.451    0         +0.144     0         0    sign-off slack    ``r04_routing.rst``
R12  ras_lane  sign-off      +0.451    0         +0.144     0         0    215,490 (cells)   ``r06_lane_signoff.rst``
R13  ras       sign-off      -1.271    -12.16    +0.448     0         0    31,644 (cells)    ``r08_top_signoff.rst``
R14  ras       routed        -0.056    n/a       +0.433     0         0    sign-off slack    ``r09_top_balance.rst``
R15  ras       routed        -0.0155   n/a       -0.694     0         0    sign-off slack    ``r09_top_balance.rst``
R16  ras       routed        -0.087    -1.150    +0.088     0         0    flow, extracted   ``r09_top_balance.rst``
R17  ras       routed        -0.0015   -0.0015   +0.082     0         0    sign-off slack    ``r09_top_balance.rst``
R18  ras       routed        +0.202    0         +0.079     0         0    flow, extracted   ``r09_top_balance.rst``
R19  ras_lane  sign-off      +0.451    0         +0.144     0         0    215,488 (cells)   ``r10_signoff.rst``
R20  ras       sign-off      +0.203    0         +0.079     0         0    24,271 (cells)    ``r10_signoff.rst``
R21  ras       routed        +0.213    0         +0.082     0         0    flow, extracted   ``r10_signoff.rst``
R22  ras       sign-off      +0.212    0         +0.082     0         0    23,890 (cells)    ``r10_signoff.rst``
R25  ras_lane  routed        -0.962    -1.884    +0.121     0         0    sign-off slack    ``r11_store.rst``
R26  ras       sign-off      -1.047    -19.87    -0.043     n/a       0    4,271 (cells)     ``r12_top_clock.rst``
R27  ras_lane  sign-off      0.000     0         +0.068     n/a       n/a  sign-off slack    ``r12_top_clock.rst``
R28  ras       sign-off      +0.028    0         +0.085     6         0    2,598 (netlist)   ``r12_top_clock.rst``
R29  ras_lane  global route  -0.059    -0.286    n/a        842       n/a  R27's placement   ``r13_layer_rc.rst``
R30  ras_lane  global route  -0.000    0         n/a        974       n/a  R27's placement   ``r13_layer_rc.rst``
R31  ras_lane  global route  -1.426    -33.656   n/a        78        n/a  R27's placement   ``r13_layer_rc.rst``
R32  ras_lane  global route  -0.000    0         n/a        40        n/a  R27's placement   ``r13_layer_rc.rst``
R33  ras_lane  routed        0.000     0         +0.137     0         0    414,797 (48.3%)   ``r13_layer_rc.rst``
R34  ras       routed        -1.273    -55.52    +0.083     0         0    sign-off slack    ``r13_layer_rc.rst``
R35  ras       routed        -0.541    -6.742    +0.084     0         0    sign-off slack    ``r11_store.rst``
R36  ras_lane  routed        -1.588    -55.02    n/a        0         0    flow, extracted   ``r11_store.rst``
R37  ras_lane  routed        0.000     0         +0.134     0         0    sign-off slack    ``r11_store.rst``
R38  ras       routed        -0.421    -0.540    +0.068     0         0    sign-off slack    ``r11_store.rst``
R39  ras       routed        +0.403    0         +0.075     0         0    sign-off slack    ``r11_store.rst``
R41  ras_lane  sign-off      +0.075    0         +0.068     n/a       0    431,778 (52.3%)   ``r14_lane_clock.rst``
R42  ras_lane  routed        n/a       n/a       +0.116     n/a       0    428,936 (52.0%)   ``r14_lane_clock.rst``
R43  ras_lane  sign-off      +0.111    0         +0.076     n/a       0    447,016 (54.2%)   ``r14_lane_clock.rst``
R44  ras_lane  routed        n/a       n/a       +0.119     n/a       n/a  n/a               ``r14_lane_clock.rst``
R45  ras_lane  sign-off      +0.112    0         +0.075     n/a       0    446,157 (54.1%)   ``r14_lane_clock.rst``
R46  ras_lane  routed        0.000     0         +0.126     0         0    sign-off slack    ``r11_store.rst``
R47  ras       routed        +0.609    0         +0.087     0         0    sign-off slack    ``r11_store.rst``
R48  ras_lane  routed        0.000     0         n/a        0         0    sign-off slack    ``r11_store.rst``
R49  ras_lane  sign-off      0.000     0         +0.126     0         0    437,571 (cells)   ``r11_store.rst``
R50  ras       sign-off      +0.609    0         +0.087     0         0    22,035 (cells)    ``r11_store.rst``
R51  ras_lane  gate level    n/a       n/a       n/a        n/a       n/a  n/a               ``r16_gate_runs.rst``
R52  ras_lane  bench         n/a       n/a       n/a        n/a       n/a  n/a               ``r16_gate_runs.rst``
R53  ras       bench         n/a       n/a       n/a        n/a       n/a  n/a               ``r16_gate_runs.rst``
R54  ras_lane  gate level    n/a       n/a       n/a        n/a       n/a  n/a               ``r16_gate_runs.rst``
R55  ras       flat timing   -0.336    -0.336    +0.086     n/a       n/a  R49, R50 levels   ``r17_flat_timing.rst``
R56  ras       flat timing   -0.336    -0.336    +0.086     n/a       n/a  R49, R50 levels   ``r17_flat_timing.rst``
R57  ras       flat timing   0.000     0         +0.086     n/a       n/a  R49, R50 levels   ``r17_flat_timing.rst``
R58  ras       routed        +0.609    0         n/a        0         0    sign-off sdc      ``r18_port_skew_rc_reset.rst``
R59  ras_lane  routed        0.000     0         +0.129     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R60  ras       routed        +0.411    0         +0.080     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R61  ras       routed        +0.544    0         +0.073     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R62  ras_lane  sign-off      0.000     0         +0.129     0         0    433,430 (cells)   ``r18_port_skew_rc_reset.rst``
R63  ras_lane  routed        0.000     0         n/a        0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R64  ras_lane  routed        0.000     0         +0.129     0         0    433,440 (cells)   ``r18_port_skew_rc_reset.rst``
R64  ras       routed        +0.304    0         +0.063     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R65  ras       sign-off      +0.304    0         +0.063     0         0    22,517 (cells)    ``r18_port_skew_rc_reset.rst``
R66  ras       routed        +0.364    0         +0.065     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R67  ras       routed        +0.390    0         +0.064     0         0    sign-off slack    ``r18_port_skew_rc_reset.rst``
R68  ras_lane  record        0.000     0         +0.129     0         0    433,440 (cells)   ``r19_signoff.rst``
R69  ras       record        +0.390    0         +0.064     0         0    22,559 (cells)    ``r19_signoff.rst``
R70  ras_lane  sign-off      0.000     0         +0.129     0         0    433,440 (cells)   ``r19_signoff.rst``
R71  ras       sign-off      +0.390    0         +0.064     0         0    22,559 (cells)    ``r19_signoff.rst``
R72  ras       routed        +0.390    0         +0.064     0         0    sign-off slack    ``r19_signoff.rst``
R73  ras_lane  release       0.000     0         +0.129     0         0    433,440 (cells)   ``r19_signoff.rst``
R74  ras_lane  sign-off      0.000     0         +0.129     0         0    433,440 (cells)   ``r19_signoff.rst``
R75  ras       sign-off      +0.390    0         +0.064     0         0    22,559 (cells)    ``r19_signoff.rst``
R76  ras       release       +0.390    0         +0.064     0         0    22,559 (cells)    ``r19_signoff.rst``
===  ========  ============  ========  ========  =========  ========  ===  ================  =======================

Hold is the worst at the fast corner. R06 to R10 are the flow's own figures,
with the platform's extraction rules, which, as R14 to R17 found, reached
the timer without wire parasitics; R11 is the sign-off's slack check on the
routed lane of R08, with its own extraction, in both modes and at every
corner. R23 to R25 have no row here. R26 to R28 give sign-off's slack
check; R26 is the routed layout of commit 65ff382, and R28's overflow is
that left after global routing. The area of R06 to R10 is that of the placement before the tree. The top's utilization counts only the top's own cells
over its core less the lanes; the whole block's is 43.8% (R04 and R05 with
the floorplan check).

R27, R32 and R33 give the sign-off's slack check: R27 with the platform's
wire RC on commit 1c0946a, R32 and R33 with each level's fitted wire RC. R28
to R31 redo the global route of R27's tree with the lane's fitted wire RC
and are timed with it.

R51 to R54 are the bench's runs and the lane's gate-level runs, before and
after the runs were regrouped, on the layouts of the same flow build.

R55 to R57 time both netlists flat (``make flat-timing``) on the routed
levels of R49 and R50, in both modes. R56 ran on scratch copies of the SDCs,
broken so that the check must fail.

2 Cell counts
=============

The synthesized cell counts of the first synthesis of the whole RTL (R01) and
of the netlists placed in R04 and R05 are given below.

==========  ================  ==========  =========================================
Level       Cells             Registers   Note
==========  ================  ==========  =========================================
ras_lane    16,016            3,353       first synthesis of the whole lane (R01)
ras_lane    14,833            3,601       netlist of R04, after the RTL's last
                                          changes (80-entry FIFO and scan flops
                                          counted as registers)
ras         1,432             345         netlist of R05, lanes as black boxes
block       75,597            18,350      five lanes and the top
==========  ================  ==========  =========================================
