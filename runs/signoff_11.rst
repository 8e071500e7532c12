Sign-off run 11: top run 22 with slice run 16c
==============================================

``signoff run signoff/wcc_top.toml -j 6 --record`` (signoff 1.6d) ran every check on top run 22 in the four modes
at the slow, typical and fast corners, in 89 minutes beside the project checks. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote. The slice was not run again: slice run 16c's ``SIGNOFF PASS`` of sign-off run 10
stands (runs/signoff_10.rst), and the levels check read it.

Database: top run 22's final layout (runs/top_22_final_eco.rst; top run 19 of RTL c2ef170 with the final ECO
stage's two passes, the second at 03b653a, and the threshold-voltage stage), its GDS merged with slice run 16c's,
and slice run 16c's views. Pending rows of 70a40e9: one row, electrical, written from the flow's own reading of one
slew pin.

Verdict: ``SIGNOFF OPEN wcc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna,
rebuilt, faults, record``.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        pass    setup +10.4 ps at SS, +155.3 ps at TT, +212.1 ps at FF; hold +30.7, +12.5 and +1.7 ps
                     at SS, TT and FF, the worst a scan input of collector hop 2 (run 10: -5.0 ps at FF)
clocks       pass    worst register clock pin slew 52.8 ps at TT (run 10: 62.2 ps); port skew 49.1 ps
                     against 50 ps
electrical   open    slew 457.2 ps at SS at ``bist_done_q[4]/D`` (434.8 at TT, 423.3 at FF), and 23.4 fF at
                     SS at ``g_spine[1].u_hop/u_stage/_1586_/Y`` against 23.04 fF (23.5 at TT, 23.7 at FF);
                     1 of 25 items passed
levels       pass    the slice's own run (slice run 16c) reads PASS
ir           pass    1.45% (10.1 mV) on VDD, 1.40% on VSS, against 2.0%
routing,     pass    0 router violations, 0 opens and shorts of 56,854 signal nets, 999,890 um of signal
drc, lvs             wire; drc and lvs pass (drc on the windows that the command drew)
power        pass    405.9 mW on the workload at TT
mutants      pass    26 of 30 over all modules, 20 of 20 in control logic (survivors 9, 18, 22, 24)
coverage     pass    850 of 850 lines, 348 of 348 branches
goals        pass    969.7 granules per 1000 cycles; MBIST 2,570 cycles
others       pass    lock, design, size, structure, equiv, bench, placement, grid, gatesim, rtl, crossings,
                     parasitics, corners, macros, exceptions, constrained, sdc
===========  ======  =================================================================================

The pending row named the slew pin alone; sign-off's extraction also read the capacitance pin, which the flow's
extraction had read within its limit, and its text still named top run 24 as not yet signed off. After the run the
row was rewritten (commit after 70a40e9) to name both pins and to say that top run 24 was stopped.

Project checks
--------------

``make checks CHECKS_DIR=build/checks_t22`` on slice run 16c and top run 22 (at 70a40e9, three threads): the
four-state reset (10 of 10 control outputs known over 699 cycles, RTL and netlists), scan shift through all 16 slice
chains and all 112 chains of the whole design (longest 554), the chain tables (every one of 8,859 slice and 7,605
top flops on exactly one chain), the SLVT share (11.5% of 356,426 cells), MBIST on the netlists (9 SRAMs in 2,566
cycles, 54 in 2,570), the pin via check (40,275 and 30,878 pin cuts) and flat timing across both levels pass. Flat
timing passes in every mode at both corners for the first time: worst setup +0.7 ps at SS (inside the slice), worst
hold +1.7 ps at FF; across the boundary top to slice setup +15.6 ps and hold +9.1 ps, slice to top +123.5 ps and
+55.2 ps.

One fails: the clock tree. The latest sink now arrives 599.0 ps after the port at SS (a collector hop register;
run 10: 613.5 ps), within the 600 ps limit, but the spread over flops and SRAM pins is 146.7 ps at SS and 120.6 ps
at FF against 100 ps. The slice pins arrive at 186.4 to 220.5 ps, the slices' flops at 484.6 to 591.8 ps, their
SRAM pins at 452.3 to 521.8 ps and the top's flops at 467.8 to 599.0 ps at SS.
