=======================================
R06 to R11: clock trees and routing
=======================================

1 Lane
======

The first global route of the lane (R06) overflowed by 10,709 tracks, mostly
over both SRAMs, with 20% of the die over capacity. Turned R90, each SRAM
blocks met1 to met3, so wires can cross the SRAM column only in the channel
and the two margins. The placer had filled the east strip with ordinary logic
(602 flops, about 3,200 cells), whose 160 nets then had to cross the column.

Two changes followed, each from the congestion map:

* An exclusive region keeps the east strip for the 64 write-data registers
  that drive ``din0``. Overflow fell to 471 tracks, all in the south margin,
  where 411 cells had been placed.
* A soft blockage over the south margin left 8 tracks of overflow at the SRAM
  corners (R07), which detailed routing closed.

The west strip now places at 77%. The routed lane (R08) has no router DRC
and no antenna violation. Its tree has 2.5 to 2.6 ns of latency and 163 ps
of skew, and the hold repair added 106 buffers. The runs are listed below.

====  ============  ========  =========  ========  =====
Run   Stage         WNS (ns)  Hold (ns)  Overflow  DRC
====  ============  ========  =========  ========  =====
R06   global route  n/a       n/a        10,709    n/a
R07   global route  +0.358    +0.146     8         n/a
R08   routed        +1.190    +0.033     0         0
====  ============  ========  =========  ========  =====

The sign-off's slack check on R08 first failed in the shift mode only:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -3.7824 ns (at least 0), rst_n to u_ctrl.stat_line_done$_SDFF_PP0_/D
   fail recovery/shift/ss_100C_1v60: -2.4389 ns (at least 0), rst_n to u_aet.ram_write_data[12]$_DFFE_PP0P_/RESET_B

In shift ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches
every flop through the bypass within the 4 ns that its constraint allows for
the functional mode. The tester holds the resets inactive while it shifts,
and the shift constraints now say so by case analysis. The same layout then
passed (R11):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 70 s
   figures: period_ns=10 setup_slack_ns=0.45081 hold_slack_ns=0.14362

2 Top
=====

The top routes with no router DRC or antenna violation and one track of
global overflow by the west-edge pins, none in the south channel (R09, R10).
Its timing misses setup at the slow corner by 0.546 ns on nine lane inputs
(``pix_ready``, ``scan_en``, ``edge_data``).

The cause is the reference of the top's port budgets. Every ``clk`` register
is inside a lane, and the mean clock arrival that the budgets count from
leaves out hard blocks, so at the top the budgets count from the ideal clock,
while the lanes' registers see about 1.7 ns of the top's tree plus about
2.5 ns of their own. Inputs with a minimum delay of 0 then need over 4 ns of
hold buffering, and the top's hold repair inserted 1,087 buffers. With a hold
margin of 0.15 ns, outputs missed setup by 0.97 ns and, once extracted,
parameter paths missed hold by 0.22 ns. With 0.50 ns hold is met at both
corners and the nine inputs miss setup behind their hold buffers. A tree of
larger clock buffers was tried and raised the top's latency from 1.74 to
2.75 ns, so it was taken back.

The fix is open. The top's budgets must count from the lanes' register
arrival, and the control-domain tree at the top must be balanced to it, so
that the parameter bus and status paths between the domains see no skew of
several nanoseconds. The miss is listed in ``signoff/pending``.
