Top run 26: top run 25 repaired for derated slice views and port budgets of both levels
=========================================================================================

Top run 26 is top run 25's finished layout (RTL of 69dec96 at the top, placement, tree and wires of run 25) with
slice run 18 beside it, repaired by ECO stages for two changes of the bar it is timed against: the slice's views
now carry its own derates on their setup and hold arcs, as tables over the pin's slew with a 320 ps
max_transition (36009f3), and the port budgets count from the mean clock arrival of both levels (flat_mean.tcl).
The top's netlist is unchanged apart from the ECO cells. Slice run 18's new RTL changes nothing at the top, and its
LEF is byte for byte run 17's.

.. image:: top_26_final.png
   :width: 400

The picture shows the final top: the six slices in red along the south, buffers in orange in the logic strip.

Passes
------

The work ran in three passes, each reading the constraints again (``ECO_SDC``), because slice run 18 was still
being built when the first began.

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Run 25 on slice run 17's new    sign-off's timing alone (``signoff --only timing`` at 36009f3): setup -10.2 ps at SS
views, no repair                (3 scan inputs into slices 0 and 5), output hold -5.5 ps at FF (``tst_scan_out[106]``),
                                21 slice input pins over 320 ps of slew at SS (worst 500.8 ps at slice 2's
                                ``egd_valid``), every other check of that group passing
A: threshold voltage            slice run 17's views, 6 threads: 31 cells SLVT, -9.8 to -0.5 ps at SS
A: final ECO, every net routed  1 register RVT for hold, 20 BUFx4f repeaters on slice input nets, 1 driver faster;
                                55,874 nets routed again, 0 violations in 1 h 35 min: -4.77 ps at SS, -0.57 ps at FF,
                                1 pin over a limit at SS
B: threshold voltage            slice run 18a's views, 8 threads: 15 cells SLVT, +5.5 ps at SS, hold +4.0 ps at FF
B: final ECO, touched nets      3 new cells for 2 slice input pins over 320 ps and one output over 23.04 fF; the
                                router stood at 24 markers from its 5th to its 60th iteration when the pass was
                                stopped, so nothing was written
C: threshold voltage            slice run 18's final views: no swap; +6.15 ps at SS, hold -1.43 ps at FF
C: final ECO, no new cells      2 registers RVT for output hold (``tst_scan_out[103]``, ``[107]``); 7 scan inputs
                                under 3 ps of hold left, and 3 pins over a limit left (``ECO_FINAL_NEW_CELLS=0``)
C: named swaps                  4 buffers on ``tst_scan_in[5]``'s path back to RVT (``make top-eco-swap``):
                                +6.15 ps at SS, hold +1.54 ps at FF
Final report                    setup +6.15 ps at SS, TNS 0, 211,672 um2, 66% utilization
==============================  ==================================================================================

With slice run 17's views, ``tst_scan_in[5]`` into slice 0 needed its four hold buffers SLVT for setup at SS. On
slice run 18's final views, whose path from that pin is its own, the input has 83 ps of setup at SS and -1.1 ps of
hold at FF (an STA session of one corner on the flow's parasitics), so those swaps were turned back. A first swap list, every SLVT and
LVT buffer on any hold path under 6 ps at FF (26 buffers), read -15.05 ps at SS in the flow and was not kept; the
database was taken back to the one before it.

Open
----

Three pins stay over a limit, since repairing them needs new cells and routing only the touched nets stalled
(pass B). At SS in the flow: two slice input pins over the views' 320 ps max_transition (``sn_addr[28]`` of slice 0
at 338 ps and ``sn_addr[22]`` of slice 5 at 335 ps on slice run 18a's views), and the output of
``g_spine[1].u_hop/u_stage/_1420_`` at 24.2 fF against 23.04 fF. Routing every net again with them takes about
1 h 35 min at six threads.
