=======================================================
Bergelmir-RAS edge-smoothing rasterizer: specification
=======================================================

1 Design
========

The block turns sorted edge records into 8-bit gray pixels for the data path
of a laser mask writer. It contains ``LANES`` identical lanes and one AXI4-Lite
register block. Each lane takes one line of edges at a time, matches its edges
against those of the previous line, keeps each edge's last four positions in an
active edge table, smooths every edge position with a five-tap causal filter
and renders the line as 4,096 gray pixels, eight pixels per cycle. ``LANES`` is
5, so the block delivers 40 pixels per core cycle (section 9 gives the reason).

This document describes release 1.1, which adds tone reversal to release 1.0. A
line whose parameter set has INVERT set leaves with every gray value
complemented (section 5.1), and software sets the bit in the ``TONE`` register
(interface document, section 3.1). The line rate, the smoothed-edge store's
hand-over between its banks, the status counts and stall flags, the resets and
the enable rules are those of release 1.0.

The block is built in two levels. ``ras_lane`` is one lane with its two SRAM
macros, hardened once and placed ``LANES`` times. ``ras`` is the top, which
holds the lanes, the register block ``ras_regs``, the control-domain reset
synchronizers and the pin plan. Both levels run from the core clock ``clk`` at
100 MHz and are signed off at ss, 1.60 V, 100 C. The register block runs from
``ctrl_clk`` at 50 MHz, which is ``clk`` divided by two outside the block.

Release 1.1 is made as a functional ECO on the signed-off layouts of release
1.0. The change is kept as a patch that the build applies to a copy of the
sources, so the release 1.0 sources and scripts stay as they are and still
build release 1.0. The new input cones of the changed registers are placed
and routed into a copy of each level's released routed database, the lane
first, and the top then takes the new lane.

Ports and registers are specified in the interface document (sections 1
and 3).

2 Data formats
==============

2.1 Edge record
---------------

An edge record is one 32-bit beat of a lane's edge stream. Positions are
unsigned fixed point with 12 integer and 6 fractional bits (written u12.6), so
x = 64 is the left border of pixel 1.

The record fields are listed below.

======  ==========  ==============================================================
Bits    Name        Meaning
======  ==========  ==============================================================
17:0    x           edge position, u12.6, 0 to 4095 + 63/64
18      polarity    1: the region right of the edge is inside, 0: outside
19      eol         last record of the line
20      no_edge     the record carries no edge, and x and polarity are ignored
31:21   reserved    ignored
======  ==========  ==============================================================

A line is the sequence of records up to and including the first record with
``eol`` set. Its edges are the records with ``no_edge`` clear, in stream order.
An empty line is one record with ``eol`` and ``no_edge`` set. A record with
``no_edge`` set and ``eol`` clear is accepted and changes no pixel, but it
takes an intake cycle (section 7.2).

A line must hold at most 256 edges, in non-decreasing x. Edges beyond the
256th of a line are accepted and dropped, and are neither drawn nor stored.
Records out of x order are outside this specification. The lane still counts
lines correctly and never hangs on them, but its pixels are not specified.

2.2 Table entry
---------------

Every edge of the previous line is held in the active edge table as one 64-bit
entry. The four stored positions hold fewer fractional bits as they get older,
because older taps carry smaller coefficients. This is the non-uniform delay
line of the paper on non-uniform wordlength delay lines for FIR filters
(section 3, Non-uniform wordlength delay lines).

The entry fields are listed below.

======  ==========  ============  ===========================================
Bits    Name        Format        Meaning
======  ==========  ============  ===========================================
17:0    p1          u12.6         position on the previous line
33:18   p2          u12.4         position one line earlier
47:34   p3          u12.2         position two lines earlier
59:48   p4          u12.0         position three lines earlier
62:60   age         3-bit count   lines the edge has continued, saturating at 7
63      polarity                  the edge's polarity
======  ==========  ============  ===========================================

Bits 31:0 are held in the lower SRAM and bits 63:32 in the upper SRAM.

2.3 Shortening a position
-------------------------

A position is shortened from f to g fractional bits (g < f) by rounding to
nearest, with halves rounded up, and saturating at the largest value of the
shorter field:

.. code-block:: text

   R(v, f, g) = min( floor( (v + 2^(f-g-1)) / 2^(f-g) ), 2^(12+g) - 1 )

where v is the integer that holds the position with f fractional bits. Plain
truncation would move every stored position left by up to half a pixel in p4
and draw straight edges up to 5/64 pixel too far left with typical
coefficients.

3 Edge matching
===============

3.1 Match rule
--------------

The matcher merges the edges of the current line (the new list, in stream
order) with the entries of the previous line (the old list, in table order).
Each cycle it takes one decision on the two list heads, a new edge n with
position x and an old entry o with position p1:

1. If both heads exist, their polarities are equal and abs(x - p1) <= W, the edge
   **continues**: both heads advance.
2. Otherwise, if both heads exist and x < p1, n is a **new** edge: the new head
   advances.
3. Otherwise, if both heads exist (so p1 <= x), o has **ended**: the old head
   advances.
4. If only the new list has a head, n is a new edge. If only the old list has a
   head, o has ended.

W is the match window, u12.6, from the active parameter set (section 6). The
comparison is exact on the 18-bit values. Equal x without a match takes the old
entry first (rule 3). The line's decisions end when both lists are empty.

Every edge of the current line takes exactly one decision of kind continue or
new, so the line's drawn edges are its input edges, in input order.

3.2 Entries written
-------------------

The table holds two halves of 256 entries. The current line is written to one
half, in decision order, while the previous line is read from the other. The
halves swap at each end of line, and each half's entry count is held in
registers, which reset to zero, so a line that follows a reset finds an empty
old list.

Each decision writes at most one entry as listed below.

==========  =================================================================
Decision    Entry written
==========  =================================================================
continue    polarity of n, age min(age(o) + 1, 7), p1 = x,
            p2 = R(p1(o), 6, 4), p3 = R(p2(o), 4, 2), p4 = R(p3(o), 2, 0)
new         polarity of n, age 0, p1 = x, p2 = R(x, 6, 4),
            p3 = R(x, 6, 2), p4 = R(x, 6, 0)
ended       nothing
==========  =================================================================

A line therefore writes exactly as many entries as it has edges (at most 256).

4 Smoothing filter
==================

4.1 Taps and sum
----------------

Each drawn edge is filtered along its own history. The five taps, each aligned
to 6 fractional bits as an unsigned 18-bit integer, are listed below.

=====  =======================  ==============================
Tap    Continuing edge          New edge
=====  =======================  ==============================
t0     x                        x
t1     p1(o)                    x
t2     p2(o) x 4                R(x, 6, 4) x 4
t3     p3(o) x 16               R(x, 6, 2) x 16
t4     p4(o) x 64               R(x, 6, 0) x 64
=====  =======================  ==============================

The coefficients c0 to c4 are signed Q15 (16 bits, value c / 32768), as in
Fixed-Point DSP and Algorithm Implementation (section Q Format). The filter
forms the exact sum

.. code-block:: text

   S = c0 t0 + c1 t1 + c2 t2 + c3 t3 + c4 t4

Each product is held at full width (34 bits, 21 fractional bits), and the sum
in 37 bits, which is three guard bits over one product and cannot overflow.
S is rounded once, half up, to 6 fractional bits and saturated once:

.. code-block:: text

   y = min( max( floor( (S + 2^14) / 2^15 ), 0 ), 2^18 - 1 )

y is the smoothed position, u12.6.

4.2 Monotone fix-up
-------------------

Smoothing can move two close edges past each other. The smoothed positions of
a line are made non-decreasing before rendering. The first drawn edge of a line
keeps y, and each later one is drawn at max(y, previous drawn position). The
fix-up restarts at every line.

4.3 Accuracy of a straight edge
-------------------------------

A straight edge (the same x on every line) is drawn at x plus an error that
comes only from the rounding of the stored positions and of the output. A
stored position is rounded again at every line it ages, so p3 carries up to
5/32 pixel of error and p4 up to 21/32. With coefficients that sum to exactly
1.0 (32768) and are all non-negative, the error from the fourth line on is
bounded by

.. code-block:: text

   |y - x| <= c2 (1/32) + c3 (5/32) + c4 (21/32) + 1/128   pixels

with each coefficient taken as its value (c / 32768). With the reset set below
the bound is 4/64 pixel. Over the 64 fractional positions of x the reference
model gives errors of -2/64 to +4/64 pixel with a mean of +1/64. Truncation in
place of rounding would give -5/64 to 0 with a mean of -2.5/64, which narrows
every feature. An edge at 100 + 63/64, the case that exposed truncation, is
drawn exactly.

4.4 Reset set and pass-through
------------------------------

The reset set is c = (16384, 8192, 4096, 2048, 2048), which is
(1/2, 1/4, 1/8, 1/16, 1/16) and sums to exactly 1.0.

Q15 cannot hold 1.0, so no single tap passes x through unchanged. The nearest
pass-through set, c0 = 32767 and the rest 0, gives
y = x - ceil((x - 16384) / 32768) in units of 1/64 pixel, which is x less at
most 8/64 pixel (x = 4095 is drawn at 4094 + 56/64). A set such as
(16384, 16384, 0, 0, 0) passes a straight edge through exactly.

5 Rendering
===========

5.1 Coverage and gray
---------------------

The renderer draws each line on a grid of 1/64 pixel. At each point u
(0 <= u < 4096 x 64) the line is inside if the last drawn edge, in order, at
a position not greater than u has polarity 1, and outside if it has polarity 0
or no such edge exists. So the inside state starts at 0 at every line, and each
edge sets it to its polarity. Of several edges at one position the last one
counts.

The coverage c of pixel p is the number of inside points among
u = 64p to 64p + 63 (0 to 64). Its gray value is

.. code-block:: text

   gray = floor( (255 c + 32) / 64 )

which is round(255 c / 64) with halves rounded up (c = 32 gives 128).

Every pixel of a line whose parameter set has INVERT 1 (section 6) leaves as
255 - gray, which is the bitwise complement of the 8-bit value. A line with
INVERT 0 leaves as computed above. Release 1.0 never inverts a line.

5.2 Output beats
----------------

A line is 512 beats of eight pixels. Beat g holds pixels 8g to 8g + 7, with
pixel 8g + i in bits 8i + 7 to 8i of ``pix_data``. Beats leave in order, and
every line gives exactly 512 beats, an empty line too. The pixel stream has no
line marker: beat 512k is the first of the k-th line since reset. An empty
line is 4,096 pixels of 0, or of 255 when it is inverted, in which case every
one of its beats is all ones.

5.3 Place of the inversion
--------------------------

The complement is taken at the input of the pixel port's register slice,
after the renderer's beat register. The beat register holds the line's INVERT
beside its last-beat flag, and each of the 64 data bits passes one
exclusive-OR with it on the way into the slice. Both registers are placed in
the logic band (section 10.3). The renderer's coverage and gray logic is
therefore that of release 1.0. Because the release 1.1 layouts change only
the input cones of the registers whose function changed, this logic keeps its
released cells, placement and routing, and the change is confined to the
pixel port and the registers that carry INVERT (section 6).

6 Parameters
============

A parameter set is the five coefficients, the window and the INVERT bit.
Software writes a pending set in ``ras_regs`` and commits it. The register
block then sends the committed set to every lane over the parameter bus. Each
lane holds the set it receives in a shadow bank, copies it to a pending bank
on the bus's commit, and makes the pending bank active at its next start of
line. A lane's start of line is the cycle in which its matcher begins the
line's first decision, or, for an empty line, takes the line's marker, which
is the empty line's only item. The active set travels with its line: the window
applies to every decision of the line, every edge of the line is filtered
with the line's coefficients, while the previous line's edges still in the
filter keep theirs, and every pixel of the line is inverted or not by the
line's INVERT. A line is never processed with parts of two sets, and it keeps
its INVERT for all of its 512 beats.

INVERT is used only at the pixel port, up to one line after the line's
decisions, and travels with the line's entries. The matcher puts the active
INVERT on every item beside the coefficients, and the filter carries it
through its five stages. Each entry of the write FIFO holds it, and each bank
of the smoothed-edge store holds one bit for its line, written with the
line's first entry or with the marker of an empty line. A bank is freed as
soon as its last entry is read, which can be long before the line's last beat
(section 7.1), and the write side can then fill it with a later line of
another set. The bit is therefore copied with each entry into the store's
read slots (a head and the entry behind it in each of four ways). The
renderer takes it from the line's first entry before the line's first
decision, holds it to the line's last beat and passes it with every beat to
the beat register (section 5.3). In this way a line keeps its own INVERT even
when its bank has been freed and written again before its last beat.

The reset set is the coefficients of section 4.4, a window of 1.0 pixel
(64, in u12.6) and INVERT 0. In release 1.0 a set is the coefficients and
the window alone.

7 Line rate
===========

7.1 Smoothed-edge store
-----------------------

The renderer draws a line only after the matcher has finished it. Between the
filter and the renderer a lane holds a smoothed-edge store of two banks, each
of 256 entries. An entry is a drawn edge's position (u12.6), its polarity and
the end-of-line flag, 20 bits. The marker of an empty line is stored as one
entry, an outside edge at 0 with the end-of-line flag set, which draws
nothing. The filter's output passes the monotone fix-up (section 4.2) and a
write FIFO of eight entries, and is then written into the store at one entry
a cycle. The renderer reads up to five entries a cycle (the edges of one beat
and the entry behind them).

The banks are handed over by line:

1. The write side fills one bank with one line. Once the line's last entry is
   written and the matcher has taken the line's last decision, the bank is
   handed to the renderer. The last entry waits in the write FIFO for that
   decision, because a line's last decisions can end old entries, which
   gives no item.
2. The next line is written into the other bank as soon as that bank is free.
   Its entries wait in the write FIFO until then.
3. The renderer reads a full bank in entry order and frees it as soon as it has
   read the line's last entry, which can be long before the line's last beat
   leaves.

The matcher waits only when the write FIFO, with the items still in the filter,
has no room for its next item. So it starts a line while both banks are full,
and waits after at most eight items of that line until the renderer frees a
bank. The write FIFO keeps the filter's six cycles and the renderer's read from
adding up into a gap between two lines.

A line's first beat leaves at most 12 cycles after its last decision when the
renderer is idle, so its pixels leave up to one line later than the matcher
finishes it. Besides up to seven records in the intake (its port register, skid
register, decode register and a four-entry FIFO), a lane holds two lines in the
banks of the store, up to eight entries in the store's read slots and up to
eight items in the filter and the write FIFO. Each of these entries and items
can be a whole line of one record, so a lane held back by the pixel stream
can hold 28 such lines (bench test ``short_lines``). The intake holds a line's first edge
until the line's next edge or its eol record is accepted, so the line starts
no earlier than that record.

7.2 Rate condition
------------------

A lane keeps one line every 512 cycles, with ``edge_valid`` and ``pix_ready``
held high, for every line of at most 256 records, records without edges
included, and up to 256 old edges, whose drawn edges lie at most four to a
beat. The matcher takes one decision a cycle, and the
renderer emits one beat a cycle from a line that is already whole in the store.
The matcher waits inside a line only while both banks are full, and for lines
that meet the condition that wait ends before the renderer needs the line. So
neither side delays the other, wherever a line's edges lie.

A beat holds at most four drawn edges when consecutive drawn edges of a line
are at least 2 pixels apart. The condition is stated on the input records with
these terms, where c0 to c4 are the active coefficients as values (c / 32768)
and W is the window in pixels:

.. code-block:: text

   S = c0 + c1 + c2 + c3 + c4
   E = |c1| W + |c2| (2 W + 1/32) + |c3| (3 W + 5/32) + |c4| (4 W + 21/32)

Here W is the largest window of the active sets of the line and of the four
lines before it, since an edge's stored positions were matched with those. A
line meets the condition when S > 0, when every two consecutive records of the
line that carry edges are at least (2 + 2 E) / S pixels apart, and, where
S > 1, when its last edge's x is at most (4095 + 63/64 - E) / S.

Each stored position lies within k W of the edge's x plus its rounding error
(section 4.3), so a drawn edge lies within E of S x, and two edges at the
stated pitch are drawn at least 2 pixels apart. The third term keeps drawn
edges below the saturation limit, where two of them would meet. The condition
depends only on the records and the active set, so a user can check it on the
input and the sets committed. With the reset set and a window of 1 pixel, E
is 127/128 pixel and the minimum pitch is 3 + 63/64 pixels. The condition does
not depend on the matching.

7.3 Lines beyond the condition
------------------------------

A line that breaks the condition takes longer, and nothing is lost. A beat with
more than four drawn edges takes one further cycle for each further four, and
those cycles count as a stall. When
both banks are full and the write FIFO has no room, the matcher waits, the
intake fills and ``edge_ready`` falls until the renderer frees a bank. The same
happens while ``pix_ready`` is held low.

7.4 Figure
----------

The testbench's sustained workload drives, on every lane, lines of 256 old and
256 new edges that are dense on the left, dense on the right, alternating
between the two, and spread evenly, every line at or above the minimum pitch of
section 7.2. It prints ``FIGURE line_cycles N``, where N is the longest
interval, in ``clk`` cycles, between the acceptance of the last beats of two
consecutive lines on any lane, counted from the second line on, over the whole
workload. The specification's limit is 512.

The lane's status reports a stall when, with ``pix_ready`` high, the renderer
has no beat to offer inside a line, or, after the previous line's last beat was
transferred, before the first beat of a line that the matcher had begun before
that transfer (interface document, section 7).

8 Clocking and reset
====================

8.1 Clocks and modes
--------------------

The clocks and modes are listed below.

============  =====================================================================
Name          Definition
============  =====================================================================
``clk``       core clock, 10 ns in ``func``, 40 ns in ``shift``
``ctrl_clk``  ``clk`` divided by two outside the block, in phase with it, 20 ns in
              ``func``. In ``shift`` the tester drives it in phase with ``clk`` at
              40 ns
``func``      ``test_mode`` = 0, ``scan_en`` free
``shift``     ``test_mode`` = 1, ``scan_en`` = 1 while the chains shift, 25 MHz
============  =====================================================================

The lane's shift constraints hold ``scan_en`` at 1. The top's leave it free,
so that they also time the capture cycles at 25 MHz. Every ``clk`` register
of the die is inside a lane, and with ``scan_en`` held the top kept no
register of its own on a path from a ``clk`` port, so the sign-off's
constraint check read the edge and pixel ports' budgets against a mean
clock arrival of 0 rather than the control registers' (record "R83 to R94:
the shift mode's constraints and the release", section 1).

``ctrl_clk`` is a generated clock of ``clk`` on its own port in both modes,
divided by two in ``func`` and by one in ``shift``, where one tester source
drives both ports. So every transfer between the two domains is a timed path
and none has a synchronizer. The two
ports may be up to 0.25 ns apart, in either direction, on coincident rising
edges. The constraints add this offset to the setup and hold uncertainty of
every transfer between the domains (0.55 ns and 0.30 ns), in both modes. A signal
from ``ras_regs`` to a lane is held for one ``ctrl_clk`` cycle, which is two
``clk`` cycles, and every lane action on it is idempotent. A status event from
a lane to ``ras_regs`` is held for two ``clk`` cycles, so exactly one
``ctrl_clk`` edge sees it.

8.2 Resets
----------

``rst_n`` resets the core domain and ``ctrl_rst_n`` (the AXI4-Lite ARESETn)
the control domain. Each is asserted asynchronously and released through a
two-stage synchronizer in its own domain: one in each lane for ``rst_n`` and
one at the top for ``ctrl_rst_n``. A third synchronizer at the top brings
``rst_n`` into the control domain, where it tells ``ras_regs`` that the lanes
were reset. In ``test_mode`` the synchronizers are bypassed, so ``rst_n``
and ``ctrl_rst_n`` act directly. With ``scan_en`` low the block then works
as in ``func``, which is the capture cycle of scan.

Flops whose outputs cross between the domains (the register block, a lane's
parameter banks and status flops) take their domain's synchronized reset
synchronously, so a reset of one domain changes them only at a clock edge and
every change seen by the other domain is a timed path. All other flops are
reset asynchronously, except the table RAM, which needs no reset.

What each reset does alone, and its minimum length, is given in the interface
document (section 5).

8.3 Clock gating
----------------

Clock gates (``ras_clock_gate``, around ``sky130_fd_sc_hd__sdlclkp_4``) stop
a lane's data path when the lane is disabled and drained, and the parameter
banks when they are not written. Their test enable is ``scan_en``. The enable
sampling, start-of-line detection, port flops, parameter banks and status flops
of a lane run on its ungated clock.

The smoothed-edge store's latches are written through a clock gate for each
entry (``ras_store_gate``, around ``sky130_fd_sc_hd__dlclkp_1``). Its enable is
the entry's write select, and it has no test enable.

8.4 Scan
--------

Every flop is a scan flop except the first stage of a synchronizer. Chains stay
within one clock domain: two per lane (``scan_in[2k]`` and ``scan_in[2k+1]``
for lane k) and one for the control domain (``scan_in[2 LANES]``). No chain
ends on a synchronizer's first stage.

Like the table RAM, the smoothed-edge store is a memory for test and lies
outside the chains. Its write select is forced off while ``scan_en`` is high,
so shifting never writes it, and its contents are held through a shift. Its
read data reaches scan flops only through the renderer's read registers, which
capture it in a capture cycle. The store is tested through the function
(writing and reading lines), not by scan.

9 Size
======

``LANES`` is 5. Ten SRAMs and 40 pixels a cycle are firm, so the lane count is
set by them and not by the cell count. Three to six lanes are accepted.

The customer's estimate was about 90,000 cells, 0.99 mm2 of standard cells and
4.5 mm2 as placed. It had no room for a line rate that holds wherever a line's
edges lie, which the smoothed-edge store provides at about 15,000 cells and
0.24 mm2 a lane. The sizes by level are given below, from the synthesis figures
recorded at sign-off in R74 and R75.

==========  ================  ======  ==========================================
Level       Cells             SRAMs   Contents
==========  ================  ======  ==========================================
ras_lane    29,851            2       one lane with its smoothed-edge store
ras         1,432             0       register block, synchronizers, buffers
block       150,687           10      five lanes and the top
==========  ================  ======  ==========================================

These are the figures of release 1.0, to which release 1.1 adds about 30
registers and a few hundred gates in each lane and two registers in the
register block.

10 Floorplan
============

10.1 Die
--------

The die is 4,158.4 x 1,898.56 um (7.895 mm2, 2.19 to 1) at five lanes. The
lanes are columns of 801.78 x 1,811.52 um, abutted west to east in lane order.
A strip of 119.6 um on the west holds the register block and the reset
synchronizers, a channel of 59.84 um along the south edge carries the
parameter bus, clock, resets and scan chains to each lane's south edge, and a
strip of 27.2 um on the north holds the port buffers, since every stream wire
runs straight down to its lane. A margin of 29.9 um on the east ends the grid.
The die's width follows ``LANES``.

Each region of a lane is sized from its own cells at the starting utilization
of 55%, because a hardened lane cannot use the top's strips. The sizes come
from ``scripts/floorplan_sizes.py`` on the lane's synthesized netlist (commit
1ab9bde) and are listed below, with the scan flops' area counted.

==========  ======  ==========  ==========  =========================================
Region      Cells   Cells um2   Region um2  Place
==========  ======  ==========  ==========  =========================================
band         6,477      79,476     144,502  790.7 x 209.4 um at the north edge
store       20,339     250,306     455,102  west strip, 302.7 um wide, and the band
matcher      2,668      33,941      61,711  west strip beside the SRAMs' read faces
aet             64       2,002       3,640  21.2 um column against ``dout1``
east            64       2,002       3,640  beside ``din0``, 40.3 um wide
==========  ======  ==========  ==========  =========================================

With the two SRAMs in their column at x = 334.42 um, the lane comes to
801.78 um (1,743 sites) by 1,811.52 um (666 rows). The regions are placement
regions built by query in ``lane_regions.tcl``, with channels between them
for repair and clock buffers, so the whole lane places at about 48% while
each sized region places at 54 to 61% (floorplan check in CI). The locked
limit on the die area is 7,900,000 um2.

10.2 Pins
---------

The north edge carries all ten streams in the spine's order. Lane 0 is at the
west end and the lanes run ascending. Each lane's group lies directly above its
lane column, with its edge input beside its pixel output, in this order from
west to east:

.. code-block:: text

   edge_valid[k] edge_ready[k] edge_data[32k] ... edge_data[32k+31]
   pix_data[64k] ... pix_data[64k+63] pix_valid[k] pix_ready[k]

The 100 pins of a group stand on met2 tracks, spread at the widest whole-track
pitch that the lane's core gives them and centred on the lane, over the logic
band where the intake and the pixel port are placed. The lane's own north pins
are in the same order and at the same places directly under the die's, so the
top joins them with straight wires. The west edge carries AXI4-Lite, the
clocks, the resets, ``test_mode``, ``scan_en`` and the scan ports.

10.3 Inside a lane
------------------

A logic band across the lane's north end holds the intake, the filter, the
renderer, the pixel port and the lane control beside the stream pins. The
smoothed-edge store fills the west strip from the south edge up to the band,
since its 10,240 latches need more area than the band and the strip's north
end leave. Below the
band the two SRAMs are turned R90 and stacked in a column, the upper one at
the north. Turned so, an SRAM's read data (``dout1``) faces west and its write
data (``din0``, ``wmask0``) faces east. The lower one is mirrored north to
south, so both SRAMs' port-0 address and control pins face the 62.1 um channel
between them, and the lower one's read address pins face the 21.9 um margin at
the lane's south edge. The matcher, with the table's prefetch FIFO, pointers
and addresses, lies between the band and the top of the column, east of the
store. The read capture registers stand in a column against the SRAMs' west
faces. The east strip holds the write registers beside the
``din0`` pins, in one region beside each SRAM, fed through the channel. Soft
blockages keep cells out of the channel.

10.4 Layers and power
---------------------

Signals use met1 to met4. The grid runs met4 vertical straps and met5
horizontal straps. Turned R90, an SRAM's met4 supply bars run east to west,
parallel to met5, and its long ring bars are met3 under a met4 obstruction.
The lane's met5 straps therefore stand in pairs (ground and power, 3.4 um
apart, every 27.2 um) laid on the SRAMs' met4 bars, found by query, so each
SRAM joins each supply along its whole bar. The lane's supply pins are its met5
straps, which the top's met5 straps meet. The top is fed at both ends of every
met5 strap, at the west and east edges.

The static drop limit of 3% per rail is shared as 2.0% inside a lane and 1.0%
at the top, because the drops of the two levels add. Each SRAM is taken at
5 mW.

11 Timing budgets
=================

The die's port budgets count from the mean clock arrival at the registers and
are listed below. The registers of the ``clk`` ports are the lanes', which
the top sees only through the lane's view. The top's constraints therefore
take each lane clock pin's arrival and add the lane's mean insertion at that
pin's slew, from a table that the lane's view writing records for each
corner. Where the control registers' mean gives the stricter check of a
``clk`` port, the constraints take that one, so that a check that counts from
the top's own registers also passes. The control chain of the scan ports
(``scan_in[2 LANES]`` and ``scan_out[2 LANES]``) is on ``ctrl_clk``.

==================================  ============  ==========
Ports                               Clock         Budget
==================================  ============  ==========
``edge_*``                          ``clk``       4.0 ns
``pix_*``                           ``clk``       4.5 ns
``s_axi_*``                         ``ctrl_clk``  10.0 ns
``scan_in``, ``scan_out``, lanes'   ``clk``       4.0 ns
``scan_in``, ``scan_out``, control  ``ctrl_clk``  5.0 ns
``scan_en``                         ``clk``       3.5 ns
==================================  ============  ==========

A lane's ports are registered inside the lane. Its own budgets leave 1.0 ns of
the top's share for the wire from the die pin to the lane pin and its buffer,
which is at most 100 um straight down on the north edge:

==================================================  ==========  ==========
Lane ports                                          Direction   Budget
==================================================  ==========  ==========
``edge_data``, ``edge_valid``                       input       5.0 ns
``edge_ready``                                      output      5.0 ns
``pix_ready``                                       input       5.5 ns
``pix_data``, ``pix_valid``                         output      5.5 ns
``par_*``, ``lane_enable``                          input       6.0 ns
``stat_line_done``, ``stat_stall``                  output      6.0 ns
``scan_in``                                         input       6.0 ns
``scan_en``                                         input       5.0 ns
``scan_out``                                        output      6.0 ns
==================================================  ==========  ==========

The parameter bus is launched by ``ctrl_clk`` registers in the west strip and
timed in the lane as a ``clk`` path. Its 6.0 ns cover the register's output
and up to 3.3 mm of buffered wire along the south channel to the fifth lane.
The status outputs are captured by ``ctrl_clk`` registers, which leaves the
lane's output 4.0 ns before the next ``clk`` edge at the worst phase.

``scan_en`` is the test enable of the lane's data-path clock gate, which
stands at the root of the lane's tree and sees the clock 2.2 to 2.4 ns at
the slow corner (R45, R59) before the mean arrival at the lane's registers and store
latches, from which the budget counts. Its gating check there leaves it
5.0 ns. At the die it fans out to five lanes and the control registers
through a tree of about 1.4 ns, so the die's budget is 3.5 ns. A lane's
scan chains run up to 3.3 mm along the south channel between the die's west
pins and the lane's south pins, 1.6 to 2.0 ns at the slow corner (R57), so the die's
scan inputs and outputs keep 4.0 ns of the lanes' 6.0 ns. In the
functional mode the pin is held low, and these budgets time its change into
and out of shift at the core clock.

The resets are asynchronous and have no hold check. Each clears its
synchronizers at once, and registers see its release only from a
synchronizer's second stage, so a reset's wire is bounded by a maximum delay
from its pin that keeps it buffered. It is not a limit of the function.
After a core reset the register block's first parameter word reaches a lane at
least two ``clk`` cycles after the lane has left reset, if the reset reaches
the lane within one ``clk`` cycle of the top's own synchronizer. The bounds
are listed below.

==============  =====  =======
Reset           Level  Bound
==============  =====  =======
``rst_n``       lane   4.0 ns
``rst_n``       die    6.5 ns
``ctrl_rst_n``  die    5.0 ns
==============  =====  =======

At the die ``rst_n`` runs about 3.8 mm to lane 4, 0.45 mm down the west strip
and 3.37 mm along the south channel. Buffered wires over the same route
reach lane 4 in 1.7 ns (``scan_en``, which fans out to the five lanes as the
reset does) to 2.0 ns (the scan inputs) at the slow corner. The die's bound
on ``rst_n`` is therefore the lane's 4.0 ns, 2.0 ns for the channel and a
margin of 0.5 ns, a quarter of the channel's delay, for changes of the top's
layout. The top's layout sees a hardened lane's ``rst_n`` only as a setup arc
of its view, with slack to spare, so the channel's 2.5 ns is also set as a
bound from the die pin to the lanes' pins. ``ctrl_rst_n`` reaches only the
top's synchronizer in the west strip.

The store's latches (section 7.1) are open while their entry's gated clock
is high, the first 5.0 ns of a cycle, and take the data that the store's
flops launch on the same rising edge. Every write therefore borrows time
from its latch, and a latch that borrows reads a setup slack of exactly
0 ns, so the lane's worst slack says nothing of its margin. The lane's
setup is judged on two figures instead:

* the worst setup slack of every other endpoint (flops, clock gates, SRAM
  pins, ports and bounded paths), which includes the time that the latches
  pass on to the paths from their outputs, and
* each latch's margin, the most that it may borrow less what it borrows.
  The most is the open phase less the difference in clock latency between
  the closing and the opening edge, the latch's setup time and the clock
  reconvergence pessimism.

Both figures must be at least 0 ns at every corner. ``make lane-margins``
gives them at the slow corner on the parasitics of the lane's sign-off.

Each flow stage gets a setup margin, set from this block's runs, so that no
endpoint meeting it fails at sign-off. For the lane each stage's figure is
the lower of the two above. The margin table is given in the record of R95
to R102 (section 5).

12 Verification
===============

12.1 Tests
----------

The testbench drives the top through its ports and checks every pixel beat
against the reference model, which also gives a checksum of every line. A
line may be drawn with each set that it is allowed to take, and the bench
accepts exactly those. Its tests are chosen with ``+test=NAME``, and several
names separated by commas run one after the other in one simulation.

The bench also holds a standalone ``ras_lane``, driven on the lane's own
ports with ``scan_en`` low, and ``test_mode`` low except in
``lane_test_mode``. Its clock runs only in the four tests that use it,
during which the top's lanes are disabled. These tests offer lines from the
case files of ``core_reset``, ``enable`` and ``stall`` and compare each line
with the model's checksum. The tests are listed below.

===================  ==========================================================
Test                 Behaviour checked
===================  ==========================================================
``workload``         the sustained workload of section 7.4, with no stall
``dense``            lines dense in one part, beyond the rate condition
``random``           random lines, sets and gaps in both streams
``commit``           commits at every cycle around a start of line, and two
                     commits close together
``enable``           lanes disabled, drained and enabled again, and a lane
                     enabled again while it drains, also under pixel
                     back-pressure
``straight``         straight edges at every fraction against section 4.3
``core_reset``       core resets at random points, inside a send and at a line
                     end
``ctrl_reset``       control resets in mid-traffic, inside a send and at a line
                     end
``resets``           both resets in six orders
``regs``             the register map, byte strobes, requests that meet, writes
                     during a send and the stall bit
``limits``           more than 256 edges, records without edges, the ends of the
                     position range, ties and extreme windows
``stall``            stall events on crowded lines and on a short gap in the
                     edge stream, and none after a gap that outlasts the lines
                     ahead of it
``pitch``            lines at a 2-pixel pitch and at the minimum pitch
``store_resets``     each reset alone with lines held in the store
``backpressure``     the pixel stream held back until every lane stops taking
                     records
``store_disable``    lanes disabled with both banks of the store full
``store_commit``     a commit while lines sit in the store
``window_edge``      lines moved by exactly the window continue and lines moved
                     1/64 pixel further do not, each line offered alone to a
                     drained lane and then with gaps in both streams
``disable_line``     a lane disabled inside a line takes the rest of it and
                     nothing more, and the set committed while it is disabled
                     applies to the next line, which continues the edges of the
                     last line before the disable
``lane_bus``         the standalone lane takes a set whose words are separated
                     by bus cycles with ``par_we`` low and a random index and
                     data, with the data changed again before, during and
                     after the commit
``lane_bank_reset``  after a core reset, a commit with no words makes the reset
                     set active on the standalone lane, which before the reset
                     held a set that differs in every word and draws the same
                     lines differently
``window_commit``    a commit while the store is full, after which the next
                     line's first edge has moved by more than the held set's
                     window and no more than the committed set's, so it
                     continues only under the committed window
``window_bits``      windows with many bits set (0x2EF and 0xD10), with edges
                     moved by exactly the window after an ended decision,
                     after a new one and with both heads moving, so that
                     every set bit changes the line
``disable_idle``     as ``disable_line``, with the disable held back until the
                     lines ahead have left, so that the rest of the line
                     passes an idle renderer and the lanes then drain
``lane_test_mode``   the standalone lane with ``test_mode`` high and
                     ``scan_en`` low leaves reset on ``rst_n`` alone and draws
                     two lines
``lane_stall``       the standalone lane draws a sparse line and a crowded one
                     with the pixel stream ready, and ``stat_stall`` gives one
                     pulse of two cycles for the crowded line
``first_window``     a line whose first record enters the matcher in the cycle
                     of the previous line's last decision, an ended one, as a
                     set committed straight after a core reset becomes active,
                     drawn with that set whole, as is the line after it
``idle_burst``       lines of 256 edges at a 4-pixel pitch, dense on the right
                     and on the left in turn, back to back after 100 idle
                     cycles and after a disable and an enable, each from the
                     second line of a burst on ending within 512 cycles of the
                     one before it, with no stall
``short_lines``      17 one-record lines back to back, then more with the
                     pixel stream held back until the lane takes no more, with
                     no assertion firing and no stall
===================  ==========================================================

Release 1.1 adds the tests below. As in the others, every line is checked
against the reference model, which complements the gray values of a line
whose set has INVERT 1. Each line of these tests has exactly one set that
it may take: the bench commits the set of a line only once every lane has
surely begun the line ahead of it.

==================  ===========================================================
Test                Behaviour checked
==================  ===========================================================
``tone_lines``      a new set on every line, INVERT alternating on every line
                    and on every second line, on lines dense on the left,
                    alternating, spread evenly, empty and short, offered
                    faster than they are drawn, so that both banks are full
                    when the set changes and a bank is written again while
                    the line read from it is still being drawn
``tone_commit``     a commit that reverses INVERT while lines sit in the store
``tone_resets``     each reset alone with inverted lines in the store, and the
                    lines after it drawn with the set that the reset leaves
``tone_disable``    lanes disabled with both banks full of inverted lines, and
                    a plain set committed while they are off
``tone_regs``       ``TONE``'s reset value, bit 0 written and read back, bits
                    31:1 reading zero, a write with ``WSTRB[0]`` low, a write
                    during a send, and ``ID`` (version 2)
``tone_lane_bank``  the standalone lane takes INVERT from ``par_data[2]`` of
                    word 6, and after a core reset a commit with no words
                    draws plain lines
==================  ===========================================================

Release 1.0 has none of these tests.

12.2 Runs
---------

Every test starts from both resets. A wait for lines fails once a lane with
lines to come has taken no beat for 2,000 cycles, and a test fails after
100,000 cycles, so that a hung lane also ends a gate-level run well inside
its time limit. The longest pause between beats in a passing run is 539
cycles.

The sign-off makes twelve runs of the bench, which are given below for
release 1.0 with their simulated time at 100 MHz and the lines drawn by the
top's five lanes and the standalone lane (R137). Every line takes at least 512 cycles to render, so
the tests with the most lines run alone. The four tests of the standalone
lane share the third run, to which they add 60 us and ten lines. The same
runs are made on the lane's synthesized and final netlists.

============================================================================  ==============  =========
Run                                                                           Simulated (us)  Lines
============================================================================  ==============  =========
``workload``                                                                  163             155
``dense,random``                                                              230             140
``resets,regs,lane_bus,lane_bank_reset,lane_test_mode,lane_stall``            276             134
``enable,straight,window_bits,idle_burst``                                    278             195
``pitch,backpressure,short_lines``                                            357             305
``store_resets,store_commit,window_commit,first_window``                      251             180
``store_disable,window_edge,disable_line,disable_idle``                       274             185
``limits``                                                                    293             210
``core_reset``                                                                319             243
``stall``                                                                     347             235
``ctrl_reset``                                                                514             445
``commit``                                                                    531             505
============================================================================  ==============  =========

The sign-off allows no more than twelve runs, so release 1.1 adds its tests
to the runs of release 1.0, as below, and keeps them off ``workload``, from
which the power figures come.

==================================================================  ===============================
Run of release 1.0                                                  Tests that release 1.1 adds
==================================================================  ===============================
``dense,random``                                                    ``tone_disable,tone_regs``
``resets,regs,lane_bus,lane_bank_reset,lane_test_mode,lane_stall``  ``tone_lane_bank``
``enable,straight,window_bits,idle_burst``                          ``tone_lines``
``pitch,backpressure,short_lines``                                  ``tone_commit``
``store_resets,store_commit,window_commit,first_window``            ``tone_resets``
==================================================================  ===============================

12.3 Reach
----------

The top's tests make every check through the top's ports, where a lane's
parameter bus is driven only by ``ras_regs``. It changes its data and index
only while it sends, and sends all seven words before every commit. Other bus
sequences are driven on the standalone lane, namely index and data that change
with ``par_we`` low between the words and around the commit, and a commit with
no words after a core reset. Bus values held for a single ``clk`` cycle,
index 7 and a write in the same cycle as a commit are not simulated, because
the interface document (section 4) does not define them.
