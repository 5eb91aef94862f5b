==========================================================
R77 to R82: cell lists in the flow, the lane's bus tests
==========================================================

1 Shift-mode constraint check again (R77)
=========================================

The top's ``sdc`` check was run alone on the layout of R75 (``signoff run
signoff/ras.toml --only sdc``). It is still open on the shift mode's port
budgets. The constraints that the check writes out for each mode hold the
same delays, measured against ``clk`` on the layout:

.. code-block:: text

   func/ss:  set_input_delay 5.025472 -clock [get_clocks {clk}] -min ... [get_ports {edge_data[0]}]
   shift/ss: set_input_delay 5.025472 -clock [get_clocks {clk}] -min ... [get_ports {edge_data[0]}]
   fail input_delay/shift: edge_data[0], ... : [5.025, 9.025] ns against the
   mean clock arrival at ss_100C_1v60 (min at most 0, max at least 4)

In the functional mode the check reads the same numbers against a mean of
5.025 ns and passes them. The pending row keeps its ``tool:`` reason, now
with these figures.

2 Cell lists read by the flow (R78)
===================================

Synthesis had taken the project's don't-use patterns, the layout stages the
platform's list, and the tree builder and clock hooks names typed into the
configuration and scripts. The generated lists are now made from the slow
Liberty ahead of synthesis, and every step reads them. A new tree list holds
the plain clock buffers and inverters in drive order. The lane's balancing
sizes a stage up to the next cell of its kind on that list, and the top's
trunk stops if a cell that it places is not on it. The timing ECO now sets
the don't-use list as well.

R78 rebuilt both levels from synthesis with the lists. The table below
compares its results with R74 and R75.

==================================  ==================  ==================
Result                              ras_lane            ras
==================================  ==================  ==================
Netlist after synthesis             equal               equal
Placement, tree, global route       equal               equal
Routed DEF and final netlist        equal               equal
Abstract and slow timing view       equal               equal
==================================  ==================  ==================

3 The lane's parameter bus in the main bench (R79, R80)
=======================================================

Mutants 12, 105 and 107 of the lane's draw survived once the lane's own
bench was retired, because the register block never sends the sequences
that showed them. The main bench now holds a standalone ``ras_lane`` on its
own ports, whose clock runs only in two new tests, ``lane_bus`` and
``lane_bank_reset`` (specification, section 12.1). They run in the third run
with ``resets`` and ``regs``. Each was seen to fail on a broken copy of the
bench:

.. code-block:: text

   lane_bus, par_we high during noise: line 0: 179 of 512 beats differ
   from the model, first beat 37
   lane_bank_reset, word 6 written before the lone commit: commit alone
   after a core reset, line 1: 5 of 512 beats differ from the model

R79 is the lane's bench and mutant checks on the new bench, and R80 the
lane's coverage and the top's bench, coverage and mutants. The figures are
given below against R74 and R75.

==========  =====================  ===================  ===================
Level       Check                  R74, R75             R79, R80
==========  =====================  ===================  ===================
ras_lane    mutants, all           26 of 30             27 of 30
ras_lane    mutants, control       18 of 20             20 of 20
ras_lane    lines, branches        100%, 99.0%          100%, 99.0%
ras         mutants, all           28 of 30             28 of 30
ras         mutants, control       19 of 20             19 of 20
ras         lines, branches        100%, 99.2%          100%, 99.2%
==========  =====================  ===================  ===================

The lane's survivors are 11 (the data path's idle condition), 13 (the SRAM
port's write enable in the read data) and 18 (the table's idle term), which
change clock-gate enables or an unused read only. The tests add 35 us of
simulated time and about 0.5 s of run time. The bench check's reset figure
is now read on the standalone lane, the first instance of ``ras_lane`` that
the check finds, and gives 0 to 0.064% of a run against 0.0415 to 0.871% on
the top's lanes before. It still passes.

4 Resolved constraints in the hand-off
======================================

The hand-off's SDC files measure the mean clock arrival with the sign-off
command's procedures. ``make handoff`` now also writes each level's
constraints out on the final layout, for each mode and corner, with the
budgets as numbers or against reference pins (integration notes,
section 2).

5 Whole sign-off of 70f38da (R81, R82)
======================================

``make signoff`` ran from a clean clone of commit 70f38da with an empty
build folder, at 8 cores for the flow and 10 for the sign-off. The flow
rebuilt both levels equal to R74 and R75 in DEF and netlist. The lane's
verdict is below.

.. code-block:: text

   SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The lane's figures equal R74's except the mutants, 27 of 30 and 20 of 20 as
in R79. Its gate-level check took 4,416 s and its power check 3,184 s, with
50.38 mW a lane, 0.0256% of static drop, 0.4205 ns of port skew, 125.9 ps
of clock slew and +0.1288 ns of hold.

The machine was shut down while the top (R82) was being signed off. By then
its bench, power, gatesim, coverage, ir, drc and lvs (101 items) had
passed, and sdc was open on the ``tool:`` row as in R77. Its mutants, its
verdict and the project's own checks were not seen, and the run's reports
were lost with the build folder. The run is not counted, and the whole
sign-off was repeated on a later commit (record "R83 to R94: the shift
mode's constraints and the release").

6 Not checked
=============

* R82 did not finish, as above.
* The release runs were not repeated on 70f38da.
* ``make test`` was not run as one command on 70f38da.
