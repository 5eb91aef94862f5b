=====================================================
R19 and R20: whole sign-off runs of the lane and top
=====================================================

1 Runs
======

The whole sign-off ran on each level, the lane first, with ``--record`` so
that ``runs/signoff.csv`` holds the figures: the lane's layout of R08 with
the bench of commit 2ae57bc (R19, ``signoff run signoff/ras_lane.toml``) and
the top's layout of R18 (R20, ``signoff run signoff/ras.toml``). Every mode
(func, shift) was timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with
sign-off's own extraction.

The verdicts are listed below.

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
   ras       PASS  slack        39 of 39 items; setup +0.203 ns, hold +0.079 ns
   ras       PASS  clocks       0.0058454 ns (at most 0.6), u_regs.enable[0]/CLK at 4.536, mean 4.542
   ras       PASS  antenna      0 nets break an antenna rule
   ras       PASS  ir           0.015556 % (at most 1), 0.28 mV at g_lane[2].u_lane
   ras       PASS  power        248.3 mW on the run test=workload, mode func, corner tt_025C_1v80
   ras       PASS  drc, lvs     0 violations; 104 of 104 items
   ras       OPEN  sdc          input_delay/shift: edge_data[0] ... [4.542, 8.542] ns against
                                the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 4)
   ras       OPEN  goals        bench_line_cycles: 744 (at most 512)

3 The project's own checks
==========================

The project's own checks on the same layouts are listed below.

==================  ======  ===========================================================
Check               Result  Figure
==================  ======  ===========================================================
scan-shift          pass    lane 2 chains of 1,800 flops; top 10 of 1,800 and 1 of 343
reset-sim           pass    8 runs: RTL and netlists of both levels, idle and busy
check-cells         pass    no don't-use cell; 390 (lane) and 39 (top) clock cells and
                            126 and 266 hold cells, all on their lists
flat-timing         pass    func ss setup +0.201 ns, func ff hold +0.079 ns; lanes'
                            registers 4.31 to 4.39 ns, control registers 4.54 ns (ss)
layout-figures      pass    lane utilization 67.2%; lane insertion 2.86 ns (ss), skew
                            0.127 ns
check-rc            fail    fitted capacitance within 0.00% (lane) and 1.95% (top) per
                            layer; global-route WNS gap -0.093 ns (lane), -0.301 ns (top)
stage-margins       pass    table below
==================  ======  ===========================================================

The check-rc miss at the top follows R18, which repairs timing after the
tree only: the global-route figure (-0.098 ns) is taken before the last
repair that sign-off sees. It stands in ``signoff/pending`` with the
fitted values' own miss (row ``layer_rc``).

4 Setup margin per stage
========================

The table below is the output of ``make -s stage-margins`` on these
layouts. The top's extracted figure in its last row is that of the
layout-figures session, which reads the lanes' views; sign-off and flat
timing give +0.203 and +0.201 ns.

============  ===========================================  ============  =============  =======  ========  ============  ======
Stage         Parasitics                                   ras_lane WNS  ras_lane drop  ras WNS  ras drop  Largest drop  Margin
============  ===========================================  ============  =============  =======  ========  ============  ======
placement     placement estimate, ideal clocks             0.646         -0.006         0.606    0.028     0.195         0.295
clock tree    placement estimate, after the tree's repair  0.652         0.294          0.578    0.676     0.201         0.301
global route  global-route estimate                        0.358         -0.092         -0.098   -0.300    0.000         0.100
routed        the flow's extraction                        0.450         -0.001         0.202    -0.348    0.000         0.100
extracted     the flow's SPEF, read by OpenSTA             0.451                        0.550              0.000         0.100
============  ===========================================  ============  =============  =======  ========  ============  ======

The top's setup margin of 0.30 ns after the tree matches the table.
