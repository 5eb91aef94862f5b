=================================================
Project checks seen to fail on a bad input
=================================================

Every check that the project writes was run once on a deliberately bad
input, in a scratch folder under ``build/``, and failed as below. None of the
bad inputs is kept in the repository.

=====================================  ==========================================  ==============================================
Check                                  Bad input                                   Result
=====================================  ==========================================  ==============================================
floorplan check                        the lane's placed DEF with the lower SRAM   ``FLOORPLAN FAIL: 4 checks`` (orientation of
(``scripts/check_floorplan.tcl``)      turned the other way                        ``dout1``, ``din0``, ``addr0``, ``addr1``),
                                                                                   exit 1
equivalence proof, lane                one ``nand2_1`` of the placed netlist       "FAIL INCONCLUSIVE (exit 2): registers do not
(``make equiv-ras_lane``)              swapped for a ``nor2_1``                    pair one to one", make fails
equivalence proof, top                 the same swap in the top's netlist          "FAIL NOT-EQUIVALENT (exit 1): the designs
(``make equiv-ras``)                                                               differ at g_lane[0].u_lane.par_data[6]"
equivalence budget                     the bad lane netlist with a 10 s budget     ``INCONCLUSIVE``, no answer within the budget,
                                                                                   make fails
top testbench, pixel check             a drawn edge moved by 1/64 in               pixel mismatch and "testbench pixels disagree
                                       ``workload.hex``                            with the model's checksum"
top testbench, checksum                one checksum bit flipped in                 ``straight`` fails
                                       ``straight.hex``
top testbench, line rate               the dense lines used as the workload        "line_cycles 757 exceeds 512", the run fails
top testbench, output check            a copy of the RTL with ``pix_data`` bit 13  every line of lane 3 fails
                                       of lane 3 inverted
reference model check                  a changed line in a case file               ``render`` reports "DIFFERS FROM CASE FILE"
(``model/ras_model.py``)
lane testbench                         each of mutants 1, 9, 99, 100 and 101 of    every one of them fails a run
(``tb/ras_lane_tb.sv``)                the lane's first draw
scan stitching check                   a chain given a flop on another clock       the stitching step stops the flow
(``flow/scripts/scan_stitch.tcl``)
top testbench, ``window_edge``         a copy of the bench that forces bit 0 of    lane 2 fails from line 4 of the lines with
                                       the window that lane 2's matcher uses when  gaps ("expected ffd3000000000000 got
                                       both heads move to 1 (a window of 65)       ffff740000000000")
top testbench, ``disable_line``        a copy of the bench that forces lane 3's    "edge_ready high while disabled at a line
                                       end-of-line flag in the lane control to 0,  boundary" and "record 0 of line 3 taken
                                       as mutant 99 of the lane's first draw       while the lane is disabled"
=====================================  ==========================================  ==============================================
