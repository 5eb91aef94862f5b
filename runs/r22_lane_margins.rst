==========================================================
R95 to R102: the lane's setup margins through its latches
==========================================================

1 Cause
=======

The smoothed-edge store's 10,240 latches (``u_store.*.u_word.held*``) open
on the rising edge of their entry's gated clock, and the store's flops
launch the write data on the same edge. Every write therefore borrows time
from its latch, and the timer gives a latch that borrows a setup slack of
exactly 0 ns. Sign-off's setup figure for the lane has read 0 ns since
R46, and the documents gave no setup margin for it.

The timing ECO stage compared that same worst slack with its 0.05 ns
margin, so it repaired every build of the lane. On the release build its
setup repair found nothing to mend, and the one change came from a slew
fault. ``_29133_`` (``o21ai_1``) drove its net at 1.13 ns against the
limit of 1.0 ns at ss. Both ends of the net were listed as violators, so
the driver was sized up twice in one round, to ``o21ai_4``, which no
longer fitted and was moved 4.6 um by legalization. The stage then
unlocked every locked cell, which were the two SRAMs and the 10,918 tap
cells, so that the final DEF gave them as placed rather than fixed.

2 Figures on the release layout (R95 to R97)
============================================

A build of release 1.0 was copied into the build folder. Sign-off's slack
check on it (R95, ``signoff run signoff/ras_lane.toml --only slack``)
passed with a setup figure of 0 ns and hold +0.129 ns, and left its own
extraction in ``parasitics/ss_100C_1v60.spef`` of its folder. ``make
lane-margins`` (``scripts/lane_margins.tcl``) times the final DEF on that
SPEF as sign-off does, with the lane's functional constraints at ss, and
gives the worst setup slack of each kind of endpoint other than latches and
each latch's borrowing, read from the timer's report of its worst path
(R96):

.. code-block:: text

   margins flops       0.178  u_renderer.beat_data[21]$_DFFE_PP0P_/D
   margins macros      4.298  u_aet.u_ram.u_sram_low/addr1[4]
   margins ports       1.209  stat_line_done
   margins bounds      2.594  _18739_/A1
   margins registers   0.178  u_renderer.beat_data[21]$_DFFE_PP0P_/D
   margins latches   10240
   margins least       1.213  borrowed 3.060 of 4.273  u_store.g_way[0].g_entry[25].u_word.held[13]$_DLATCH_P_
   margins largest     1.213  borrowed 3.060 of 4.273  u_store.g_way[0].g_entry[25].u_word.held[13]$_DLATCH_P_

The lane's figures are given below.

===============================================  ==========================
Figure at ss on sign-off's parasitics            R96
===============================================  ==========================
Setup WNS, flops, clock gates and recovery       +0.178 ns
Setup WNS, SRAM pins                             +4.298 ns
Setup WNS, output ports                          +1.209 ns
Setup WNS, reset bound                           +2.594 ns
Latch borrowing                                  1.106 to 3.060 ns
Most a latch may borrow                          4.139 to 4.716 ns
Least latch margin                               1.213 ns (3.060 of 4.273)
===============================================  ==========================

The latch that borrows most is also the one with the least margin. Its
write data passes two inverters and four buffers on the way from the
store's ``part_data`` flop. The flops' worst endpoint has the 0.178 ns that
sign-off lists for it among its own endpoints. The flow's own extraction
(``6_final_slow.spef``) gives every figure above unchanged.

The script stops with an error when any part of its input cannot be read:
no clock, a loaded driver without parasitics, no endpoint apart from the
latches, no latch, or a latch without both borrowing figures. It was run twice on bad inputs
(R97), and both runs failed as they must:

.. code-block:: text

   the top's SPEF in place of the lane's:
   Error: lane_margins.tcl, 54 margins: 41181 loaded drivers without parasitics, ...
   a scratch SDC with a false path to one latch:
   Error: lane_margins.tcl, 72 latch borrowing: 10239 paths read for 10240 latch data pins

3 Proposed bound on the borrowing (R98, R99)
============================================

A latch is open for the high phase of ``clk``, 5.0 ns. The bound keeps
1.0 ns of that phase back from borrowing: the latch's setup time at ss
(up to 0.55 ns on the store), the closing edge's earlier arrival against
the opening edge (up to 0.31 ns) and the clock reconvergence pessimism
(0.02 ns), rounded up. The proposed constraint is therefore the following,
for the functional constraints of the lane:

.. code-block:: tcl

   # The store's latches may borrow at most 4.0 ns of their 5.0 ns open phase.
   # The 1.0 ns kept back covers the latch's setup at ss (up to 0.55 ns), the
   # gate clock's falling edge arriving early (up to 0.31 ns) and CRPR.
   set_max_time_borrow 4.0 [get_cells {u_store.*.u_word.held*}]

4.0 ns lies below the most that any latch may borrow (4.139 ns), so the
constraint only tightens. It was read from a scratch copy of the
constraints in the release layout's slack check (R98), and at 3.0 ns, below
the largest borrowing, to see a latch past the bound (R99).

=====  =====  ================  ==============  ==================
Run    Bound  Slack check       Setup figure    Latches past bound
=====  =====  ================  ==============  ==================
R95    none   pass, 42 items    0 ns            n/a
R98    4.0    pass, 42 items    0 ns            0
R99    3.0    fail              -0.060 ns       8
=====  =====  ================  ==============  ==================

The bound does not turn sign-off's figure into a margin. A latch within it
still reads exactly 0 ns, so the figure stays 0 ns as long as any latch
borrows. What changes is what 0 ns certifies: with the bound, every write
settles at least 1.0 ns before its latch closes, and a write past the bound
reads as negative slack by the amount it is late, as R99 shows for eight
latches, six of them bit 13 of entries of way 0. The release passes with the bound, 0.940 ns
inside it. The constraint is not in the lane's constraints. The SDC files
are in the key of the lane's synthesis, so adding it lays out the lane
again from synthesis. It carries the comment that sign-off asks of an
exception, but the constraint and exception checks were not run on it.

4 The timing ECO stage (R100, R101)
===================================

The stage's trigger now takes the worst setup slack of the endpoints other
than latches, and each latch's margin at both corners, against
``ECO_SETUP_MARGIN``, with hold against ``ECO_HOLD_MARGIN`` and the slew,
capacitance and fanout faults as before. The driver of a net over its
limit is sized once a round, however many of the net's pins are listed.
Cells that the stage did not lock keep their status.

With ``ECO_KEEP_ORIGINS=1`` (integration notes, section 9) every cell keeps
its origin. The stage was run through the project's own ``eco`` function
in scratch build folders on the databases below (R100).

=================================  =====================  ==============================================
Database                           Setting                Result
=================================  =====================  ==============================================
lane, release's 5_route (after     default                unchanged, no endpoint below the margins
its ECO)
lane, routed before the ECO        default                ``_29133_`` to ``o21ai_2``, 0 faults left, 4
                                                          nets routed again, nothing moved
top, release's 5_route             default                setup +0.390 ns, hold +0.064 ns, unchanged
lane, routed before the ECO        keep origins, setup    4 cells sized up, 13,679 held, no buffer,
                                   margin 0.3 ns          every cell at its origin
lane, as above, sizing down        keep origins, setup    178 cells resized, 70 buffers, two cells
allowed (scratch copy)             margin 0.3 ns          placed anew by the repair put back and held
lane, as above, sizing down        keep origins, setup    stopped, 2 cells moved or removed by
allowed, origins not restored      margin 0.3 ns          legalization
(scratch copy)
=================================  =====================  ==============================================

In the runs with a 0.3 ns margin the repair reached 0.299 ns by its own
count. Extracted again and timed by ``make lane-margins``, the layout that
the mode left gave +0.299 ns at its flops (from +0.178 ns), with the latch
margins unchanged, and a comparison of the DEF before and after found the
four resized cells and no cell moved or gone. With sizing down allowed the
repair changed 178 cells for the same result, so the mode does not size
cells down. In that run the repair also placed ``rebuffer9158`` and
``rebuffer9276`` anew as ``bufinv_8``, in another row and the other way
round. The stage puts every cell back at its origin after the repair and
holds a cell that no longer fits there. A scratch copy without that step
stopped as below, which is the origin check seen to fail:

.. code-block:: text

   Error: eco_timing.tcl, 361 eco: 2 cells moved or removed by legalization: rebuffer9158 rebuffer9276

The lane was then built in the build folder (R101, ``make ras_lane-final
NUM_CORES=8``, 2 min 44 s) on the copied release stages. Synthesis ran
again, since ``flow.mk`` is in its key, and gave the same netlist, so
placement to global route were reused. The route key had changed with the
stage's scripts, so the route ran again and gave a ``5_2_route.odb`` equal byte for
byte to the release's. The stage printed:

.. code-block:: text

   eco before setup 0.178 ns (u_renderer.beat_data[21]$_DFFE_PP0P_/D), hold 0.145 ns
   eco before latches at slow 1.213 ns, 3.061 of 4.273 ns borrowed (...)
   eco before latches at fast 3.554 ns, 1.283 of 4.837 ns borrowed (...)
   eco before 2 slew, capacitance and fanout violations
   eco sizing round 1: 1 drivers sized up, 0 left as they are, 0 violations left
   eco: 1 new or resized cells
   eco: 4 nets routed again

The stage does not leave the release lane unchanged, because its routed
database holds a real slew fault, but it runs no setup repair on it. On the
release's own database after its ECO, where the fault is mended, it leaves
the lane unchanged (R100). The rebuilt lane differs from the release as
below.

=====================================  =====================  =====================
Lane                                   Release                R101
=====================================  =====================  =====================
``_29133_``                            ``o21ai_4``, moved     ``o21ai_2``, in place
                                       4.6 um
Cells, fill and decap left out         49,355                 49,355
SRAMs and tap cells in the DEF         placed                 fixed
Sign-off setup figure                  0 ns                   0 ns
Setup WNS, other endpoints             +0.178 ns              +0.178 ns
Least latch margin                     1.213 ns               1.213 ns
Hold (sign-off, worst corner)          +0.129 ns              +0.129 ns
=====================================  =====================  =====================

Twelve of sign-off's checks passed on the rebuilt lane (placement, macros,
grid, routing, antenna, DRC, LVS, parasitics, electrical, slack,
constrained and clocks), with a cell area of 4.3343e5 um2 as the partial
run prints it. ``make lane-margins`` on its sign-off extraction gave the
figures of R96, with the SRAM pins at +4.300 ns. Built once more after the last edits to the
stage's scripts, the lane's final DEF, GDS and netlist came out equal byte
for byte.

5 Setup margin per stage (R102)
===============================

The flow's reports now give a level's latch count, and for a level with
latches the worst slack of its other endpoints and the latches' least
margin. ``make stage-margins`` takes the lower of the two as the lane's
figure at each stage that gives them. It ran on the rebuilt lane (R101)
and the release build's top:

.. code-block:: text

   Stage         ras_lane WNS  ras_lane drop  ras_lane latches  ras WNS  ras drop  Largest drop  Margin
   placement     -0.505        -0.827         1.639             0.752    0.059     0.160         0.260
   clock tree    0.322         0.249                            0.693    0.235     0.144         0.244
   global route  0.073         -0.105         1.205             0.458    0.068     0.000         0.100
   routed        0.178         0.000          1.213             0.390    -0.202    0.000         0.100
   extracted     0.178                        1.213             0.592              0.000         0.100

The clock tree's row is the repair's own figure, which the flow does not
split. The margin after the tree falls from 0.422 ns (R73) to 0.244 ns,
since the lane's drop from there is now 0.144 ns against the extracted
0.178 ns rather than against 0 ns. The script fails on reports that give
no latch figures for a level with latches, as it did on the release
build's own reports:

.. code-block:: text

   FAIL .../ras_lane/reports/place_slow.rpt: no latch figures for a level with latches

6 Not checked
=============

* The rest of the rebuilt lane's whole sign-off (function, power, drop,
  corners, constraints, exceptions, record). Its views were not written
  again, and the top was not built on it.
* The functional ECO mode on a real patch. It was tried only with a raised
  setup margin on the release lane, and the layout that it left was not
  signed off.
* The top's route stage runs again on its next build, since the stage's
  scripts are in its key. Its ECO was tried on the release's top database
  only.
* The proposed bound under the sign-off's constraint and exception checks.
