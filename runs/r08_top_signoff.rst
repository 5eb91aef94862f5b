========================================
R13: first whole sign-off run of the top
========================================

1 Checks passed
===============

The whole sign-off ran once on the routed top of R10, with the lane's views
of R08 (``signoff run signoff/ras.toml``). It passed equivalence with the RTL,
placement, routing, power, grid, electrical, clocks, DRC, LVS (116 of 116
items, the lanes as black boxes that passed at their own level), static IR
drop, coverage and the bench with its twelve runs.

2 Checks failed
===============

The checks that failed, and what followed, are listed below.

==========  ==============================================  ===============================================
Check       Report                                          Cause and action
==========  ==============================================  ===============================================
slack       -1.271 ns, ``g_lane[4].u_lane/scan_out[1]``     the top's budgets count from the ideal clock
            to ``scan_out[9]``, 15 of 368 endpoints         while the lanes' registers see about 4 ns of
                                                            tree (record R06 to R11, section 2), left open
sdc         inputs [-0.5892, 3.411] ns against the mean     the same cause, as the whole run measures it,
            clock arrival (0 and 4 wanted)                  left open
antenna     ``clknet_leaf_2_clk`` on met3 at lane 4's       the lane's abstract has no antenna values, so
            ``clk``, ratio 1158 (400 allowed)               the top's repair did not protect that pin, left
                                                            open
structure   14 constant outputs, 19 unread inputs, all      responses always OKAY, read-data bits no
            of the AXI4-Lite port                           register sets, ignored address and data bits,
                                                            all listed under ``[[allow]]``
crossings   the two reset synchronizers and the raw reset   listed as ``reset`` and, into the lanes,
            into each lane unlisted                         ``other`` with the lane's own synchronizer as
                                                            the reason
gatesim     every run fails at 5 ns: "lane 0: edge_ready    the bench judges the ports before a reset
            high in core reset"                             active from time zero has acted, left open
levels      the lane's last run failed                      follows the lane (record R12, section 2)
record      no row in ``runs/signoff.csv``                  left open
mutants     the pending row had nothing under it            the row was removed
==========  ==============================================  ===============================================

The open items stand in ``signoff/pending``.
