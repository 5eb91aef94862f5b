============================================================
R26 to R28: the top's clock trunk and the repair by corner
============================================================

1 Cause
=======

R26 is the top of commit 65ff382 on the lane of R25, routed with the stock
tree and with seven ``clkdlybuf4s50_1`` at the root of ``ctrl_clk``. Sign-off
found setup at ss 1.047 ns short, on ``pix_ready[k]`` into the lanes, and
hold at ff 0.043 ns short, on ``scan_en`` into ``u_regs.stall_seen[2]``. The
worst setup path carries 2.0 ns of hold cells that the flow put on the input
and that no check at sign-off asks for:

.. code-block:: text

   10.5572   10.5572 ^ input external delay
    0.8291   11.5495 ^ hold1895/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    0.8367   12.3863 ^ hold3490/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
             12.7419   data arrival time
             11.6951   data required time
             -1.0468   slack (VIOLATED)

The top's clk ports count from the control registers' mean arrival, which
the SDC gives as a number for each corner (6.06 ns at ss and 2.39 ns at ff
in R26). The flow's repair after the tree and its ECO time both corners in
one mode, so the ``-min`` budgets took the fast corner's number at the slow
corner too, and hold at ss was timed 3.7 ns short of sign-off. The repair
after the tree reported a hold WNS of -3.28 ns and inserted 403 hold cells,
and the ECO over 1,300 more. The same single number put setup at ff 3.7 ns
short. The hold miss at ff is a real one, since ``scan_en`` counts from
``clk`` and reaches control registers with the 0.30 ns of uncertainty
between the domains, and the repair lost it among the false misses.

Before the tree was changed, the control registers saw their clock 0.33 ns
after the lanes' registers at ss and 0.29 ns after them at ff (section 4).

2 Fix
=====

The repair after the top's tree and the top's ECO now time each corner in a
timing mode of its own (``flow/scripts/corner_modes.tcl``). Each mode reads
the level's SDC with its corner's mean, named by ``::port_scene``, which
``constraints/ras_ports.sdc`` reads and sign-off never sets. The flow's
own mode loses its constraints during the repair and gets them back before
the stage saves its SDC. In a scratch session on R26's routed top this mode
set reproduced sign-off's figures within 2 ps (setup -1.048 ns at ss, hold
-0.043 ns at ff). The lane keeps one mode, since its budgets count from a
reference pin, which is right at every corner.

The lanes' clock is now built ahead of the tree builder
(``flow/scripts/top_clock_tree.tcl``), with every object found by query. The
stages are listed below.

==============  ================  ================================================
Stage           Cell              Place
==============  ================  ================================================
feed            4 ``clkinv_16``   from the clk port down the west strip and east
                                  along the channel's south rows to the middle lane
side head       ``clkinv_16``     at the middle, one for each side (west, middle,
                (middle: ``_8``)  east), driving a wire to the side's centre
side tap        ``clkinv_16``     at the side's centre on the channel's north rows,
                                  driving its lanes' clock pins
control tap     ``clkbuf_8``      centre of each 240 um section of control
                                  registers (two sections)
control root    ``clkbuf_16``     at the ctrl_clk port
==============  ================  ================================================

The tree builder builds below the control taps only.
``flow/scripts/top_clock_balance.tcl`` matches the sides and the control
taps, and then pads the control root with ``clkbuf_16`` and a final
``clkinv_4`` pair until the control registers' mean late arrival at ss
meets the lanes'. The lanes' arrival is their pins' arrival plus the lane's
own mean, 3.351 ns at ss and 1.182 ns at ff, which the lane's view writing
now records (``ras_lane_CORNER.arrival``). The view itself gives only the
range of its 12,785 registers, of which 10,240 are the store's latches. In
R28 the root took 19 pads.

3 Runs
======

R27 is the lane of commit 1c0946a, rebuilt from synthesis with the new
``scan_en`` budget, and R28 the top of this change on it. The top's figures
of both runs are given below in ns, from the flow's extracted report and
then from sign-off's ``slack`` and ``clocks`` checks (``--only``).

=====================================  ==============  ==============
Figure                                 R26 (before)    R28
=====================================  ==============  ==============
Setup at ss, flow routed               -1.048          +0.027
Hold at ff, flow routed                -0.043          +0.085
Setup at ss, sign-off                  -1.047          +0.028
Hold at ff, sign-off                   -0.043          +0.085
Setup at tt, ff, sign-off              +1.538, +2.653  +2.159, +3.077
Hold at ss, tt, sign-off               +0.399, +0.064  +0.442, +0.172
Shift mode, setup and hold, sign-off   +23.83, +0.069  +24.03, +0.085
Clocks check                           not run         pass
Top instances, hold cells              4,227, 1,726    2,598, 102
=====================================  ==============  ==============

In R28 the worst setup path at ss is ``g_lane[4].u_lane/scan_out[1]`` to
``scan_out[9]``, four inverters over 3.4 mm of channel. Inputs have +0.412
ns (``scan_in[5]`` into lane 2). The worst hold path at ff is
``s_axi_wdata[12]`` into ``u_regs.coef_pending[44]``. The clocks check gives
92 ps of clock-pin slew at tt and 24 ps of port-register skew at ss. The
flow's repair after the tree now inserts 102 hold cells, against 403 in R26,
and the ECO changes 5 cells. The netlist of R28 passes the top's part of
``make check-cells``.

The lane of R27 passes sign-off's ``slack`` check (setup 0 ns at every
corner, at the store's latches, hold +0.068 ns at ff).

4 Figures
=========

The insertion delays below come from ``make layout-figures``, at ss and ff
after extraction. The lanes' mean is the pins' arrival plus the middle of
the view's range at each pin's slew, the script's "by view" column.

==========================================  ========  ========  ========  ========
Figure (ns)                                 R26 ss    R28 ss    R26 ff    R28 ff
==========================================  ========  ========  ========  ========
Top clk port to the lane pins               1.687 to  1.654 to  0.666 to  0.662 to
                                            1.813     1.683     0.743     0.693
Lanes' registers, mean                      5.732     5.121     2.096     1.899
Control registers, mean                     6.057     5.090     2.388     1.935
Control registers, skew                     0.016     0.046     0.007     0.018
Control mean less the lanes' mean           +0.325    -0.031    +0.292    +0.036
==========================================  ========  ========  ========  ========

The lane pins of R28 lie within 0.03 ns of each other at both corners,
against 0.13 and 0.08 ns in R26. By the recorded lane mean instead of the
view, the control registers are 0.07 ns late of the lanes at both corners.
The recorded mean holds for a clock pin with no slew, while the side taps'
pins see 0.26 ns at ss, which puts those lanes' trees about 0.12 ns later by
the view, and the balance does not add this. The script's "by SPEF" column
counts the lane's own mean with the lane SDC's driver on its clock port,
0.23 ns above the recorded mean at ss, so it is not used here.

5 What failed and what is open
==============================

Tried in scratch sessions and left out:

* Modes whose scenes took the corners' own names. The scenes of the flow's
  mode stayed, four scenes resulted, each mode's budgets took a mixed mean,
  and a hold repair on R26's tree inserted 1,744 cells. The modes now have
  scenes of their own names and the flow's mode is emptied.
* The balance on the middle of the view's range, as R26 had it. In R27's
  lane this equals the recorded mean within 1 ps at no slew, so it would
  have given the same tree. The recorded mean stays because the view cannot
  show where the latches lie.

Open:

* The top's setup at ss has only +0.028 ns, on the scan outputs of the far
  lanes. Output paths gain what the control registers' arrival is moved
  later and inputs lose it. The tree is balanced, not skewed for this.
* ``make check-cells`` fails on the lane of R27, because the router's
  antenna repair after detailed routing put ``antload440`` (``buf_1``) on
  the lane's clock net ``clknet_0_clk``. The diode-only repair of commit 1c0946a covers the
  repair after global routing only.
* The lane of R27 fails sign-off's ``clocks`` check, with 194 ps of clock-pin
  slew at tt (at most 150) on 3,510 of 12,785 pins, on the stock lane tree.
* ``make layout-figures`` gives the top a setup WNS of -0.348 ns at ss where
  sign-off gives +0.028 ns. The cause was not looked into.

Not checked on R27 and R28: the whole sign-off run (only ``slack`` and
``clocks``), the top's ``sdc`` check in shift mode, equivalence, scan shift,
reset simulation, DRC, LVS, antennas and IR drop.
