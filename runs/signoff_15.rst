Sign-off runs 14 to 16: slice run 18 and top run 26
===================================================

``signoff run signoff/LEVEL.toml -j 6 --record`` (signoff 1.6d; ``-j 8`` at the top) ran every check of each level,
on the RTL of 940a655 and the files of 0293d32 (the constraints, the bench and the configurations are the same as
there for runs 14 and 15, whose flow scripts were still being committed). ``runs/signoff.csv`` holds the figures
that ``--record`` wrote.

- Sign-off run 14, slice run 18a: ``SIGNOFF FAIL wcc_slice (not signed off): 25 passed; failed: clocks,
  electrical``. One pin at 357.5 ps of slew against 320 ps, and port skew 50.3 ps against 50 ps on 11 egress
  registers (runs/slice_18_routed.rst).
- Sign-off run 15, slice run 18: ``SIGNOFF PASS wcc_slice: 27 passed``.
- Sign-off run 16, top run 26 with slice run 18's views and GDS: ``SIGNOFF FAIL wcc_top (not signed off): 27
  passed; failed: mutants, electrical``, 87 minutes at ``-j 8`` beside ``make checks`` and CI. Its pending rows were
  written while it ran and it read none; they now stand in ``signoff/pending``.

Slice run 18 (sign-off run 15)
------------------------------

===========  ======  =================================================================================
Check        Result  Figure (sign-off run 12, slice run 17, in brackets)
===========  ======  =================================================================================
slack        pass    setup +3.10 ps at SS (+4.45), +79.0 ps at TT, +103.6 ps at FF; hold +21.5, +15.7 and
                     +2.69 ps at SS, TT and FF (+7.3 at FF)
clocks       pass    clock slew 44.0 ps at TT (47.6); port skew 43.4 ps against 50 ps
electrical   pass    no pin over its slew or capacitance limit
ir           pass    0.49% (3.4 mV) against 1.0% (0.39%)
routing,     pass    0 router violations, 751,041 um of signal wire; drc and lvs pass
drc, lvs
power        pass    62.98 mW
mutants      pass    29 of 30 over all modules, 18 of 20 in control
coverage     pass    100% of lines and branches
others       pass    lock, design, size, structure, equiv, bench, placement, grid, crossings, macros,
                     parasitics, corners, sdc, constrained, exceptions, gatesim (24 of 24), rtl (6 of 6)
===========  ======  =================================================================================

Top run 26 (sign-off run 16)
----------------------------

===========  ======  =================================================================================
Check        Result  Figure (sign-off run 13, top run 25 on slice run 17's plain views, in brackets)
===========  ======  =================================================================================
slack        pass    setup +7.57 ps at SS (+12.9; MBIST mode, +7.7 functional), +117.5 ps at TT, +156.9 ps at FF; hold +26.6, +11.7 and
                     +1.9 ps at SS, TT and FF (+3.1 at FF), on views with the slice's derates and budgets
                     that count from the mean clock arrival of both levels (+20.0 ps at SS, +37.6 ps at TT,
                     +50.0 ps at FF from the reference register)
electrical   fail    2 slice input pins over the views' 320 ps max_transition (338.6 ps at SS at slice 5's
                     ``sn_addr[22]``, 338.1 ps at slice 0's ``sn_addr[28]``), and 24.19 fF at SS against
                     23.04 fF at ``g_spine[1].u_hop/u_stage/_1420_/Y`` (none in run 13, whose views gave the
                     slice pins no limit)
mutants      fail    25 of 30 over all modules (26), 18 of 20 in control (20); survivors 9, 15, 22, 23 and 28
clocks       pass    clock slew 52.9 ps at TT (51.3); port skew 29.5 ps against 50 ps
ir           pass    1.44% (10.1 mV) against 2.0% (1.45%)
routing,     pass    0 router violations, 997,308 um of signal wire; drc on 665 windows with no marker in a judged rule; lvs
drc, lvs
others       pass    lock, design, size, structure, equiv, bench, placement, grid, crossings, macros,
                     parasitics, corners, sdc, constrained, exceptions, power (403.2 mW), coverage, gatesim
                     (24 of 24), rtl (7 of 7), levels (222,360 cells over both levels), goals
===========  ======  =================================================================================

Mutants
-------

The draw follows the RTL, and the tag's new RTL changed it: its reason register is no
longer kept as a memory, so the two mutants of the earlier draw in the tag (23, an address bit of the reason
memory's write, and 28, an age bit of the allocator, both caught) left it. The earlier survivor 24 (``in_flight``
of slice 3 without its middle stage) is now 23, and the new 28 survives: ``lose[3]`` inverted in the logic of
``again_q`` of slice 5's egress track 3, so that a replayed beat no longer marks itself replayed. It would show only
if a partial write's read took the capture register of a beat a second time after its replay, which no bench run
makes happen in slice 5. It stands in ``signoff/pending`` until a bench run catches it.

``make checks`` on slice run 18 and top run 26
----------------------------------------------

``make checks CHECKS_THREADS=3`` at 0293d32: every check passes but the clock tree.

==============================  ========  ==========================================================================
Check                           Result    Figure
==============================  ========  ==========================================================================
four-state reset, RTL           pass      10 of 10 control outputs known over 699 cycles
four-state reset, netlists      pass      10 of 10 known; of the registers that the reset sets in two values but the
                                          gate models leave unknown, none with a synchronous set or reset is known
                                          in the RTL (slice run 17 and top run 25: 5 outputs and 6 registers)
scan shift, chains              pass      slice 16 chains, longest 556; top 112 chains, every one of 7,611 flops on
                                          exactly one chain
SLVT share                      pass      12.7% of 357,939 cells
MBIST on the netlists           pass      slice 9 SRAMs in 2,566 cycles, whole design 54 in 2,570 cycles
router V1 cuts                  pass      40,386 and 30,904 pin cuts, none within 30 nm out of line
SRAM pin slack                  pass      125.6 ps at SS (MBIST inputs), slice alone and flat
flat timing                     pass      setup +3.1 ps at SS, hold +1.3 ps at FF, every mode; across the slice
                                          boundary setup +12.4 ps at SS and hold +1.3 ps at FF (slice run 17
                                          and top run 25: -4.8 ps and -2.9 ps)
clock tree                      fail      spread 114.5 ps at SS and 119.7 ps at FF against 100 ps; latest sink
                                          596.5 ps at SS
==============================  ========  ==========================================================================
