===================================================
Bergelmir-RAS edge-smoothing rasterizer: interface
===================================================

1 Ports
=======

1.1 Top
-------

The top ``ras`` has the ports below. Lane ports are packed vectors, in which
lane k uses bits 32k + 31 to 32k of ``edge_data``, bits 64k + 63 to 64k of
``pix_data`` and bit k of each one-bit stream signal.

=========================  =========  ==================  ============  ========
Port                       Direction  Width               Clock         Edge
=========================  =========  ==================  ============  ========
``clk``                    input      1                                 west
``ctrl_clk``               input      1                                 west
``rst_n``                  input      1                   async         west
``ctrl_rst_n``             input      1                   async         west
``test_mode``              input      1                   static        west
``scan_en``                input      1                   ``clk``       west
``scan_in``                input      2 LANES + 1         ``clk``       west
``scan_out``               output     2 LANES + 1         ``clk``       west
``edge_data``              input      32 LANES            ``clk``       north
``edge_valid``             input      LANES               ``clk``       north
``edge_ready``             output     LANES               ``clk``       north
``pix_data``               output     64 LANES            ``clk``       north
``pix_valid``              output     LANES               ``clk``       north
``pix_ready``              input      LANES               ``clk``       north
``s_axi_awaddr``           input      12                  ``ctrl_clk``  west
``s_axi_awvalid``          input      1                   ``ctrl_clk``  west
``s_axi_awready``          output     1                   ``ctrl_clk``  west
``s_axi_wdata``            input      32                  ``ctrl_clk``  west
``s_axi_wstrb``            input      4                   ``ctrl_clk``  west
``s_axi_wvalid``           input      1                   ``ctrl_clk``  west
``s_axi_wready``           output     1                   ``ctrl_clk``  west
``s_axi_bresp``            output     2                   ``ctrl_clk``  west
``s_axi_bvalid``           output     1                   ``ctrl_clk``  west
``s_axi_bready``           input      1                   ``ctrl_clk``  west
``s_axi_araddr``           input      12                  ``ctrl_clk``  west
``s_axi_arvalid``          input      1                   ``ctrl_clk``  west
``s_axi_arready``          output     1                   ``ctrl_clk``  west
``s_axi_rdata``            output     32                  ``ctrl_clk``  west
``s_axi_rresp``            output     2                   ``ctrl_clk``  west
``s_axi_rvalid``           output     1                   ``ctrl_clk``  west
``s_axi_rready``           input      1                   ``ctrl_clk``  west
=========================  =========  ==================  ============  ========

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, because the block does not
use protection types. The scan chain on ``scan_in[2 LANES]`` is clocked by
``ctrl_clk``, the others by ``clk``.

1.2 Lane
--------

The lane ``ras_lane`` has the ports below. Every stream, parameter and status
port is registered inside the lane.

======================  =========  =====  ====================================
Port                    Direction  Width  Edge
======================  =========  =====  ====================================
``edge_data``           input      32     north
``edge_valid``          input      1      north
``edge_ready``          output     1      north
``pix_data``            output     64     north
``pix_valid``           output     1      north
``pix_ready``           input      1      north
``par_data``            input      16     south
``par_index``           input      3      south
``par_we``              input      1      south
``par_commit``          input      1      south
``lane_enable``         input      1      south
``stat_line_done``      output     1      south
``stat_stall``          output     1      south
``clk``                 input      1      south
``rst_n``               input      1      south
``test_mode``           input      1      south
``scan_en``             input      1      south
``scan_in``             input      2      south
``scan_out``            output     2      south
======================  =========  =====  ====================================

2 Streams
=========

2.1 Handshake
-------------

Both streams use valid and ready on ``clk``. A beat is transferred in a cycle
in which valid and ready are both high at the rising edge. The source must
hold a beat's data and valid until it is transferred. The block never makes
its ``pix_valid`` depend on ``pix_ready`` in the same cycle, and never makes
``edge_ready`` depend on ``edge_valid`` in the same cycle.

2.2 Edge stream
---------------

The record format and the rules for lines are given in the specification
(section 2.1). A lane accepts one record per cycle while ``edge_ready`` is
high. ``edge_ready`` is low while the lane is in reset, until the lane has
received its first commit on the parameter bus after a reset (section 5.1),
while the lane is disabled at a line boundary (section 6), and while its
intake FIFO is full. The FIFO fills when both banks of the smoothed-edge
store are full and the matcher waits (specification, section 7.1).

2.3 Pixel stream
----------------

A lane gives 512 beats for every line it accepts, in line order. ``pix_valid``
is low while the lane is in reset and while it is disabled and drained.
``pix_ready`` may be held low for any time, and the lane then stops taking
records once both banks of its smoothed-edge store, its write FIFO and its
intake are full. No beat is lost or repeated.

3 Registers
===========

3.1 Map
-------

``ras_regs`` decodes address bits 11 to 2 and ignores bits 1 and 0. The
registers are listed below. Unmapped addresses read as zero, ignore writes and
respond OKAY. Every response is OKAY.

=========  ==============  ======  ============  ================================================
Address    Name            Access  Reset         Fields
=========  ==============  ======  ============  ================================================
0x000      ``ID``          RO      0x5241_02LL   ``LL`` (bits 7:0) is ``LANES``, bits 15:8 the
                                                 version (2), bits 31:16 0x5241
0x004      ``ENABLE``      RW      all ones      bit k enables lane k, and bits above LANES - 1
                                                 read zero
0x008      ``COMMIT``      RW      0 (note)      a write of 1 to bit 0 commits the pending set,
                                                 bit 0 reads 1 while a send is requested or in
                                                 progress, and bit 1 is the queue flag of
                                                 section 4, which reads 0
0x00C      ``WINDOW``      RW      0x0_0040      bits 17:0, match window, u12.6
0x010      ``COEF0``       RW      0x4000        bits 15:0, c0, signed Q15
0x014      ``COEF1``       RW      0x2000        c1
0x018      ``COEF2``       RW      0x1000        c2
0x01C      ``COEF3``       RW      0x0800        c3
0x020      ``COEF4``       RW      0x0800        c4
0x024      ``TONE``        RW      0             bit 0 is INVERT, which complements the gray
                                                 values of the lines that take the set
                                                 (specification, section 5.1), and bits 31:1
                                                 read zero and ignore writes
0x040+4k   ``STATUS`` k    RO/W1C  0             k < LANES. Bits 15:0 count the lines rendered
                                                 by lane k and wrap, bit 16 is set by a stall
                                                 and cleared by a write of 1, and the other bits
                                                 read zero and ignore writes
=========  ==============  ======  ============  ================================================

Release 1.0 has no ``TONE`` register, so 0x024 reads zero and ignores writes,
and its ``ID`` reads version 1 (0x5241_01LL).

``COMMIT`` reads 1 in bit 0 for the first nine ``ctrl_clk`` cycles after the
control domain leaves reset, because the reset set is then being sent. While
the core domain is in reset, a requested send waits, and bit 0 stays 1 until
the lanes have left reset and the send has ended.

``WINDOW``, ``COEF0`` to ``COEF4`` and ``TONE`` form the pending set, which
software reads back as written. Unused bits of these registers read zero and
ignore writes. Every register leaves the byte lanes whose ``WSTRB`` bit is
low unchanged, so ``COMMIT`` commits, and INVERT is written, only with
``WSTRB[0]`` set. A write of ``STATUS`` k clears the stall bit when
``WSTRB[2]`` and ``WDATA[16]`` are set, and never changes the line count.

3.2 Transactions
----------------

A write is accepted when ``AWVALID`` and ``WVALID`` are both high.
``AWREADY`` and ``WREADY`` then rise together for one cycle, and ``BVALID``
follows in the next cycle and stays high until ``BREADY``. No further write is
accepted until the response has been taken. A read is accepted when
``ARVALID`` is high and no read response is waiting. ``RVALID`` follows in the
next cycle and stays high until ``RREADY``.

While a parameter send is requested or in progress (section 4), every write
waits, and ``AWREADY`` and ``WREADY`` stay low until the send ends. A send
requested while the core domain is in reset waits until the lanes leave
reset, so writes wait with it. Reads continue.

3.3 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is listed below.

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
A read and a write accepted in the same cycle,  The read returns the value before the
same address                                    write.
A read accepted in a later cycle than a write   The read returns the written value.
to the same address
A write to the pending set while a send is in   The write waits until the send ends, so a
progress                                        send always carries one whole set.
A commit while a send is in progress            The commit waits, as every write does, and
                                                then starts a new send.
A lane's line event and a write of its          The count is incremented and the stall bit
``STATUS`` register in the same cycle           is cleared or set as the event says. An
                                                event in the clearing cycle sets the bit
                                                again.
Two lanes' events in the same cycle             Each lane's register is updated.
A commit against a lane's start of line         The lane uses the old set for the line that
                                                starts before the commit reaches its
                                                pending bank, and the new set for the next.
                                                Every line uses exactly one set, INVERT
                                                included, for all of its 512 beats. The
                                                intake holds a line's first edge until the
                                                line's next edge or its eol record is
                                                accepted, so the line starts no earlier
                                                than that record.
A commit while lines sit in the smoothed-edge   Lines already begun keep their set, INVERT
store                                           included, and are drawn unchanged, also
                                                from a bank of the store that has been
                                                freed and written again. The new set
                                                applies from the next start of line.
A core reset against a send in progress         The send is abandoned, so ``COMMIT`` reads 0
                                                and writes are accepted during the reset,
                                                and the release of ``rst_n`` sends the
                                                committed set again (section 5.3).
==============================================  ==========================================

4 Parameter bus
===============

``ras_regs`` sends a set to every lane over the parameter bus. Every signal is
driven by a ``ctrl_clk`` register and held for one ``ctrl_clk`` cycle, so a
lane sees it in two consecutive ``clk`` cycles. Every action is idempotent,
so the second sighting changes nothing. The signals are listed below.

===============  ======================================================================
Signal           Meaning
===============  ======================================================================
``par_we``       write ``par_data`` to word ``par_index`` of the lane's shadow bank
``par_index``    0 to 4 for coefficients c0 to c4, 5 for window bits 15:0, and 6 for
                 window bits 17:16 in ``par_data[1:0]`` and INVERT in ``par_data[2]``,
                 with ``par_data[15:3]`` zero
``par_commit``   copy the shadow bank to the pending bank and mark it pending
``lane_enable``  one lane's enable bit, a level, not part of a send
===============  ======================================================================

A release 1.0 lane ignores ``par_data[2]`` of word 6.

A lane ignores ``par_data`` and ``par_index`` while ``par_we`` is low. A
commit copies the shadow bank as it stands, whatever the bus carries in the
commit's cycle. The shadow bank is one of the lane's parameter banks that a
core reset returns to the reset set, so a commit with no word written since a
core reset makes the reset set pending. Index 7, a write in the same cycle as
a commit, and a bus value held for a single ``clk`` cycle are outside the
protocol, and ``ras_regs`` never drives them.

A send is seven word writes (index 0 to 6) followed by one commit, one per
``ctrl_clk`` cycle, eight cycles in all. ``ras_regs`` sends its committed set
on the triggers below.

===========================================  =================================================
Trigger                                      Set sent
===========================================  =================================================
software writes 1 to ``COMMIT``              the pending registers, copied to the committed set
``ctrl_rst_n`` is released                   the reset set
``rst_n`` is released, as seen through its   the committed set again, because the lanes' banks
control-domain synchronizer                  were reset
===========================================  =================================================

A trigger that arrives during a send would be queued behind it, but no trigger
meets a send in progress: writes wait for it, a core reset abandons it, a
control reset ends it, and a commit together with a core release gives one
send. Bit 1 of ``COMMIT``, the queue flag, therefore reads 0.

At its start of line a lane makes a pending set active and clears the pending
mark. The specification (section 6) says how the active set follows its line.

5 Resets
========

5.1 Core reset alone
--------------------

A core reset empties every lane. The table's entry counts, the intake, the
matcher, the filter, the write FIFO, both banks of the smoothed-edge store and
the renderer return to their reset state, and every line in flight, including
lines whole in the store and not yet drawn, is lost. The store's latches keep
their contents, which the bank states mark as free and which are never read
before they are written again. The lanes' parameter banks return to the reset
set, with INVERT 0, and their pending marks are cleared. ``edge_ready`` and
``pix_valid`` are low from the assertion of ``rst_n`` until the lane leaves
reset, and ``edge_ready`` stays low after that until the lane receives a commit
on the parameter bus. ``ras_regs`` keeps its registers, and sends its committed
set once it sees the reset end, so the first line after a core reset is
processed with the set that software last committed, INVERT included. A status
event cut short by the reset may be lost.

5.2 Control reset alone
-----------------------

A control reset returns every register of ``ras_regs`` to its reset value and
ends any AXI4-Lite transaction in flight without a response. ``AWREADY``,
``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are low from the assertion
of ``ctrl_rst_n`` until the block leaves reset. The lanes go on with their
lines. A send cut short leaves a lane's shadow bank partly written without a
commit, which has no effect. When the reset ends, ``ras_regs`` sends the reset
set, which has INVERT 0, once the core domain is out of reset, and each lane
makes it active at its next start of line. Lines already decided, in the filter
or in the store, keep the set they were decided with, INVERT included, and are
drawn unchanged. The lane enables return to all ones.

5.3 Lengths and release
-----------------------

The minimum lengths below cover every synchronizer, pipeline and handshake
that each reset must clear.

==============  ====================  ==========================================
Reset           Minimum length        Release
==============  ====================  ==========================================
``rst_n``       4 ``clk`` cycles      lanes leave reset on the second ``clk``
                (40 ns)               edge after release, and ``edge_ready`` rises
                                      within 40 ``clk`` cycles of release if the
                                      control domain is out of reset
``ctrl_rst_n``  4 ``ctrl_clk``        ``ras_regs`` leaves reset on the second
                cycles (80 ns)        ``ctrl_clk`` edge after release, accepts a
                                      read in the next cycle, and accepts a write
                                      once the reset set has been sent, nine
                                      cycles later if the core domain is out of
                                      reset
==============  ====================  ==========================================

A read in the first cycle after the block leaves reset is taken normally.
Both resets may be asserted and released in any order and at any time. While
the control domain is in reset, lanes that left a core reset wait with
``edge_ready`` low for their first set.

6 Enable and disable
====================

A lane is enabled while its bit in ``ENABLE`` is set. When the bit is cleared,
the lane stops accepting records at its next line boundary, and ``edge_ready``
falls once the last record of the current line has been accepted (at once, if
no record of a new line has been accepted). The rest of that line is still
accepted while the intake has room, so a lane disabled with both banks of its
store full takes the line's last records once a bank frees. Every line the lane
holds (in the intake, the matcher, the filter, the write FIFO and both banks of
the store) is finished, and the last beat of the last line leaves on the pixel
stream. The lane then closes its clock gate. A disabled lane holds
``edge_ready`` and ``pix_valid`` low and keeps its table, so the first line
after it is enabled again is matched against the last line before it was
disabled.

A set or cleared bit acts at the lane within four ``clk`` cycles of the
``ENABLE`` write's acceptance. When the bit is set again, the lane opens its
clock gate, raises ``edge_ready`` and takes the next record as the first of
a line. An enable that arrives while the lane drains cancels the disable.
Disabling a lane changes no other lane.

7 Status
========

A lane signals two events to ``ras_regs``, each as a pulse of two ``clk``
cycles. The events are listed below.

============================  =================================================
Signal                        Event
============================  =================================================
``stat_line_done``            the last beat of a line was transferred on the
                              pixel stream
``stat_stall``                ``pix_ready`` was high and the renderer had no
                              beat to offer, inside a line, or, after the
                              previous line's last beat was transferred,
                              before the first beat of a line that the matcher
                              had begun before that transfer, at most once a
                              line
============================  =================================================

``ras_regs`` counts each ``stat_line_done`` pulse once in the lane's
``STATUS`` register and sets the stall bit on each ``stat_stall`` pulse.
