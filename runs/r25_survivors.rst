=====================================================
R124 to R130: tests for a second mutant draw
=====================================================

1 Survivors of the draw with seed 2 (R124, R125)
================================================

The sign-off's mutant check draws 30 mutants of the lane and 20 of its
control logic. The default draw passes at both releases (R115, R116). A
second draw (``--seed 2``, ``--only mutants``) at the lane was run on both
releases as a probe of the bench (R124). It passed at release 1.0 with 26
of 30, and failed at release 1.1 with 25 of 30 against the bar of 85%.

.. code-block:: text

   ras_lane_tone  fail all: 83.333 % (at least 85), 25 of 30 caught
                  (3 others proved equivalent)
   survivor 1 (all): ras_edge_matcher.sv:154: 'new_here && new_head.eol &&
     !old_left_2' stuck at 0, in the logic of u_matcher.pending_for_both
   survivor 22 (all): ras_edge_matcher.sv:170: u_matcher.window_for_old[9]
     stuck at 0 in '~window', in the logic of u_matcher.compare_old

The nine survivors at release 1.1 (eight at release 1.0, which has no
filter INVERT flag) were read one by one against the specification. Five
change what the ports show in some legal use, and each now has a test that
fails with the mutant. The table below gives the release 1.1 numbers.

=========  ===========================================  ==================
Survivor   Mutant                                       Test that catches it
=========  ===========================================  ==================
1          matcher's wait for both lists at a line's    ``window_commit``
           end, one term stuck at 0
2          store's idle flag inverted in the data       ``disable_idle``
           path's idle
13         reset synchronizer's bypass inverted in      ``lane_test_mode``
           ``test_mode``
22         bit 9 of the window stuck at 0 in the        ``window_bits``
           comparison with the old list
97         renderer's stall flag never set by a         ``lane_stall``
           starved beat
=========  ===========================================  ==================

The tests check only what the specification states, at the ports
(specification, section 12.1). With survivor 1 the first edge of the line
after the commit does not continue, and line 3 of ``window_commit``
differs from the model at beat 13. With survivor 2 the
lanes never drain after the disable of ``disable_idle`` (three lines in,
two out). With survivor 13 the standalone lane in ``test_mode`` stays in
reset and draws no line. With survivor 22 line 1 of ``window_bits`` differs
from the model. With survivor 97 the crowded line gives 39 pulses of
``stat_stall``, one of them four cycles long, where one pulse of two cycles
is stated.

The other four cannot show at the ports.

* Survivor 0, release 1.1 only: the filter's INVERT flag is never reset. It
  moves with the same enable as the stage's valid flag, which is reset, and
  the store takes it only with a valid item, which carries its own flag.
* Survivor 93: the active-edge table's idle term stuck at 0, so the data
  path's clock gate stays open when the lane is drained. No register of
  the data path changes then, and the ports and status pulses come from the
  free clock.
* Survivor 102: the store's write select stuck at 1. Read in the
  synthesized netlist, it reaches one entry (index 38), which is selected only inside a line of at
  least 152 entries, in the bank that the line is writing, and which the
  line's own write then overwrites before the bank is handed over. A test
  of bank re-use written for it passed with the mutant, so it was not kept.
* Survivor 104: a term of the renderer's window check stuck at 1. It
  differs only when read slot 1 is empty and holds a stale end-of-line flag
  at a line's start. Slot 1 is filled in the same cycle as slot 0 whenever
  slot 0 holds an entry that is not the line's last, so no beat changes.

The new tests join existing runs, so the bench still makes twelve, and
every case file that was there comes out of the model unchanged. The patch
of release 1.1 carries the same tests; its RTL part is unchanged byte for
byte. R125 ran the two draws again with the new bench, and the default draw
with bench and coverage (``--only bench,coverage,mutants``), at the lane of
both releases.

=====================================  ============  ============  ============  ============
Draw at the lane                       R124 1.0      R125 1.0      R124 1.1      R125 1.1
=====================================  ============  ============  ============  ============
Seed 2, all (bar 85%)                  26 of 30      30 of 30      25 of 30      29 of 30
Seed 2, control (bar 70%)              16 of 20      17 of 20      16 of 20      17 of 20
Default, all                           27 of 30      27 of 30      27 of 30      27 of 30
Default, control                       20 of 20      20 of 20      20 of 20      20 of 20
Branches covered                       99.0%         99.5%         99.1%         99.5%
Bench at RTL, 12 runs                  n/a           65 s          n/a           77 s
=====================================  ============  ============  ============  ============

The R124 draw of release 1.0 ran with the new tests already in the bench
but not in its runs, so it judged the bench as it was. The default draws'
figures before are those of R115 and R116. The new tests add 130 us of
simulated time in all, about 4 s at RTL a level.

The top's second draw of release 1.1 then ran to its end on the new bench
(R125, 1,583 s) and passed: 27 of 30 (one set aside by rule, one proved
equivalent) and 17 of 20 control mutants. Its survivors are listed below
and were not read further, so each stays a listed weakness of the bench.

.. code-block:: text

   survivor 5 (all): ras_edge_matcher.sv:113: u_store.item_space stuck at 1
     in 'is_marker && item_space', in the logic of u_matcher.take_marker
   survivor 9 (all): ras_reset_sync.sv:16: g_lane[4] sync_first stuck at 1
   survivor 12 (all): ras_lane.sv:295: 'assign datapath_idle =
     !record_valid' inverted, in the logic of u_ctrl.datapath_idle
   survivor 92 (control): ras_aet.sv:111: u_aet.read_half is never reset
   survivor 97 (control): ras_edge_matcher.sv:120: u_matcher.take_new
     stuck at 1 in 'take_new && new_head.eol', in the logic of u_aet.line_end
   survivor 101 (control): ras_renderer.sv:188: u_renderer.desc_valid
     stuck at 1

The top's second draw of release 1.0 was not run.

2 Whole sign-off of commit ab59cfa (R126 to R130)
=================================================

The four configurations were signed off again on commit ab59cfa, which
adds the tests, in the build folder of R115 to R119. Every layout stage was
taken from that build unchanged, since no input of any changed, so the
layouts, views and GDS are those of 6c03ffd. The runs were started by
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_TONE_FLAGS=--release``, which
the sign-off refused for the ECO's lane: it records figures only in a run
without the release bars. That lane's run was started again by hand with
``--record``, the make was stopped, and the tops' runs and the own checks
followed as ``make signoff`` orders them. The verdicts are below.

.. code-block:: text

   R126: SIGNOFF PASS ras_lane: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record
   R127: SIGNOFF PASS ras_lane_tone: 29 passed; not applicable: lock,
         rebuilt, levels, faults, record
   R128: SIGNOFF PASS ras: 29 passed; not applicable: lock, frozen,
         rebuilt, faults, record
   R129: SIGNOFF PASS ras_tone: 30 passed; not applicable: lock, rebuilt,
         faults, record

Every figure of runs/signoff.csv came out equal to that of R115 to R118.
The figures that the bench sets are below.

=====================================  ============  ============  ============  ============
Figure                                 R126 lane     R127 lane     R128 top      R129 top
                                       1.0           1.1           1.0           1.1
=====================================  ============  ============  ============  ============
Bench at RTL, 12 runs                  58 s          77 s          70 s          90 s
Lines covered                          100%          100%          100%          100%
Branches covered (before, R115-R118)   99.5% (99.0)  99.5% (99.1)  99.6% (99.2)  99.6% (99.3)
Mutants caught, all and control        90%, 100%     90%, 100%     93.3%, 95%    93.3%, 95%
Gate-level items                       24 of 24      24 of 24      24 of 24      24 of 24
=====================================  ============  ============  ============  ============

R130 is ``make own-checks`` and ``make own-checks-tone`` after them: every
check passed on both releases, with the same figures as R119 (the lane's
latch margin 1.216 ns at release 1.1, and the gap between global route and
extraction +0.075 ns at the top). The whole sequence took 4,677 s from the
lanes' runs.

The lanes' gate-level checks took 5,983 s and 7,096 s with both lane runs
on the machine at once. The release runs (``--release``) were not run on
ab59cfa; those of release 1.1 are R122 and R123, on 6c03ffd, which the tag
``v1.1`` marks.
