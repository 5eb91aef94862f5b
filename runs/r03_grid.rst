========================================
R04, R05: lane grid over the SRAMs, top
========================================

1 Lane grid
===========

The plan's review had dismissed the concern that, turned R90, an SRAM's met4
supply bars run parallel to the met5 straps. Writing the lane grid showed
that the SRAM's long ring bars are met3 under a met4 obstruction, so a met5
strap that only crosses the SRAM joins neither ``vccd1`` nor ``vssd1``.

The lane grid now places its met5 straps in pairs (ground and power, 3.4 um
apart, every 27.2 um) on the SRAMs' east-west met4 bars, found by query from
the SRAM's pins, and each SRAM joins each supply along its whole bar. The
review records the finding as R2 (section 1).

2 Top grid
==========

At the top, the router's grid generator stops a core strap 3.2 um short of a
hard block, which left every lane's met5 pins unjoined. A hook after the grid
carries each top strap across the lanes onto their pin shapes, and the grid
check then found every supply net in one piece.

3 Runs and checks
=================

The placed figures of this floorplan are given below.

====  ========  ========  ========  ===========  =======
Run   Level     WNS (ns)  TNS (ns)  Utilization  Cells
====  ========  ========  ========  ===========  =======
R04   ras_lane  +0.524    0         60.8%        21,955
R05   ras       +0.431    0         4.9%         9,663
====  ========  ========  ========  ===========  =======

The floorplan check (``scripts/check_floorplan.tcl``) passed on both placed
levels. It was seen to fail on a copy of the lane's DEF with the lower SRAM
turned the other way:

.. code-block:: text

   FAIL  orientation/lower/dout1: faces east, west wanted
   FAIL  orientation/lower/din0: faces west, east wanted
   FAIL  orientation/lower/addr0: faces south, north wanted
   FAIL  orientation/lower/addr1: faces north, south wanted
   FLOORPLAN FAIL: 4 checks

The pre-routing sign-off check (``signoff run --early``) passed on both
placed levels: lock, placement taps, constrained, exceptions and sdc.
