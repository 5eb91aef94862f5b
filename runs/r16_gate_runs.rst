======================================================
R51 to R54: gate-level run times and the bench's reach
======================================================

1 Cause
=======

The lane's gate-level check makes the bench's twelve runs on the lane's
synthesized and final netlists, each from three random starts and from all
ones, with 20 minutes a run. In R49 two runs gave no verdict in that time,
and the runs queued after them were not made:

.. code-block:: text

   fail synth/test=core_reset,ctrl_reset: fails from seed1, seed2, seed3,
   ones: no verdict after 20 minutes
   fail final/test=commit,enable: fails from seed3, ones: no verdict after
   20 minutes

These were the two longest runs, 845 us and 650 us of simulated time. R51
is the bench of commit f30a56c, the one R49 ran. It made the lane's bench
check and the gate-level check's runs up to ``core_reset,ctrl_reset`` on the
netlists of the current layout, with the check's command and four jobs. Every run
passed, from every start, and took 25 to 32 times its RTL time whatever its
tests, so no phase of a test is slow at gate level in particular. A run's
time follows its simulated time (2.1 to 3.6 us a second here, against
0.74 us a second for the workload in R49, which ran beside the rest of the
whole sign-off).

Simulated time is set by the lines. Every line takes at least 512 cycles to
render, and ``commit`` draws 101 lines in each lane, ``ctrl_reset`` 89 and
``core_reset`` 48. Each of the two slow runs paired one of these with
another long test. Over all tests, 2,627 lines make 269,000 of the 345,000
cycles, and only about 9% of the cycles see no beat taken in any lane. The
tests' segments continue the edge table of the segment before, so
``commit`` and ``ctrl_reset`` cannot be split across runs without new case
files.

The waits were also far longer than any test. A wait for lines gave up
after 200,000 cycles and a test after 400,000, and the waits for beat 504 of
a line in ``core_reset`` and ``ctrl_reset`` had no limit. A lane that hung at
gate level would have held its run for hours, and the check would have
reported a time-out instead of a failure.

2 Fix
=====

The bench's runs are regrouped so that ``commit``, ``ctrl_reset``,
``core_reset``, ``stall`` and ``limits`` run alone and the short tests share
the other runs (specification, section 12.2). The longest run is now
``commit`` at 531 us.

A wait for lines now fails once a lane with lines to come has taken no beat
for 2,000 cycles, and a test after 100,000 cycles. The longest pause between
beats in a passing run is 539 cycles (``stall``). The waits for beat 504 have
the same limit and keep their timing to the cycle. With lane 0's pixel stream
held from cycle 5,000 of ``workload`` in a scratch copy of the bench, the run
failed at cycle 7,158:

.. code-block:: text

   %Error: ras_tb.sv:181: Assertion failed in ras_tb.fail: workload: lane 0
   segment 0: stuck at line 9 beat 119 with 11 lines and 17 records in

A first version that scaled the limit with the lines still to come failed
the same run only at cycle 64,158.

Idle cycles were cut where the lanes only wait. Sends are polled from the
commit on instead of after 24 ``ctrl_clk`` cycles. In ``enable`` each
disabled lane is enabled again once it has drained and stayed quiet for 100
cycles, where fixed waits of 1,500 to 2,500 cycles had been. In two of the
four phases those waits had ended before the lane drained, so the check of
``edge_ready`` within 6 cycles of the enable now runs in all four. In
``stall`` the gap before line 8 lasts until the lines ahead of it are sent
and the stall bit is cleared, instead of 3,000 cycles. In the reset trials
of ``core_reset`` and ``ctrl_reset`` the next trial's pending set is written
while the lines render. No check, case, assertion or FIGURE line was
dropped.

3 Results
=========

The RTL runs before (R51) and after (R52) are given below, from the
sign-off's bench logs on this machine.

==================================  ======  ========  ==========================================  ======  ========
Run before                          us      s         Run after                                   us      s
==================================  ======  ========  ==========================================  ======  ========
``workload``                        163     2.3       ``workload``                                163     2.7
``dense,random``                    235     3.6       ``dense,random``                            232     3.1
``commit,enable``                   650     8.4       ``resets,regs``                             215     3.0
``straight,limits``                 363     5.1       ``enable,straight``                         189     2.5
``core_reset,ctrl_reset``           845     11.1      ``pitch,backpressure``                      204     2.9
``resets,regs``                     205     2.7       ``store_resets,store_commit``               198     2.5
``stall``                           367     4.8       ``store_disable,window_edge,disable_line``  223     2.8
``pitch,disable_line``              123     1.6       ``limits``                                  292     3.9
``store_resets``                    95      1.2       ``core_reset``                              319     4.0
``backpressure``                    132     1.7       ``stall``                                   347     4.7
``store_disable,window_edge``       172     2.2       ``ctrl_reset``                              514     6.6
``store_commit``                    104     1.3       ``commit``                                  531     6.9
Total                               3,454   46        Total                                       3,427   46
==================================  ======  ========  ==========================================  ======  ========

The gate-level times of the same tests before (R51) and after (R54) are
given below, as the shortest and longest of the four starts. R51's
``core_reset,ctrl_reset`` runs on the final netlist were made from the
check's command file after the check was stopped, from seed 1 and from all
ones.

=============  =========================  ==========  =======================  ==========
Netlist        Before: run                Before (s)  After: run               After (s)
=============  =========================  ==========  =======================  ==========
synthesized    ``core_reset,ctrl_reset``  348 to 353  ``core_reset``           96 to 202
                                                      ``ctrl_reset``           258 to 313
synthesized    ``commit,enable``          219 to 259  ``commit``               212 to 295
                                                      ``enable,straight``      66 to 121
final          ``core_reset,ctrl_reset``  329 to 346  ``core_reset``           114 to 180
                                                      ``ctrl_reset``           222 to 297
final          ``commit,enable``          213 to 308  ``commit``               203 to 242
                                                      ``enable,straight``      60 to 98
=============  =========================  ==========  =======================  ==========

R54 is the whole check on the bench of commit 8a44b9a, all 96 runs, with
four jobs while other sign-off runs loaded the machine (a load average of
13 to 17). Every run passed from every start:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4365 s

The longest run on the final netlist took 297 s (``ctrl_reset``), and the 12
runs of one start took 1,464 to 1,727 s together. The workload ran at 1.1
to 1.8 us a second there, against 2.2 to 2.8 in R51, so the times before and
after compare only through their simulated time. An earlier pass of the
same check on a lighter machine, with the bench before its per-lane limit
(no run differs by a cycle), passed the same 96 runs in 3,506 s, the longest
run on the final netlist taking 198 s. At R49's 0.74 us a second,
``commit`` would take 12 minutes. The top's gate-level check passed 24 of 24
items in 155 s on the same bench.

Coverage and mutants were run with no extra bench on both levels (``--only
bench,coverage,mutants``), R52 on the lane and R53 on the top, on the bench
of commit 8a44b9a. Their figures are given below, and an earlier pass on the
bench before its per-lane limit gave the same.

==========  ====================  =========================  ========================
Level       Check                 R49, R50 (lane bench in)   R52, R53 (main bench)
==========  ====================  =========================  ========================
ras_lane    lines, branches       100%, 99.0%                100%, 99.0%
ras_lane    mutants, all          90% (27 of 30)             86.7% (26 of 30)
ras_lane    mutants, control      100% (20 of 20)            90% (18 of 20)
ras         lines, branches       100%, 99.2%                100%, 99.2%
ras         mutants, all          93.3% (28 of 30)           93.3% (28 of 30)
ras         mutants, control      95% (19 of 20)             95% (19 of 20)
==========  ====================  =========================  ========================

The top's figures are unchanged, since the lane bench never counted there.
The lane's draw over all modules keeps exactly its bar of 26. Its survivors
are listed below.

=====  ==================================================  ==================================================
Draw   Mutant                                              Why the top's ports cannot show it
=====  ==================================================  ==================================================
11     the data-path idle condition stuck at 0             keeps the data-path clock gate open while the lane
                                                           is disabled and drained, which costs power only
                                                           (record "Bench: the lane's cases at the top, and
                                                           the survivors", section 1)
13     SRAM port 0 selected every cycle                    the port rewrites the held entry with its own value
18     the table's idle term inverted                      changes the clock gate's enable alone
12     shadow word 6's clock gate always open              ``ras_regs`` holds the bus data after word 6 and
                                                           sends all seven words before every commit
105    shadow word 6 not reset                             the whole committed set is sent again after every
                                                           core reset, before the first commit
107    the lane's ``par_we`` copy stuck at 1               the bus index and data change only while a send
                                                           writes them in order, word 6 last
=====  ==================================================  ==================================================

12, 105 and 107 were caught by the lane bench's ``bus`` and ``bank_reset``
cases, which drive the lane's parameter bus in ways that ``ras_regs`` never
does. That bench is retired with its ``[[extra_bench]]`` table, and its
other two cases are the main bench's ``disable_line`` and ``window_edge``.

4 What failed and what is open
==============================

The RTL total is still 46 s on a quiet machine (53 s and 56 s in R52 and
R53, beside other runs), against the 40 s that the bench check advises. The
regrouping moves lines between runs without removing any, and the cuts of
idle cycles saved only 27 us of 3,454, since most cycles with no beat in any
lane hold a check (status reads, resets, the store held full) and ``enable``
now waits for every drain. The lines' 512 cycles alone come to 36 s. Going
lower needs fewer lines in the case files, which the model writes.

``commit`` and ``ctrl_reset`` remain the longest runs, near 530 us each,
since their segments continue the edge table from one to the next and
cannot start a run of their own.

The lane's draw over all modules has no margin left: 26 of 30 is exactly
the bar, and the three survivors that the lane bench caught cannot be
reached through the top's ports. The sequences behind them (bus data that
changes before a commit, a commit with no words after a core reset) are no
longer simulated anywhere.

Not checked: the whole sign-off of either level, and ``make test``.
