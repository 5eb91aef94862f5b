=====================================================
R103 to R113: tone reversal as a functional ECO
=====================================================

1 Change
========

Release 1.1 adds tone reversal (specification, sections 5.3 and 6). The
patch ``eco/tone.patch`` changes seven RTL files, the model, the bench and
its cases. ``make eco`` synthesizes the patched RTL with the release's
script and edits copies of the released routed databases, lane first
(integration notes, section 9). Each run below is an ECO of the release 1.0
layouts of the same build, judged by the timing ECO stage's figures and by
sign-off's ``frozen``, ``equiv``, ``slack``, ``clocks`` and ``electrical``
checks with ``--only``.

2 Runs
======

R103. The first plan compared the two netlists cone by cone by structure.
Synthesis had mapped unchanged logic of the table's FIFO and the filter
with other gates (an ``and3b`` and an inverter in place of a ``nand3``
behind two inverters), so 2,469 endpoint inputs read as changed and 14,330
gates would have been copied. The plan now compares each endpoint's cone
by its simulated function on 5,120 patterns, in segments biased towards 1
and towards 0, which gives 128 changed endpoint inputs (the 64 output and
64 skid registers of the pixel port) and 30 new registers.

R104. The plan skipped the new netlist's buffers and placed each new cell
at the mean of its neighbours. Before the timing ECO stage the lane's
setup read -7.214 ns with 587 slew, load and fanout faults, because gates
of synthesis size drove wires of up to 1.3 mm. The edit now lets new cells
settle along their nets, clamps them into their region's boxes, and repairs
slew, load and setup on the placement estimate before routing.

R105. Equivalence failed on 11 new registers of the store and the
renderer. The plan had joined nets of the layout by the name that the
synthesized netlist of the release gave them, and the layout's own
restructuring had left some of those names on other functions. The plan
now reads the released layout's netlist and joins a net only where its
function there is the one needed. The frozen check also failed on four
cells that the timing ECO stage had sized up and moved.

R106. The first top ECO found three changed endpoints, and equivalence
failed on the fourth: a read of ``TONE`` is one address of a 10-bit
decoder, which the patterns had not hit. An endpoint now also changes
where the support of its cone does. A new gate straight on
``s_axi_wdata[0]`` missed hold by 0.031 ns, and the stage's repair of that
one endpoint inserted 1,469 hold buffers; an input port is now joined
behind the layout's input buffer.

R107. Both levels passed equivalence. The top's slack check failed on the
lane's view, whose minimum period had grown from 9.822 ns to 10.050 ns, and
the lane's clock check on a port skew of 0.80 ns and a clock-pin slew of
410 ps. New registers had taken the clock leaf of the nearest register
with the same source, which could be a clock gate, early on the tree; they
now take a register of their own kind.

R108. With the keep-origins mode of the timing ECO stage merged, the edit
stopped on 13 moved cells of the release. Its repair of the new nets had
held the release's cells by timer patterns, which do not match the
database's escaped brackets, and the repair moves cells that it sizes. The
cells are now held by the database's own flag, and any cell that the
repair moved is put back.

R109 and R110. The lane's clock check failed on 268 ps, then 209 ps, of
slew at the clock pin of ``u_ctrl.g_shadow[6].value[2]``, the third
register on a clock gate of two, and the top's electrical check on a new
gate driving 21.4 fF, then 17.3 fF, against 15.6 fF once routed. The clock
net now pulls a new register 16 times as hard as a data net, and the
repair keeps half of each slew and load limit in hand.

R111. With half in hand, the repair buffered nets of the release that met
the tighter limits badly: 1,053 new cells and 2,725 nets routed again in
the lane. The nets that the ECO does not touch are now held too.

R112. The lane's electrical check failed on 1.31 ns of slew on the scan
link from a new register's delay cell to ``u_store.g_way[0].head_entry[19]``,
far from it, and the timing ECO stage stopped on a new store register sized
up across its region's edge. A new register now joins its chain where it
lengthens it least, its delay cell stands midway to the next flop, scan
comes before the repair so that the repair sees its links, and the stage
sizes a region's cell only within the region's box.

R113. Both levels pass ``frozen``, ``equiv``, ``slack``, ``clocks`` and
``electrical``. The edit's figures are given below.

=========================================  ===============  ===============
Figure (R113)                              ``ras_lane``     ``ras``
=========================================  ===============  ===============
Endpoint inputs changed                    128              4
Registers added                            30               2
Gates copied from the new netlist          355              96
Gates removed as dead                      210              32
Cells added by the edit's repair           169              9
Cells of the release moved by the repair   35, put back     0
Nets routed again by the edit              990              246
Timing ECO stage                           2 cells, 5 nets  unchanged
Frozen figures: added, removed, resized    584, 210, 2      111, 32, 0
Frozen figures: moved, nets routed again   0, 1,799         0, 342
Scan chain lengths                         1,300 and 1,274  345 (control)
=========================================  ===============  ===============

The lane's timing on the flow's extraction is given below, against the
release's (R100).

==========================================  ===========  ===========
Figure at ss, or ff for hold                R100 (1.0)   R113 (1.1)
==========================================  ===========  ===========
Setup WNS apart from the latches            +0.178 ns    +0.103 ns
Least latch margin                          1.213 ns     1.215 ns
Hold WNS (ff)                               +0.145 ns    +0.097 ns
Top setup (sign-off, slack check)           n/a          +0.202 ns
Top hold (sign-off, ff)                     n/a          +0.074 ns
==========================================  ===========  ===========

The timing ECO stage on the lane found -0.135 ns at
``u_store.g_way[0].next_invert_held`` and mended it by sizing two cells in
place, with 14,078 cells held because their next size does not fit. The
top's stage found nothing below its margins.
