=========================================================
R19, R20 and R22: whole sign-off runs of the lane and top
=========================================================

1 Runs
======

The whole sign-off ran on each level, the lane first, with ``--record`` so
that ``runs/signoff.csv`` holds the figures. It ran on the lane's layout of
R08 with the bench of commit 2ae57bc (R19, ``signoff run
signoff/ras_lane.toml``) and on the top's layout of R18 (R20, ``signoff run
signoff/ras.toml``). Every mode
(func, shift) was timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with
sign-off's own extraction. The top was then routed again with the wire RC
fitted to its extraction (R21), and both levels were signed off again on the
tree of commit c5c0555. The lane gave the same figures, and the top, as R22,
gave figures that replace R20's in ``runs/signoff.csv``.

The verdicts of the last runs are listed below.

========  ===============  ======  ====  =================================================
Level     Verdict          Passed  Open  Open checks
========  ===============  ======  ====  =================================================
ras_lane  SIGNOFF OPEN     29      1     goals (``bench_line_cycles`` 744 against 512)
ras       SIGNOFF OPEN     27      3     goals (the same), sdc in shift mode (a fault of
                                         the check), levels (follows the lane's goal)
========  ===============  ======  ====  =================================================

2 Report lines
==============

Lines from the two runs are given below.

.. code-block:: text

   ras_lane  PASS  slack        42 of 42 items; setup +0.451 ns (func ss), hold +0.144 ns (func ff)
   ras_lane  PASS  gatesim      22 of 22 items passed
   ras_lane  PASS  lvs          156 of 156 items passed
   ras_lane  PASS  ir, power    49.2 mW on the workload
   ras       PASS  slack        39 of 39 items; setup +0.212 ns, hold +0.082 ns (R22)
   ras       PASS  clocks       0.0071403 ns (at most 0.6), u_regs.line_count[65]/CLK at 4.393, mean 4.4
   ras       PASS  antenna      0 nets break an antenna rule
   ras       PASS  ir           0.014833 % (at most 1), 0.267 mV at g_lane[2].u_lane
   ras       PASS  power        248.3 mW on the run test=workload, mode func, corner tt_025C_1v80
   ras       PASS  drc, lvs     0 violations; 107 of 107 items
   ras       OPEN  sdc          input_delay/shift: edge_data[0] ... [4.4, 8.4] ns against
                                the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 4)
   ras       OPEN  goals        bench_line_cycles: 744 (at most 512)

3 The project's own checks
==========================

The project's own checks on the layouts of R19 and R22 are listed below.

==================  ======  ===========================================================
Check               Result  Figure
==================  ======  ===========================================================
scan-shift          pass    lane 2 chains of 1,800 flops; top 10 of 1,800 and 1 of 343
reset-sim           pass    8 runs: RTL and netlists of both levels, idle and busy
check-cells         pass    no don't-use cell; 390 (lane) and 36 (top) clock cells and
                            126 and 252 hold cells, all on their lists
flat-timing         pass    func ss setup +0.211 ns, func ff hold +0.082 ns; lanes'
                            registers 4.17 to 4.24 ns, control registers 4.40 ns (ss)
layout-figures      pass    lane utilization 67.2%; lane insertion 2.86 ns (ss), skew
                            0.127 ns
check-rc            pass    fitted capacitance within 0.00% (lane) and 3.38% (top) per
                            layer; global-route WNS gap -0.093 ns (lane, platform RC),
                            -0.184 ns (top, fitted RC)
stage-margins       pass    table below
==================  ======  ===========================================================

After extraction the control registers see ``ctrl_clk`` 0.16 to 0.23 ns
later than the lanes' registers see ``clk`` at the slow corner (0.14 ns at
the fast one), because the delay chain at the root runs longer than its
estimate after the tree. The port budgets count from the control registers,
so the lanes' port registers have that much less than the budget gives, and
sign-off's slack includes it.

The lane's flow keeps the platform's wire RC. With the lane's fitted values
the global-route estimate fell 0.65 ns below the extracted slack, because
global-route wires run 1.46 times the routed length there. This stands in
``signoff/pending`` under ``layer_rc``.

4 Setup margin per stage
========================

The table below is the output of ``make -s stage-margins`` on these
layouts. The top's extracted figure in its last row is that of the
layout-figures session, which reads the lanes' views. Sign-off and flat
timing give +0.212 and +0.211 ns.

============  ===========================================  ============  =============  =======  ========  ============  ======
Stage         Parasitics                                   ras_lane WNS  ras_lane drop  ras WNS  ras drop  Largest drop  Margin
============  ===========================================  ============  =============  =======  ========  ============  ======
placement     placement estimate, ideal clocks             0.646         -0.006         0.656    0.087     0.195         0.295
clock tree    placement estimate, after the tree's repair  0.652         0.294          0.569    0.541     0.201         0.301
global route  global-route estimate                        0.358         -0.092         0.028    -0.185    0.000         0.100
routed        the flow's extraction                        0.450         -0.001         0.213    -0.374    0.000         0.100
extracted     the flow's SPEF, read by OpenSTA             0.451                        0.587              0.000         0.100
============  ===========================================  ============  =============  =======  ========  ============  ======

The top's setup margin of 0.30 ns after the tree matches the table.
