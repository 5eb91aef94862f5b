===============================================================
Bergelmir-RAS edge-smoothing rasterizer: integration notes
===============================================================

1 Block
=======

The block ``ras`` is a hard macro for the data path of the mask writer. It
takes ``LANES`` = 5 edge streams from the data-path spine and returns five
pixel streams to it, 40 pixels per core cycle in all. It is configured over one
AXI4-Lite port. The function, floorplan and clocking are given in the
specification (``doc/specification.rst``), and every port and register in the
interface document (``doc/interface.rst``).

2 Views
=======

``make handoff`` builds both levels and gathers the views listed below into
``build/handoff``, with a ``MANIFEST`` of their SHA-256 sums.

=====================================  ======================================================
View                                   Contents
=====================================  ======================================================
``gds/ras.gds``                        layout of the block, the five lanes merged
``lef/ras.lef``, ``lef/ras_lane.lef``  abstracts of the block and of the lane
``lib/ras_{slow,fast,typical}.lib``    timing views of the block, one corner a session
``lib/ras_lane_*.lib``                 timing views of the lane, which the top reads
``verilog/ras.v``, ``ras_lane.v``      final netlists, the top with the lanes as instances
``spef/*_{slow,fast,typical}.spef``    parasitics of each level at each corner
``sdc/*.sdc``                          constraints of the functional and shift modes
=====================================  ======================================================

The SRAM macros have only a typical timing view, so every figure through an
SRAM is an estimate, and the constraints derate the SRAMs by 10%.

3 Placement in the chip
=======================

The block is a rectangle of 4,158.4 x 1,898.56 um (7.895 mm2). Its long
north edge must face the data-path spine, because all ten streams leave on
that edge in the spine's order: lane 0 at the west end, each lane's edge
input beside its pixel output (specification, section 10.2). The west edge
carries AXI4-Lite, the clocks, the resets and the test ports. No pin lies on
the south or east edge.

Signals use met1 to met4 inside the block. The chip may route over the block
on met5 only where its straps allow, since the block's grid uses met5.

4 Power
=======

The block's supplies are ``VPWR`` and ``VGND`` (the SRAMs' ``vccd1`` and
``vssd1`` are joined to them). The block's grid ends in met5 horizontal straps
that reach the west and east edges. The chip's grid must feed every met5 strap
at both ends. The static drop limit of 3% per rail is shared as 2.0% inside a
lane and 1.0% at the top, so the chip's grid keeps its own budget up to the
block's edge. Power and drop from the last whole sign-off run are given in
the README's table.

5 Clocks and resets
===================

``clk`` is 100 MHz. ``ctrl_clk`` must be ``clk`` divided by two, in phase with
it, and derived from the same source with matched delay to the block's two
clock pins, because every transfer between the two domains is a timed
single-cycle path. The rising edge of ``ctrl_clk`` must reach its pin within
0.25 ns of the coincident rising edge of ``clk`` at its pin, early or late, in
every mode and corner. The block's constraints add this offset to the
uncertainty of every transfer between the domains, so a chip that keeps to it
needs no timing of its own across the two pins.

The block's own trees take the clock from each pin to the registers. The
mean arrival at the registers, which the port budgets count from, is given
below from sign-off's slack check of run R47. The chip's tree must feed both
pins so that the chip's registers on the block's streams see their clock
this much after the block's pins, within the port budgets of the
specification (section 11).

============  ================  ================  ================
Clock pin     ss, 1.60 V, 100C  tt, 1.80 V, 25C   ff, 1.95 V, -40C
============  ================  ================  ================
``clk``       5.06 ns           2.82 ns           1.91 ns
``ctrl_clk``  5.06 ns           2.82 ns           1.91 ns
============  ================  ================  ================

The block's registers on port paths lie within 0.035 ns of that mean at the
slow corner (R47).

``rst_n`` and ``ctrl_rst_n`` are asynchronous. Their minimum lengths and what
each does alone are given in the interface document (section 5). They may be
released in any order. After ``rst_n`` the lanes wait for their parameter set
from the register block, so the control domain must be running.

6 Test
======

``test_mode`` must be held low in functional operation and high during scan.
``scan_en`` selects shift. In shift both clocks are driven in phase at 25 MHz
(40 ns), and ``rst_n`` and ``ctrl_rst_n`` must be held high, because
``test_mode`` bypasses the reset synchronizers. The chains are listed below.
The synchronizers' first stages are on no chain, and the store's latches and
the SRAMs are memories for test, outside the chains (specification,
section 8.4).

==================  ============  ==========  ==============
Chains              Clock         Length      Ports
==================  ============  ==========  ==============
2k and 2k + 1       ``clk``       1,272 each  lane k's
2 ``LANES``         ``ctrl_clk``  343         the control domain's
==================  ============  ==========  ==============

7 Known limits
==============

The known limits of the block are listed below.

* A line keeps 512 cycles only under the input condition of the
  specification (section 7). Lines denser than it take longer, up to 544
  cycles on the review's line at a 2-pixel pitch. Nothing is lost, but
  ``edge_ready`` falls for them.
* Timing through the SRAMs rests on their typical view.
