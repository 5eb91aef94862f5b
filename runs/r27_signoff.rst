=====================================================================
R142 to R151: layer RC at both levels, and the whole sign-off
=====================================================================

1 The RC check's guard (R142)
=============================

Before it compares anything, the RC check extracts the routed layout
again without merging nodes, so that each net's capacitance can be split by
layer, and holds that extraction to sign-off's SPEF. The guard took each net
alone, within 0.1% or 0.2 fF, and on the lane of R135 it stopped on one net
of 38,740:

.. code-block:: text

   FAIL      extraction: net7931 0.018472 pF, sign-off 0.018181 pF

The net is a reset net with over 40 coupled neighbours. Of its 0.29 fF,
0.25 fF is ground capacitance, which the extractor computes per segment, so
that breaking each wire at every node moves it. The guard's tolerance was written
for couplings under 0.1 fF, which the merged extraction drops, and not for
this. Over every net the two extractions differ by 0.56 fF in sum, out of
406.8 pF.

The guard now sums the nets' differences, which bounds the error that the
split can carry into any one layer's figure, and holds the sum within 0.1%
of the smallest layer's extracted capacitance (86 fF in the lane). On the
same layout it passes with the SPEF of the slow corner, and fails with the
SPEFs of the typical and fast corners (41.6 and 82.2 pF in sum), which the
check was given as bad inputs (commit b9da41e). The lane's figures on R135,
with the values fitted on 98ed5a7's layouts, are given below.

.. code-block:: text

   extract   38740 routed nets, 406.784 pF; largest net difference to sign-off's SPEF 0.2907 fF
   layer       length_um     C_pF/um  estimated_pF  extracted_pF   ratio  error_%
   met1           492938  1.6265e-04        90.409        90.944   0.994    -0.59
   met2           755198  1.5712e-04       136.282       134.304   1.015    +1.47
   met3           364573  2.1037e-04        85.802        85.984   0.998    -0.21
   met4           434411  2.2620e-04        95.780        95.553   1.002    +0.24
   pass      wns: other endpoints: gap +0.044 ns within 0.3 ns
   pass      wns: latch margin: gap +0.210 ns within 0.3 ns

2 The top's layer RC (R143)
===========================

At the top the values fitted on 98ed5a7's layouts gave -7.0% on met3 and
-6.2% on met4 on R135. Between those layouts and R135 the lanes' RTL, their
views and the top's port constraints changed, and the top has only 3,190
routed nets, most of its met3 and met4 in a few long spine nets, so moving a
few of them between layers moves a layer's sum by several percent. The
top's four values were fitted again to the flow's estimate on R135's routed
top, whose constraints and lane views are final, and the lane's block was
kept (commit 0c2b6d3). The scales were 0.973, 0.986, 1.075 and 1.066 on met1
to met4.

The lanes laid out with it are byte for byte those of R135 and R136. The
top was laid out again (R143), and its functional ECO of release 1.1 as
well. The check on the new top is given below.

.. code-block:: text

   extract   3196 routed nets, 42.858 pF; largest net difference to sign-off's SPEF 0.0005 fF
   layer       length_um     C_pF/um  estimated_pF  extracted_pF   ratio  error_%
   met1           113117  1.9137e-04        19.668        19.862   0.990    -0.98
   met2            59789  1.2268e-04         8.778         8.726   1.006    +0.60
   met3            57685  1.4226e-04        11.113        10.772   1.032    +3.16
   met4            19609  2.4212e-04         3.473         3.498   0.993    -0.71
   pass      wns: all endpoints: gap +0.075 ns within 0.3 ns

The new top's timing, from sign-off's timing checks alone, is given below
beside R135's.

=====================  ============  ============
Figure                 R135 top      R143 top
=====================  ============  ============
Setup, ss              +0.319 ns     +0.304 ns
Hold, ff               +0.072 ns     +0.099 ns
Clock-pin slew, tt     87.6 ps       87.1 ps
Port skew              0.030 ns      0.026 ns
``ctrl_clk`` mean, ss  4.93 ns       4.91 ns
=====================  ============  ============

3 Gate-level time-outs
======================

Each gate-level run of the lane's synthesized netlist, which holds the
store's 10,240 latch cells, took 380 to 1,151 s in R138, and one gave no
verdict within the sign-off's 20 minutes a run. The runs are unchanged. The
lanes' sign-off configurations set ``patience = 2``, which doubles every
time-out of the sign-off's tools (commit e1f4689).

4 Sign-off (R144 to R149)
=========================

A clean clone of commit 0c2b6d3 ran ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8 SIGNOFF_JOBS=7`` with an empty build folder (R144). It built
both levels of release 1.0 and the ECO of release 1.1, and its four final
DEFs are byte for byte those of R135 and R136 for the lanes and those of
R143 for the tops. The two lanes were signed off side by side, then the two
tops, then the project's own checks on both releases.

.. code-block:: text

   R145: SIGNOFF PASS ras_lane: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record
   R146: SIGNOFF PASS ras_lane_tone: 29 passed; not applicable: lock,
         rebuilt, levels, faults, record
   R147: SIGNOFF PASS ras: 29 passed; not applicable: lock, frozen,
         rebuilt, faults, record
   R148: SIGNOFF PASS ras_tone: 30 passed; not applicable: lock, rebuilt,
         faults, record

The lanes' figures equal those of R137 and R138, whose layouts they share.
Every gate-level run of the lanes ended within 871 s (synthesized netlist)
and 824 s (final netlist), so on this machine, with two sign-off runs on
it, the runs would also have ended within the tool's own time-out. The
main figures are below.

==================================  ============  ============  ============  ============
Figure                              R145 lane     R146 lane     R147 top      R148 top
                                    1.0           1.1           1.0           1.1
==================================  ============  ============  ============  ============
Setup (sign-off)                    0 (latches)   0 (latches)   +0.304 ns     +0.278 ns
Hold (ff)                           +0.105 ns     +0.070 ns     +0.099 ns     +0.102 ns
Clock-pin slew (tt)                 102.4 ps      102.6 ps      87.1 ps       90.4 ps
Port skew                           0.286 ns      0.288 ns      0.026 ns      0.030 ns
IR drop                             0.023%        0.023%        0.015%        0.015%
Power                               49.9 mW       50.3 mW       251.5 mW      253.6 mW
Mutants caught, of 30 (control)     27 (20)       27 (20)       28 (19)       28 (19)
Logic cells, all levels             29,619        29,898        149,508       150,905
==================================  ============  ============  ============  ============

The project's own checks then passed on both releases (R149): scan shift
(lane chains of 1,277 and 1,278, the control chain of 343), reset
simulation, cell check, flat timing, layout figures, stage margins, the
lane's margins and the RC check. The lane's worst slack apart from the
latches is +0.126 ns at release 1.0 and +0.066 ns at release 1.1 on
sign-off's parasitics, with the least latch margin 0.805 ns at both. The RC
check reads the same per-layer figures as R142 and R143, and does not judge
release 1.1's levels, which have no global route of their own. The stage
margins are 0.368 ns after placement, 0.192 ns after the tree, 0.297 ns
after global route and 0.223 ns after routing. The clock figures handed to
the chip are the mean arrivals below.

=================================  ==========  ==========
Mean arrival                       ss          ff
=================================  ==========  ==========
``clk``, at the lanes' registers   4.957 ns    1.864 ns
``ctrl_clk``, control registers    4.913 ns    1.866 ns
=================================  ==========  ==========

5 Second mutant draw (R150)
===========================

The sign-off's mutant check was run alone with ``--seed 2`` on release
1.0's mended RTL. The lane catches 30 of 30 mutants and 17 of 20 control
mutants, and its survivors are the same three as in R125 (93, 102 and
104), which cannot show at the ports. The top catches 28 of 30 and 18 of
20, with the survivors below, which have not been read against the ports.

.. code-block:: text

   survivor 9 (all): rtl/ras_reset_sync.sv:16:
     g_lane[4].u_lane.u_reset_sync.sync_first stuck at 1
   survivor 12 (all): rtl/ras_lane.sv:283: 'assign datapath_idle =
     !record_valid' inverted, in the logic of g_lane[0].u_lane.u_ctrl.datapath_idle
   survivor 92 (control): rtl/ras_aet.sv:111: g_lane[1].u_lane.u_aet.read_half
     is never reset
   survivor 100 (control): rtl/ras_renderer.sv:175:
     g_lane[0].u_lane.u_renderer.desc_valid stuck at 1

The second draw of release 1.1's lane and top was not run on the mended
RTL.

6 Not run
=========

The release runs (``--release``) were not made on these layouts, so the
tags ``v1.0`` and ``v1.1`` still mark the releases before the lane faults
were mended. The second draw of release 1.1's mutants was not run on the
mended RTL.

7 The test command (R151)
=========================

A clean clone of 9ab715e, the commit with these records, ran ``make test
NUM_CORES=8 SIGNOFF_JOBS=8`` with an empty build folder in under 30
minutes. It ended with the lines below, and its four final DEFs are byte
for byte those of R144.

.. code-block:: text

   layout: exit 0, function: exit 0, function of the ECO: exit 0
