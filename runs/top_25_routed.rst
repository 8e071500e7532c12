Top run 25: the new RTL placed, its tree built and routed, read with slice run 17's final views
=================================================================================================

Top run 25 took the top from a new synthesis of the RTL of 69dec96 (the collector's snoop priority flag) through
placement, the clock tree and detailed routing (``make top-synth``, ``top-floorplan``, ``top-place``,
``top-cts``, ``top-global-route``, then the route step alone), four threads. So that the top could start while
slice run 17 was still being routed, the top's synthesis and floorplan read the views of slice run 17's placement
and every stage from placement to detailed routing read the views of its tree step (``SLICE_VIEWS``, written with
``make slice-abstract SLICE_VIEW_ODB=...``). The LEF is the same in all three sets of views, since the pins come from
the position file. The fix-up and every later stage read slice run 17's final views. The run then went through the
final ECO stage's two passes, the threshold-voltage stage again, and the final report and GDS (``do-finish do-gds``),
eight threads.

.. image:: top_25_final.png
   :width: 400

The picture shows the final top: the six slices in red along the south, buffers in orange in the logic strip.
``top_25_routed.png`` shows it after the first threshold-voltage stage.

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
Final ECO stage, first pass     3 registers RVT, 2 hold buffers in front of ``gather_valid/SI``, 5 clock nets split
                                (82.4 to 100.1 ps of clock slew at SS), 2 drivers SLVT for slew; every net routed
                                again (55,867), 0 violations in 69 minutes: setup -2.00 ps at SS, hold +0.67 ps at FF,
                                no slew, capacitance or clock slew miss
Final ECO stage, second pass    7 registers RVT for hold, latest register clock 591.7 ps at SS (no swap needed), no
                                new cell: setup -2.00 ps at SS, hold +3.09 ps at FF
Threshold-voltage stage again   5 cells SLVT: setup +12.9 ps at SS, hold +3.1 ps at FF
Final report                    setup +12.89 ps, no TNS; 211,670 um2, 66% utilization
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

The fix-up left -15.5 ps at FF on the scan input of ``gather_valid``, which ``u_inflight/mid_block[28]`` drives
through two of the chain step's buffers. Its capture clock arrives 357.4 ps after the port at FF, 74.7 ps after the
launch, behind the balance pad ``eco_clock_pad_45``, and the path has 826 ps of setup slack. The final ECO stage had
put a hold buffer only where the launching register drove the pin by wire alone, so the register's RVT twin
(-7.19 ps) would have been all. The stage now gives any endpoint still short one BUFx2 for each 10 ps, where the
pin's own setup slack can take them (638b3ae).

Routing every net again moved setup at SS from +1.1 to -2.0 ps, so the threshold-voltage stage runs once more after
the final ECO stage in ``make top-route``.

Sign-off and checks across both levels
--------------------------------------

Sign-off run 13 (runs/signoff_13.rst) reads the final layout with slice run 17. ``make checks`` on slice run 17
and top run 25 (638b3ae, three threads; flat timing read again at d78c0bd) passed scan shift through all 112 chains, the chain tables, the SLVT share
(10.9% of 363,775 cells), MBIST on the netlists (54 SRAMs in 2,570 cycles), the pin via check (30,904 pin cuts at
the top) and the SRAM pin slack (98.2 ps, also flat). Three checks failed:

* Flat timing, at test ports only. Setup -4.8 ps at SS from ``tst_scan_in[5]`` through four buffers at the top and
  five in slice 0 to ``u_egress.eg_data[108]/SI``, and hold -2.9 ps at FF from a collector hop register through
  one buffer to ``tst_scan_out[106]``. The port budgets count from the mean clock arrival, which the flat design
  takes at a slice 5 tag register (536.7 ps at SS), 13 ps after the top's own reference register. The top's own
  timing reads the ``tst_scan_in[5]`` path at +48.3 ps on the slice's views. Most of the rest is the slice's own
  derate: a trial that wrote the slow view of slice run 17 once with the slice's constraints and once with their
  5% derates removed (``unset_timing_derate`` before ``write_timing_model``) gave the same arcs to the digit
  (setup -86.87 ps at ``tst_scan_in[5]``), so the views leave the derate on the slice's internal data and clock
  paths out, about 29 ps on this path. Between registers the flat design meets (setup +4.5 ps at SS, hold +3.1 ps at
  FF).
* The clock tree: latest sink 594.0 ps at SS, slice pins 201.2 to 215.4 ps, spread 120.8 ps at SS and 119.7 ps at
  FF against 100 ps.
* The four-state reset simulation of the netlists: 5 of 10 control outputs unknown once traffic starts. Bit 0 of
  entry 0's state in each slice's tag (``u_tag.state_q[0][0]``) stays unknown through reset, because synthesis
  built its next state as an OA211 on the register's own output with the reset folded into both terms
  (``D = (f0 | Q | g) & (~Q | f1) & C``, which is ``Q & ~Q`` in reset). The silicon resolves that to 0 and the
  gate models do not. The first write and the broadcast snoop then read the unknown state, and the slices' snoop
  priority flags carry it into the collector. A trial that forced that net low for 3 ns during reset passed with
  every control output known. The structure is already in the slice's synthesis netlist: the check on both
  levels' synthesis netlists fails the same way. A trial in a scratch copy, not in the tree, formed each entry's
  next state and reason in an ``always_comb``, registered them with the reset applied last
  (``state_q[e] <= rst_n ? state_next : FREE``) and kept those wires through synthesis; with that slice synthesis
  (17,838.6 um2 against 17,892.9 um2) and the top's, the check passed with 10 of 10 outputs known over 699 cycles.

=================================  ==========================  ==========================
Check                              Top run 22 (previous RTL)   Top run 25
=================================  ==========================  ==========================
Flat setup at SS                   +0.7 ps                     -4.8 ps (test input port)
Flat hold at FF                    +1.7 ps                     -2.9 ps (test output port)
Latest clock sink at SS            599.0 ps                    594.0 ps
Clock spread, SS and FF            146.7 and 120.6 ps          120.8 and 119.7 ps
Four-state reset, netlists         10 of 10 known              5 of 10 unknown
=================================  ==========================  ==========================

Left open
---------

* The test port budgets across both levels (flat setup -4.8 ps, hold -2.9 ps) and the clock spread; both need the
  top's port budgets or its tree balanced to the flat design's mean arrival in the next layout.
* The four-state reset of the netlists: the tag's state register with the reset applied after its next-state
  logic, and that wire kept through synthesis, changes the slice's RTL and needs a new layout of both levels.
* Placing and building the tree on the tree step's views rather than the final ones cost nothing at the slice
  pins' LEF, but the top's tree was balanced to the tree step's slice latencies; the fix-up's balance is what
  corrects that.
