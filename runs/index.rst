=====================================
Bergelmir-RAS rasterizer: run records
=====================================

1 Runs
======

Every run of the layout that decided something is listed below, failed ones
too, with the record that gives it. Timing is at the slow corner (ss,
1.60 V, 100 C) with 5% derates, 300 ps setup uncertainty and scan flops.
Before the clock tree it uses ideal clocks, so hold is not yet judged. Area
is the placed standard-cell area, taps included, over the core less the
macros.

====  ========  ============  ========  ========  =========  ========  ===  ================  ===================================
Run   Level     Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2, util)  Record
====  ========  ============  ========  ========  =========  ========  ===  ================  ===================================
R01   ras_lane  synthesis     +0.10     0         n/a        n/a       n/a  176,000 (est.)    R01: lane count
R02   ras_lane  placement     -0.752    -2.151    n/a        n/a       n/a  218,756 (60.4%)   R02, R03: lane setup repair
R03   ras_lane  placement     +0.492    0         n/a        n/a       n/a  216,576 (59.8%)   R02, R03: lane setup repair
R04   ras_lane  placement     +0.524    0         n/a        n/a       n/a  220,190 (60.8%)   R04, R05: lane grid over the SRAMs
R05   ras       placement     +0.431    0         n/a        n/a       n/a  29,087 (4.9%)     R04, R05: lane grid over the SRAMs
R06   ras_lane  global route  n/a       n/a       n/a        10,709    n/a  214,516 (59.2%)   R06 to R11: clock trees and routing
R07   ras_lane  global route  +0.358    0         +0.146     8         n/a  214,516 (59.2%)   R06 to R11: clock trees and routing
R08   ras_lane  routed        +1.190    0         +0.033     0         0    214,516 (59.2%)   R06 to R11: clock trees and routing
R09   ras       global route  -1.491    -14.18    +0.503     1         n/a  28,580 (4.8%)     R06 to R11: clock trees and routing
R10   ras       routed        -0.546    -2.208    +0.092     0         0    28,580 (4.8%)     R06 to R11: clock trees and routing
R11   ras_lane  routed        +0.451    0         +0.144     0         0    sign-off slack    R06 to R11: clock trees and routing
R12   ras_lane  sign-off      +0.451    0         +0.144     0         0    215,490 (cells)   R12: lane's first sign-off
R13   ras       sign-off      -1.271    -12.16    +0.448     0         0    31,644 (cells)    R13: top's first sign-off
R14   ras       routed        -0.056    n/a       +0.433     0         0    sign-off slack    R14 to R18: top's tree balanced
R15   ras       routed        -0.0155   n/a       -0.694     0         0    sign-off slack    R14 to R18: top's tree balanced
R16   ras       routed        -0.087    -1.150    +0.088     0         0    flow, extracted   R14 to R18: top's tree balanced
R17   ras       routed        -0.0015   -0.0015   +0.082     0         0    sign-off slack    R14 to R18: top's tree balanced
R18   ras       routed        +0.202    0         +0.079     0         0    flow, extracted   R14 to R18: top's tree balanced
R19   ras_lane  sign-off      +0.451    0         +0.144     0         0    215,488 (cells)   R19, R20, R22: whole sign-off runs
R20   ras       sign-off      +0.203    0         +0.079     0         0    24,271 (cells)    R19, R20, R22: whole sign-off runs
R21   ras       routed        +0.213    0         +0.082     0         0    flow, extracted   R19, R20, R22: whole sign-off runs
R22   ras       sign-off      +0.212    0         +0.082     0         0    23,890 (cells)    R19, R20, R22: whole sign-off runs
R25   ras_lane  routed        -0.962    -1.884    +0.121     0         0    sign-off slack    R25 to R50: smoothed-edge store
R26   ras       sign-off      -1.047    -19.87    -0.043     n/a       0    4,271 (cells)     R26 to R28: top's clock trunk
R27   ras_lane  sign-off      0.000     0         +0.068     n/a       n/a  sign-off slack    R26 to R28: top's clock trunk
R28   ras       sign-off      +0.028    0         +0.085     6         0    2,598 (netlist)   R26 to R28: top's clock trunk
R29   ras_lane  global route  -0.059    -0.286    n/a        842       n/a  R27's placement   R27 to R34: layer RC of the lane
R30   ras_lane  global route  -0.000    0         n/a        974       n/a  R27's placement   R27 to R34: layer RC of the lane
R31   ras_lane  global route  -1.426    -33.656   n/a        78        n/a  R27's placement   R27 to R34: layer RC of the lane
R32   ras_lane  global route  -0.000    0         n/a        40        n/a  R27's placement   R27 to R34: layer RC of the lane
R33   ras_lane  routed        0.000     0         +0.137     0         0    414,797 (48.3%)   R27 to R34: layer RC of the lane
R34   ras       routed        -1.273    -55.52    +0.083     0         0    sign-off slack    R27 to R34: layer RC of the lane
R35   ras       routed        -0.541    -6.742    +0.084     0         0    sign-off slack    R25 to R50: smoothed-edge store
R36   ras_lane  routed        -1.588    -55.02    n/a        0         0    flow, extracted   R25 to R50: smoothed-edge store
R37   ras_lane  routed        0.000     0         +0.134     0         0    sign-off slack    R25 to R50: smoothed-edge store
R38   ras       routed        -0.421    -0.540    +0.068     0         0    sign-off slack    R25 to R50: smoothed-edge store
R39   ras       routed        +0.403    0         +0.075     0         0    sign-off slack    R25 to R50: smoothed-edge store
R41   ras_lane  sign-off      +0.075    0         +0.068     n/a       0    431,778 (52.3%)   R41 to R45: lane's tree
R42   ras_lane  routed        n/a       n/a       +0.116     n/a       0    428,936 (52.0%)   R41 to R45: lane's tree
R43   ras_lane  sign-off      +0.111    0         +0.076     n/a       0    447,016 (54.2%)   R41 to R45: lane's tree
R44   ras_lane  routed        n/a       n/a       +0.119     n/a       n/a  n/a               R41 to R45: lane's tree
R45   ras_lane  sign-off      +0.112    0         +0.075     n/a       0    446,157 (54.1%)   R41 to R45: lane's tree
R46   ras_lane  routed        0.000     0         +0.126     0         0    sign-off slack    R25 to R50: smoothed-edge store
R47   ras       routed        +0.609    0         +0.087     0         0    sign-off slack    R25 to R50: smoothed-edge store
R48   ras_lane  routed        0.000     0         n/a        0         0    sign-off slack    R25 to R50: smoothed-edge store
R49   ras_lane  sign-off      0.000     0         +0.126     0         0    437,571 (cells)   R25 to R50: smoothed-edge store
R50   ras       sign-off      +0.609    0         +0.087     0         0    22,035 (cells)    R25 to R50: smoothed-edge store
R51   ras_lane  gate level    n/a       n/a       n/a        n/a       n/a  n/a               R51 to R54: gate-level run times
R52   ras_lane  bench         n/a       n/a       n/a        n/a       n/a  n/a               R51 to R54: gate-level run times
R53   ras       bench         n/a       n/a       n/a        n/a       n/a  n/a               R51 to R54: gate-level run times
R54   ras_lane  gate level    n/a       n/a       n/a        n/a       n/a  n/a               R51 to R54: gate-level run times
R55   ras       flat timing   -0.336    -0.336    +0.086     n/a       n/a  R49, R50 levels   R55 to R57: flat timing
R56   ras       flat timing   -0.336    -0.336    +0.086     n/a       n/a  R49, R50 levels   R55 to R57: flat timing
R57   ras       flat timing   0.000     0         +0.086     n/a       n/a  R49, R50 levels   R55 to R57: flat timing
R58   ras       routed        +0.609    0         n/a        0         0    sign-off sdc      R58 to R67: port skew, RC, reset
R59   ras_lane  routed        0.000     0         +0.129     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R60   ras       routed        +0.411    0         +0.080     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R61   ras       routed        +0.544    0         +0.073     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R62   ras_lane  sign-off      0.000     0         +0.129     0         0    433,430 (cells)   R58 to R67: port skew, RC, reset
R63   ras_lane  routed        0.000     0         n/a        0         0    sign-off slack    R58 to R67: port skew, RC, reset
R64   ras_lane  routed        0.000     0         +0.129     0         0    433,440 (cells)   R58 to R67: port skew, RC, reset
R64   ras       routed        +0.304    0         +0.063     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R65   ras       sign-off      +0.304    0         +0.063     0         0    22,517 (cells)    R58 to R67: port skew, RC, reset
R66   ras       routed        +0.364    0         +0.065     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R67   ras       routed        +0.390    0         +0.064     0         0    sign-off slack    R58 to R67: port skew, RC, reset
R68   ras_lane  record        0.000     0         +0.129     0         0    433,440 (cells)   R68 to R76: whole sign-off, release
R69   ras       record        +0.390    0         +0.064     0         0    22,559 (cells)    R68 to R76: whole sign-off, release
R70   ras_lane  sign-off      0.000     0         +0.129     0         0    433,440 (cells)   R68 to R76: whole sign-off, release
R71   ras       sign-off      +0.390    0         +0.064     0         0    22,559 (cells)    R68 to R76: whole sign-off, release
R72   ras       routed        +0.390    0         +0.064     0         0    sign-off slack    R68 to R76: whole sign-off, release
R73   ras_lane  release       0.000     0         +0.129     0         0    433,440 (cells)   R68 to R76: whole sign-off, release
R74   ras_lane  sign-off      0.000     0         +0.129     0         0    433,440 (cells)   R68 to R76: whole sign-off, release
R75   ras       sign-off      +0.390    0         +0.064     0         0    22,559 (cells)    R68 to R76: whole sign-off, release
R76   ras       release       +0.390    0         +0.064     0         0    22,559 (cells)    R68 to R76: whole sign-off, release
R77   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R77 to R82: lists, bus tests
R78   ras_lane  routed        0.000     0         +0.129     0         0    equal to R74      R77 to R82: lists, bus tests
R78   ras       routed        +0.390    0         +0.064     0         0    equal to R75      R77 to R82: lists, bus tests
R79   ras_lane  bench         n/a       n/a       n/a        n/a       n/a  n/a               R77 to R82: lists, bus tests
R80   ras       bench         n/a       n/a       n/a        n/a       n/a  n/a               R77 to R82: lists, bus tests
R81   ras_lane  sign-off      0.000     0         +0.129     0         0    433,439 (cells)   R77 to R82: lists, bus tests
R82   ras       sign-off      n/a       n/a       n/a        0         0    not finished      R77 to R82: lists, bus tests
R83   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R83 to R94: shift mode, release
R84   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R83 to R94: shift mode, release
R85   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R83 to R94: shift mode, release
R86   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R83 to R94: shift mode, release
R87   ras       routed        n/a       n/a       n/a        0         0    sign-off sdc      R83 to R94: shift mode, release
R88   ras       record        +0.390    0         +0.064     0         0    sign-off slack    R83 to R94: shift mode, release
R89   ras_lane  sign-off      0.000     0         +0.129     0         0    433,439 (cells)   R83 to R94: shift mode, release
R90   ras       sign-off      +0.390    0         +0.064     0         0    22,559 (cells)    R83 to R94: shift mode, release
R91   ras       release       +0.390    0         +0.064     0         0    22,559 (cells)    R83 to R94: shift mode, release
R92   ras_lane  release       0.000     0         +0.129     0         0    433,439 (cells)   R83 to R94: shift mode, release
R93   ras       release       +0.390    0         +0.064     0         0    22,559 (cells)    R83 to R94: shift mode, release
R94   both      test          n/a       n/a       n/a        0         0    n/a               R83 to R94: shift mode, release
R95   ras_lane  sign-off      0.000     0         +0.129     n/a       n/a  sign-off slack    R95 to R102: lane margins
R96   ras_lane  lane margins  +0.178    0         n/a        n/a       n/a  R95's layout      R95 to R102: lane margins
R97   ras_lane  lane margins  n/a       n/a       n/a        n/a       n/a  bad inputs        R95 to R102: lane margins
R98   ras_lane  sign-off      0.000     0         +0.129     n/a       n/a  sign-off slack    R95 to R102: lane margins
R99   ras_lane  sign-off      -0.060    -0.250    +0.129     n/a       n/a  sign-off slack    R95 to R102: lane margins
R100  both      timing ECO    +0.178    0         +0.145     n/a       0    release layouts   R95 to R102: lane margins
R101  ras_lane  routed        +0.178    0         +0.129     0         0    433,430 (cells)   R95 to R102: lane margins
R102  both      margin table  +0.178    0         n/a        n/a       n/a  R101 and top      R95 to R102: lane margins
R103  ras_lane  ECO plan      n/a       n/a       n/a        n/a       n/a  14,330 gates      R103 to R113: tone reversal ECO
R104  ras_lane  ECO           -7.214    n/a       -0.107     n/a       n/a  R100's layout     R103 to R113: tone reversal ECO
R105  ras_lane  ECO           -3.741    n/a       -0.127     n/a       0    R100's layout     R103 to R113: tone reversal ECO
R106  ras       ECO           +0.081    n/a       -0.031     n/a       0    R100's layout     R103 to R113: tone reversal ECO
R107  both      ECO           -0.048    n/a       +0.113     n/a       0    R100's layout     R103 to R113: tone reversal ECO
R108  ras_lane  ECO           n/a       n/a       n/a        n/a       n/a  R101's layout     R103 to R113: tone reversal ECO
R109  both      ECO           +0.070    0         +0.114     n/a       0    R101's layout     R103 to R113: tone reversal ECO
R110  both      ECO           +0.106    0         +0.113     n/a       0    R101's layout     R103 to R113: tone reversal ECO
R111  ras_lane  ECO           +0.084    0         +0.096     n/a       0    R101's layout     R103 to R113: tone reversal ECO
R112  ras_lane  ECO           -0.135    n/a       +0.097     n/a       n/a  R101's layout     R103 to R113: tone reversal ECO
R113  both      ECO           +0.103    0         +0.097     0         0    584 added (lane)  R103 to R113: tone reversal ECO
R114  both      make test     n/a       n/a       n/a        n/a       n/a  clean clone       R114 to R123: sign-off of both releases
R115  ras_lane  sign-off      +0.178    0         +0.129     n/a       0    433,432 (cells)   R114 to R123: sign-off of both releases
R116  ras_lane  sign-off      +0.105    0         +0.097     n/a       0    436,838 (cells)   R114 to R123: sign-off of both releases
R117  ras       sign-off      +0.219    0         +0.074     n/a       0    22,449 (cells)    R114 to R123: sign-off of both releases
R118  ras       sign-off      +0.202    0         +0.074     n/a       0    release 1.1       R114 to R123: sign-off of both releases
R119  both      own checks    n/a       n/a       n/a        n/a       n/a  R115 to R118      R114 to R123: sign-off of both releases
R120  ras_lane  release run   n/a       n/a       n/a        n/a       n/a  stopped, memory   R114 to R123: sign-off of both releases
R121  ras_lane  release run   n/a       n/a       n/a        n/a       n/a  not ended         R114 to R123: sign-off of both releases
R122  ras       release run   +0.202    0         +0.074     n/a       0    release 1.1       R114 to R123: sign-off of both releases
R123  ras_lane  release run   +0.105    0         +0.097     n/a       0    release 1.1       R114 to R123: sign-off of both releases
R124  ras_lane  mutants       n/a       n/a       n/a        n/a       n/a  seed 2, before    R124 to R130: second mutant draw
R125  both      mutants       n/a       n/a       n/a        n/a       n/a  seed 2, after     R124 to R130: second mutant draw
R126  ras_lane  sign-off      +0.178    0         +0.129     n/a       0    433,432 (cells)   R124 to R130: second mutant draw
R127  ras_lane  sign-off      +0.105    0         +0.097     n/a       0    436,838 (cells)   R124 to R130: second mutant draw
R128  ras       sign-off      +0.219    0         +0.074     n/a       0    22,449 (cells)    R124 to R130: second mutant draw
R129  ras       sign-off      +0.202    0         +0.074     n/a       0    release 1.1       R124 to R130: second mutant draw
R130  both      own checks    n/a       n/a       n/a        n/a       n/a  R126 to R129      R124 to R130: second mutant draw
R131  both      RC check      +0.178    0         +0.129     n/a       0    98ed5a7           R131 to R141: lane faults
R132  both      bench         n/a       n/a       n/a        n/a       n/a  three new tests   R131 to R141: lane faults
R133  ras_lane  routed        +0.252    0         +0.141     n/a       0    dbe1a75           R131 to R141: lane faults
R133  ras       routed        +0.177    0         +0.065     n/a       0    dbe1a75           R131 to R141: lane faults
R134  ras_lane  routed        -0.010    n/a       +0.135     n/a       0    ac3b682           R131 to R141: lane faults
R135  ras_lane  routed        +0.124    0         +0.105     n/a       0    447,236 (54.2%)   R131 to R141: lane faults
R135  ras       routed        +0.320    0         +0.072     n/a       0    31,948 (5.4%)     R131 to R141: lane faults
R136  ras_lane  ECO, routed   +0.064    0         +0.070     n/a       0    release 1.1       R131 to R141: lane faults
R136  ras       ECO, routed   +0.293    0         +0.084     n/a       0    release 1.1       R131 to R141: lane faults
R137  ras_lane  sign-off      +0.126    0         +0.105     n/a       0    no verdict        R131 to R141: lane faults
R138  ras_lane  sign-off      +0.064    0         +0.070     n/a       0    FAIL (gatesim)    R131 to R141: lane faults
R139  ras       timing only   +0.319    0         +0.072     n/a       n/a  release 1.0       R131 to R141: lane faults
R140  ras       timing only   +0.292    0         +0.084     n/a       n/a  release 1.1       R131 to R141: lane faults
R141  both      own checks    n/a       n/a       n/a        n/a       n/a  make test passes  R131 to R141: lane faults
R142  ras_lane  RC check      +0.126    0         +0.105     n/a       0    R135's lane       R142 to R151: sign-off
R143  ras       routed        +0.305    0         +0.099     n/a       0    32,096 (5.45%)    R142 to R151: sign-off
R143  ras       ECO, routed   +0.279    0         +0.102     n/a       0    release 1.1       R142 to R151: sign-off
R144  both      make signoff  n/a       n/a       n/a        n/a       n/a  clean clone       R142 to R151: sign-off
R145  ras_lane  sign-off      +0.126    0         +0.105     n/a       0    433,576 (cells)   R142 to R151: sign-off
R146  ras_lane  sign-off      +0.066    0         +0.070     n/a       0    438,021 (cells)   R142 to R151: sign-off
R147  ras       sign-off      +0.304    0         +0.099     n/a       0    23,112 (cells)    R142 to R151: sign-off
R148  ras       sign-off      +0.278    0         +0.102     n/a       0    release 1.1       R142 to R151: sign-off
R149  both      own checks    n/a       n/a       n/a        n/a       n/a  R145 to R148      R142 to R151: sign-off
R150  both      mutants       n/a       n/a       n/a        n/a       n/a  seed 2, 1.0       R142 to R151: sign-off
R151  both      make test     n/a       n/a       n/a        n/a       n/a  clean clone       R142 to R151: sign-off
====  ========  ============  ========  ========  =========  ========  ===  ================  ===================================

Hold is the worst at the fast corner. R06 to R10 are the flow's own figures,
with the platform's extraction rules, which, as R14 to R17 found, reached
the timer without wire parasitics. R11 is the sign-off's slack check on the
routed lane of R08, with its own extraction, in both modes and at every
corner. No record gives R23, R24 or R40. R26 to R28 give sign-off's slack check.
R26 is the routed layout of commit 65ff382, and R28's overflow is that left
after global routing. The area of R06 to R10 is that of the placement before
the tree. The top's utilization counts only the top's own cells over its
core less the lanes, and the whole block's is 43.8% (R04 and R05 with the
floorplan check).

R27, R33 and R34 give the sign-off's slack check, R27 with the platform's
wire RC on commit 1c0946a, and R33 and R34 with each level's fitted wire RC.
R29 to R32 redo the global route of R27's tree with the lane's fitted wire
RC and are timed with it.

R64 names one flow run that built the lane and the top on it, and so has a
row for each level.

R51 to R54 are the bench's runs and the lane's gate-level runs, before and
after the runs were regrouped, on the layouts of the same flow build.

R77 and R83 to R87 are the top's ``sdc`` check alone, R84 to R87 on scratch
copies of the shift constraints with one line changed each. R78 rebuilt both
levels from synthesis with the generated cell lists, equal to R74 and R75.
R79 and R80 are the bench, coverage and mutant checks on the bench with the
standalone lane. R82 was cut off when the machine was shut down, and R91
failed because the lane had no passed run in its build folder. R94 is
``make test``, the command that CI runs, from a clean clone.

From R96 the lane's WNS is the worst setup slack of its endpoints other
than the store's latches, which read 0 ns while they borrow, and the
latches' least margin is given in the record (1.213 ns in R96 and R101).
R95, R98 and R99 are sign-off's slack check alone on a build of release
1.0, R98 and R99 with a scratch copy of the functional constraints that
bounds the latches' borrowing at 4.0 and 3.0 ns. R97 gave the margins
script two bad inputs, and both runs failed. R100 ran the timing ECO stage
in scratch build folders on the release's lane and top, and R101 rebuilt
the lane from routing with it. R102 is ``make stage-margins``.

R103 to R113 are the functional ECO of release 1.1 on the release 1.0
layouts of one build (R103 to R107 on R100's lane and top, R108 to R113 on
R101's), judged by the timing ECO stage and by sign-off's ``frozen``,
``equiv``, ``slack``, ``clocks`` and ``electrical`` checks. Their WNS is the
lane's, apart from its latches, except in R106, which is the top's. R103 is
the plan alone, and R108 stopped in the edit on moved cells.
R115 to R118 are the whole sign-off of both releases from one clean clone
of 6c03ffd, R116 and R118 being release 1.1. Their lane WNS is the one
apart from the latches, from R119's ``make lane-margins``.
R122 and R123 are the release runs of release 1.1 in that clone's build.
R124 and R125 are the sign-off's mutant check alone (``--seed 2``), before
and after five tests joined the bench. R126 to R129 sign off commit ab59cfa
in the build of R115 to R118, whose layouts they share, so their figures
equal those runs'.

R131 is the build of 98ed5a7 on which the RC check was reworked, with its
figures those of sign-off's slack check there. R133 to R136 are layouts of
the mended RTL: R133 with the layer RC fitted to routed length, R134 and
R135 with the values fitted to the flow's estimate, and R136 the ECO of
release 1.1 on R135 with the stricter plan. Their lane WNS is the one apart
from the latches, R133's and R135's after the flow's own extraction and
R134's before the timing ECO stage. R137 to R140 sign off R135 and R136,
and R141 is the project's own checks and ``make test`` from a clean clone.

R142 is the RC check with its new guard on R135's lane and that lane's
sign-off parasitics. R143 is the top laid out with its refitted layer RC,
with release 1.1's ECO on it, judged by sign-off's timing checks and the RC
check; its WNS and hold are the flow's setup and sign-off's hold. R144 is
``make signoff`` from a clean clone of 0c2b6d3, which built all four layouts
again (the lanes equal to R135 and R136, the tops to R143), and R145 to R149
are its sign-off runs and own checks, R146 and R148 being release 1.1. Their
lane WNS is the one apart from the latches, from R149's ``make
lane-margins``. R150 is the sign-off's mutant check alone with ``--seed 2``
on release 1.0's lane and top. R151 is ``make test`` from a clean clone of
9ab715e.

R55 to R57 time both netlists flat (``make flat-timing``) on the routed
levels of R49 and R50, in both modes. R56 ran on scratch copies of the SDCs,
broken so that the check must fail.

2 Cell counts
=============

The synthesized cell counts of the first synthesis of the whole RTL (R01),
of the netlists placed in R04 and R05, and of the netlists of the two
releases are given below. Cells leave out the SRAM macros and the lanes at
the top; registers are flip-flops, and the store's latches are counted
apart.

==========  =======  ========  ==========  =======  ======================================
Level       Release  Cells     Registers   Latches  Note
==========  =======  ========  ==========  =======  ======================================
ras_lane    n/a      16,016    3,353       n/a      first synthesis of the whole lane (R01)
ras_lane    n/a      14,833    3,601       n/a      netlist of R04, before the store
ras         n/a      1,432     345         n/a      netlist of R05, lanes as black boxes
ras_lane    1.0      29,851    2,545       10,240   netlist with the store, 522 clock gates
ras         1.0      1,432     345         n/a      lanes as black boxes
block       1.0      150,687   13,070      51,200   five lanes and the top
ras_lane    1.1      30,088    2,575       10,240   the patched RTL, as the ECO reads it
ras         1.1      1,452     347         n/a      the patched RTL, lanes as black boxes
block       1.1      151,892   13,222      51,200   five lanes and the top
==========  =======  ========  ==========  =======  ======================================

The ECO's layout of release 1.1 takes 584 cells into the lane's released
layout and 210 out of it, and 111 into the top's and 32 out (R113).
