Slice run 18: the tag's reset taken last, and views that carry the slice's derates
==================================================================================

The run took the slice from a new synthesis of the RTL of 940a655 (each tag entry's state and reason registered as
``rst_n ? next : reset value``, with the next-state wires kept through synthesis) through ``make slice-final`` and
``make slice-abstract``, eight threads. The final stages of ``slice-final`` as committed then were the fix-up, the
threshold-voltage stage and the clock-skew stage; they left one path at -1.91 ps at SS. The threshold-voltage stage
then ran twice more (``make slice-eco-vt ECO_VT_PASSES=12 ECO_VT_SETUP_MARGIN=3``, then ``ECO_VT_REGISTERS=1
ECO_VT_SETUP_MARGIN=3``) and ``make slice-finish`` gave run 18a, which sign-off run 14 read. Its two misses were
mended on run 18a's database by ``make slice-eco-swap`` (the egress output gate back to LVT), ``make
slice-eco-final`` (a repeater on one long wire) and ``make slice-finish``, flow of the commit that added those
stages; that is run 18, which sign-off run 15 reads. ``slice-final`` now runs the two threshold-voltage passes and
the final ECO stage, and its port-clock stage now finds and makes the swap (runs/slice_18_rebuilt.rst).

.. image:: slice_18_routed.png
   :width: 180

The picture shows run 18's final layout: SRAMs in red, flops in blue, other logic in green, buffers in orange, taps and
fill in grey.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Synthesis                       17,838.6 um2 of cells (run 17: 17,892.9)
Placement and its repair        -153.2 ps before repair, +0.48 ps after it (run 17: -190.9 and +3.85 ps)
Clock tree and its repair       setup +1.16 ps, hold +3.18 ps after repair
Global routing and its repair   setup -128.9 ps after repair
Detailed routing                0 violations, 24 minutes with eight threads
Routed, extracted               setup -87.0 ps at SS, hold -5.4 ps at FF (run 17: -98.0 ps and -0.2 ps)
Fix-up                          -86.0 ps at SS, hold +7.4 ps at FF; 12 clock drivers made larger, 28 hold chain
                                buffers, 7,127 nets touched
Threshold-voltage stage         -35.5 ps at SS after six passes, 920 cells SLVT (run 17: +2.5 ps)
Clock-skew stage                17 clock cells slower: -1.9 ps at SS, hold +5.1 ps at FF, one endpoint left
Threshold-voltage stage, twice  12 passes and a 3 ps margin: 10 cells SLVT, -1.9 ps; then the launching registers
                                too: 2 registers SLVT, +3.0 ps at SS, hold +5.1 ps at FF
Final report, run 18a            setup +3.05 ps at SS, TNS 0
Swap (run 18)                   ``u_egress.u_out_gate.u_icg`` RVT to LVT: setup +3.05 ps at SS, hold +5.1 ps at FF
Final ECO stage (run 18)        one BUFx4f repeater on the net from ``wire22816`` (357.5 ps of slew at SS at
                                ``_51415_/A2``), 2 nets routed again, 0 violations: setup +3.10 ps at SS, hold +4.44
                                ps at FF
Final report, run 18            setup +3.10 ps at SS, TNS 0
==============================  ==================================================================================

Sign-off run 14 read run 18a ``SIGNOFF FAIL`` with 25 checks passed and two failed. Electrical: one pin over the
320 ps slew limit at every corner (``_51415_/A2``, 357.5 ps at SS), at the end of a long wire from a BUFx16f; the
flow's own extraction of the final database reads the same. Clocks: port skew 50.3 ps at
SS against 50 ps on 11 of 1,356 port registers (``u_egress.eg_data[20]`` at 352.3 ps against a mean of 302.0 ps),
after the clock-skew stage had made the egress output gate LVT and then RVT, which took setup into ``eg_data[72]``
from +2.2 to +6.3 ps and into ``eg_data[25]`` from +6.5 to +12.7 ps. With the gate LVT again, the latest clock
arrival at those registers is 7.7 ps earlier at SS on sign-off's parasitics, and setup stays +3.05 ps.

The last endpoint was ``u_tag.select_entry[25]``, launched by ``u_tag.alloc_last_onehot[13]``, an LVT scan flop
whose output drives 10.6 fF with 142 ps of slew (116.5 ps clock to output at SS). Every cell between them was SLVT
already and the clock-skew stage had made the capture clock's delay cells RVT, so only the launching register was
left. The threshold-voltage stage skipped registers because of their clock pin; ``ECO_VT_REGISTERS=1`` now lets it
swap them, and its hold check put nothing back.

Views
-----

``make slice-abstract`` writes the plain view and five derated views a corner (input slews of 0, 40, 80, 160 and
320 ps) and merges them. On run 18 the setup and hold arcs at no slew grew over the plain view by 19.3 to 30.8 ps
at SS, 15.5 to 24.7 ps at TT and 13.5 to 22.1 ps at FF, on 386 input pins, each now with a 320 ps
max_transition (run 18a: 18.7 to 30.0 ps at SS). The LEF is byte for byte run 17's. The slice's 8,887 registers
arrive 313.68 ps after its clock pin on average at SS, 259.04 ps at TT and 230.26 ps at FF (run 18a: 302.02,
248.41 and 220.28 ps; run 17: 311.03, 256.27 and 227.74 ps), which ``constraints/wcc_top/slice_clock.tcl`` holds.

Reset
-----

The four-state reset check on this routed slice netlist with top run 25's netlist passed: 10 control outputs known
over 699 cycles, and of the 1,430 registers that the reset sets in two values but the gate models leave unknown at
the end of reset, none of the 1,054 with a synchronous set or reset is known in the RTL.

Sign-off run 15 reads run 18 ``SIGNOFF PASS wcc_slice: 27 passed`` (files of the commit that adds this record):
setup +3.10 ps at SS, hold +2.69 ps at FF, static drop 0.49% (3.4 mV), clock slew 44.0 ps at TT, port skew 43.4 ps,
62.98 mW, mutants 96.7% and 90% in control, coverage 100%, 0 DRC and router violations. The mean clock arrival
from the slice pin rose from 302.0 ps at SS (run 18a) to 313.7 ps (230.3 ps at FF) over the swap and the final ECO
stage. That stage takes the non-default rules off every net that has one before it routes the touched nets
(``wcc::drop_ndrs``), here 14 clock nets whose wires stayed in place; the rise is read, its cause not traced.
