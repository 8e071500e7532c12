Sign-off run 10: slice run 16c and top run 19
=============================================

``signoff run signoff/LEVEL.toml --record`` (signoff 1.6d) ran every check, in the four modes at the slow, typical
and fast corners. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

wcc_slice: slice run 16c
------------------------

Database: slice run 16c's final layout (runs/slice_16_routed.rst; RTL of c2ef170, flow of d664b03 and 094f4ac),
with no slice row in ``signoff/pending`` (the rows of slice run 15b, on hold and clock slew, removed first: run 16b
had shown clock slew within its limit). ``-j 6``, 19 minutes. Verdict: ``SIGNOFF PASS wcc_slice: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record``.

===========  ======  =================================================================================
Check        Result  Figure
===========  ======  =================================================================================
slack        pass    setup +0.68 ps at SS, +83.6 ps at TT, +125.1 ps at FF; hold +31.8, +21.9 and +11.2 ps
                     at SS, TT and FF
clocks       pass    worst register clock pin slew 46.9 ps at TT; port skew 42.0 ps against 50 ps
ir           pass    0.46% (3.2 mV) against 1.0% (run 16b: 1.127%, before ``clk_quarter_5`` moved)
electrical   pass    no pin over its slew or capacitance limit
power        pass    63.4 mW on the workload at TT, 9.1 mW of it in the clock tree
routing,     pass    0 router violations, 762,093 um of signal wire; lvs and drc pass (drc on the windows
lvs, drc             that the command drew)
rtl          pass    6 of 6 items
mutants      pass    30 of 30 over all modules, 18 of 20 in control logic
others       pass    lock, design, size, structure, placement, grid, equiv, macros, coverage, bench,
                     crossings, parasitics, corners, gatesim, exceptions, constrained, sdc
===========  ======  =================================================================================

wcc_top: top run 19
-------------------

Database: top run 19's final layout (runs/top_19_routed.rst; RTL of c2ef170, fix-up flow of 3ec39d7; sign-off read
the files of 22001de), its GDS
merged again with slice run 16c's, and the views of slice run 16c.

A first run of the checks that pending rows name, ``signoff run signoff/wcc_top.toml --only
slack,clocks,electrical,levels`` (13 minutes, ``-j 8``, ``build/signoff/top_quick``), with the rows of 30198dd,
read ``SIGNOFF FAIL``: levels failed only because nothing failed under its row any more (the slice's own run now
reads PASS), and slack, clocks and electrical were open:

* slack: setup met at every corner (+0.37 ps at SS); hold -5.0 ps at FF on 9 of 17,581 endpoints, scan inputs
  inside collector hop 2 (worst ``g_collect[2].u_hop/u_stage/g_entry[0].stored[18]/SI``); no input path misses;
* clocks: clock slew 62.2 ps at TT against 60 ps at 7 register clock pins (worst ``u_mbist/start_seen``);
* electrical: 5 pins over the 320 ps slew limit at SS (worst 328.0 ps at ``wire2569/A``) and 3 output pins over
  the 23.04 fF capacitance limit at every corner (worst 26.5 fF at ``g_spine[1].u_hop/u_stage/_1540_/Y``).

The pending rows were rewritten to those figures and the levels row removed, and the whole run was started on
the same database (``-j 8``, 68 minutes, drc 63 of them). Verdict: ``SIGNOFF OPEN wcc_top (not signed off): 26
passed; open: slack, clocks, electrical``, with the figures above under its rows.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        open    setup +0.37 ps at SS; hold -5.0 ps at FF on 9 scan inputs in collector hop 2 (run 09,
                     top run 18: -40.1 ps at SS on input paths)
clocks       open    clock slew 62.2 ps at TT at 7 pins (run 09: 113.6 ps at 38); port skew 48.7 ps against
                     50 ps
electrical   open    5 slew pins at SS (worst 328.0 ps), 3 capacitance pins at every corner (worst 26.5 fF)
levels       pass    the slice's own run (slice run 16c) reads PASS
ir           pass    1.45% (10.1 mV) against 2.0%
drc, lvs,    pass    0 router violations, 999,828 um of signal wire; macros passes with slice run 16c's
routing,             LEF
macros
power        pass    405.9 mW on the workload at TT
others       pass    lock, design, size, structure, bench, equiv, crossings, placement, coverage, gatesim,
                     rtl (7 of 7 items), grid, parasitics, corners, mutants, exceptions, constrained, sdc,
                     goals
===========  ======  =================================================================================

Project checks
--------------

``make checks CHECKS_DIR=build/checks_final`` on slice run 16c and top run 19 (at 274229c): the four-state reset (10 of 10 control outputs known over 699 cycles, RTL and netlists),
scan shift through all 16 slice chains and all 112 chains of the whole design (longest 554), the chain tables
(every one of 8,859 slice and 7,605 top flops on exactly one chain), the SLVT share (11.5% of 356,419 cells),
MBIST on the netlists (9 SRAMs in 2,566 cycles, 54 in 2,570) and the pin via check (40,275 and 30,878 pin cuts)
pass. Two fail:

* flat timing across both levels: every path across the slice boundary meets in every mode and corner (top to
  slice setup +15.1 ps at SS and hold +5.1 ps at FF, slice to top +121.3 ps and +55.2 ps); setup meets everywhere
  (+0.4 ps at SS); hold misses by 5.0 ps at FF (TNS -12.7 ps) on the top's own scan inputs in collector hop 2;
* the clock tree: at SS the slice clk pins arrive at 186.2 to 225.8 ps, slice flops at 484.4 to 597.0 ps, slice
  SRAM pins at 452.1 to 527.1 ps and top flops at 469.8 to 613.5 ps; the latest sink is 613.5 ps at
  ``g_collect[2].u_hop/u_stage/g_entry[0].stored[287]`` against 600 ps, and the spread over flops and SRAM pins
  is 161.4 ps at SS and 124.0 ps at FF against 100 ps. The fix-up's three clock net splits did not move that
  register's arrival.

