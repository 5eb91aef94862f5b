==============================================================================
R58 to R67: lane port skew, the top's wire RC, the die reset wire and its pins
==============================================================================

1 Starting point
================

R58 is the top of commit ffdc797 built again from an empty build folder on
a new machine. The flow is deterministic at a pinned thread count, so its
layout matches R50's. Sign-off's ``sdc`` check (``--only``, signoff 1.6d)
read the shift mode's port budgets from the port's edge exactly as in R28,
so the ``ras:sdc`` row stays a ``tool:`` row. The same run's extraction
served the top's RC fit below.

The lane of ffdc797 failed sign-off's port skew at ss by 43 ps (R49).
Timing the routed lane in sta with sign-off's extraction gave the spread
below, midway between early and late arrival at every register and latch
clock pin.

==============  ======  ========  ========  ========
Sinks           Count   Min (ns)  Mean      Max (ns)
==============  ======  ========  ========  ========
store latches   10,240  3.417     3.543     3.781
flops           2,545   3.358     3.697     4.116
all             12,785            3.574
==============  ======  ========  ========  ========

The 52 flops beyond 0.45 ns of the mean sat on seven leaf nets of the
data-path tree, all below one ``clkbuf_2`` that drove five ``clkbuf_8``
leaves (0.76 ns through that stage at ss). By the estimate after the tree
the same flop stood 0.43 ns after the mean, and extraction moved single pins
by -0.09 to +0.14 ns against the estimate. The tree itself, not the RC
estimate of the later stages, left the branch late.

2 Late branches sized up (R59)
==============================

``lane_clock_balance.tcl`` now runs after the tree and before the timing
repair. It takes the slow-corner late arrival at every register and latch
clock pin, and while any register lies more than 0.30 ns after the mean it
sizes up, once per late register, the slowest stage on its path from the
clock gate that is not yet a size-16 cell. The 0.30 ns leaves the 0.14 ns of
estimate error inside sign-off's 0.5 ns. Three rounds sized nine stages:

.. code-block:: text

   balance before  mean 3.602 ns, registers from -0.185 to +0.437 ns of it
   balance round 1: 162 late registers, 5 stages sized up
   balance round 2: 21 late registers, 2 stages sized up
   balance round 3: 19 late registers, 2 stages sized up
   balance after   mean 3.600 ns, registers from -0.183 to +0.288 ns of it

Sign-off's ``clocks`` and ``slack`` checks (``--only``) on the routed lane
gave the results below. The lane was built twice (once from the placement
of ffdc797, once from its own placement after the top's RC values changed
the placement key) with equal figures.

=============================  ============  ============
Figure                         R49           R59
=============================  ============  ============
Port skew, ss (at most 0.5)    0.543 ns      0.421 ns
Port skew, tt                  n/a           0.222 ns
Clock-pin slew, tt (at most    117.9 ps      125.8 ps
150 ps)
Setup, worst                   0 (borrow)    0 (borrow)
Hold, worst                    +0.126 ns     +0.129 ns
=============================  ============  ============

The ``ras_lane:clocks`` row was removed from the pending list.

3 The top's wire RC (R58, R60)
==============================

The top's values had been fitted on an earlier top, and ``make check-rc``
on R58 read every layer low, met4 by 5.17%. They were fitted again on R58's
extraction (``make fit-rc FIT_LEVELS=ras FIT_KEEP=ras_lane``) and checked on
R60, the top built with them on R59's lane, a layout that they were not
fitted on. The error of each layer is given below.

=====  ==========  ============  ============
Layer  Length      R58, old      R60, values
       (um, R60)   values        of R58
=====  ==========  ============  ============
met1   113,030     -3.45%        +0.18%
met2   59,042      -1.86%        +0.97%
met3   57,988      -2.50%        -3.16%
met4   21,326      -5.17%        +0.87%
=====  ==========  ============  ============

The post-global-route WNS of R60 was +0.205 ns against +0.411 ns extracted,
a gap of -0.206 ns within 0.3 ns. The lane passed on R59 with its values of
R27, with every layer within 3.2% and a WNS gap of 0.000 ns. Its first run
stopped on its own extraction of one net, ``net9057``, which differed from
sign-off's by 0.103 fF (0.19%) against the check's bound of 0.1% or 0.1 fF.
The merged extraction drops a coupling under 0.1 fF where the check's
unmerged one can keep it, on each side of a wire, so the bound is now 0.1%
or 0.2 fF. The same check with the nominal rules in place of the maximum
failed 23,911 nets, so the bound still finds a wrong extraction.

4 The die reset wire (R61)
==========================

Flat timing of R50 had found ``rst_n`` reaching lane 4's reset mux at
5.336 ns, of which 4.02 ns was the top's wire. The die's bound is 6.5 ns, the
lane's 4.0 ns and 2.5 ns for the south channel (specification, section 11).
The top's timing sees the lane through its view, where ``rst_n`` is a setup
arc with about 3.5 ns of slack, so the repair never buffered the wire. The
die's constraints now bound ``rst_n`` at 2.5 ns to the hardened lanes' pins.
Read flat, the lanes' pins are hierarchical and the bound is left out. The
figures before and after are given below.

=========================================  =========  =========
Figure (ns, ss)                            R60        R61
=========================================  =========  =========
``rst_n`` to lane 4's reset mux, flat      n/a        2.968
Setup, top (sign-off)                      +0.411     +0.544
Hold, top (sign-off, ff)                   +0.080     +0.073
=========================================  =========  =========

``make flat-timing`` passed on R61, with R59's lane, in both modes. Sign-off's
``slack``, ``clocks``, ``constrained`` and ``exceptions`` checks passed on
R61, and ``sdc`` is open on the shift mode's ``tool:`` row alone.

5 Slew on the routed lane (R62 to R64)
======================================

R62 is the lane's sign-off of R59's layout without the bench, coverage,
mutants, gate-level and record checks, run to find faults of the layout
ahead of the whole run. Every check passed but two. ``goals`` needs the
bench's ``line_cycles``, which the run left out, and ``electrical`` found
two pins over the slew limit at ss:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer5917/A 1.13 ns
   (at most 1), _29133_/Y 1.13 ns (at most 1)

The flow's estimate before the route had not shown them, and the timing ECO
on the routed database looked only at setup and hold. It now also counts
slew, capacitance and fanout violations on the extraction. R63 mended them
by buffering (``repair_design``). The new buffer's net was routed again
round the east strip, 2.3 mm of wire for 0.38 mm of distance, and the
lane then failed by more (2.23 ns of slew, 445 fF on the buffer). R64
sizes up the driver of each net over its limit instead. One ``o21ai_2``
became an ``o21ai_4``, four nets were routed again, and sign-off's
``electrical``, ``slack``, ``clocks``, ``routing``, ``antenna`` and
``placement`` checks passed on the lane. The top built on R64's lane passed
``electrical``, ``slack`` and ``clocks``, at +0.304 ns of setup and
+0.063 ns of hold.

6 Antenna at the lanes' reset pins (R65 to R67)
===============================================

R65 is the top's sign-off on R64's layout without the bench, coverage,
mutants, gate-level, LVS, level and record checks. The buffered reset of
section 4 reached lane 4's pin over a long met3 wire, which broke the
side-area rule:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net903 on met3 at
   g_lane[4].u_lane/rst_n (ratio 5857.95, at most 3843.08)

The lane's abstract gives the pin's gate area for met4 alone, so the
router's own check passed the wire. A diode beside each lane's reset pin, as
the clock pins have, left it at 5572 against 2948 (R66). R67 puts a buffer
beside each lane's reset pin instead, so that the channel's wire ends on a
cell input that the router sees, and the top then passed ``antenna``,
``slack``, ``clocks``, ``electrical``, ``routing`` and ``constrained``, at
+0.390 ns of setup and +0.064 ns of hold. Every other check of R65 passed,
but ``goals`` (no bench in the run) and ``sdc`` (the ``tool:`` row).

7 What was not run
==================

R58 to R67 ran the checks named above, not whole sign-off runs.
