Top run 15: the reset pipeline's copies kept
============================================

The run took the top from synthesis to GDS with the RTL of a8142f3 and the flow of ea27482, in its own work folder
(``TOP_WORK=build/flow_top15``, moved to ``build/flow_top`` for sign-off): ``make top-synth``, ``top-floorplan`` and
``top-place TOP_DO=do-`` with four threads, then ``top-cts``, ``top-global-route`` and ``top-route`` with eight,
beside top run 14's repair round. It read the views of slice run 11, LEF included. Against run 14 it has one change:
synthesis keeps every register of the reset pipeline (``flow/wcc_top/keep_reset_copies.tcl``, sourced by the
flow's canonicalization step).

.. image:: top_15_routed.png
   :width: 600

The picture shows the routed top: the six slices along the south, the strip's flops in blue, other logic in green,
buffers in orange, taps and fill in grey (``scripts/slice_picture.tcl``, then ``scripts/svg_to_png.py``). Most of the orange
in the strip is hold buffers from the tree step and the repair round.

Cause and fix
-------------

Sign-off's rtl check failed on every top so far: 6,006 of 7,571 registers' next states differed, and registers
such as ``u_mbist.settle`` and ``u_inflight.count`` stood unpaired under the same name on both sides. The check
failed the same way on the synthesized netlist alone, so the layout was not the cause. The reset pipeline in
``wcc_reset_ctrl`` registers the pin once, then once more in each part of the strip, and gives each slice and each
end of the strip its own flops (specification, section Reset), 14 flops in all. Opt_merge in Yosys folded the equal
copies into 4, so one second-stage flop fed the whole strip and one flop every slice's reset, and the check could
not pair the registers behind them. With a keep attribute on the module's flops the synthesized netlist has all 14,
and the check passes: on the synthesized netlist before the run, and on the final netlist of this run (25,467
compare points, 2 of them, ``u_ingress0.port_ready`` and ``u_ingress1.port_ready``, on 20,000 random cycles).

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Synthesis                       7,605 flops (run 14: 7,595), the 14 reset flops kept
Clock tree                      top registers 491.7 / 525.6 / 544.3 ps (least / mean / latest) after balancing;
                                slice clk pins 224.7 to 230.3 ps
After the tree's repair         hold repair stopped at its 16% buffer share with 7,550 buffers
Global routing                  no overflow; M7 0.9%
Repair on the global routes     setup -277.9 to -42.8 ps, slew misses 255 to 3, capacitance misses 84 to 0
Detailed routing                0 violations; 50 min with eight threads beside run 14's round
Repair round                    setup -59.7 to -29.8 ps at SS, hold -46.9 to -5.9 ps at FF and -45.0 to -6.8 ps
                                at SS, 1,165 hold buffers and 278 in chains, 18,136 nets routed again, 0 violations
Final, extracted (SS)           setup WNS -29.8 ps, TNS -806 ps
==============================  ==================================================================================

Project checks on the routed databases
--------------------------------------

``make checks`` ran on the final databases of slice run 11 and top run 15:

=====================  ======  ============================================================================
Check                  Result  Figure
=====================  ======  ============================================================================
Four-state reset       pass    10 of 10 control outputs known after 699 cycles, RTL and routed netlists
Scan shift             pass    16 slice chains and all 112 chains of the top, longest 550 flops
Chains                 pass    slice 8,789 flops, top 7,605 flops, each on exactly one chain
SLVT share             pass    11.1% of 327,951 cells (six slices and the top)
MBIST on the netlists  pass    slice 9 of 9 SRAMs in 2,566 cycles, top 54 of 54 in 2,570 cycles
Flat timing            fail    setup -46.4 ps at SS, hold -10.6 ps at SS and +4.3 ps at FF, all inside the
                               levels; across the boundary top to slice +31.2 ps and slice to top +63.7 ps
                               (setup, SS), hold +96.4 and +26.9 ps at SS, +20.2 and +9.0 ps at FF
Clock tree             fail    slice clk pins 189.7 to 214.1 ps; slice flops 494.1 to 583.5 ps, SRAM pins
                               476.6 to 524.5 ps; top registers 490.6 to 637.9 ps; latest sink 637.9 ps at
                               a collector hop register (600 ps limit); spread 161.4 ps at SS and 104.1 ps at
                               FF (100 ps limit)
=====================  ======  ============================================================================

Against top run 13 the slice flops now stay inside the 600 ps limit, because the slice pins arrive about 24 ps
earlier, and every path across the boundary keeps its reserve. The spread at SS grew from 143.9 to 161.4 ps: the
SRAM clock pins lead the slice flops by design, and the collector hop registers under their gates still come out
later than the tree step's estimate.

What is left
------------

* The top's registers arrive later routed than the tree step estimates (56 ps on average in run 14, 37 ps in run
  13), and the balance after the tree cannot see it. Smaller clusters cut the clock slew but added to that delay.
* Clock slew at TT is over 60 ps on 26 pins under the collector hops' gates and the taps' free registers.
* Setup at SS misses by 29.8 ps on 78 endpoints, most of them into the in-flight queue gates' enables.

Sign-off
--------

``SIGNOFF OPEN``, 25 checks pass (``runs/signoff_05.rst``): macros and rtl pass, and slack (setup -29.8 ps at SS,
hold -5.2 ps at worst), clocks (126.5 ps of clock slew at TT on 26 pins), electrical (8 slew pins at SS) and levels
are open. The static drop reads 1.40% against 2.0%.
