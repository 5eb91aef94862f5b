=======================================
Mutants: first draws and their answers
=======================================

The sign-off's mutant check ran once the bench passed at both levels. Its
first draws left survivors at both levels:

.. code-block:: text

   ras_lane  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ras       fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 2 set aside)

Both control draws passed. Each survivor was worked through against the
specification. No RTL was changed for them.

1 Lane
======

The lane's survivors that the ports can show are caught by a lane-level
testbench (``tb/ras_lane_tb.sv``, a second bench of ``ras_lane``), which drives
the parameter bus and the enable in ways the register block never does, and
by two more cases in the top bench. Each survivor and its answer are listed
below.

=====  ============================================  ==============================================
Draw   Mutant                                        Answer
=====  ============================================  ==============================================
1      pending window bit 0 stuck at 1 in the        lines back to back must give the pixels of the
       matcher's window select                       same lines sent one at a time (``limits``,
                                                     ``window_edge``)
9      shadow word 6 written every cycle             bus data changing between the last word and
                                                     the commit (``bus``, ``bank_reset``)
101    ``par_we`` copy stuck at 1                    the same
100    shadow word 6 not reset                       a commit with no words after a core reset must
                                                     make the reset set active (``bank_reset``)
99     end of line ignored in the start-of-line      a lane disabled inside a line must take the
       detection                                     rest of that line and nothing after it
                                                     (``disable``)
13     renderer busy stuck at 1                      not visible: it only keeps the data-path clock
                                                     gate open while the lane is idle
16     prefetch idle inverted                        not visible: it changes only when the clock
                                                     gate closes, and an idle prefetch resumes on
                                                     enable
110    record-valid term inverted in the idle        not visible: clock gate enable only
       condition
10     SRAM port 0 selected every cycle              not visible in simulation: the port rewrites
                                                     the held last entry with its own value
=====  ============================================  ==============================================

After these tests the lane's draws pass, with 3 survivors (10, 13, 16) in
the draw over all modules and 1 (110) in the control draw. Mutant 10 is a
weakness of the check, not only of the bench. In silicon a read of the
rewritten address could meet the rewrite, which the SRAM's simulation model
does not show.

2 Top
=====

At the top the same two cases catch 6 (a status read decode), 16 and 105 (the
write handshake), which left 24 of 30 in the draw over all modules. A twelfth
bench run, ``stall``, answers the three survivors that the ports can show.
The survivors and their answers are listed below.

=====  ============================================  ==============================================
Draw   Mutant                                        Answer
=====  ============================================  ==============================================
27     stall seen once is never cleared in the       pairs of lines, the second breaking part 2 of
       renderer                                      the rate condition; after each pair the stall
                                                     bit must be set, and it is cleared for the next
4      a lane's stall status held for one cycle      the same pair after a core reset, started on
                                                     either phase of ``ctrl_clk``, so every event
                                                     must be seen
22     a renderer fraction bit stuck in one branch   lines with four edges in 64 beats under pixel
                                                     back-pressure, checked against the model
25     a filter pipeline flop without reset          not visible: the flop is written on every edge
                                                     and read only with its stage's valid flag,
                                                     which is reset
8      clock gate enable only                        not visible
11     clock gate test enable stuck at 0             matters only with ``scan_en`` high
98     ``WVALID`` stuck at 1 in write accept         AXI4-Lite keeps a valid high until ready
107    shadow word 6 written on every bus write      the register block holds the data after word 6
=====  ============================================  ==============================================

Both draws then pass at both levels:

.. code-block:: text

   ras       all: 93.3%, 28 of 30 caught; control: 90%, 18 of 20
   ras_lane  all: 90%, 27 of 30 caught; control: 95%, 19 of 20

A dense line sent alone, after the lane has drained, raised no stall. The
renderer keeps up because it has nothing else to do. A stall shows only when
the dense line follows another line, so the ``stall`` run checks pairs.
