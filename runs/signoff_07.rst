Sign-off run 07: slice run 14 and top run 17 judged whole
=========================================================

``signoff run signoff/LEVEL.toml --record`` (signoff 1.6d) ran every check at each level, in the four modes at the
slow, typical and fast corners, on the routed databases of slice run 14 and top run 17 (``-j 4`` for the slice,
``-j 8`` for the top). ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

wcc_slice
---------

The slice was run three times:

* on the database after the repair round, before the fix-up existed, with the pending rows of 4e5244c:
  ``SIGNOFF FAIL`` (23 passed; failed ir; open slack, clocks, electrical), 32 minutes. Setup -62.7 ps at SS on
  223 endpoints, output setup -4.8 ps at ``bist_fail[8]``, hold -4.6 ps at FF on 6 endpoints, 30 slew pins at SS
  (worst 367.8 ps), clock slew 67.6 ps at TT on 7 pins, IR 1.025% on VSS; rtl passed (6 of 6 items);
* on the final database (after the fix-up, flow of 4e5244c), with the same rows: ``SIGNOFF FAIL`` (23 passed;
  failed ir and clocks, the latter only because nothing failed under its pending row any more; open slack and
  electrical), 34 minutes;
* on the final database again, with the rows of aa1ccff (rtl and clocks rows removed, an ir row added): ``SIGNOFF OPEN
  wcc_slice (not signed off): 24 passed; open: ir, slack, electrical``, 35 minutes.

Final database: slice run 14 after its repair round and fix-up.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        open    setup -69.2 ps at SS (246 endpoints, from ``u_tag.alloc_last_entry_q[1]`` into a tag
                     entry clock gate's enable) and output setup -14.8 ps at ``bist_fail[2]`` (2 outputs);
                     hold met at every corner; run 06: setup -73.3 ps
electrical   open    34 slew pins at SS (worst 358.4 ps), none at FF; run 06: 6 at SS
ir           open    1.026% (7.18 mV) on VSS against 1.0%, at the clock buffer ``clk_quarter_5``; run 06:
                     0.92%
clocks       pass    clock slew at the register clock pins within 60 ps at TT; run 06: 63.0 ps on 7 pins
rtl          pass    6 of 6 items on the final netlist; run 06: 120 registers differed (``tool:`` row)
power        pass    61.7 mW
drc          pass    on the windows that the command drew
others       pass    lock, design, size, structure, equiv, placement, grid, lvs, crossings, coverage, bench,
                     macros, routing, parasitics, corners, gatesim, exceptions, constrained, sdc, mutants
===========  ======  =================================================================================

wcc_top
-------

Database: top run 17 (``6_final``, flow of 4e5244c), with the views and GDS of slice run 14's final layout, and
the pending rows of aa1ccff without the drc row, taken out on the pin via check's evidence before the run; the
slack, electrical, clocks and levels rows were rewritten with run 17's figures while the run went on (the verdict
does not read their text). Verdict: ``SIGNOFF OPEN wcc_top (not signed off): 25 passed; open: slack, clocks,
electrical, levels``, 74 minutes with eight cores, most of them in drc.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
slack        open    setup -67.3 ps at SS (130 endpoints, ``hop_done[75]`` into the in-flight queue gates'
                     enables); hold -7.6 ps at FF (6 scan inputs in ``g_collect[2]``); run 06: -21.2 ps
                     and -16.4 ps
electrical   open    45 slew pins at SS (worst 427.7 ps at ``wire7781/A``), 10 at TT, 9 at FF; 2
                     capacitance pins (worst 26.1 fF against 23.04 fF); run 06: 4 slew pins at SS
clocks       open    clock slew 86.2 ps at TT on 39 register clock pins (collector hops); port skew now
                     within 50 ps; run 06: 87.5 ps on 58 pins and port skew 52.6 ps
levels       open    the slice's own whole run is OPEN, not PASS
drc          pass    on the 665 windows drawn; run 06 failed on 3 V1.S.2 markers inside slice copies
ir           pass    1.41% (9.9 mV) against 2.0%
power        pass    395.4 mW on the workload at TT, each slice counted at the 61.7 mW of its own run
rtl          pass    7 of 7 items
others       pass    lock, design, size, structure, bench, equiv, crossings, placement, coverage, grid,
                     gatesim, macros, parasitics, corners, mutants, lvs, exceptions, constrained, sdc,
                     routing, goals
===========  ======  =================================================================================

Against sign-off run 06 (top run 16), drc and port skew now pass and hold at FF improved, while setup at SS went
from -21.2 to -67.3 ps and slew misses from 4 to 45 pins: the repair round that routes every net again, on
placement estimates, left the top worse on those two.

The project's own checks
------------------------

``make checks`` on the final databases of slice run 14 and top run 17 (four threads, beside the top's sign-off run):
four-state reset on the RTL and the netlists (10 control outputs known in 699 cycles), scan shift through all 16
and 112 chains (longest 553), chains (every one of 8,833 and 7,605 flops on one chain), SLVT 9.7% of 354,958 cells,
MBIST on the netlists (9 SRAMs in 2,566 cycles, 54 in 2,570) and the pin via check (no router V1 cut out of line
within 30 nm of a pin's own V1 cut: 39,621 pin cuts in the slice, 30,906 at the top) pass. ``checks: FAIL,
checks-flat-timing checks-clock-tree``.

Flat timing (``scripts/flat_timing.tcl``, both levels' netlists and parasitics, 1,100 s), worst slack in ps:

======  ============  =========  =========  ========  =========  ============  ============  ============  ============
Corner  Mode          Setup WNS  Setup TNS  Hold WNS  Hold TNS   Top to slice  Slice to top  Top to slice  Slice to top
                                                                 setup         setup         hold          hold
======  ============  =========  =========  ========  =========  ============  ============  ============  ============
slow    func          -69.2      -27,384.2  30.2      0.0        34.0          86.0          110.0         50.5
slow    mbist         -69.2      -27,591.2  30.2      0.0        34.0          86.0          110.0         50.5
slow    scan_shift    8,930.8    0.0        30.2      0.0        9,034.0       9,086.0       110.0         50.5
slow    scan_capture  -69.2      -27,384.2  30.2      0.0        34.0          86.0          110.0         50.5
fast    func          142.4      0.0        -7.6      -11.1      255.9         299.6         0.2           40.9
fast    mbist         141.7      0.0        -7.6      -11.1      255.2         300.3         0.2           40.9
fast    scan_shift    9,135.8    0.0        -7.6      -14.4      9,249.2       9,306.2       0.2           40.9
fast    scan_capture  142.4      0.0        -7.6      -11.1      255.9         299.6         0.2           40.9
======  ============  =========  =========  ========  =========  ============  ============  ============  ============

The worst boundary path at SS is ``g_spine[1].u_hop/u_stage/read_pointer`` into slice 3's
``u_skid.valid_pin_q`` (+34.0 ps), then scan inputs into the slices' egress registers (+40.1 ps; -19.7 ps in
sign-off run 06's databases). The check reports 297 unconstrained endpoints in mbist and 4,068 in scan_shift.

Clock tree (``scripts/clock_tree_report.tcl``), latest arrival of the rising edge in ps:

==================  ======  =================  ==================
Group               Pins    SS                 FF
==================  ======  =================  ==================
slice clock pins    6       208.6 to 237.6     140.1 to 165.3
slice flops         52,998  504.7 to 608.2     359.2 to 449.1
slice clock gates   4,008   472.7 to 584.3     339.8 to 422.4
slice SRAMs         54      489.3 to 551.6     342.8 to 406.6
top flops           7,605   488.0 to 617.4     309.6 to 398.1
top clock gates     60      370.1 to 491.6     242.3 to 317.4
==================  ======  =================  ==================

Latest sink 617.4 ps at SS (``g_collect[2].u_hop/u_stage/g_entry[1].stored[33]``) against 600 ps; spread over
flops and SRAMs 129.5 ps at SS and 139.4 ps at FF against 100 ps (sign-off run 06's databases: 637.1, 152.6 and
146.1 ps).
