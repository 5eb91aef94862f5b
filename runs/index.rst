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
R41  ras_lane  sign-off      +0.075    0         +0.068     n/a       0    431,778 (52.3%)   lane tree, R41 to R45
R42  ras_lane  routed        n/a       n/a       +0.116     n/a       0    428,936 (52.0%)   lane tree, R41 to R45
R43  ras_lane  sign-off      +0.111    0         +0.076     n/a       0    447,016 (54.2%)   lane tree, R41 to R45
R44  ras_lane  routed        n/a       n/a       +0.119     n/a       n/a  n/a               lane tree, R41 to R45
R45  ras_lane  sign-off      +0.112    0         +0.075     n/a       0    446,157 (54.1%)   lane tree, R41 to R45
===  ========  ============  ========  ========  =========  ========  ===  ================  =======================

Hold is the worst at the fast corner. R06 to R10 are the flow's own figures,
with the platform's extraction rules, which, as R14 to R17 found, reached
the timer without wire parasitics; R11 is the sign-off's slack check on the
routed lane of R08, with its own extraction, in both modes and at every
corner. R41 to R45 give sign-off's worst setup endpoint, since its setup
figure reads 0 where the store's latches borrow time, and their area is the
routed cell area. The area of R06 to R10 is that of the placement before the tree. The top's utilization counts only the top's own cells
over its core less the lanes; the whole block's is 43.8% (R04 and R05 with
the floorplan check).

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
