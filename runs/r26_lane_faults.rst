=====================================================================
R131 to R141: three lane faults, the clk port budgets and layer RC
=====================================================================

1 Faults and tests (R131, R132)
===============================

Three faults of the lane were found at the top's ports with legal input,
each in the RTL of both releases. Three tests joined the bench, each
written from the specification, and each was run on commit 98ed5a7, before
any mend (R132):

.. code-block:: text

   first_window: lane 1 segment 0 line 2 beat 0: expected 0000000000000000
     got ffffffffffffff0c (pixel 0: 0 against 12)
   idle_burst: a burst after an idle lane, longest line 768 cycles (lane 0 line 2)
   %Error: ras_renderer.sv:299: Assertion failed in
     ras_tb.dut.g_lane[0].u_lane.u_renderer.line_begun

The causes and mends are given below.

=============  ===========================================  ===========================================
Test           Cause                                        Mend
=============  ===========================================  ===========================================
first_window   The matcher compares the pair for the next   The comparison of both following entries
               cycle's decision in the current one. Where   takes the pending window also where the
               a line's last decision ended an old entry    line's last decision is an ended one.
               and the new list's head slot was empty,
               the first decision of the next line was
               compared with the old set's window.
idle_burst     The store handed a line to the renderer      The matcher signals each line's last
               when its eol entry was written, which        decision, and the signal travels the
               travels with the line's last item, ahead     filter's five stages beside the items. The
               of the line's ended decisions. After an      store writes the eol entry, which hands the
               idle lane, the first interval of a burst     bank over, only once the signal has come.
               was 512 cycles plus that tail.
short_lines    The renderer's count of begun lines was 4    The count is 5 bits wide, and an assertion
               bits wide, and 17 one-record lines           checks it against overflow.
               wrapped it.
=============  ===========================================  ===========================================

The first mend of ``idle_burst`` took the signal straight from the matcher.
With it the test gave 516 cycles and a stall: a line that ends with ended
decisions was handed over about 3 cycles after its last decision, and a
line whose last decision gives an item 6 cycles after, through the filter.
Through the filter's stages every line is handed over as long after its last
decision as an item would be, and the test gives 512 cycles with no stall.
With one-record lines and the pixel stream held back, a lane holds 28
lines, and the count reached 19.

Release 1.1's patch was carried onto the mended sources. Its RTL hunks sit
beside the new signal in the filter, the store and the lane, and its bench
runs the tone tests after the three new ones. The patched model writes every
case again byte for byte.

2 The clk port budgets
======================

The top's ``clk`` ports were timed from the control registers' mean
arrival, which the constraints took to equal the lanes' registers'. The
control tree is balanced on placement estimates, and on R70 and R71 the two
differed by 0.19 ns at ss and 0.06 ns at ff. The top sees the lanes only
through their view, which gives the lane's insertion as a range. The lane's
view writing now records its mean insertion for six clock-pin slews at each
corner, and the top's constraints take each lane pin's arrival and the
insertion at its slew. Sign-off's own reference for these ports is the
control registers' mean, the only registers that it sees at the top, so each
budget holds against that one as well where it is the stricter (input
``-max`` and output ``-min`` from the later mean, input ``-min`` and output
``-max`` from the earlier).

The lane's insertion at its pins' slew, about 0.3 ns at ss, adds 0.09 ns to
the figure at no slew. The earlier interpolation divided by zero beyond the
table's last slew, 0.8 ns, which the unbuffered clock of the placed top
reaches, so sign-off's early check of the top stopped on the constraints
(R141); the last segment now extends beyond the table.

3 Layer RC (R131, R133 to R135)
===============================

The RC check compared each layer's fitted capacitance times the routed
length with extraction, the quantity that the fit matched, and in the lane
the global route's 0 ns with sign-off's 0 ns of the borrowing latches. It
now takes the flow's own global-route estimate, split by layer with every
other layer's capacitance at 0, over the routed nets, and in the lane the
worst slack apart from the latches and the least latch margin on both sides.
On the layouts of 98ed5a7 (R131) the estimate missed by up to 12.1% in the
lane and 36.7% at the top, because it runs its wires longer than the
detailed routes and, at the top, on other layers. The four layer sums add up
to the whole estimate within 0.02%.

=====  ===================  ===================
Layer  Lane, R131           Top, R131
=====  ===================  ===================
met1   +12.11%              -10.89%
met2   +10.93%              +20.81%
met3   +9.45%               +36.67%
met4   -3.58%               -22.35%
=====  ===================  ===================

``fit_rc.py --estimate`` scales each layer's capacitance by extraction over
the estimate on those layouts. The layouts were built three times on the
way (the sign-off figures of the last are in section 4):

=====  ========================  ====================  ==============================================
Run    Commit, layer RC          Lane setup, routed    Result
=====  ========================  ====================  ==============================================
R133   dbe1a75, fitted to        +0.252 ns apart from  global route -0.128 ns apart from the latches,
       routed length             the latches           0.38 ns from the routed figure
R134   ac3b682, fitted to the    -0.010 ns before the  release 1.1's lane ended at -0.052 ns after
       estimate                  timing ECO            its timing ECO stage (pix_ready to the pixel
                                                       port); its top stopped in the antenna step of
                                                       the ECO
R135   6ef4937 and 26ced09,      +0.124 ns before the  release 1.1's lane -0.123 ns before and +0.050
       fitted to the estimate    timing ECO            ns after its timing ECO stage, not equal to
                                                       its RTL (section 4)
R136   84691b1, as R135          R135's release 1.0    release 1.1's lane -0.335 ns before and +0.064
                                                       ns after its timing ECO stage, equal to its
                                                       RTL at both levels
=====  ========================  ====================  ==============================================

The antenna step of the functional ECO routed again with ``::all_args``,
which only the flow's own route stage sets, and R134's top was the first
ECO edit to leave an antenna violation. The ECO now keeps its own route
arguments there (commit 26ced09).

4 The ECO's plan (R135, R136)
=============================

On R135's layouts the ECO of release 1.1 failed the equivalence proof of
its lane, and sign-off's ``equiv`` check of the lane found the same four
registers:

.. code-block:: text

   ras_lane_func: FAIL INCONCLUSIVE (exit 2): registers do not pair one to
     one: _5998_[1]:data differs, with registers that no name pairs
   fail registers: 4 of 13339 registers' next states differ from the
     synthesised netlist: u_renderer.desc_rise[1],
     u_store.g_way[0].head_invert_held, u_store.g_way[1].head_invert_held,
     u_store.g_way[2].head_invert_held

The timing ECO stage had only sized two cells, and the netlist that the
edit wrote, before that stage, failed the proof in the same way. The plan
joins a net of the new netlist to a layout net where both give the same
values on 5,120 patterns over the same leaves. Three further sets of
patterns agreed on every joined net, so the two cones that were joined
differ only in a corner that random patterns do not reach. The failing
registers share joined nets of 55 and 66 leaves. The plan now joins a layout
net only where its cone has at most 12 leaves and both cones agree on every
combination of them; a wider cone is copied from the new netlist. The
lane's plan grew from 402 to 531 cells, and its edit added 759 with the
buffers and delay cells that it places, 712 of them in their units' regions
and 47 free. Both levels'
proofs passed (R136). The lane's timing ECO stage took it from -0.335 ns to
+0.064 ns apart from the latches.

5 Sign-off (R137 to R141)
=========================

Release 1.0's lane was run with ``signoff run signoff/ras_lane.toml -j 5
--record`` in the build of R135 (R137), and release 1.1's lane in a copy of
it that holds R136's ECO (R138). Both runs passed every check but the
gate-level one. Release 1.1's lane failed that check on a time-out: its run
``dense,random,tone_disable,tone_regs`` on the synthesized netlist took
935 s with one set of cases, with four sign-off runs on the machine, and
with another gave no verdict within the sign-off's 20 minutes, after which
the rest of that netlist's runs were not made. Every run on the final
netlist passed. Release 1.0's lane had passed 75 gate-level runs with none
failed when this record was written. The tops
were run only with ``--only`` for their timing checks (R139, R140), and the
lanes' timing figures come from the same kind of run. A clean clone of
84691b1 ran ``make test``, the test command, in 78 minutes beside the
sign-off runs, and rebuilt all four final DEFs byte for byte equal to those
of R135 and R136, with every function check passing (R141).

.. code-block:: text

   R137: ras_lane, 27 passed (design to ir), gatesim 75 runs passed,
         0 failed, unfinished
   R138: SIGNOFF FAIL ras_lane_tone (not signed off): 28 passed; failed:
         gatesim; not applicable: lock, rebuilt, levels, faults, record
         fail synth/test=dense,random,tone_disable,tone_regs,...: fails
         from seed3, ones: no verdict after 20 minutes
   R139: SIGNOFF PARTIAL ras: 8 passed (--only parasitics, corners, slack,
         clocks, sdc, constrained, exceptions, electrical); a whole run
         without --record had passed 25 checks, gatesim, drc, ir and power
         among them, unfinished
   R140: SIGNOFF PARTIAL ras_tone: 10 passed (the same, frozen and equiv);
         a whole run had passed 23 checks, gatesim among them, and drc,
         lvs, ir and power stopped on the lane's missing report
   R141: make test: layout: exit 0, function: exit 0, function of the ECO:
         exit 0

The main figures are below.

==================================  ============  ============  ============  ============
Figure                              R137 lane     R138 lane     R139 top      R140 top
                                    1.0           1.1           1.0           1.1
==================================  ============  ============  ============  ============
Setup (sign-off)                    0 (latches)   0 (latches)   +0.319 ns     +0.292 ns
Setup apart from the latches        +0.126 ns     +0.064 ns     n/a           n/a
Least latch margin                  0.805 ns      0.804 ns      n/a           n/a
Hold (ff)                           +0.105 ns     +0.070 ns     +0.072 ns     +0.084 ns
Clock-pin slew (tt)                 102.4 ps      102.6 ps      87.6 ps       91.5 ps
Port skew                           0.286 ns      0.288 ns      0.030 ns      0.034 ns
IR drop                             0.023%        0.023%        not run       not run
Power                               49.9 mW       50.3 mW       not run       not run
Mutants, survivors of 30            3             3             in R141       in R141
==================================  ============  ============  ============  ============

The lanes' figures apart from the latches come from ``make lane-margins``
on sign-off's parasitics for release 1.0, and from the flow's extraction
after the ECO's timing stage for release 1.1. The lanes' mutant survivors
are those of before (11, 13 and 18 at release 1.0, 19 at release 1.1).

The project's own checks were run on both releases (R141): scan shift
(lane chains of 1,277 and 1,278, the control chain of 343), reset
simulation, cell check, flat timing, layout figures, stage margins and the
lane's margins pass at both releases. ``make check-rc`` fails:

.. code-block:: text

   FAIL      extraction: net7931 0.018472 pF, sign-off 0.018181 pF
   pass      wns: other endpoints: gap +0.044 ns within 0.3 ns
   pass      wns: latch margin: gap +0.210 ns within 0.3 ns
   met3            58130  1.3236e-04        10.153        10.912   0.930    -6.96  FAIL
   met4            19377  2.2720e-04         3.245         3.458   0.938    -6.16  FAIL
   pass      wns: all endpoints: gap +0.145 ns within 0.3 ns

The top's met1 and met2 give +2.79% and +1.44%. The values were fitted on
98ed5a7's layouts, and R135's global routes put the top's wires on other
layers. In the lane the check's own extraction of one net differs from
sign-off's SPEF by 0.29 fF, so its table is not made, as in R27 to R34.
The stage-margin table gives 0.391 ns after placement, 0.192 ns after the
tree, 0.405 ns after global route and 0.261 ns after routing.

6 Not run
=========

The release runs (``--release``) were not made on these layouts. The first
sign-off of R135's layouts was stopped partway by mistake, with its lane at
the gate-level runs, so release 1.0's lane was run again from the start
(R137). Both lanes' gate-level runs did not
finish, and the tops' whole runs (bench, gate level, DRC, LVS, IR drop,
power, levels and the rest) were not started, since each needs its lane's
passed run. The RC check was not run on release 1.1's levels.
