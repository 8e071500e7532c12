Sign-off run 13: top run 25 with slice run 17
=============================================

``signoff run signoff/wcc_top.toml -j 8 --record`` (signoff 1.6d) ran every check of the top on top run 25's final
layout (runs/top_25_routed.rst; RTL of 69dec96), its GDS merged with slice run 17's, and slice run 17's views, in
the four modes at the slow, typical and fast corners, with the files of d78c0bd and no pending row. 89 minutes,
beside CI. ``runs/signoff.csv`` holds the figures that ``--record`` wrote. The slice was not run again: sign-off run
12's ``SIGNOFF PASS`` on slice run 17 stands (runs/signoff_12.rst), and the levels check read it.

Verdict: ``SIGNOFF PASS wcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``.

===========  ======  =================================================================================
Check        Result  Figure (sign-off run 11, top run 22 on the previous RTL, in brackets)
===========  ======  =================================================================================
slack        pass    setup +12.9 ps at SS (+10.4), +152.2 ps at TT, +205.4 ps at FF; hold +26.4, +11.7
                     and +3.1 ps at SS, TT and FF (+1.7 at FF)
clocks       pass    worst register clock pin slew 51.3 ps at TT (52.8); port skew 29.5 ps against 50 ps
electrical   pass    no pin over its slew or capacitance limit (two pins over in run 11)
levels       pass    the slice's own run (sign-off run 12, slice run 17) reads PASS; 225,582 cells over
                     both levels
ir           pass    1.45% (10.1 mV) against 2.0%, fed at 144 points a rail (1.45%)
routing,     pass    0 router violations, 0 opens and shorts, 997,807 um of signal wire; drc and lvs pass
drc, lvs             (drc on the windows that the command drew)
power        pass    405.6 mW on the workload at TT (405.9)
gatesim      pass    24 of 24 (both netlists, every bench run and seed)
rtl          pass    7 of 7 items
mutants      pass    26 of 30 over all modules, 20 of 20 in control logic
coverage     pass    100% of lines and branches
goals        pass    969.7 granules per 1000 cycles; MBIST 2,570 cycles
others       pass    lock, design, size, structure, equiv, bench, placement, grid, crossings, parasitics,
                     corners, macros, exceptions, constrained, sdc
===========  ======  =================================================================================

A first run on the same database (files of 638b3ae, stopped after 2,093 s) failed gatesim on the final netlist:
``mbist: done fell 3 edges after the second start was first sampled, expected 2``, with 2,571 cycles for the
march against the RTL's 2,570. The netlist is equivalent to the RTL, and the project's own MBIST netlist simulation
(Icarus) read 2,570 cycles. The bench set the start pin from its test process at a rising edge, and in the netlist
simulation the AND in front of the start register saw the new level one edge later than the bench's monitor did.
The bench now changes the start at a falling edge (d78c0bd), and ``signoff --only gatesim`` then passed 24 of 24
before this run. Every other check that finished in the first run passed.

Project checks
--------------

``make checks CHECKS_DIR=build/checks_t25`` on slice run 17 and top run 25 (at 638b3ae, three threads; flat timing
read again at d78c0bd with its worst paths written): the four-state reset on the RTL, scan shift through all 16
slice chains and all 112 chains of the whole design (longest 556), the chain tables, the SLVT share (10.9% of
363,775 cells), MBIST on the netlists (9 SRAMs in 2,566 cycles, 54 in 2,570), the pin via check (40,344 and 30,904
pin cuts) and the SRAM pin slack (98.2 ps at worst, on the slice and flat) pass. Three checks fail:

* ``checks-flat-timing``: setup -4.8 ps at SS on the scan input path from ``tst_scan_in[5]`` into slice 0 (func
  and scan_capture; -3.8 ps in mbist), hold -2.9 ps at FF on the path from a collector register to
  ``tst_scan_out[106]`` (scan_shift; -1.3 ps in mbist, -0.2 ps in func). Between registers, setup +4.5 ps at SS
  and hold +3.1 ps at FF.
* ``checks-clock-tree``: spread 120.8 ps at SS and 119.7 ps at FF against 100 ps; latest sink 594.0 ps.
* ``checks-reset-netlist``: 5 of 10 control outputs unknown once traffic starts, from one tag state bit in each
  slice that the gate models cannot reset.

Their causes are in runs/top_25_routed.rst. The design is signed off at both levels by ``signoff`` but not as a
whole, since ``make signoff`` also asks every project check to pass.
