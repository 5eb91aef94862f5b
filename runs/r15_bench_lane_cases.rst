=====================================================
Bench: the lane's cases at the top, and the survivors
=====================================================

The mutant runs at commit 65ff382 left three survivors in the top's draw, and
the lane's score counted the lane testbench (``tb/ras_lane_tb.sv``), which a
release does not count. Two of the lane bench's four cases can be reached
through the top's ports and are now top bench tests, ``window_edge`` and
``disable_line`` (specification, section 12). They run behind
``store_disable`` and ``pitch`` in the existing runs, so the bench keeps its
twelve runs. No RTL was changed.

1 Survivors of the top's draw
=============================

None of the three can be shown at the ports, so none has a test of its own.
Each was checked in a scratch copy of the bench that forces the mutated
signal, and the whole bench of the draw had already passed with each mutant.
The survivors are listed below.

=====  ==============================================  ==================================================
Draw   Mutant                                          Why the ports cannot show it
=====  ==============================================  ==================================================
11,    lane 1's idle condition stuck at 0 (11), and    Both keep the data-path clock gate open while the
13     lane 3's data-path gate, test enable inverted   lane is disabled and drained, which costs power
       (13)                                            only. Every register of the data path is then idle
                                                       or written only under a valid flag, and the
                                                       matcher's comparison flops are recomputed before
                                                       the first decision after the enable. With the
                                                       force, ``disable_line`` counts 5,023 (lane 1) and
                                                       5,050 (lane 3) data-path clock edges in its 5,050
                                                       cycles against 4,608 without, and passes, as do
                                                       ``enable`` and ``store_disable``.
100    ``WVALID`` stuck at 1 in the write accept       The term differs only in a cycle with ``WREADY``
                                                       high and ``WVALID`` low. ``WREADY`` is a registered
                                                       pulse that follows a cycle with both valids high,
                                                       and AXI4-Lite holds a valid high until its ready,
                                                       so only a master that breaks the protocol shows
                                                       it. ``regs`` with the address and the data three
                                                       cycles apart in either order passes with the force.
=====  ==============================================  ==================================================

2 The lane's cases
==================

``bus`` and ``bank_reset`` drive the parameter bus in ways that ``ras_regs``
never does, so they stay in the lane bench. Every commit follows the write of
word 6 with the data held, and after either reset the whole committed set is
sent before the first commit. The three mutants that only these cases catch
in the lane's draw, 12 (word 6 written every cycle), 105 (word 6 not reset)
and 107 (``par_we`` copy stuck at 1), therefore change nothing at the top's
ports.

3 Results
=========

Both levels ran ``--only lock,design,bench,coverage,mutants -j 2`` on the
same RTL as the CI run before them. The mutant scores are given with the lane
bench counted, and in parentheses by the main bench alone.

==========  =====================  ======================  ======================
Level       Check                  Before (CI)             After
==========  =====================  ======================  ======================
ras_lane    mutants, all           90.0% (86.7%)           90.0% (86.7%)
ras_lane    mutants, control       100% (90.0%)            100% (90.0%)
ras_lane    lines, branches        100%, 99.0%             100%, 99.0%
ras_lane    bench runs             94.9 s                  62.0 s
ras         mutants, all           93.3%                   93.3%
ras         mutants, control       95.0%                   95.0%
ras         lines, branches        100%, 99.2%             100%, 99.2%
ras         bench runs             91.3 s                  65.8 s
==========  =====================  ======================  ======================

The top's draw keeps 28 of 30 and 19 of 20. Survivors 11 and 13 are in the
draw over all modules and 100 in the control draw, as above, and draws 2 and
12 are set aside by the sign-off's rule for RAM pins and drawn again. The
lane's draw passes by the main bench alone, 26 of 30 and 18 of 20, as it did
before. Its survivors are 11 (the idle condition), 13 (SRAM port 0 selected
every cycle) and 18 (the prefetch's idle inverted), which the ports cannot
show, as the record "Mutants: first draws and their answers" (section 1)
found for their counterparts. The runs that now hold the new tests are the
first recorded for mutants 1, 28, 95 and 103 of the lane's draw, which the
CI run caught with other runs.

The bench's run time depends on the machine's load, and both figures stay
above the 40 s that the sign-off advises, because no existing check was
shortened. Alone, ``disable_line`` takes about 1.3 s and ``window_edge``
about 2.4 s.
