==========================================
R12: first whole sign-off run of the lane
==========================================

1 Checks passed
===============

The whole sign-off ran once on the routed lane of R08, in every mode and at
every corner (``signoff run signoff/ras_lane.toml``, 26 minutes on three
cores). It passed 22 checks, among them DRC, LVS (156 of 156 items), slack,
static IR drop, power, clocks, antenna, routing, coverage and the bench:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          156 of 156 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   figures: power_mw=50.557 setup_slack_ns=0.45081 hold_slack_ns=0.14362

2 Checks failed
===============

The checks that failed, their cause and what followed are listed below.

============  ==============================================  ===============================================
Check         Report                                          Cause and action
============  ==============================================  ===============================================
structure     11 unread inputs, ``edge_data[21]`` to          reserved record bits, ignored by the
              ``edge_data[31]``                               specification, and listed under ``[[allow]]``
crossings     ``rst_n`` to ``u_reset_sync.sync_second``       the reset's scheme was not listed, and is now
              unlisted                                        listed as ``reset`` in the functional mode
electrical    36 SRAM address pins over the 0.04 ns slew      the SRAM's typical view sets a limit no cell
              limit (0.579 ns at ss)                          meets, so the pins are listed under
                                                              ``[[timing.macro_pin]]``, held to the
                                                              constraints' 1.0 ns
equiv, rtl    scan outputs and 3,593 registers differ         scan inserted in the layout was not declared,
                                                              and is now listed under ``[[inserted]]`` with
                                                              ``scan_en`` held at 0
gatesim       every run fails at 5 ns from random and ones    the bench judges the AXI4-Lite outputs before a
              starts: "AXI4-Lite ready or valid high in       reset that is active from time zero has acted
              control reset"                                  in the register-level models, left open
mutants       the pending row had nothing under it            the row was removed
record        no ``runs/signoff.csv``                         written by a run with ``--record``, left open
============  ==============================================  ===============================================

The entries added for structure, crossings, electrical, equiv and rtl have
not been through a whole run yet, and the next whole run shows whether they
close those checks. The gate-level runs and the record stand in
``signoff/pending``.
