===============================================================
Bergelmir-RAS edge-smoothing rasterizer: integration notes
===============================================================

1 Block
=======

The block ``ras`` is a hard macro for the data path of the mask writer. It
takes ``LANES`` = 5 edge streams from the data-path spine and returns five
pixel streams to it, 40 pixels per core cycle in all, and it is configured
over one AXI4-Lite port. The function, clocking and floorplan are given in
the specification (sections 2 to 8 and 10), and every port and register in
the interface document (sections 1 and 3).

Every figure measured on a layout names its run, as listed in the run
records (section 1). The figures are those of the signed-off layouts, the
lanes of R135 and the top of R143, and of their sign-off runs (R145 for the
lane, R147 for the top).

2 Views
=======

``make handoff`` builds both levels and writes the views below to
``build/handoff``.

=================================================  ========================================================
View                                               Contents
=================================================  ========================================================
``gds/ras.gds``                                    layout of the block, the five lanes and ten SRAMs merged
``lef/ras.lef``, ``lef/ras_lane.lef``              abstracts of the block and of the lane
``lib/ras_{slow,typical,fast}.lib``                timing views of the block at ss, tt and ff
``lib/ras_lane_{slow,typical,fast}.lib``           timing views of the lane, as the top reads it
``verilog/ras.v``, ``verilog/ras_lane.v``          final netlists, the top with the lanes as instances
``spef/ras_{slow,typical,fast}.spef``              parasitics of the top at each corner
``spef/ras_lane_{slow,typical,fast}.spef``         parasitics of the lane at each corner
``sdc/ras_func.sdc``, ``sdc/ras_shift.sdc``        constraints of the top in each mode, with ``ras_ports.sdc``
``sdc/ras_lane_func.sdc``, ``ras_lane_shift.sdc``  constraints of the lane in each mode, with
                                                   ``ras_lane_ports.sdc``
``sdc/resolved/LEVEL_MODE_CORNER.sdc``             the same constraints written out on the final layout,
                                                   one file for each level, mode and corner
``MANIFEST``                                       SHA-256 sum of every other file
=================================================  ========================================================

The corners are ss at 1.60 V and 100 C, tt at 1.80 V and 25 C, and ff at
1.95 V and -40 C, extracted with the kit's maximum, nominal and minimum
rules. The SRAM macros have only a typical timing view, so every figure
through an SRAM is an estimate, and the constraints derate the SRAMs by 10%.

3 Outline and pins
==================

The block is a rectangle of 4,158.4 x 1,898.56 um (7.895 mm2). Its long north
edge must face the data-path spine, because all ten streams leave on that
edge. The west edge carries AXI4-Lite, the clocks, the resets and the test
ports, and no pin lies on the south or east edge.

The 500 north pins are on met2 in groups of 100, one group over each lane,
lane 0 at the west end. Pins of a group are 7.82 um apart, the first pin of
group 0 is centred 133.17 um from the west edge, and group k is group 0 shifted
east by k x 801.78 um. Each group runs from west to east in the order below.

.. code-block:: text

   edge_valid[k] edge_ready[k] edge_data[32k] ... edge_data[32k+31]
   pix_data[64k] ... pix_data[64k+63] pix_valid[k] pix_ready[k]

The 134 west pins are on met3, 4.08 um apart, from 400 um above the south
edge northwards, in the order below. Within a group the pins are sorted by
name, with bus bits ascending.

.. code-block:: text

   scan_out scan_in scan_en test_mode rst_n ctrl_rst_n clk ctrl_clk
   s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*

Signals use met1 to met4 inside the block. The block's grid uses met5, so
the chip can route over the block on met5 only between its straps.

4 Power
=======

The block's supplies are ``VPWR`` and ``VGND``, to which the SRAMs' ``vccd1``
and ``vssd1`` are joined. The block's grid ends in met5 horizontal straps at
the west and east edges, and the chip's grid must feed every met5 strap at
both ends. The static drop limit of 3% per rail is shared as 2.0% inside a
lane and 1.0% at the top, so the chip's grid keeps its own budget up to the
block's edge.

Power on the sustained workload, in the functional mode at the typical
corner, and the static drop are given below. Each SRAM is taken at 5 mW
(specification, section 10.4).

=========  =====================================  ===========  ========
Level      Power                                  Static drop  Run
=========  =====================================  ===========  ========
lane       49.9 mW                                0.023%       R145
top        2.1 mW of its own                      0.015%       R147
block      251.5 mW, five lanes and the top                    R147
=========  =====================================  ===========  ========

5 Clocks
========

``clk`` is 100 MHz. ``ctrl_clk`` must be ``clk`` divided by two, in phase with
it, and derived from the same source, because every transfer between the two
domains is a timed single-cycle path. The rising edge of ``ctrl_clk`` must
reach its pin within 0.25 ns of the coincident rising edge of ``clk`` at its
pin, early or late, in every mode and corner. The block's constraints add
this offset to the uncertainty of every transfer between the domains, so a
chip that keeps to it needs no timing of its own across the two pins.

The block's own trees take the clock from each pin to the registers, and its
port budgets (specification, section 11) count from the mean arrival at
those registers. The chip's tree must therefore be balanced to the block's
registers, not to its pins, and deliver the clock at each pin earlier than
at the chip's registers on the block's ports by the latency given below.
The ``clk`` figures are the mean arrival at the lanes' registers: each lane
clock pin's arrival through the top's trunk and the lane's mean insertion at
that pin's slew, which the lane's view writing records for each corner
(``ras_lane_CORNER.arrival``, a table of clock-pin slew against mean
insertion). The top's constraints time the ``clk`` ports from the same
figure. The ``ctrl_clk`` figures are the mean arrival at the control
registers. Both come from ``make layout-figures`` on the signed-off
layouts (R149), which are not timed at the typical corner.

============  ================  ================
Clock pin     ss, 1.60 V, 100C  ff, 1.95 V, -40C
============  ================  ================
``clk``       4.96 ns           1.86 ns
``ctrl_clk``  4.91 ns           1.87 ns
============  ================  ================

The control registers lie within 0.026 ns of their mean at the slow corner
(R149), and each lane's port registers within 0.286 ns of the lane's mean
(R145).

6 Resets
========

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are asynchronous and active low, and each is released inside the block
through a synchronizer of its own domain, so the chip needs no timing of the
release against the clocks. Each domain's clock must run during its reset,
because the flops whose outputs cross between the domains take the reset
synchronously. The minimum lengths are given below.

==============  ==============================
Reset           Minimum length
==============  ==============================
``rst_n``       4 ``clk`` cycles (40 ns)
``ctrl_rst_n``  4 ``ctrl_clk`` cycles (80 ns)
==============  ==============================

The resets may be asserted and released in any order. After ``rst_n`` the
lanes wait for their parameter set from the register block, so a lane keeps
``edge_ready`` low until the control domain is running and out of reset.
What each reset does alone is given in the interface document (section 5).

7 Test
======

``test_mode`` must be held low in functional operation and high during scan.
``scan_en`` selects shift. In shift both clocks are driven in phase at
25 MHz (40 ns), and ``rst_n`` and ``ctrl_rst_n`` must be held high, because
``test_mode`` bypasses the reset synchronizers. The top's shift constraints
leave ``scan_en`` free, so they time the capture cycles at 25 MHz as well,
and the lane's hold it at 1 (specification, section 8.1). The synchronizers' first
stages are on no chain, and the store's latches and the SRAMs are memories
for test, outside the chains (specification, section 8.4). The chains are
listed below, with the lengths of the signed-off layouts as the scan shift
simulation counted them (R149).

==================  ============  ==========  ==========================
Chains              Clock         Length      Ports
==================  ============  ==========  ==========================
2k and 2k + 1       ``clk``       1,277 and   lane k's
                                  1,278
2 ``LANES``         ``ctrl_clk``  343         the control domain's
==================  ============  ==========  ==========================

8 Timing ECO stage
==================

The flow mends the last setup and hold misses of each level on its routed
database, after detailed routing and before the finish stage
(``flow/scripts/eco_timing.tcl``, run by the targets ``ras_lane-eco`` and
``ras-eco`` on the way to each level's final stage). The stage works as
follows.

1. The routed database is written as DEF and extracted at the slow and fast
   corners with the rules that sign-off uses.
2. Both corners are timed in one session with the level's functional
   constraints. The top is timed in one mode for each corner, because its
   ``clk`` ports count from a mean arrival that differs by corner.
3. Setup is judged on two figures, because a latch of the smoothed-edge
   store that borrows time reads a setup slack of exactly 0 ns. The first is
   the worst setup slack of every other endpoint (flops, clock gates,
   macros, ports and bounded paths). The second is each latch's margin, the
   most that it may borrow less what it borrows, at each corner.
4. Where both setup figures are at least 0.05 ns, the worst hold slack at
   least 0.03 ns (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) and no net
   breaks a slew, capacitance or fanout limit, the database is left
   unchanged.
5. Otherwise fill is removed, the driver of each net over a slew or load
   limit is sized up once a round, setup is repaired by sizing and
   buffering, and hold is repaired without taking setup slack. Only new and
   resized cells are legalized, only the nets on changed or moved cells are
   routed again, antennas are cured by diodes, and fill is placed again. The
   stage fails if a net is left without wires.

The stage prints its figures on lines that begin with ``eco``, as below for
the routed lane of release 1.0 (R100).

.. code-block:: text

   eco before setup 0.178 ns (u_renderer.beat_data[21]$_DFFE_PP0P_/D), hold 0.145 ns
   eco before latches at slow 1.213 ns, 3.061 of 4.273 ns borrowed (...)
   eco before latches at fast 3.554 ns, 1.283 of 4.837 ns borrowed (...)
   eco before 0 slew, capacitance and fanout violations
   eco: no endpoint below the margins, database unchanged

The result replaces the routed database. The stage runs again only when the
routed database changes, and its scripts and margins are part of the route
stage's key, so a change to them routes the level again from clean. The
shift mode is not repaired here. The setup repair works from its own view
of the latches, so a latch margin under 0.05 ns starts the repair but is not
checked by it, and the next extraction shows the result.

9 Functional ECO
================

A functional change after release is applied as an ECO on the released
layouts, so that the outline, the pins, the grid and the clock tree stay as
the chip has them. Release 1.1 (tone reversal) is made this way by
``make eco``, from ``eco/eco.mk``, and the released RTL and scripts stay as
they are, so that the same tree still builds release 1.0. The steps are as
follows.

1. The change is kept as a patch, ``eco/tone.patch``, of the RTL, the
   model, the testbench, the cases and the design descriptions. Make copies
   the release's sources to ``build/eco/tone`` and applies the patch there
   (``scripts/eco_design.py`` points the copied design descriptions at the
   copy).
2. The patched RTL is synthesized with the release's script and settings.
   ``scripts/eco_cones.py`` compares the netlist with the release's, endpoint
   by endpoint (registers, latches, clock gates, macros and output ports),
   by simulated patterns and by support. Each changed endpoint's input cone
   is taken from the new netlist, except for the nets whose function the
   released layout already has; those are joined as they stand, and an
   input port is joined behind the layout's input buffer. The result is a
   plan of gates to add, pins to join again and registers to add.
3. ``flow/scripts/eco_function.tcl`` applies the plan to a copy of the
   level's final database. Fill is removed, the gates that no longer drive
   anything are swept, and every new cell joins its unit's placement region:
   a register that of the release's registers of its unit, and a gate the
   region of all its loads, or none. New cells start at the mean of the
   cells that they join, settle along their nets, and are legalized into
   free sites with every cell of the release locked. Their nets are
   repaired for slew, load and setup on the placement estimate with every
   cell of the release held, and a cell of the release that the repair
   moved is put back. Each new register is a scan flop, joined by local
   rewiring into the chain of the nearest scan flop behind it, with a delay
   cell on its scan output for the shift path's hold time; the new chain
   order is written beside the database. Only the nets whose pins changed
   are routed again. The script stops if a cell of the release moved.
4. The timing ECO stage follows with ``ECO_KEEP_ORIGINS=1``, then the finish
   stage, the views and the GDS, in a level folder of the ECO's own
   (``build/flow/ras_lane_tone``, ``build/flow/ras_tone``). The lane's views
   keep the release's pins, which make compares, and only the antenna
   figures of nets routed again may differ. The top then takes the ECO's
   lane views and GDS, and gets its own ECO for the register block.
5. Each level is signed off by a configuration of its own
   (``signoff/ras_lane_tone.toml``, ``signoff/ras_tone.toml``), which
   includes the same locked limits, names the patched design, bench and
   synthesis netlist, and includes a ``[frozen]`` table against the
   released database. The tables are written by ``make eco-frozen`` from
   the ECO's edit reports (``scripts/eco_frozen.py``) and committed. The
   top's configuration reads the ECO lane's views and its sign-off run.

The ECO's figures are listed below, from the ECO of the release 1.0
layouts in R103 and R104 (run records, section 1).

=================================  ===============  ===============
Figure                             ``ras_lane``     ``ras``
=================================  ===============  ===============
Endpoint inputs changed            128              4
Registers added                    30               2
Gates copied from the new netlist  355              96
Cells added by the repair          145              2
Gates removed as dead              210              33
Nets routed again by the edit      988              234
Scan chain lengths after the ECO   1,298 and 1,276  345 (control)
=================================  ===============  ===============

With ``ECO_KEEP_ORIGINS=1`` the timing ECO stage keeps every cell of the
database that it reads at its origin and orientation. Fill is removed first.
A cell is sized up only where the wider cell fits in its row, up to its
right-hand neighbour or the row's end, since a resized cell keeps its
location and grows to the right. A cell whose next size does not fit is
held at its size before the repair, and a cell that the repair sized past
its room, or placed anew, is put back and held, so that the repair buffers
its path instead. The repair takes out no buffer and sizes no cell down.
New buffers are legalized into free sites with every other cell locked, and
the stage stops with an error if any cell of the database that it read has
moved or gone, after legalization and again after routing, diodes and fill.
The setting is part of the stage's own key and not of the route stage's,
so setting it does not route the level again.

The keys of the ``[frozen]`` table are set as below.

==========  ====================================================================
Key         Value for a functional ECO
==========  ====================================================================
``start``   the unpatched copy of the routed database
``keep``    ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
            ``placement``, and ``base_layers`` for a metal-only change on spares
``except``  the cells that the patch removes and the flops that it adds, as the
            check prints them, since placement counts a removed cell and the
            clock tree an added sink
``layers``  for a metal-only change, the layers whose wires must stay unchanged
``reason``  the change and why it is made as an ECO
==========  ====================================================================

An ECO of the lane keeps the lane's pins and outline, so the top needs new
lane views and GDS, a new timing of its own and the merge, and the top's
whole sign-off follows the lane's.

10 Known limits
===============

The known limits of the block are listed below.

* A line keeps 512 cycles only under the input condition of the
  specification (section 7). Lines denser than it take longer, up to 544
  cycles on the review's line at a 2-pixel pitch. Nothing is lost, but
  ``edge_ready`` falls for them.
* Timing through the SRAMs rests on their typical view. The kit's SRAM
  Liberty limits the address and mask inputs to a 0.04 ns slew that no cell
  of the kit meets, so a flat timing of the chip with that view reports
  these pins, which the block's constraints hold to 1.0 ns.
* The source SDC files read the sign-off command's Tcl procedures for the
  mean clock arrival, from its installation, and their ports file by a path
  relative to the project's root. The files in ``sdc/resolved`` were written
  from them on the final layout, with each budget as a number or against a
  reference pin, and need neither. They hold for the delivered netlist and
  layout only, and a change to either needs them written again
  (``make handoff``). The top's budgets are numbers of each corner, so the
  corner's file must be read at that corner.
