Top run 14: smaller leaf clusters and a repair round after routing
===================================================================

The run took the top from the floorplan to GDS with the RTL of a8142f3 and the flow of 77bb214 plus the changes
below, which are committed with run 15's record: ``make top-floorplan`` and ``make top-power-sources`` with four
threads, ``make top-place TOP_DO=do-`` with four, then ``top-cts``, ``top-global-route`` and ``top-route`` with eight
(``TOP_DO=do-``). It read the views that slice run 11 wrote from its final database, LEF included, so the layout and
the GDS hold the same slice. Against run 13 it has four changes:

* the slice's LEF obstructs each layer over the whole outline (77bb214), so that it no longer follows the cells at
  the slice's edge;
* the tree builder's leaf clusters are held to 12 registers within 16 um (``clock.tcl``);
* the last buffer of each balance chain is a BUFx8, or a BUFx12f on more than 12 registers, where run 13 had a
  BUFx4 or a BUFx8 (``post_cts.tcl``);
* ``top-route`` runs the repair round of ``flow/lib/eco.tcl`` on the routed database before the final report, with
  hold repair allowed a third of the instances in buffers, as ``slice-final`` does.

.. image:: top_14_routed.png
   :width: 600

The picture shows the routed top: the six slices along the south, the strip's flops in blue, other logic in green,
buffers in orange, taps and fill in grey (``scripts/slice_picture.tcl``, then ``scripts/svg_to_png.py``).

Cause and fix
-------------

Routed and extracted, run 13 left 80 register clock pins over the 60 ps clock-slew limit at TT, the worst at
``bist_fail_q[45]`` (141 ps at SS). That register sat on a leaf net of nine registers spread over 83 um, driven by a
BUFx4 that the balance had put in front of the tree builder's leaf buffer: 99 ps of slew at the buffer and 36 ps of
wire delay to the far end. The tree step had estimated 80 ps there. Its hold misses (-81.4 ps at FF) were left by
the tree step's hold repair, which stops at its buffer share, and no repair ran after detailed routing.

Smaller clusters took the tree step's estimate of the worst clock slew from 80.3 to 63.0 ps (27 pins over 50 ps at
SS), and the leaf nets' median span from 9.1 to 12.0 um at 722 leaf nets (840 in run 13). The few long leaf nets
left are under the taps' free registers, which the tree builder does not cluster.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Placement and its repair        as run 13's floorplan, on the new LEF
Clock tree                      slice clk pins 224.7 to 230.3 ps after the pin buffers; top registers 489.1 /
                                527.6 / 546.3 ps (least / mean / latest) after balancing to 532.6 ps
After the tree's repair         hold repair stopped at its 16% buffer share with 7,556 buffers, worst -32.3 ps
Global routing                  no overflow; M7 1.0%
Repair on the global routes     setup -195.0 to -12.4 ps, slew misses 247 to 3, capacitance misses 71 to 0
Detailed routing                0 violations; 46 min with eight threads beside other runs
Repair round                    setup -39.4 to -32.9 ps at SS, hold -47.6 to -4.3 ps at FF and -35.2 to -3.2 ps
                                at SS, 396 hold buffers and 342 in chains, 18,689 nets routed again, 0 violations
Final, extracted (SS)           setup WNS -32.9 ps, TNS -458 ps (run 13: -60.8 ps, -1,858 ps)
==============================  ==================================================================================

Clock, extracted at SS
----------------------

========================  =====================  =====================
Figure                    Run 13                 Run 14
========================  =====================  =====================
Slice clk pins            213.3 to 237.9 ps      203.4 to 228.6 ps
Top registers             515.2 to 644.1 ps      522.0 to 683.5 ps
Top registers' mean       567 ps                 583.9 ps
Worst clock-pin slew      141.0 ps               113.6 ps
Pins over 70 ps           78                     48
========================  =====================  =====================

The smaller clusters made the slew better and the latency worse: the routed top registers came out 56 ps later than
the tree step's estimate on average (37 ps in run 13), and the latest sink moved from 644.1 to 683.5 ps, a collector
hop register.

Sign-off on part of the checks
------------------------------

``signoff run signoff/wcc_top.toml --only macros,slack,clocks,electrical`` on the final database:

* macros passes (it failed in sign-off run 04 on the stale LEF);
* setup -32.9 ps at SS on 51 endpoints, an in-flight register into a queue gate's enable (run 13: -60.8 ps);
* hold -17.0 ps at SS and -10.6 ps at FF on up to 13 endpoints, from the ``sn_req_addr`` port into the snoop port
  registers (run 13: -81.4 ps on 757 endpoints);
* 8 pins over the 320 ps slew limit at SS (run 13: 84) and none over the capacitance limit (6);
* clock slew 109.1 ps at TT on 47 pins, the worst ``bist_fail_q[47]`` (run 13: 118.3 ps on 80 pins);
* port skew 52.9 ps against 50 ps at five collector hop registers, which run 13 passed.

Run 14 was not judged whole. Run 15 carries the same flow with the reset copies kept in synthesis.
