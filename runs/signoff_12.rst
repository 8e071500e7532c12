Sign-off run 12: slice run 17
=============================

``signoff run signoff/wcc_slice.toml -j 6 --record`` (signoff 1.6d) ran every check of the slice, in the four
modes at the slow, typical and fast corners, on slice run 17's final layout (runs/slice_17_routed.rst; RTL of
69dec96, flow of 1b3a10f and c0e108c), with no slice row in ``signoff/pending``. 32 minutes. ``runs/signoff.csv``
holds the figures that ``--record`` wrote. Verdict: ``SIGNOFF PASS wcc_slice: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record``.

The slice was built by the stages that ``make signoff`` runs (``slice-final``), with no hand move: the cell move of
slice run 16c (``make slice-eco-move``) is no longer needed, because the rows now stand clear of the SRAM grid halo.

===========  ======  =================================================================================
Check        Result  Figure (sign-off run 10, slice run 16c, in brackets)
===========  ======  =================================================================================
slack        pass    setup +4.45 ps at SS (+0.68), +77.7 ps at TT, +103.2 ps at FF; hold +28.1, +15.3 and
                     +7.3 ps at SS, TT and FF (+11.2 at FF)
clocks       pass    worst register clock pin slew 47.6 ps at TT (46.9); port skew 43.2 ps against 50 ps
ir           pass    0.39% (2.7 mV) on VDD and 0.36% on VSS against 1.0% (0.46%, after the hand move)
electrical   pass    no pin over its slew or capacitance limit (worst slew 297.9 ps at SS)
power        pass    63.4 mW on the workload at TT, 8.9 mW of it in the clock tree
routing,     pass    0 router violations, 792,418 um of signal wire; lvs and drc pass (drc on the windows
lvs, drc             that the command drew)
rtl          pass    6 of 6 items: 315 outputs and 8,890 registers proved equal to the RTL
mutants      pass    27 of 30 over all modules, 16 of 20 in control logic (the draw follows the RTL)
coverage     pass    500 of 500 lines, 220 of 220 branches
others       pass    lock, design, size, structure, placement, grid, equiv, macros, bench, crossings,
                     parasitics, corners, gatesim, exceptions, constrained, sdc
===========  ======  =================================================================================

The mutant draw changed with the RTL. Seven mutants survived: 0 (the finishing block's term of the collector
flag), 14, 20, 102 and 110 (the tag's reason register), 98 and 108 (the BIST engine). Their outcome is in
runs/bench_05_mutants.rst.

The project's slice checks on the same database are in runs/slice_17_routed.rst: scan shift, chains, MBIST on the
netlist, router V1 cuts beside pin cuts, and the SRAM pin setup slack (worst 98.2 ps, MBIST mode inputs; 345.2 ps
into and 614.6 ps out of the SRAMs in functional mode), all passing.

The bench then gained the steps of 119d69d (runs/bench_05_mutants.rst). On the same database,
``signoff run signoff/wcc_slice.toml --only lock,design,bench,coverage,gatesim -j 4`` passed all five (bench 15 of
15 items, coverage 3 of 3, gatesim 24 of 24 in 819 s), and the slice's mutant check on that bench caught 28 of 30
and 17 of 20.
