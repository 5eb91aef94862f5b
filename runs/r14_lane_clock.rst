=========================================================
R41 to R45: the lane's tree with the store's entries held
=========================================================

1 Cause
=======

The lane's registers are 2,545 flops and the store's 10,240 latches, so the
latches set the mean clock arrival from which the port budgets count. In R41
(the stock tree, with the scan_en budget of 5.0 ns) the data-path gate
``u_core_gate`` saw the clock at 0.77 ns at ss and the mean arrival was
3.58 ns, 2.81 ns later. The placer puts each latch by its bit, beside its
read multiplexer, so the 20 latches of one entry lay 142 to 475 um apart
(half-perimeter, median 302 um) and the entry gate stood a median 183 um
from their middle. The tree builder put a buffer on each entry gate's net
and balanced the flops to the latches' depth (flops 3.68 ns, latches
3.56 ns in the mean).

The clock path to one latch in R41 is given below (ss, extracted, with
fanout, load in pF, and slew, delay and arrival in ns).

.. code-block:: text

     1  0.034  0.189  0.413  1.142 ^ u_core_gate.u_gate/GCLK (sdlclkp_4)
     2  0.206  0.378  0.355  1.497 v clkbuf_0__00129_/Y (clkinv_8)
    22  0.313  0.325  0.403  1.900 ^ clkbuf_2_0__f__00129_/Y (clkinv_16)
    18  0.129  0.349  0.534  2.434 ^ clkbuf_leaf_8__00129_/X (clkbuf_8)
     1  0.047  0.251  0.536  2.970 ^ u_store.g_way[2].g_entry[119].u_gate.u_gate/GCLK (dlclkp_4)
    20  0.120  0.205  0.396  3.366 ^ clkbuf_0__00505_/X (clkbuf_16)

The builder aims at 163 ps of slew at ss by its own estimate. After routing
the clock pins saw up to 318 ps at ss, and sign-off's clocks check failed at
typical in both modes:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 193.61 ps (at most 150), u_store.g_way[1].g_entry[76].u_word.held[2]$_DLATCH_P_/GATE; 3510 of 12785 pins over
   fail slew/shift/tt_025C_1v80: 190.05 ps (at most 150), u_intake.fifo[1][3]$_DFFE_PP0P_/CLK; 1758 of 2545 pins over

``make check-cells`` also failed on R41 and on every later run up to R43:
the detailed router cures antenna violations itself and put a load gate
(``antload``, a ``buf_1``) on the clock root ``clknet_0_clk``. The diode-only
repair at global route does not reach that cure.

2 Fix
=====

Before global placement the gated clock net of each store entry gets a
placement weight of 10 (``flow/scripts/store_entries.tcl``), which draws the
entry's latches to its gate. In the placement of R42 to R45 an entry spans
31 to 106 um (median 53 um), and its gate stands a median 23 um from the
latches' middle. In trial global placements the weight added 14% of wire
length. A weight of 4 left entries of 79 um (median) for 7.5% more wire.

The tree builder aims at 120 ps of slew at ss (``LANE_TREE_SLEW`` in the
lane's config, passed as the router's own option). It then puts a pair of
inverters (``clkinv_2``, ``clkinv_8``) under each entry gate, and every
stage of the tree runs on sharper edges. It builds 1,400 clock buffers
against 731 in R41, and 141 mm of clock wire by its estimate against
362 mm. The builder places the root at the south clock pin (a
``clkinv_16``) and moves the data-path gate itself, in R45 to 1,080 um up
the west strip, beside the store's middle.

The detailed router cures antennas by metal bridges alone, and diodes are
added after the route where any violation is left
(``route_antennas_final.tcl`` in the merged flow).
In R45 the router's bridges (160 over 392 nets) cleared every violation,
and no diode was needed.

The same latch's clock path in R45 is given below.

.. code-block:: text

     1  0.022  0.142  0.357  0.978 ^ u_core_gate.u_gate/GCLK (sdlclkp_4)
     2  0.132  0.247  0.246  1.224 v clkbuf_0__00129_/Y (clkinv_8)
     3  0.177  0.303  0.333  1.557 ^ clkbuf_2_0_0__00129_/Y (clkinv_8)
     4  0.241  0.267  0.334  1.891 v clkbuf_3_0__f__00129_/Y (clkinv_16)
    26  0.233  0.241  0.292  2.182 ^ clkbuf_leaf_1__00129_/Y (clkinv_16)
     1  0.008  0.085  0.360  2.542 ^ u_store.g_way[2].g_entry[119].u_gate.u_gate/GCLK (dlclkp_4)
     1  0.027  0.198  0.195  2.737 v clkbuf_0__00505_/Y (clkinv_2)
    20  0.053  0.111  0.171  2.908 ^ clkbuf_leaf_0__00505_/Y (clkinv_8)

The latches' net falls from 0.120 to 0.053 pF, and the gate's own load from
0.047 to 0.008 pF. The data-path gate now sees the clock 2.41 ns before the
mean arrival at ss, where R41 had 2.81 ns.

3 Runs
======

The runs are listed below. R41 is commit 1c0946a with the stock tree, and
R45 is commit 9c661ce, made twice with equal DEF and netlist. Sign-off is
the ``slack`` and ``clocks`` checks (``--only``) on the routed lane. Its
setup figure reads 0 in every run, since the store's latches borrow time,
so the table gives the worst setup endpoint from its list, func mode at ss.

=====  ====================================  ========  ========  ========  =========  =========  ===========
Run    Change                                Setup     scan_en   Hold ff   Hold ff    Slew tt    check-cells
                                             (ns)      SCE (ns)  func      shift      (ps)
=====  ====================================  ========  ========  ========  =========  =========  ===========
R41    stock tree (before)                   +0.075    +0.526    +0.068    +0.106     193.6      fail
R42    entry weights, stock tree             n/a       +0.565    +0.116    n/a        178        fail
R43    entry weights, 120 ps aim             +0.111    +0.914    +0.076    +0.119     108.0      fail
R44    R43 with diodes after the route       n/a       n/a       +0.119    n/a        n/a        not run
R45    R43 with bridges in the route         +0.112    +0.910    +0.075    +0.118     108.0      pass
=====  ====================================  ========  ========  ========  =========  =========  ===========

R41, R43 and R45 pass sign-off's slack check, and R43 and R45 its clocks
check (10 of 10 items). R42 and R44 had no sign-off run. R42's figures are
the flow's extraction, its slew measured at typical from an extraction with
the nominal rules (9,020 latch pins over 150 ps). R44's hold is the flow's
own, and its route log shows the router's load gates again. The sign-off
verdict of R45 is SIGNOFF PARTIAL, with both checks passed.

4 Figures
=========

The insertion delay and skew below come from ``make layout-figures`` on each
routed lane (midway of early and late arrival at the register and latch
clock pins, extracted). The SRAM rows give the upper SRAM's pin, then the
lower one's.

=========================================  =====================  =====================  =====================  =====================
Figure (ns)                                R41                    R42                    R43                    R45
=========================================  =====================  =====================  =====================  =====================
Registers, ss min / mean / max             3.301 3.582 3.862      3.422 3.540 3.722      2.867 3.032 3.407      2.898 3.064 3.439
Skew, ss                                   0.561                  0.299                  0.540                  0.540
Registers, ff min / mean / max             1.163 1.268 1.373      1.178 1.277 1.333      1.045 1.112 1.254      1.065 1.132 1.274
Skew, ff                                   0.210                  0.155                  0.209                  0.209
SRAM clk0, ss                              3.471 3.471            3.366 3.365            2.990 2.988            3.023 3.021
SRAM clk1, ss                              3.544 3.811            3.397 3.375            3.084 3.023            3.114 3.054
Cell area (um2, utilization)               431,778 (52.3%)        428,936 (52.0%)        447,016 (54.2%)        446,157 (54.1%)
=========================================  =====================  =====================  =====================  =====================

The mean arrival at ss is 0.52 ns lower than in R41 and 0.14 ns lower at ff,
and the clock-pin slew at typical is 108 ps. Skew at ss is 0.54 ns in R45:
the flops lie at 2.98 to 3.44 ns and the latches at 2.90 to 3.23 ns.
Sign-off's port skew rose from 0.281 to 0.375 ns, within its 500 ps for a
block with macros. The extra clock buffers cost 14,400 um2 of cells.

5 What failed and what is open
==============================

Tried by the estimate after the tree on R42's placement, and left out:

* The data-path gate and the entry gates moved to the middle of their sinks
  and kept at their sizes through the later repairs: 2.60 ns from the gate's
  clock pin to the mean, against 2.23 to 2.31 ns without.
* Entry gates driving their latches directly, the builder given only the
  other nets (``-clk_nets``), on a trial placement with the weights. The
  flops were left at 1.4 to 4.3 ns, and hold failed by 1.75 ns.
* Two and four copies of the data-path gate, each placed at its share of the
  sinks by height, on the same trial placement: 0.1 to 0.2 ns less. Left
  out, since it changes the netlist and the scan_en fan-out, and
  equivalence was not tried on it.
* Slew aims of 0.10, 0.13 and 0.15 ns: 2.56, 2.66 and 2.41 ns from the gate
  to the mean. The builder's results spread by about 0.2 ns from one aim to
  the next, so 0.12 ns is the best of these trials, not of a trend.
* ``set_max_transition -clock_path 0.12``: the builder aimed at 92 ps and the
  mean came to 3.03 ns after the gate.
* The 120 ps aim on R41's placement, with the latches by bit: 3.57 to
  5.47 ns of insertion and 518 mm of clock wire.

R44 showed that the load gates come from the router's cure inside detailed
routing, since the diode repair after the route found no violation left to
repair.

A hand-built trunk with taps by region was not tried again on this
floorplan, since in R26 it came out at -1.48 ns against -0.72 ns with the
stock tree.

Not checked: the other sign-off checks (antenna, DRC, LVS, equivalence and
the rest), scan shift and reset simulation on the new netlist, and the top,
which was not rebuilt on this lane. The lane's timing views were not written
again, so the top's rows of ``make layout-figures`` still read the earlier
lane. The SRAM clock pins were not compared with the registers that capture
or launch their data, only with the mean (within 0.05 ns at ss). The
specification still gives about 3.4 ns from the data-path gate to the mean
arrival (section 11), where R45 has 2.41 ns, which leaves the scan_en
budget 0.91 ns to spare.
