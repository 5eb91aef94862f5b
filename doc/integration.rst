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

The views below are the hand-off. The layout flow (``make layout``) leaves
them under ``build/flow/LEVEL/results/``; a target that gathers them into one
folder is not written yet.

=====================================  ======================================================
View                                   Contents
=====================================  ======================================================
``final.gds``                          layout of each level, the top with the lanes merged
``ras_lane.lef``                       abstract of the lane for the top
``ras_lane_{slow,fast,typical}.lib``   timing views of the lane, one corner a session
``6_final.v``                          final netlist of each level
``6_final.spef``                       parasitics of each level from the flow's extraction
``constraints/*.sdc``                  constraints of each level and mode
=====================================  ======================================================

The abstract and timing views of the whole block for the chip are not written
yet. The SRAM macros have only a typical timing view, so every figure through
an SRAM is an estimate, and the constraints derate the SRAMs by 10%.

3 Placement in the chip
=======================

The block is a rectangle of about 3,400 x 1,580 um. Its long north edge must
face the data-path spine, because all ten streams leave on that edge in the
spine's order (specification, section 10.2). The west edge carries AXI4-Lite,
the clocks, the resets and the test ports. No pin lies on the south or east
edge.

Signals use met1 to met4 inside the block. The chip may route over the block
on met5 only where its straps allow, since the block's grid uses met5.

4 Power
=======

The block's supplies are ``VPWR`` and ``VGND`` (the SRAMs' ``vccd1`` and
``vssd1`` are joined to them). The block's grid ends in met5 horizontal straps
that reach the west and east edges. The chip's grid must feed every met5 strap
at both ends. The static drop inside the block is 2.0% in a lane and 1.0% at
the top, so the chip's grid may take no more than the rest of its own budget
at the block's edge.

5 Clocks and resets
===================

``clk`` is 100 MHz. ``ctrl_clk`` must be ``clk`` divided by two, in phase with
it, and derived from the same source with matched delay to the block's two
clock pins, because every transfer between the two domains is a timed
single-cycle path. The constraints define ``ctrl_clk`` as a generated clock of
``clk`` on its own port. The rising edge of ``ctrl_clk`` must reach its pin
within 0.25 ns of the coincident rising edge of ``clk`` at its pin, early or
late, in every mode and corner. The block's constraints add this offset to the
uncertainty of every transfer between the domains, so a chip that keeps to it
needs no timing of its own across the two pins.

``rst_n`` and ``ctrl_rst_n`` are asynchronous. Their minimum lengths and what
each does alone are given in the interface document (section 5). They may be
released in any order. After ``rst_n`` the lanes wait for their parameter set
from the register block, so the control domain must be running.

6 Test
======

``test_mode`` must be held low in functional operation and high during scan.
``scan_en`` selects shift. In shift both clocks are driven in phase at 25 MHz
(40 ns), and ``rst_n`` and ``ctrl_rst_n`` must be held high, because
``test_mode`` bypasses the reset synchronizers. There are 2 ``LANES`` + 1 chains: chains 2k and 2k + 1 are lane k's,
on ``clk``, and chain 2 ``LANES`` is the control domain's, on ``ctrl_clk``.
The synchronizers' first stages are not on any chain.

7 Known limits
==============

The known limits of the block are listed below.

* Lines whose decisions crowd into one part (specification, section 7.2) take
  up to about 770 cycles. Nothing is lost, but ``edge_ready`` falls and the
  line rate is not kept for them.
* Timing through the SRAMs rests on their typical view.
