=====================================================
R114 to R123: the sign-off of both releases
=====================================================

1 Test command on a clean clone (R114)
======================================

``make test`` ran from a clean clone of commit 620a47c with an empty build
folder. The layout part passed: release 1.0 at both levels with its checks,
then the ECO of both levels through its timing ECO stage and finish. The
four final DEFs equal those of the working build (R113) byte for byte. The
function checks of release 1.0 passed. Those of release 1.1 failed at every
run group that holds a tone test, because the patched bench, which runs from
the project's root, read its cases from the release's ``tests/cases``, where
no tone case stands. The patched bench now takes the folder from ``+cases``,
which the copied design descriptions set (commit 6c03ffd), and both ECO
benches pass. The whole run took 2,030 s.

2 Whole sign-off of commit 6c03ffd (R115 to R119)
=================================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_JOBS=5`` ran from a
clean clone of commit 6c03ffd with an empty build folder. It rebuilt release
1.0, made the ECO of release 1.1, ran each level's two configurations side by
side, and then the project's own checks on both releases. The verdicts are
below.

.. code-block:: text

   R115: SIGNOFF PASS ras_lane: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record
   R116: SIGNOFF PASS ras_lane_tone: 29 passed; not applicable: lock,
         rebuilt, levels, faults, record
   R117: SIGNOFF PASS ras: 29 passed; not applicable: lock, frozen, rebuilt,
         faults, record
   R118: SIGNOFF PASS ras_tone: 30 passed; not applicable: lock, rebuilt,
         faults, record
   R119: make own-checks and make own-checks-tone, every check passed;
         make signoff: exit 0 after 10,533 s

The lock check is not applicable in a clean clone, which has no locked
limits beside it; ``signoff lock`` in the working tree passed. The gate-level
check was the longest at each lane, 6,175 s for release 1.0 and 7,219 s for
release 1.1, with three lanes' runs on the machine at once.

3 Release runs of release 1.1 (R120 to R123)
============================================

The main figures are below. Release 1.0's top is timed on its layout
rebuilt with the new trigger of the timing ECO stage, so its figures differ
from v1.0's R90.

==================================  ============  ============  ============  ============
Figure                              R115 lane     R116 lane     R117 top      R118 top
                                    1.0           1.1           1.0           1.1
==================================  ============  ============  ============  ============
Setup (sign-off)                    0 (latches)   0 (latches)   +0.219 ns     +0.202 ns
Setup apart from the latches        +0.178 ns     +0.105 ns     n/a           n/a
Least latch margin                  1.213 ns      1.216 ns      n/a           n/a
Hold (ff)                           +0.129 ns     +0.097 ns     +0.074 ns     +0.074 ns
Clock-pin slew (tt)                 125.8 ps      125.8 ps      106.0 ps      108.7 ps
Port skew                           0.421 ns      0.423 ns      0.024 ns      0.025 ns
IR drop                             0.026%        0.026%        0.0147%       0.0147%
Power                               50.4 mW       50.7 mW       253.9 mW      255.8 mW
Cells added, removed, resized       n/a           584, 210, 2   n/a           111, 32, 0
Cells moved, nets routed again      n/a           0, 1,799      n/a           0, 342
Branches covered                    99.0%         99.1%         99.2%         99.3%
Mutants caught, all and control     90%, 100%     90%, 100%     93.3%, 95%    93.3%, 95%
==================================  ============  ============  ============  ============

The lanes' figures apart from the latches come from ``make lane-margins`` in
R119.

R120, the lane's release run started beside the two lanes' runs, was stopped
after the machine's memory ran out and killed one of its routing checks'
tiles (47 GB, three lane runs at once). R121 ran it again once the lanes'
runs had passed their routing and DRC checks, and R122 ran the top's, which
reads the lane's passed run of R116.

R121 had passed 25 checks, with its gate-level runs still going, when the
session ended, and has no verdict. R122 ended after 2,660 s with the verdict
below.

R123 ran the lane's release run again, alone on the machine, in the same
build folder of commit 6c03ffd (``signoff run signoff/ras_lane_tone.toml
--release --out build/signoff/ras_lane_tone.release``). It ended after
3,470 s, most of it in the gate-level runs, with the verdict below.

.. code-block:: text

   R122: SIGNOFF PASS ras_tone: 31 passed; not applicable: lock, rebuilt,
         faults
   R123: SIGNOFF PASS ras_lane_tone: 30 passed; not applicable: lock,
         rebuilt, levels, faults

Both runs give the figures of R116 and R118 unchanged (setup, hold, slew,
port skew, IR drop, power and the frozen counts), and their mutant draws
are those of R116 and R118: 90% and 100% at the lane, 93.3% and 95% at the
top. The lane's survivors 11, 13 and 19 are the same mutants as release
1.0's 11, 13 and 18, in logic that the patch does not touch, and the top's
are 11, 13 and 100 as at release 1.0 (README, section 5).

4 Not run
=========

``make test`` was not run again by hand on the commits that add these
records, which differ from 6c03ffd only in documents and records. The
continuous integration run of commit 62b6614, which calls make test,
passed in 2,295 s.
