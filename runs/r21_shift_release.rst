========================================================
R83 to R94: the shift mode's constraints and the release
========================================================

1 The shift mode's constraint check (R83 to R88)
================================================

The top's ``sdc`` check had stayed open since R28 on the shift mode's edge
and pixel port budgets, which it read against a mean clock arrival of 0
where the functional mode's read the same numbers against 5.025 ns. The
row in the pending list called this a fault of the sign-off command. R83
repeated ``signoff run signoff/ras.toml --only sdc`` on the rebuilt layout
of 70f38da and gave the same two failures. R84 to R87 then each changed one
line of a scratch copy of the shift constraints and ran the same check on
the same layout. Their results are given below.

=====  ===============================================  ===================
Run    Change to the shift constraints                  ``sdc``
=====  ===============================================  ===================
R83    none                                             19 of 21, open
R84    ``ctrl_clk`` divided by two, as in ``func``      18 of 21, open (and
                                                        its period, 80 ns,
                                                        over the limit)
R85    resets not held by case analysis                 19 of 21, open
R86    ``clk`` at 10 ns, as in ``func``                 19 of 21, open
R87    ``scan_en`` not held by case analysis            21 of 21, pass
=====  ===============================================  ===================

The failures in R83 to R86 read as below.

.. code-block:: text

   fail input_delay/shift: edge_data[0], edge_data[100], edge_data[101]
   and 172 more: [5.025, 9.025] ns against the mean clock arrival at
   ss_100C_1v60 (min at most 0, max at least 4); pix_ready[0], ...

So the failure follows the case analysis on ``scan_en``, not the divided
clock that the pending row named. Every ``clk`` register of the die is
inside a lane, which the top sees through its timing view. With
``scan_en`` held at 1, no register of the top lies on a path from a
``clk`` port. With it free, ``scan_en`` reaches the control registers, whose
mean arrival (5.025 ns) is the one that the budgets are written against.
The check's own reports give no mean, so the runs show only that the
check's reading depends on that case analysis. The row's reason, a fault of
the command, was not shown, and the row is removed.

The top's shift constraints now leave ``scan_en`` free, so the mode times
the capture paths at 25 MHz as well as the shift paths (specification,
section 8.1). Nothing that was timed before is left out. R88 ran ``sdc``,
``constrained``, ``exceptions``, ``clocks``, ``slack``, ``electrical``,
``corners`` and ``parasitics`` on the same layout with the change, and each
passed. It wrote the top's timing figures to ``runs/signoff.csv`` with
``--record``: 3,286 timed endpoints against 2,938 and 7 exceptions against
8, with setup (+0.390 ns) and hold (+0.064 ns) unchanged. The same checks
had passed first on a scratch copy.

2 Whole sign-off of a963105 (R89, R90)
======================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=7`` ran from a clean clone of commit
a963105 with an empty build folder. The flow rebuilt both levels in about 7
minutes. The final DEF and GDS of each level equal those of the clean
rebuild of 70f38da (R81), byte for byte, and the hand-off's files differ from
that build's only in the top's shift constraints, their resolved copies and
the date line of each SPEF. The verdicts are below.

.. code-block:: text

   SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   SIGNOFF PASS ras: 31 passed; not applicable: frozen, rebuilt, faults

The main figures of both runs are given below.

==========================  =====================  =====================
Figure                      ras_lane (R89)         ras (R90)
==========================  =====================  =====================
Setup slack, ss             0 ns (latches borrow)  +0.390 ns
Hold slack, ff              +0.129 ns              +0.064 ns
Clock-pin slew, tt          125.9 ps               110.7 ps
Port skew                   0.421 ns               0.020 ns
Static IR drop              0.026%                 0.0155%
Power on the workload       50.38 mW               253.98 mW (lanes at
                                                   50.38 mW each)
Lines, branches             100%, 99.0%            100%, 99.2%
Mutants, all and control    27 of 30, 20 of 20     28 of 30, 19 of 20
Gate level                  24 of 24, 3,709 s      24 of 24, 338 s
Bench runs, all together    60 s                   49 s
DRC, LVS                    pass, 186 items        pass, 101 items
==========================  =====================  =====================

The runs shared the machine with the release runs below, so their times
are those of a loaded machine. The survivors are the lane's 11, 13 and 18
and the top's 11, 13 and 100, as in R74, R75, R79 and R80:

.. code-block:: text

   survivor 11 (all): rtl/ras_lane.sv:277: 'assign datapath_idle =
   !record_valid' stuck at 0, in the logic of u_ctrl.datapath_idle
   survivor 13 (all): rtl/ras_aet_ram.sv:36: '~write_enable' stuck at 0, in
   the logic of u_aet.u_ram.read_data
   survivor 18 (all): rtl/ras_aet.sv:188: '!read_latched' inverted, in the
   logic of u_aet.idle
   survivor 100 (control): rtl/ras_regs.sv:71: u_regs.s_axi_wvalid stuck at
   1 in 'write_ready & s_axi_awvalid & s_axi_wvalid'

Every one of the project's own checks passed in the same run: scan shift
(2 chains of 1,272 in the lane, 10 of 1,272 and one of 343 at the top),
reset simulation, the cell check, the RC check (every layer within 3.2%,
global-route WNS gaps 0.000 ns and +0.068 ns), flat timing in both modes
(setup 0.000 ns, hold +0.064 ns at ff), the layout figures and the stage
margins. The flat shift mode now also times the capture paths.

3 Release runs (R91 to R93)
===========================

The release bars were applied at both levels on commit a963105.

* R91, the top's first release run, ran in a build folder where the lane had
  no whole run of its own. It failed on ``levels``, on ``lvs`` (nothing showed
  the lane's GDS clean) and on ``record`` (the top's own 2.09 mW of power
  without the lanes'), and passed every other check, ``sdc`` among them. The
  top's run needs the lane's passed run beside it, as in R70 and R71.
* R92, the lane's release run, in the same folder as R91 (the flow build of
  70f38da, equal to a963105's in every file that the sign-off reads).
* R93, the top's release run, in the build folder of R89 and R90, with the
  lane's passed run of R89 beside it.

The verdicts are below.

.. code-block:: text

   R91: SIGNOFF FAIL ras (not signed off): 28 passed; failed: lvs, levels,
        record; not applicable: frozen, rebuilt, faults
   R92: SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
        levels, faults
   R93: SIGNOFF PASS ras: 31 passed; not applicable: frozen, rebuilt, faults

R92 and R93 gave the same figures and survivors as R89 and R90. The lane's
gate-level check took 4,440 s in R92.

4 The test command (R94)
========================

``make test``, the command that CI runs, ran from a clean clone of a963105
with an empty build folder, on a machine otherwise idle. It passed in 32 min
32 s (``layout: exit 0, function: exit 0``). The pre-routing checks of both
placed levels passed, the top's ``sdc`` among them with 21 of 21 items, and
the function checks gave the same mutant survivors as R89 and R90.

5 Not checked
=============

* The bench's runs took 49 s to 60 s together on the loaded machine, over
  the 40 s that the sign-off advises. On a quiet machine they took about
  46 s before the standalone lane was added (record "R51 to R54: gate-level
  run times and the bench's reach", section 4).
