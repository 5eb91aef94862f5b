===================================================
R55 to R57: flat timing of both modes and the reset
===================================================

1 Cause
=======

R55 is ``make flat-timing`` (2 sessions of 2 threads) on the routed levels of
R49 and R50, whose level reports give the same slack as those runs. It failed
in both modes. In ``func`` at ss the die's bound on ``rst_n`` was missed by
0.336 ns at lane 4's reset bypass multiplexer:

.. code-block:: text

   0.019    0.019 v rst_n (in)
   0.402    0.421 v input189/X (sky130_fd_sc_hd__clkbuf_2)
   0.569    0.990 ^ rebuffer904/Y (sky130_fd_sc_hd__inv_6)
   0.569    1.559 v rebuffer907/Y (sky130_fd_sc_hd__inv_6)
   0.480    2.038 ^ rebuffer905/Y (sky130_fd_sc_hd__inv_8)
   0.775    2.813 v rebuffer910/Y (sky130_fd_sc_hd__inv_4)
   0.550    3.363 ^ rebuffer908/Y (sky130_fd_sc_hd__inv_4)
   0.657    4.020 v rebuffer911/Y (sky130_fd_sc_hd__inv_1)
   0.295    4.314 v g_lane[4].u_lane/input231/X (sky130_fd_sc_hd__buf_1)
   0.263    4.577 v g_lane[4].u_lane/rebuffer390/X (sky130_fd_sc_hd__buf_2)
   0.312    4.889 v g_lane[4].u_lane/load_slew11791/X (sky130_fd_sc_hd__clkbuf_16)
   0.322    5.211 v g_lane[4].u_lane/rebuffer392/X (sky130_fd_sc_hd__clkbuf_1)
   0.125    5.336 ^ g_lane[4].u_lane/_18738_/Y (sky130_fd_sc_hd__inv_2)
            5.336   data arrival time
            5.000   data required time
           -0.336   slack (VIOLATED)

The path splits as given below (ss, extracted).

=========================================  ========  =========================
Part                                       Delay     Bound
=========================================  ========  =========================
die pin to lane 4's ``rst_n`` pin          4.020 ns  1.0 ns left by the lane's
                                                     4.0 ns
lane pin to the multiplexer's ``A1``       1.316 ns  4.0 ns
same, the lane alone on its own SDC        1.369 ns  4.0 ns (2.631 ns slack)
=========================================  ========  =========================

The lane's synchronizer clears were met in the same session (4.451 and
4.830 ns against 5.0 ns and their recovery times). ``A1`` is a dead end in
``func``, where ``test_mode`` is held at 0, so the timer ends a path there.

The reset runs about 3.8 mm from the west pin (0.45 mm down the west strip,
3.37 mm along the south channel). It is compared below with the other wires
from the neighbouring west pins to lane 4 (ss, top netlist with the lanes'
views, rising and falling edges where they differ).

==================================  ===========  =======  ============================
Wire to lane 4                      Delay        Fanout   Repeaters
==================================  ===========  =======  ============================
``rst_n``                           3.61, 4.02   5 lanes  ``clkbuf_2``, ``inv_6`` to
                                    ns                    ``inv_1``, up to 1.18 mm apart
``scan_en``                         1.74 ns      5 lanes  ``buf_12``, 6 of ``inv_16``
                                                          and ``inv_12``
``scan_in[8]``, ``scan_in[9]``      2.01, 1.99   1        4 of ``inv_6`` to ``inv_12``
                                    ns
``scan_out[8]``                     1.24 ns      1        ``inv_12``, ``inv_16``, ``buf_12``
==================================  ===========  =======  ============================

Two faults meet here. The die's 5.0 ns was the lane's 4.0 ns and the 1.0 ns
of a north-edge wire, which no buffered wire over the channel meets. And the
top's reset is more than twice as slow as ``scan_en`` over the same route
and fanout. The top's flow times the lane through its view, where ``rst_n``
carries a setup arc of -2.18 ns and nothing of the lane's inside. Lane 4's
pin was therefore required at 7.179 ns and reached at 3.606 ns, so the
repair saw 3.573 ns of slack and left the net with small inverters.

In function the bound is loose (specification, section 11). Lane 4's
synchronizer sees the reset about 4 ns after the top's own at ss, well
within the one ``clk`` cycle under which the register block's first word
after a release follows the lane's release by two cycles.

In ``shift`` both sessions stopped near line 181 of
``scripts/flat_timing.tcl``:

.. code-block:: text

   Error: flat_timing.tcl, 181 domain error: argument not in valid range

The store's 10,240 latches of each lane have their gates held shut by
``scan_en`` in shift, so their clock pins read INF and -INF, and the mean of
their arrival was not a number. The setup and hold figures had been written
by then, and the verdict was missing.

2 Fix
=====

The die's bound on ``rst_n`` is now 6.5 ns, made up of the lane's 4.0 ns,
2.0 ns for the channel as the scan inputs measure it and 0.5 ns of margin
(specification, section 11). ``ctrl_rst_n`` stays in the west strip and keeps
5.0 ns.

The flat session counts a register clock pin as reached only where its clock
is among the pin's clocks and both arrivals are numbers. Pins that are not
reached are counted apart for each clock and group and never averaged. A
group with none reached is printed as empty and fails, and pins not reached
in a group that has others are a note.

3 Runs
======

R56 ran the fixed script on scratch copies of the SDCs outside the
repository. The func copy put the rst_n bound back at 5.0 ns. The shift copy
held lane 0's SRAM clock pins at 0. A first pass with commit abbf686 failed
on the 64 unconstrained SRAM endpoints but showed the held SRAMs as a group
of 4 at a mean of 0.000 ns, since a pin held by a constant reads 0. Commit
07b9001 requires the clock to reach the pin, and the second pass failed as
below.

.. code-block:: text

    shift   slow       clk g_lane[0].u_lane:macro        0       -       -       -       -       -         4  empty
   FAIL func slow: setup wns -0.336 ns
   FAIL shift slow: 64 unconstrained endpoints
   FAIL shift slow: clk reaches none of the 4 registers of g_lane[0].u_lane:macro
   FAIL shift fast: 64 unconstrained endpoints
   FAIL shift fast: clk reaches none of the 4 registers of g_lane[0].u_lane:macro
   flat timing: FAIL

R57 is ``make flat-timing TIMING_JOBS=2 TIMING_THREADS=2`` with the script
of commit 07b9001 and the bound of commit b39eb3d, which passed in 193 s.
The three runs are compared below (slack in ns).

=====  ======================  =========  ==========  ========  ==========  =======
Run    Input                   func ss    func ff     shift ss  shift ff    Verdict
                               setup      hold        setup     hold
=====  ======================  =========  ==========  ========  ==========  =======
R55    bound 5.0 ns, old       -0.336     +0.086      stopped   stopped     FAIL
       script
R56    scratch SDCs            -0.336     +0.086      +17.143   +0.086      FAIL
R57    bound 6.5 ns            0.000      +0.086      +17.143   +0.086      pass
=====  ======================  =========  ==========  ========  ==========  =======

In shift the five lanes' store latches are a note in every corner ("clk never
reaches 10240 register clock pins"), as the specification (section 8.4)
holds the store closed while ``scan_en`` is high. The top's 345 control
registers see ``ctrl_clk`` at 5.056 ns (ss) and 1.913 ns (ff), and the lanes'
flops see ``clk`` at 5.16 to 5.25 ns (ss) in shift.

4 Worst paths of R57
====================

The worst path of every mode and corner is listed below. The func setup
figure of 0.000 ns is a store latch that borrows time. The reset's path is
given too.

=====  ======  =====  ==========  ====================================================
Mode   Corner  Check  Slack (ns)  Path
=====  ======  =====  ==========  ====================================================
func   ss      setup  0.000       ``u_store.g_way[1].part_data[1][14]`` to the latch
                                  ``g_entry[119].u_word.held[14]``, lane 0
func   ss      setup  +1.164      ``rst_n`` to lane 4's ``_18739_/A1`` (5.336 ns)
func   ss      hold   +0.399      ``s_axi_rready`` to ``u_regs.read_response``
func   ff      setup  0.000       the same latch as at ss
func   ff      setup  +4.653      ``rst_n`` to lane 4's ``_18739_/A1`` (1.847 ns)
func   ff      hold   +0.086      ``s_axi_rready`` to ``u_regs.read_response``
shift  ss      setup  +17.143     lane 2's ``u_sram_low`` to ``u_aet.capture_data[9]``
shift  ss      hold   +0.399      ``s_axi_rready`` to ``u_regs.read_response``
shift  ff      setup  +18.601     lane 2's ``u_sram_low`` to ``u_aet.capture_data[9]``
shift  ff      hold   +0.086      ``s_axi_rready`` to ``u_regs.read_response``
=====  ======  =====  ==========  ====================================================

5 Open
======

* The top's reset still takes 4.02 ns to lane 4 against the 2.5 ns that the
  new bound leaves it. R57 passes because the lane uses 1.3 ns of its
  4.0 ns. The top's flow should bound the wire at the lane pins, for example
  with ``set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n] -to
  [get_pins {g_lane[*].u_lane/rst_n}]`` in the timing that reads the lanes'
  views, so that the repair buffers it as it does ``scan_en`` (about
  1.8 ns). This needs a new top layout and was not tried.
* With ``test_mode`` high the bypass takes ``rst_n`` straight to every
  flop's clear. No mode times that path, since shift holds ``rst_n`` at 1.
* The scan inputs now take 2.0 ns to lane 4 where section 11 of the
  specification has about 1.6 ns. That is the whole of their 2.0 ns share.
* The lane's newer tree (R59) is not in these layouts, so flat timing must be
  run again on the next build.
