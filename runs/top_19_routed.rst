Top run 19: a second fix-up on top run 18, with the routed reference register and split clock nets
==================================================================================================

Top run 19 is top run 18's final routed database (its fix-up and threshold-voltage output, RTL of c2ef170) with a
second fix-up (``make top-eco-fixup TOP_FIXUP_INPUT=5_route_vt``, flow of 3ec39d7: clock drivers sized from 65 ps
at SS, four threads), the threshold-voltage stage again, and the final steps; its GDS was merged again with slice
run 16c's GDS (``do-gds``), the slice that sign-off run 10 reads beside it. Top run 20, the same second fix-up with
the routed clock balance of 4c2396a, did not finish (below).

.. image:: top_19_routed.png
   :width: 400

The picture shows the routed top: the six slices in red along the south, buffers in orange in the logic strip.

What the fix-up changed
-----------------------

* The constraints are read again on the extracted wires (``ECO_SDC``), so the port budgets count from the register
  that sign-off takes as nearest the mean arrival. On its input the fix-up read hold -40.1 ps at SS and -30.3 ps
  at FF, the figures that sign-off run 09 read on top run 18, where the flow's own final report had read +8.74 ps.
* A clock net whose driver is already the largest is split (``eco_split_clock_net`` in ``flow/lib/eco.tcl``): a
  copy of the driver on the same inputs takes the sinks beyond the median of the net's longer side. Three nets were
  split (``clkbuf_2_1_0_clk_top_1_1_out`` at 114.7 ps at SS, ``clkbuf_3_3_0_clk_top_1_0_out`` at 86.7 ps and
  ``clk_balance_151`` at 75.1 ps) and one driver was made larger.
* 22 hold chain buffers (top run 18's fix-up: about a thousand); 8,797 nets routed again.

Stages
------

==================================  ==================  =================  ===================================
Step                                Setup at SS         Hold at FF         Notes
==================================  ==================  =================  ===================================
Input (top run 18, final)           +0.8 ps             -30.3 ps           -40.1 ps at SS, inputs to late
                                                                           port registers
Second fix-up                       -2.7 ps             -5.0 ps            detailed routing 2 h 23 min,
                                                                           19.7 GB; slew repair stopped with
                                                                           5 nets held (RSZ-0074)
Threshold-voltage stage             +0.4 ps             -5.0 ps            25 cells SLVT, on slice run 16b's
                                                                           views
Final report                        +0.37 ps            -6.17 ps
==================================  ==================  =================  ===================================

The fix-up's hold repair left 25 ps; routing every wire again took 9 scan inputs inside collector hop 2 to -5.0 ps
at FF. Its slew repair stopped on nets without a whole global route (RSZ-0074) after holding five, so 5 slew pins
and 3 capacitance pins stay over their limits (sign-off run 10, runs/signoff_10.rst).

Attempts not used
-----------------

* Hold ECO routing only the touched nets (``make top-eco-hold``, flow/lib/eco_hold.tcl, margin 10 ps): 594 nets
  routed again around the wires in place, hold at FF +10.5 ps and setup +0.4 ps at SS in the flow, but the router
  ended with 312 violations (162 shorts, 100 end-of-line keep-outs, most on M2 and M3 in collector hop 2) after two
  restarts on DRT-1231. The database is not used; the final layout is the one from before it.
* Top run 20: the second fix-up with the routed clock balance (``ECO_CLOCK_BALANCE``, flow/lib/eco_clock.tcl) and
  clock drivers sized or split from 60 ps. Its balance put the slice clk pins at 200.4 to 217.7 ps at SS (from 160.9
  to 209.5 ps without the tree step's four delay buffers), added 126 buffers in front of early leaf drivers (target
  505.9 ps from slice run 16's view) and split five clock nets; its slew repair held 25 nets and stopped. Its
  detailed routing was killed by the kernel for memory (15.4 GB) in its second iteration, while three other OpenROAD
  runs shared the machine's 47 GB. The balance has therefore not been judged on a routed top.
