===============================================
Bergelmir-RAS edge-smoothing rasterizer: review
===============================================

1 Result
========

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the levels and corners, the clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its severity,
the fix now in the specification or the reason for none, and the test or run
that covers it. Bench runs are named as in the testbench (``+test=NAME``).

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Turned R90, each SRAM's write pins face east into a 13.5 um gap against the next lane, 38 nets on 29 met2 and 14 met4 tracks with no room for taps or repeaters. The lower SRAM's read address pins sit on the lane's south boundary.
     - serious
     - The SRAM column stands between a 180 um west strip and an east strip of at least 45 um that holds the write registers, fed through a 60 um channel between the SRAMs, and a 20 um margin lies south of the lower SRAM.
     - Placed and globally routed lane with no overflow around the SRAMs, and the lane's layout picture
   * - R2
     - After R90 the SRAMs' met4 supply bars run east to west, parallel to met5, so a regular grid of met5 straps crossing the SRAMs could miss them.
     - serious
     - A first reading of the LEF took the supply rings' long bars as reachable from any met5 strap across the SRAM, and the finding was dismissed. The layout showed that those bars are met3 under a met4 obstruction, so a strap that only crosses an SRAM joins neither supply. The lane's met5 strap pairs (3.4 um apart, every 27.2 um) now lie on the SRAMs' east-west met4 bars, found by query, and each SRAM joins each net along its whole bar.
     - Sign-off checks ``macros`` and ``grid`` on the lane, and the lane's own grid check after the power grid step
   * - R3
     - 98 configuration bits to five lanes plus enables, status, scan, clock and resets are 137 nets in a 40 um channel with about 93 usable tracks.
     - serious
     - A parameter bus of 16 data bits, word index, strobe and commit, and a 60 um channel, which then carries about 60 nets.
     - Top global route, no overflow in the south channel
   * - R4
     - Five coefficients need three 32-bit writes, so a lane starting a line between them filters it with a mixed set (one summing to 0.75 draws an edge at x = 2000 at 1500). A lane-wide copy also changes coefficients under edges still in the filter, and the first comparison of a line uses the old window.
     - serious
     - The register block holds a pending set and a commit register, and each lane holds shadow, pending and active banks. The active set travels with its line into the matcher and the filter.
     - ``commit`` (commits at every cycle offset around a start of line, with every line matching the model with exactly one set) and ``first_window`` (a line's first comparison made in the cycle of the previous line's last decision, an ended one, as the new set becomes active)
   * - R5
     - The copied enable stops the lane clock mid-line. Then ``pix_valid`` stays high on a frozen beat, ``edge_ready`` stays high and records are lost, and a later enable is never seen.
     - serious
     - Enable sampling, start of line, port and status flops run on the ungated clock. On disable ``edge_ready`` falls at the next line boundary, the line finishes, and the lane drains and only then gates. A disabled lane holds both low.
     - ``enable`` (disable and re-enable mid-line under pixel back-pressure, with no beat repeated and no record lost)
   * - R6
     - 256 edges at a 2-pixel pitch take 576 cycles at two edges a beat. 256 edges in the left quarter followed by a line shifted beyond the window put 512 decisions left of x = 1024 and take about 768 cycles.
     - serious
     - The renderer takes four edges a beat, the specification states the exact rate condition (section 7.2), and the workload runs at its limit. Lines dense in one part were first left as a known miss. The finding is withdrawn, since the smoothed-edge store keeps them at 512 cycles (section 4 below).
     - ``workload`` (``FIGURE line_cycles`` at most 512) and ``dense`` (no loss, line cycles reported)
   * - R7
     - Truncating older positions draws an edge at x = 100 + 63/64 with coefficients (1/2, 1/4, 1/8, 1/16, 1/16) 5/64 pixel left, while one at x = 100 does not move, so feature widths change.
     - serious
     - Round to nearest with saturation when a position is shortened. The case is then drawn exactly and the error is bounded in the specification (section 4.3).
     - ``straight`` (every fractional x over six lines against the model and the stated bound), and the model's own check of the bound
   * - R8
     - With toggled status a reset of one domain alone counts a line that never ended. An asynchronous control reset on the edge where a lane copies its parameters is an untimed change.
     - serious
     - Status is sent as pulses held two cycles, and flops whose outputs cross domains take their domain's synchronized reset synchronously.
     - ``core_reset``, ``ctrl_reset``, ``resets`` (each reset alone in every cycle of a parameter transfer and of a status event)
   * - R9
     - Defined as ``clk`` divided by two, ``ctrl_clk`` is 80 ns in shift mode against the 40 ns planned.
     - minor
     - In ``shift`` the tester drives ``ctrl_clk`` in phase with ``clk`` at 40 ns, and the shift constraints define it so.
     - Sign-off check ``sdc`` in mode ``shift``
   * - R10
     - 5 x 650 + 120 = 3,370 um exceeds a 3,350 um die before any margin. Four or six lanes move the aspect ratio to 1.7 or 2.6.
     - minor
     - The die is about 3,400 x 1,580 um and is fixed at RTL freeze from the starting utilization. The lane count weighs the ten SRAMs with the cell count.
     - Floorplan checks in CI (outline, utilization, pin sides)
   * - R11
     - Q15 cannot hold 1.0, so c0 = 0x7FFF turns x = 4095 into 4094 + 56/64.
     - minor
     - None to the format, which the requirements fix. The reset set sums to exactly 1.0 and the specification states how close a pass-through comes (section 4.4).
     - ``straight`` (reset set and pass-through set against the model)

2 Later changes
===============

One change to the architecture was made after the review, and it was
reviewed in the same way. It is given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - With the planned 64-entry smoothed-edge FIFO, lines at the limit of the rate condition whose first 64 decisions are all drawn, four to a beat, took 521 cycles at 68 entries and 515 at 72, because the renderer's five-entry look-ahead and the filter's five stages also hold edges.
     - serious
     - The FIFO holds 80 entries (about 240 more flops a lane). The rate condition is unchanged.
     - ``workload`` (``FIGURE line_cycles``), ``dense``

3 Second review
===============

A second reading of the plan against the requirements gave the cases below.
Each was tested on the design as it stood, and the table gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Lines of 256 edges at a 4-pixel pitch from x = 3072, shifting by 2 pixels each line with a 1-pixel window, met the stated rate condition, but the renderer emitted 384 empty beats while the matcher waited on a full FIFO, which made 744 cycles a line.
     - serious
     - First left as a known miss. The finding is withdrawn, since the smoothed-edge store keeps such lines at 512 cycles (section 4 below).
     - ``workload`` (``FIGURE line_cycles``)
   * - S2
     - A core reset alone could leave the lanes on the reset set while the registers show the committed one, and a control reset alone could leave the lanes without the reset set.
     - serious
     - Already handled. The register block resends its committed set when it sees a core reset end, each lane keeps ``edge_ready`` low until a set arrives, and a control reset sends the reset set. A commit written during a core reset is used after it.
     - ``core_reset``, ``ctrl_reset``
   * - S3
     - A second commit whose words overwrite the lane's only bank while the first set waits for its start of line would give a line a mixture of two sets.
     - serious
     - Already handled. The words of a send land in the shadow bank, and only ``par_commit`` copies it to the pending bank, so a waiting set is never overwritten. Every line used set A or set B whole at each cycle offset of the start of line within B's send.
     - ``commit`` (sweep of 45 offsets)
   * - S4
     - The offset between the ``clk`` and ``ctrl_clk`` pins was not specified, and a 0.2 ns offset could break hold on a transfer between the domains that signed off clean.
     - serious
     - The ports may be up to 0.25 ns apart either way. The constraints add the offset to the uncertainty of every transfer between the domains (0.55 ns setup, 0.30 ns hold), and the integration notes give the figure to the chip.
     - Sign-off ``slack`` of the top in both modes
   * - S5
     - The renderer's inside state at a line's start was open to a literal reading that carries it over from the line before.
     - minor
     - Already handled. The specification starts every line outside (section 5.1), and the model and the RTL agree. A line ended inside is followed by an empty line of zeros.
     - ``limits``

4 Review of the smoothed-edge store
===================================

The line rate was changed after the first full pass, when the bench measured
744 cycles on lines dense on the right (S1 above). The lane now holds a
smoothed-edge store of two banks between the filter and the renderer
(specification, section 7), and R6 and S1 are withdrawn. The changed plan was
read once more against the requirements and the specification, with the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - With a bank freed only when its line's last beat leaves, the filter's six cycles and the renderer's three to four add up, and alternating left- and right-dense lines of 512 decisions end 512 and about 521 cycles apart in turn.
     - serious
     - A bank is freed once the renderer has read its line's last entry, and an eight-entry write FIFO after the fix-up holds the next line's first entries meanwhile. A line's first beat also waits until the renderer can see the entry behind its first four, so that every line starts the same number of cycles after its bank is handed over.
     - ``workload`` alternating phase (``FIGURE line_cycles``)
   * - T2
     - Counting 55% over the whole die puts the hardened lanes at 63 to 66%, since a lane cannot use the top's strips, and a 350 um band cannot hold the store with the filter, renderer and intake.
     - serious
     - Each region is sized from its own cells at 55%, and the store lies across the band and the north end of the west strip (specification, section 10).
     - Floorplan sizes (``scripts/floorplan_sizes.py``), the placed lane's utilization per region and congestion map
   * - T3
     - With the reset set and a 1-pixel window an edge continuing from x = 7 to 8 is drawn at 7.5, so input edges at 16k + 0, 2, 4, 6, 8 (the last continuing from 16k + 7) put five drawn edges in every second beat, and the line takes 544 cycles.
     - serious
     - The rate condition is stated on the input records as a minimum pitch from the window and the coefficients, 3 + 63/64 pixels with the reset set and a 1-pixel window (specification, section 7.2).
     - ``pitch`` (the case at a 2-pixel pitch, and scaled to the minimum pitch)
   * - T4
     - The stall flag meant that the renderer waited for the matcher inside a line, which no longer happens. A disable that dropped ``edge_ready`` at the matcher's next start of line, with both banks full and records of the next line in the intake, refused the rest of that line, so the lane never drained.
     - serious
     - The stall flag is set when ``pix_ready`` is high and the renderer has no beat to offer. A disable drops ``edge_ready`` once the intake has taken the last record of the line in flight, and the drain counts every line held, both banks included (interface document, sections 6 and 7).
     - ``stall`` on lines slower than 512 cycles, and ``store_disable`` under pixel back-pressure with both banks full
   * - T5
     - The block comes to about 150,000 to 170,000 instances and 7.9 mm2 against the estimate of about 90,000 instances and 4.5 mm2, and the old lane-count rule would pick three lanes.
     - serious
     - None to the size, which the line rate for every legal line needs. ``LANES`` stays five, because ten SRAMs and 40 pixels a cycle are firm, and the lane-count rule says so (specification, section 9).
     - Size row of the README (section 2) and the integration notes (section 3)

5 Review of tone reversal
=========================

Release 1.1 adds tone reversal as a functional ECO on the released layouts
(specification, sections 5.3 and 6; integration notes, section 9). The plan
of the change was read against the requirements, the released documents, the
RTL and the layout scripts, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Line L with INVERT 1 is dense on the left and sits in bank 0, and a commit sets INVERT 0 for L+1 and L+2. The renderer has read all of bank 0 by about beat 128, the bank is freed, and L+2's first entries are written into it with INVERT 0. A bit held by the bank alone would turn beats 129 to 511 of L uninverted. With short or empty lines, two later lines can pass through both banks while an earlier line is still drawn.
     - serious
     - The bit is written into the bank with the line's first entry or its empty-line marker, copied into each read slot with the entries that it reads, and taken with the line's beat state from its first beat down to the pixel port.
     - ``tone_lines``: a set change on every line of the dense-left, alternating, spread and empty-line runs, each line against the model's checksum; ``tone_commit`` and ``tone_resets``
   * - V2
     - The lane's placement regions are exclusive and only the release's cells are members, so a gate or register copied in by the ECO would be legalized into the channels between regions, up to about 50 um from its unit and among the clock and repair buffers.
     - serious
     - The ECO adds every new cell to its unit's region by the floorplan's rules: a register joins the region of the release's registers of its unit, and a gate joins a region when all its loads are in it (``flow/scripts/eco_function.tcl``).
     - The floorplan check's report of each ECO cell's region, and the ECO's placed picture (``doc/images/ras_lane_tone_eco.png``)
   * - V3
     - With the inversion ahead of the 64 beat-data registers, their whole input cones (about 1,800 of the renderer's 2,400 gates, on the lane's worst setup path) would be copied in at synthesis sizing, without the placement repair that they needed in the release.
     - serious
     - The complement is taken at the input of the pixel port's register slice, after the beat register, with INVERT registered beside the beat's last flag. The changed cones are an XOR and the slice's multiplexer for each of the 128 port registers.
     - The ECO's counts of added and removed cells (sign-off's ``frozen`` figures) and setup at ss on the ECO'd lane
   * - V4
     - The lane's timing ECO stage repaired on every build, because the latches' borrowing makes the lane's worst setup slack read 0 ns, and a cell sized up in the 57.6% band overlaps its neighbour and is moved, which the ``[frozen]`` placement check fails.
     - minor
     - In the functional ECO the stage keeps every start cell at its origin: a cell is sized up only where the wider cell fits, and the path is buffered otherwise, and the stage stops if a start cell moved. The lane's setup margin is read through its latches, so the stage does not run when nothing is below its margin (integration notes, section 8).
     - The ``[frozen]`` placement check on the ECO'd lane
