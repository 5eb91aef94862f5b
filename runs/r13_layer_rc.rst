================================
R27 to R34: layer RC of the lane
================================

1 Runs
======

The lane was routed on commit 1c0946a with the platform's wire RC (R27),
and its layer RC was fitted to sign-off's extraction of that layout. The
global routes of R27's clock tree were then redone with the fitted values in
four settings (R29 to R32), and the lane was routed from placement with the
fitted values and both changes below (R33). The top was routed again on R33's
views (R34). Every run used ``NUM_CORES=4``.

The runs are listed below. Slack is setup at ss_100C_1v60 in the func mode.
"Global route" is the flow's report after the stage's repair, with the wire
RC that the run used, and "routed" is the flow's own extraction of
``final.def``. Overflow is the router's last count of gcell edges over the
adjusted capacity.

=====  =========================================  ============  ========  =========  ===============
Run    Wire RC and global-route setting           Global route  Routed    Overflow   Sign-off
=====  =========================================  ============  ========  =========  ===============
R27    platform values, stock                     -0.023        -0.000    773        0.000, +0.068
R29    fitted (R27), stock                        -0.059        -0.000    842        not run
R30    fitted, crowding factors at 1              -0.000        not run   974        not run
R31    fitted, full east-strip capacity           -1.426        not run   78         not run
R32    fitted, crowding at 1, east strip          -0.000        not run   40         not run
R33    as R32, the lane from placement            -0.000        -0.000    22         0.000, +0.137
R34    top on R33's views, its own fitted values  -0.918        -1.273    0          -1.273, +0.083
=====  =========================================  ============  ========  =========  ===============

The sign-off column gives setup (func, ss) and hold (func, ff) in ns, from
the runs ``lane_base_slack`` (R27) and ``ras_lane.slack`` (R33) of
``signoff run signoff/ras_lane.toml --only slack`` and ``ras.slack`` (R34)
of ``signoff run signoff/ras.toml --only slack``. In the lane every one of
the 42 timing items passed in both runs, and each run failed only on the
stale pending row ``ras_lane:slack``. With the row removed, the same check on
R33 passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 280 s
   figures: period_ns=10 setup_slack_ns=0 hold_slack_ns=0.13655

The lane's setup slack is exactly zero because latches of the store borrow
time. The routed lane of R33 has no router DRC and no antenna violation.

2 Cause
=======

The global routes themselves are not long. The router's estimate runs its wires
from pin to pin along the global routes, and on R27 their length (read from
an estimate with 1 ohm/um on every layer) was 0.998 times the routed length.
The figure of 1.37 (1.46 on the floorplan before the store) is the router's
total, GRT-0018, which adds one gcell to every wire:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 2599367 um          (R27, global route)
   global route by layer  met1 349054  met2 760592  met3 374517  met4 404550 um
   detailed route         met1 452053  met2 721917  met3 318411  met4 433957 um

Two things made the estimate slow with the fitted values, both seen by
timing R27's global routes again with each set of values:

* The estimate raises each layer's capacitance where wires crowd. On R27 its
  capacitance was 1.26 times the layer value times the wire length, on every
  class of net. The fitted values are means over all routed wires and hold
  that coupling already, so it was counted twice. Held at 1, the factors
  leave 1.10 times, mostly on short wires, which is the capacitance that
  the router adds at the ends of each segment.
* The SRAMs block met1 to met4 over nearly all of the column (met4 by 143
  obstructions of the macro), so every wire to the write registers runs in
  the 45 um east strip. About 150 of them pass the upper SRAM's north-east
  corner, where the vertical capacity after the platform's 20% cut is 13 to
  22 tracks a gcell. The router sent eight nets round through the west
  strip and the channel, estimated at 1,700 to 2,300 um against
  half-perimeters of 270 to 750 um. The detailed router routed them straight
  down the strip, ``net3399`` in 432 um against 2,182 um estimated.

The estimate's capacitance over the routed nets of R27, against sign-off's
extraction (run ``lane_base_slack``), is given below for each class of net.
"Length" is the router's per-net length, a gcell added to each wire, over
the routed length.

======================  ======  ======  =========  ========  ======  =============
Class                   Nets    Length  Extracted  Platform  Fitted  Fitted, flat
======================  ======  ======  =========  ========  ======  =============
clock                   1,254   1.32    68.68 pF   1.04      1.31    1.13
store                   10,860  2.04    14.99 pF   1.14      1.31    1.23
SRAM pins               168     1.18    4.52 pF    1.02      1.29    1.20
long (HPWL > 300 um)    743     1.09    78.52 pF   0.94      1.23    0.98
east-strip detours      8       1.78    1.81 pF    1.70      2.05    1.81
other                   22,994  1.42    207.46 pF  1.03      1.24    1.11
all                     36,027  1.36    375.97 pF  1.02      1.26    1.10
======================  ======  ======  =========  ========  ======  =============

The platform's capacitance lies 5 to 32% a layer below the values fitted on
R27, and the crowding factors made up for it, which is why the lane's
estimate agreed with the platform's values.

The slack on the same global routes of R27 is given below. The extracted
slack is 0.000 ns.

==========================  ==========  ==========
Wire RC                     WNS (ns)    TNS (ns)
==========================  ==========  ==========
platform                    -0.023      -0.023
fitted                      -1.030      -21.712
fitted, crowding at 1       -0.333      -0.385
==========================  ==========  ==========

The last figure is one path, ``u_matcher.new_head_valid`` to
``u_aet.ram_write_data[4]``, through a detoured net in the east strip.

3 Fix
=====

* The lane's flow takes the fitted values through a script of the tools
  folder that holds the crowding factors at 1 (``FITTED_RC_SCRIPT``), in
  placement, repair, global route and the flow's reports. The top keeps its
  fitted values alone.
* ``flow/scripts/lane_route.tcl``, run before global routing, leaves met2 and
  met4 their whole capacity east of the SRAM column and keeps the platform's
  cut everywhere else.
* ``flow/scripts/layer_rc.tcl`` holds the lane's values fitted to R27 (run
  ``lane_base_slack``), and the top's values fitted to ``top_bal12``.

R29 to R32 start from R27's placement and tree, which were made with the
platform's values. The slack after the stage's repair is a poor judge here,
because the repair spends cells until its own estimate meets. With the stock
settings (R29) it inserted 1,941 buffers, against 467 in R27 and 721 in R32.
With the crowding factors alone (R30) four nets still ran round the column,
8,006 um beyond their half-perimeters, and 974 gcell edges stayed over
capacity. With full east-strip capacity alone (R31) the repair left the reset
tree's recovery at -1.426 ns. Both together (R32) left no such net and 40
edges over. R33 placed the lane at 48.3% (414,797 um2), against 47.6%
(409,199 um2) in R27, and its repair at global route inserted 381 buffers.

4 Checks
========

``make check-rc CHECK_LEVELS=ras_lane SIGNOFF_RUN_ras_lane=ras_lane.slack``
checked the values fitted to R27 on R33, which they were not fitted to:

.. code-block:: text

   extract   37061 routed nets, 380.928 pF; largest net difference to sign-off's SPEF 0.0973 fF
   FAIL      extraction: net6882 0.014620 pF, sign-off 0.014522 pF
   wns       global route -0.000 ns, extracted +0.000 ns (sign-off run ras_lane.slack, func ss_100C_1v60)
   pass      wns: gap -0.000 ns within 0.3 ns

The check stops before its capacitance table, since its own extraction of
one net, ``net6882`` (the lower SRAM's ``addr1[6]``), differs from
sign-off's by 0.097 fF, beyond its bound of 0.1% and 0.01 fF. Sign-off's
SPEF gives that net's coupling to one neighbour as 0, because the extraction
grounds couplings under 0.1 fF (RCX-0440), and the check's unmerged
extraction keeps this one. The check was left as it is. The per-layer
figures below were computed by the check's own functions from the table that
it had measured, so the capacitance target is met on R33, but
``make check-rc`` fails.

=====  ===========  ==============  ==============  =======
Layer  Length (um)  Estimated (pF)  Extracted (pF)  Error
=====  ===========  ==============  ==============  =======
met1   455,582      83.071          83.128          -0.07%
met2   737,217      128.497         128.930         -0.34%
met3   329,973      75.980          76.596          -0.81%
met4   424,533      92.595          92.274          +0.35%
=====  ===========  ==============  ==============  =======

5 Top
=====

The top was routed again on R33's views with its own fitted values and no
other change (R34). ``make check-rc CHECK_LEVELS=ras SIGNOFF_RUN_ras=ras.slack``
checked the top's values, fitted to ``top_bal12``, on R34:

.. code-block:: text

   met1  116795 um  estimated 19.766 pF  extracted 20.216 pF  -2.23
   met2   61973 um  estimated  9.144 pF  extracted  9.147 pF  -0.04
   met3   60499 um  estimated 10.671 pF  extracted 11.166 pF  -4.44
   met4   21260 um  estimated  3.557 pF  extracted  3.680 pF  -3.34
   pass      capacitance: 0 layers beyond 5% of sign-off's extraction
   wns       global route -0.918 ns, extracted -1.273 ns (sign-off run ras.slack, func ss_100C_1v60)
   FAIL      wns: gap +0.355 ns beyond 0.3 ns

The gap comes from the ECO rather than from the wire RC. The top's timing
ECO found -0.827 ns of setup and -0.597 ns of hold on the routed top, and
changed 1,530 cells and 2,014 nets. Against the routed top before the ECO,
the global-route figure is 0.091 ns pessimistic. The check compares with the
layout after the ECO. The worst sign-off path is ``scan_en`` into
``g_lane[4].u_lane`` (-1.273 ns, 319 endpoints), under the open row
``ras:slack``. The lane's ECO changed no cell in R33.

6 Not checked
=============

* R30 to R32 were judged at global route only, and none of R29 to R32 was
  signed off.
* R27 is the same run as in the record of R26 to R28, seen here for its
  wire RC.
* No whole sign-off, equivalence, scan or own-check run was made on R33.
