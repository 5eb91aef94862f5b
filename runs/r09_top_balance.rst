===========================================================
R14 to R18: the top's tree balanced to the lanes' registers
===========================================================

1 Cause
=======

In R13 the top's port budgets counted from the ideal clock, because every
``clk`` register of the top sits inside a lane and the top sees a lane only
through its view. The lanes' registers saw the clock about 3.3 ns after the
port at the slow corner (top tree to the lane pin plus the lane's insertion
delay), while the control registers saw ``ctrl_clk`` after 0.58 ns. Setup
missed by 1.27 ns on lane outputs, and the sdc check found the budgets
0.59 ns short.

Three further faults came out while this was mended:

* The flow's routed reports and the lane's timing views were timed without
  wire parasitics. Extraction reaches the timer only once it is written and
  read back, and the scripts did neither. The views gave the lane an
  insertion delay of 1.50 to 1.82 ns at the slow corner where the extracted
  lane has 2.69 to 3.19 ns, and the flow reported a lane clock pin at 0.55 ns
  where sign-off's extraction has 1.48 ns.
* The router's own extraction, read back, gave the lane a setup WNS of
  0.24 ns where sign-off's extractor gives 0.45 ns, so routed levels are now
  extracted by the open tool that sign-off uses (Tools of the flow,
  section 3).
* The top's leaf nets to the lanes' clock pins carried several hundred
  microns of met3, which broke the side-area antenna ratio (1158 against 400)
  while the router's own antenna check passed.

2 Fix
=====

After the tree (``flow/scripts/top_clock_balance.tcl``), clock delay cells
go in at the root of ``ctrl_clk`` until the control registers' mean arrival
is nearest the lanes' registers', first ``clkdlybuf4s50_1`` and then
``clkbuf_1``. The clk port budgets count from the control registers' mean
arrival (``constraints/ras_ports.sdc``). The trees take clock buffers and
inverters only. Each lane's clock pin gets a diode before global routing.
Routed levels are extracted with sign-off's rules, one SPEF a corner, and
the lane's views and every routed report read them.

The balance as the flow measured it on R17 is listed below (mean of the
middle of early and late arrival, ns).

======  ================  =================
Corner  Lanes' registers  Control registers
======  ================  =================
slow    4.355             4.350
fast    1.690             1.720
======  ================  =================

Flat timing of the routed R17 (``make flat-timing``) gives the lanes'
registers 4.34 to 4.39 ns at the slow corner against 4.53 ns for the control
registers. The extracted delay chain runs about 0.17 ns longer than its
estimate after the tree.

3 Runs
======

Each run below is the top routed and judged by sign-off's ``slack``, ``sdc``,
``clocks`` and ``antenna`` checks (``--only``), func mode at ss_100C_1v60
unless noted.

=====  ===================================  ==========  ==========  ===============================================
Run    Change                               Setup (ns)  Hold (ns)   Other
=====  ===================================  ==========  ==========  ===============================================
R13    before                               -1.271      +0.448      sdc 0.59 ns short, antenna on 1 net
R14    balance, budgets from the mean,      -0.056      +0.433      antenna clean, sdc shift fails, and scan_en
       diodes, hold margin 0.5                                      goes into control registers through 2.2 ns of
                                                                    hold delay
R15    hold margin 0.2, lane views with     -0.0155     -0.694      shift hold, with budgets in shift from the port
       the router's wire-less extraction                (shift)     edge
R16    shift budgets from the mean, lane    -0.087      +0.088      scan_en tree 1.4 ns against 1.0 ns of budget
       views extracted, hold 0.1, setup                 (flow)      (flow's extracted report)
       0.3
R17    scan_en keeps 4.0 ns outside         -0.0015     +0.082      sdc shift fails (tool row), while electrical,
                                                                    clocks, constrained and exceptions pass
R18    no timing repair at global route     +0.202      +0.079      266 hold cells against 1,078, flat timing
                                                        (flow)      +0.201 and +0.079 ns
=====  ===================================  ==========  ==========  ===============================================

4 Last fix
==========

R17 missed setup by 0.0015 ns on ``pix_ready[4]`` into lane 4 (flat timing
-0.003 ns). The estimate at global route put the lanes' input hold up to
0.8 ns below what extraction later gave (``RSZ-0064``, -0.602 ns left after
812 hold cells), and that hold delay cost setup at the slow corner. R18
repairs timing after the tree only (``SKIP_INCREMENTAL_REPAIR``): setup
+0.202 ns and hold +0.079 ns after extraction, with 266 hold cells.

The sdc check in shift mode counts the clk ports from the port's edge,
because ctrl_clk is a clock of its own there and the check finds no clk
register outside the lanes. That is a fault of the check, listed with a
``tool:`` reason. Flat timing of both netlists stands in.
