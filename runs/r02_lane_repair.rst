=========================================
R02, R03: lane placement and setup repair
=========================================

1 Cause
=======

The first placement of the whole lane (R02) missed the 10 ns clock at the
slow corner:

.. code-block:: text

   summary cells        23340
   summary utilization  60.4
   summary wns_slow     -0.752
   summary tns_slow     -2.151

The failing paths ran through the smoothing filter's product heap, a chain of
full-adder cells that synthesis had sized for its own wire estimate. The
stock flow repairs only electrical rules after global placement, so nothing
resized the chain once real distances were known.

2 Fix
=====

A hook after placement sizing now runs a setup repair at the slow corner
before detailed placement (``flow/scripts/place_repair.tcl``). R03, the same
netlist with the hook, met the clock:

.. code-block:: text

   summary cells        22964
   summary utilization  59.8
   summary wns_slow     0.492
   summary tns_slow     0.000

The two runs are compared below.

====  ==========  ========  ===========
Run   WNS (ns)    TNS (ns)  Utilization
====  ==========  ========  ===========
R02   -0.752      -2.151    60.4%
R03   +0.492      0         59.8%
====  ==========  ========  ===========

The worst path after the repair is the renderer's coverage sum into
``u_renderer.beat_data`` (0.52 ns of slack in R04). Hold was not judged,
because the clock is ideal until the tree is built.
