Top run 25: the new RTL placed, its tree built and routed, read with slice run 17's final views
=================================================================================================

Top run 25 took the top from a new synthesis of the RTL of 69dec96 (the collector's snoop priority flag) through
placement, the clock tree and detailed routing (``make top-synth``, ``top-floorplan``, ``top-place``,
``top-cts``, ``top-global-route``, then the route step alone), four threads. So that the top could start while
slice run 17 was still being routed, the top's synthesis and floorplan read the views of slice run 17's placement
and every stage from placement to detailed routing read the views of its tree step (``SLICE_VIEWS``, written with
``make slice-abstract SLICE_VIEW_ODB=...``). The LEF is the same in all three sets of views, since the pins come from
the position file. The fix-up then read slice run 17's final views. The run reached the threshold-voltage stage; its final
ECO stage, final report and sign-off have not run.

.. image:: top_25_routed.png
   :width: 400

The picture shows the top after its threshold-voltage stage: the six slices in red along the south, buffers in
orange in the logic strip.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Synthesis                       26,134 cells (top run 19: 26,097 at sign-off)
Placement and its repair        -116.6 ps before repair (76 endpoints), +0.46 ps after it, ideal clocks
Clock tree and its repair       slice clk pins 224.8 / 227.4 / 230.4 ps, top registers 487.7 / 519.3 / 538.4 ps
                                (least / mean / latest), slice flops 479.4 to 570.5 ps, spread over both levels
                                91.1 ps on estimated wires and the tree step's views; setup +2.17 ps, hold repair
                                stopped at its buffer share (RSZ-0060) with 7,551 buffers and -32.6 ps left
Global routing and its repair   no overflow, M6 11.9%, M7 1.1%; setup +0.09 ps after repair
Detailed routing                0 violations, 983,169 um, 1 h 32 min with four threads
Routed, extracted, final views  setup -95.8 ps at SS on 12 endpoints, hold -44.4 ps at SS and -53.6 ps at FF
Fix-up                          setup -34.8 ps at SS, hold +17.0 ps at SS and -15.5 ps at FF; 25 clock drivers
                                larger, 3 clock nets split, 98 balance buffers, 1,259 hold chain buffers, 27,606
                                nets routed again, 0 violations
Threshold-voltage stage         setup +1.1 ps at SS (30 cells SLVT), hold -15.5 ps at FF
==============================  ==================================================================================

The worst setup paths run from ``hop_done[28]`` into the in-flight queue (``u_inflight/tail[0..2]``, ``count``,
``credit`` and ``issue_valid``, -70.1 to -95.8 ps), as they did in top run 18 (-51.0 ps), where the fix-up and the
threshold-voltage stage then reached +0.8 ps. Three single-drive cells on that path carry long wires (NAND3x1
151.5 ps, NOR2x1 244.8 ps, AND5x1 127.4 ps at SS). The others are five collector stage inputs from hop 1's read
pointer into hop 2 (-0.8 to -34.7 ps).

The fix-up (``make top-eco-fixup``, eight threads) balanced the routed clock again (98 buffers in front of leaf
drivers, top registers 485.6 to 608.9 ps against a target of 515.1 ps), made 25 clock drivers larger and split three
clock nets, and then started hold repair on 8,043 endpoints. Within 20 iterations the worst hold reached -30.1 ps, at
``g_collect[2].u_hop/u_stage/g_entry[1].stored[5]/SI``, and stayed there for more than 7,000 iterations with TNS
-250.7 ps. Its capture clock arrives 93 ps after the launch at FF: the leaf balance buffer ``clk_balance_176``
drives 12 sinks of the stage entry with 86 ps of slew at the pin. Repair then ended at its pass limit, and the chain
step put 1,259 buffers in front of the pins still under the 25 ps margin. With 27,606 nets touched, the fix-up's
detailed routing (eight threads) went from 33,327 violations in its second iteration to 0 in 1 h 11 min.

Left open
---------

* Hold at FF (-15.5 ps after the fix-up's routing), the final ECO stage and the final report, and then sign-off
  and ``make checks`` (flat timing, SRAM pin slack across both levels, clock tree) on the new layout. The
  threshold-voltage stage's output is ``5_route.odb`` of the run's folder.
* The latest register after the fix-up's clock balance is at 608.9 ps, over the 600 ps limit, before the final ECO
  stage's insertion-delay step.
* Placing and building the tree on the tree step's views rather than the final ones cost nothing at the slice
  pins' LEF, but the top's tree was balanced to the tree step's slice latencies; the fix-up's balance is what
  corrects that.
