Top runs 21 to 24: the final ECO stage on top run 19
====================================================

Top run 19 ended with hold -5.0 ps at FF on nine scan inputs of collector hop 2, clock slew 62.2 ps at TT (64.0 ps
at SS) at the registers of one BUFx24, and 5 slew and 3 capacitance pins over their limits (sign-off run 10). The
final ECO stage (``flow/lib/eco_final.tcl``, ``make top-eco-final``) takes those on the finished database. Top runs
21 to 24 are that stage on top run 19's final database (RTL of c2ef170, slice run 16c's views), four threads (top run
23 two): run 23 was a dry run (``ECO_FINAL_DRY_RUN=1``) that tried the insertion-delay step before it joined the
second pass (eight clock cells SLVT, latest register clock 599.8 ps at SS in the flow after them, where ``make
checks`` had read 613.5 ps on top run 19) and wrote nothing.

.. image:: top_22_final_eco.png
   :width: 400

The picture shows top run 22's final layout: the six slices in red along the south, the cells in orange in the
logic strip and its ends. It looks as top run 19's does; the stage moved no cell.

What the stage does
-------------------

* Hold: a register that launches a path short of 3 ps of hold at either corner is swapped for its twin of the next
  slower threshold voltage (LVT to RVT), which shares its layout; the swap is kept only if every path through the
  register keeps 10 ps of setup at SS.
* Insertion delay (second pass): the driver of a register clock pin that reads later than 595 ps at SS, and each
  cell in front of it that drives it alone, takes its faster twin, kept only if its registers keep 10 ps of setup
  and 3 ps of hold.
* Clock slew: a clock net over 58 ps at SS is split; a copy of its driver takes the far half of its sinks.
* Slew and capacitance: the driver of a net over a limit first takes its faster twin; otherwise the net gets a
  BUFx4f, beside a weak driver, or at mid-way where a buffer or a slice pin drives a long wire.
* New cells go into the nearest free sites of the rows near their place, so no other cell moves.

Top run 21: the touched nets alone, routed around the wires in place
--------------------------------------------------------------------

The first pass (flow before b06a62c) swapped 42 registers of collector hop 2 to RVT (hold at FF -4.98 to +3.10 ps),
split the clock net of ``clkbuf_3_2_0_clk_top_1_0_out`` (8 of its 16 registers to the copy) and put six BUFx4f in:
beside three AOI21x1 drivers of spine hop 1 (capacitance), beside two BIST fail registers and beside slice 4's BIST
done pin (slew). It then routed the 15 touched nets alone, around every other wire. The router stopped twice on pins
with no access point (DRT-1231, scan enables of registers it had not touched) and ended with 344 markers (190 shorts,
93 end-of-line keep-outs): the new nets lay along tracks that other nets' wires held, for 50 um and more, and no
iteration moved them. The stage stopped on the markers and wrote nothing. Top run 19's hold stage
(``eco_hold.tcl``) had ended the same way with 312 markers.

Top run 22: every net routed again, then a pass of swaps
--------------------------------------------------------

The same first pass with ``ECO_FINAL_ROUTE=all``: every signal wire is taken off and every net routed again in detail
along its global route, as the fix-up does. The second pass (03b653a, ``TOP_FINAL_ROUTE=touched`` with
``ECO_FINAL_NEW_CELLS=0``) found threshold-voltage swaps alone and routed nothing; the threshold-voltage stage
(``make top-eco-vt``) and the final steps followed, and the GDS was merged with slice run 16c's.

==================================  ==================  =================  ========================================
Step                                Setup at SS         Hold at FF         Notes
==================================  ==================  =================  ========================================
Input (top run 19, final)           +0.37 ps            -4.98 ps           5 slew and 3 capacitance pins; clock
                                                                           slew 64.0 ps at SS
First pass, every net routed        -0.08 ps            +1.82 ps           42 registers RVT, one clock net split,
                                                                           6 buffers; detailed routing 2 h 10 min,
                                                                           15.5 GB, 0 markers; no clock pin over
                                                                           58 ps at SS; 3 slew pins at SS
Second pass, swaps alone            -0.08 ps            +1.73 ps           4 more registers RVT, 8 clock cells SLVT
                                                                           (latest register clock 599.0 ps at SS in
                                                                           the flow), one AOI21x1 SLVT for slew
Threshold-voltage stage             +10.4 ps            +1.7 ps            13 cells SLVT
Final report                        +10.38 ps           +0.32 ps           no TNS at either corner
==================================  ==================  =================  ========================================

One pin stays over its limit: the D input of ``bist_done_q[4]`` reads 457.2 ps of slew at SS (423.3 ps at FF). The
first pass set its buffer beside slice 4's BIST done pin, 172 um east of the register, and the full routing laid
that net on M2 and M3 (8.4 kohm, 40.7 fF), where top run 19's net from the slice pin itself read 324.5 ps.

Top run 24: a repeater at mid-way, with its neighbours routed again
-------------------------------------------------------------------

Top run 22's first-pass database with a second pass that may add cells (03b653a, ``TOP_FINAL_ROUTE=touched`` and
``ECO_FINAL_RIPUP_NEIGHBOURS=1``): a BUFx4f at mid-way on the BIST done net, a hold buffer in front of the scan input
still under 3 ps, and the wires of the 210 nets whose global routes share a layer and a routing cell with the four
touched nets taken off as well, so that the router lays them out together.

The router stopped again on the scan enable of ``g_spine[1].u_hop/u_stage/g_entry[0].stored[201]`` (DRT-1231, the
pin it had stopped on in top run 21), and in its second start the markers grew past 2,000 by 40% of the first
iteration, as in top run 21, so the run was stopped by hand and is not used. Routing a few new nets around the wires
in place has not converged on this top in three tries (top run 19's hold stage, top runs 21 and 24); routing every
net again converges but takes over two hours.

What is left
------------

* The BIST done register of slice 4 (``bist_done_q[4]/D``) stays 137.2 ps over the slew limit at SS; it needs a
  repeater, or the net on upper layers, with every net routed again (about two hours and ten minutes of routing),
  which did not fit this session. The net carries the slice's BIST done status to the top's MBIST controller.
* The hold margin at FF is thin (+0.32 ps in the final report); the scan input left at +1.73 ps after the swaps
  already has an RVT launching register.
