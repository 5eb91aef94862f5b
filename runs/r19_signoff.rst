=====================================================
R68 to R76: recorded figures, whole sign-off, release
=====================================================

1 Recorded figures (R68, R69)
=============================

``runs/signoff.csv`` held the figures of the RTL before the store. They were
written again from the layouts of R64 (lane) and R67 (top) with ``--record``
on the checks that give figures: bench, size, placement, routing, power,
slack, exceptions and constraints (R68 lane, R69 top). The rows of the old
bench figure ``bench_line_cycles_condition``, which the bench no longer
prints, were removed. The rows for gate level, records, the top's levels and
its LVS then left the pending list, since their causes in the lane were
closed (R59, R64 and the bench's shorter runs of R51 to R54).

2 Whole sign-off of 11065e4 (R70, R71)
======================================

``make signoff`` ran from a clean checkout of commit 11065e4 with an empty
build folder. A first attempt stopped at once, because the lane's synthesis
read the run-time copy of the SRAM's LEF before it was written. Commit
11065e4 makes synthesis wait for it. The flow then built both levels in
about 7 minutes and the sign-off gave the verdicts below.

.. code-block:: text

   SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   SIGNOFF FAIL ras (not signed off): 29 passed; failed: record; open: sdc;
   not applicable: frozen, rebuilt, faults

The top failed its record check on power alone:

.. code-block:: text

   fail power_mw: 253.98, recorded as 2.0871 (within 0.0417)

Once the lane has passed, a whole run counts each lane at its own run's
50.38 mW, while R69 had no lane run at hand and recorded the top's own
2.09 mW. The figure was recorded again with the lane's run present
(commit eaaeeb5). The project's own checks passed but one:

.. code-block:: text

   wns       global route -0.108 ns, extracted +0.390 ns
   FAIL      wns: gap -0.498 ns beyond 0.3 ns

The top's estimate at global route read the parameter bus to lane 4 (ten
inverters along the south channel) 0.8 ns slower than extracted, because
the top's estimates kept the router's crowding factors, which the lane's had
set to 1 since the fitted values hold the coupling already. With the factors
at 1 (commit f9a8487) the top was built again (R72): its final DEF, GDS and
netlist came out equal byte for byte to R71's, and the global-route WNS read
+0.458 ns against +0.390 ns extracted, a gap of +0.068 ns.

The lane's figures of R70 are below. Its mutant score is 26 of 30, at the
bar.

==========================  =======================================
Check                       R70
==========================  =======================================
Setup, hold                 0 (latch borrowing), +0.129 ns
Port skew, clock-pin slew   0.421 ns at ss, 125.9 ps at tt
Coverage                    lines 100%, branches 99.0%
Mutants                     26 of 30, 18 of 20
Gate level                  24 of 24 items, 2,087 s
LVS, DRC                    186 items, 236 rules, pass
IR drop, power              0.026%, 50.38 mW
==========================  =======================================

3 Release and the whole sign-off of the release commit
======================================================

R73 is the lane's release run (``signoff run signoff/ras_lane.toml
--release``) on commit 8a44b9a, which adds only the bench's watchdog to
11065e4, on the lane built from 11065e4 (the GDS of R70). R76 is the top's
on commit 0557f03, whose flow rebuilt the top from placement with the
corrected estimates and gave a GDS equal byte for byte to R71's. The
verdicts are below.

.. code-block:: text

   SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   SIGNOFF FAIL ras (not signed off): 30 passed; failed: sdc; not
   applicable: frozen, rebuilt, faults

A release allows no pending row, so the top's shift-mode port check, the
``tool:`` row ``ras:sdc``, fails there as it stands open in every other run:

.. code-block:: text

   fail input_delay/shift: edge_data[0], edge_data[100], edge_data[101]
   and 172 more: [5.025, 9.025] ns against the mean clock arrival at
   ss_100C_1v60 (min at most 0, max at least 4)

Everything else passed at both levels, the record check included with the
top's power recorded again. The lane's mutant score was 26 of 30 and 18 of
20 on the main bench alone. The project's own checks (``make own-checks``)
ran on the layouts of R73 and R76 and all passed: scan shift (2 chains of
1,272 in the lane, 11 chains at the top), reset simulation (8 of 8 runs),
the cell check on both final netlists, the RC check (every layer within 5%,
WNS gaps 0.000 ns in the lane and +0.068 ns at the top), flat timing in both
modes, the layout figures and the stage margins below.

.. code-block:: text

   Stage         ras_lane WNS  ras_lane drop  ras WNS  ras drop  Margin
   placement     -0.505        -0.827         0.752    0.059     0.260
   clock tree    0.322         0.322          0.693    0.235     0.422
   global route  -0.000        0.000          0.458    0.068     0.100
   routed        -0.000        -0.000         0.390    -0.202    0.100
   extracted     0.000                        0.592              0.100

``make signoff`` ran once more from a clean checkout of 0557f03, with an
empty build folder, as the whole run of the release commit (R74, R75). It
gave the verdicts below, with every figure equal to R70's and R71's, and
every one of the project's own checks passed after it.

.. code-block:: text

   SIGNOFF PASS ras_lane: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   SIGNOFF OPEN ras (not signed off): 30 passed; open: sdc; not applicable:
   frozen, rebuilt, faults

Release 1.0 is not tagged, since the top's release run fails.
