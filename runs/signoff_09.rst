Sign-off run 09: top run 18 on slice run 14, and slice run 16b
==============================================================

``signoff run signoff/LEVEL.toml --record`` (signoff 1.6d) ran every check, in the four modes at the slow, typical
and fast corners. ``runs/signoff.csv`` holds the figures that ``--record`` wrote; the slice's rows there are
overwritten by later runs.

wcc_top: top run 18
-------------------

Database: top run 18's final layout (RTL of c2ef170, flow of efd0b51), with the views and GDS of slice run 14, and
the pending rows of 30198dd (written for top run 17). ``-j 8``, 80 minutes, of which drc took most. Verdict:
``SIGNOFF OPEN wcc_top (not signed off): 25 passed; open: slack, clocks, electrical, levels``.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        open    setup met at every corner and mode (+0.76 ps at SS, run 07: -67.3 ps); hold -40.1 ps
                     at SS, -32.1 ps at TT and -29.7 ps at FF on 14, 30 and 40 endpoints, all from input
                     ports (worst ``sn_req_addr[35]`` into ``u_snoop/port_block[25]``, also ``eg_ready``)
clocks       open    clock slew 113.6 ps at TT against 60 ps at 38 register clock pins (worst
                     ``g_collect[2].u_hop/u_stage/write_pointer``), below a tree buffer that the fix-up had
                     made a BUFx24 and left at 111.6 ps at SS; port skew 49.4 ps against 50 ps
electrical   open    3 pins over the 320 ps slew limit at SS (worst 335.2 ps at ``_0868_/A``), 1 at TT and FF
                     (327.1 ps at ``wire7560/A``); run 07: 45 pins at SS
levels       open    the slice's own report (build/signoff/wcc_slice, slice run 14) is OPEN and older than
                     the RTL
ir           pass    1.41% (9.9 mV) against 2.0%
drc, lvs,    pass    0 router violations, 998,054 um of signal wire
routing
power        pass    395.4 mW on the workload at TT, each slice counted at its own run's 61.7 mW
others       pass    lock, design, size, structure, bench, equiv, crossings, placement, coverage, gatesim,
                     rtl (7 of 7 items), grid, macros, parasitics, corners, mutants, exceptions,
                     constrained, sdc, goals
===========  ======  =================================================================================

The hold misses are a difference of reference, not of the layout's delays. The port budgets count from the
register nearest the mean clock arrival (``at_mean_arrival``). The flow's database carried the reference that
its clock tree step had chosen on estimated wires (``g_collect[1].u_hop/u_stage/g_entry[0].stored[174]``);
sign-off, measuring the routed tree, took ``u_inflight/g_slot[17].stored[3]``, whose clock arrives about 50 ps
earlier, and each input's minimum delay of 0 then reaches the port registers clocked late (``u_snoop/port_block``
at 537 ps against the reference's 453 ps) that much sooner. The flow's final report read hold +8.74 ps at FF on
the same database. The fix-ups now read the constraints again on the extracted wires (``ECO_SDC``): top run 19's
fix-up read -40.1 ps at SS on its input, the figure that sign-off read.

Flat clock tree (``make checks-clock-tree`` on slice run 14 and top run 18, ``CHECKS_DIR=build/checks_t18``):
FAIL. At SS the slice clk pins arrive at 185.3 to 220.8 ps (the tree step had left them at 224.7 to 230.3 ps),
slice flops 481.2 to 591.3 ps, slice SRAM clock pins 465.8 to 534.7 ps and top registers 468.2 to 613.8 ps (tree
step: 496.5 to 543.6 ps); the latest sink is 613.8 ps at ``g_collect[2].u_hop/u_stage/g_entry[0].stored[287]``
against 600 ps, and the spread over flops and SRAM pins is 148.0 ps at SS and 134.6 ps at FF against 100 ps.

wcc_slice: slice run 16b
------------------------

Database: slice run 16b's final layout (runs/slice_16_routed.rst; RTL of c2ef170, flow of 0a1d30b), with the
pending rows of 30198dd (written for slice run 15b). ``-j 6``, 26 minutes. Verdict: ``SIGNOFF FAIL wcc_slice (not
signed off): 24 passed; failed: ir, clocks; open: slack``.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        open    setup -10.3 ps at SS on 2 of 19,757 endpoints (``u_skid.read_ptr_q[0]`` into the enable
                     of ``u_tag.g_entry[31].u_tag_gate.u_icg``), the flow's own figure; hold met (+12.1 ps)
clocks       fail    only because nothing fails under the pending row any more: the worst register clock
                     pin slews 44.2 ps at TT against 60 ps (run 08: 82.4 ps at 15 pins)
ir           fail    1.127% (7.89 mV) on VSS against 1.0%, at ``clk_quarter_5`` (51.84, 85.86 um): the row
                     lies inside the 2 um grid halo over the mask bank, where the M1 and M2 rails have no
                     via to the M5 straps across the bank's width (40.0 to 56.7 um); run 08: 0.61%
electrical   pass    no pin over its slew or capacitance limit (the pending row of run 08 was already gone)
power        pass    63.4 mW on the workload at TT, 9.1 mW of it in the clock tree
others       pass    lock, design, size, structure, bench, equiv, crossings, placement, coverage, gatesim,
                     rtl (6 of 6), grid, macros, parasitics, corners, routing, lvs, drc, mutants,
                     exceptions, constrained, sdc
===========  ======  =================================================================================

Slice run 16c, the same placement and routing with three small ECO stages, is judged in sign-off run 10
(runs/signoff_10.rst).
