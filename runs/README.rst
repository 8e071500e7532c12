Flow runs
=========

Each row is one run of the slice flow (``make slice-place``) at the SS corner, 1000 ps, with scan flops, clock
gates, 5% OCV and 30 ps of setup uncertainty. Timing is read on the placed database with ideal clocks and
estimated wires, so hold is not judged before the clock tree. SRAM paths rest on the typical-only SRAM model
with a 10% derate, so their figures are estimates. A run that decided something has its own record.

Slice
-----

=====  =====================  ===========  ========  ==========  =====  ==================  ===  ===========  ===============================
Run    Netlist                Stage        WNS (ps)  TNS (ps)    Hold   Overflow            DRC  Area (um2)   Record
=====  =====================  ===========  ========  ==========  =====  ==================  ===  ===========  ===============================
01     bring-up, 7,873 flops  3_5 placed   -106.45   -7,348.67   n/a    not routed          n/a  18,996       slice_01_scan_order.rst
02     RTL, 9,464 flops       3_6 repair   -36.08    -19,453.4   n/a    16.2% tiles (GPL)   n/a  20,463       slice_02_first_rtl.rst
03     RTL, 9,464 flops       3_5 repair   -124.76   -53,067.7   n/a    3.9% tiles (GPL)    n/a  20,605       slice_03_outline_congestion.rst
04     RTL, 9,464 flops       4_1 tree     -479.50   -334,980.0  n/a    not routed          n/a  20,997       slice_04_clock_tree.rst
05     RTL, 8,789 flops       3_5 repair   -2.75     -4.2        n/a    3.1% tiles (GPL)    n/a  19,153       slice_05_new_rtl.rst
06     RTL, 33 gate copies    4_1 repair   -107.62   -1,239.7    +9.7   not routed          n/a  20,178       slice_06_clock_tree.rst
07     egress fence           5_1 repair   -57.68    -2,109.8    -12.8  0, DRT stopped      n/a  20,436       slice_07_routed.rst
08     banks on routing grid  6 extracted  -253.08   -31,282     -32.8  0                   0    20,363       slice_08_routed.rst
09     timing-driven GRT      6 extracted  -144.51   -11,153     -16.4  0                   0    20,384       slice_09_routed.rst
10     leaf groups, ECO       6 extracted  -126.48   -7,775      +8.3   0                   0    20,170       slice_10_routed.rst
11     trunk at twice space   6 extracted  -57.87    -2,641      +4.3   0                   0    20,096       slice_11_routed.rst
12     bank regs, cone fence  5_1 repair   -90.59    -23,969.8   n/a    0                   n/a  20,040       slice_12_cone_fence.rst
13     bank regs, margins     6 extracted  -73.27    -7,596      +10.8  0                   0    20,305       slice_13_routed.rst
14     repeaters, fix-up      6 extracted  -69.2     -5,827      +9.0   0                   0    20,471       slice_14_routed.rst
15     one-hot alloc, kept    6 extracted  -20.4     n/a         +8.5   0                   0    n/a          slice_15_routed.rst
       beat; round; void
15b    fix-up and VT on the   6 extracted  +3.2      0.0         -4.3   0                   0    20,328       slice_15_routed.rst
       router's database
16     short gate groups,     6 extracted  -1.6      n/a         +12.0  0                   0    n/a          slice_16_routed.rst
       three halves, VT
16b    second fix-up, pins    6 extracted  -10.3     n/a         +11.8  0                   0    n/a          slice_16_routed.rst
16c    pins, move, skew ECOs  6 extracted  +0.68     0.0         +11.2  0                   0    n/a          slice_16_routed.rst
17     collector flag, rows   6 extracted  +4.45     0.0         +6.4   0                   0    n/a          slice_17_routed.rst
       clear of grid halo
18a    tag reset last, VT     6 extracted  +3.05     0.0         +5.1   0                   0    n/a          slice_18_routed.rst
       with registers
18     swap, final ECO stage  6 extracted  +3.10     0.0         +4.4   0                   0    n/a          slice_18_routed.rst
18     rebuilt, slice-final   6 extracted  +3.10     0.0         +4.4   0                   0    n/a          slice_18_rebuilt.rst
       (c380a1e), port clock
=====  =====================  ===========  ========  ==========  =====  ==================  ===  ===========  ===============================

Area is every placed instance, SRAMs included, over a core of 33,615 um2 (run 01), 35,585 um2 (run 02),
35,599 um2 (runs 03 and 04, in the outline for six slices) or 33,483 um2 (from run 05, with the width recomputed
from the smaller synthesis). From run 03 the flow repairs SS and FF together. Run 04's figures are read after the
tree with propagated clocks, before repair, and run 06's after the tree and its repair (``make slice-cts``), with
hold at both corners. Run 07's are read after global routing and its repair, with global-route parasitics.
Runs 08 to 10 are read on the routed database with parasitics extracted by OpenRCX (the flow's final report), with
hold at FF and DRC the router's count. ``signoff`` read the same setup and hold on run 08, and -136.3 ps of setup
and -16.5 ps of hold on run 09. Run 10 starts from run 09's placed database and is read after the repair round
that ``slice-final`` now runs; before the round it read -91.4 ps, -11,318 ps and -8.6 ps. Run 11 starts from the same
placed database, with the clock trunk's nets at twice the spacing; before the round it read -80.4 ps, -8,696 ps
and +1.6 ps, and ``signoff`` read -61.2 ps of setup after it. A first start of run 11 with twice the width too was
stopped in detailed routing (slice_11_routed.rst). Run 12, from a new synthesis that keeps each bank's registers and with the
egress fence over every gate that ``eg_ready`` reaches, is read after global routing and its repair; it routed to
-124.9 ps at SS and was stopped in its repair round. Run 13 is read after the repair round of 8c91213 (slew 10%
inside its limit, hold to 15 ps); with run 11's round it read -64.6 ps, and its routed database -83.8 ps and -10.7 ps.
Run 14 starts from run 13's placement before detailed placement and is read after its repair round, which routes
every net again, and the fix-up after it; its routed database read -71.4 ps and +1.8 ps, the round -62.7 ps and
-4.6 ps.
Run 15 is a new synthesis (RTL of c2ef170) through the whole flow; its routed database read -58.4 ps and +4.9 ps,
and its final layout, after the round, the fix-up and the threshold-voltage stage, is void, since that stage's first
version extracted parasitics before writing the database and the written wires broke the routing rules. Run 15b
takes run 15's router database through the fix-up and the threshold-voltage stage alone; its hold is read after the
fix-up, at FF.

Top
---

Each row is one run of the top flow (``make top-place``, then ``make top-cts``) at the SS corner, 1000 ps, with the
slices as black boxes timed by their Liberty views, scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty.
Timing is read with estimated wires, and with ideal clocks up to placement. Runs 01 and 02 used a stand-in abstract
of 90 x 350 um with fixed pin timing. From run 03 the slices are timed by the views that the slice flow writes from
its placed database, with an ideal clock inside, so every top figure is still an estimate.

=====  ===========================  ===============  ========  ==========  =====  =====================  ===  ===========  ==========================
Run    Netlist                      Stage            WNS (ps)  TNS (ps)    Hold   Overflow               DRC  Area (um2)   Record
=====  ===========================  ===============  ========  ==========  =====  =====================  ===  ===========  ==========================
01     bring-up, 5,600 flops        3_3 stopped      n/a       n/a         n/a    not routed             n/a  n/a          top_01_routability.rst
02     RTL, 8,612 flops             3_5 placed       -540.8    -74,712.7   n/a    not routed             n/a  5,788        top_02_first_place.rst
03     6 slices, 7,556 flops        3_6 repair       -148.7    -442.4      n/a    0, GRT before CTS      n/a  5,643        top_03_six_slices.rst
04     6 slices, 7,556 flops        4_1 stopped      n/a       n/a         n/a    not routed             n/a  n/a          top_04_clock_tree.rst
05     stamps mid-strip             3_6 repair       +0.1      0.0         n/a    not routed             n/a  5,892        top_05_stamps_middle.rst
06     4 clock taps                 4_1, no repair   n/a       n/a         n/a    GRT stopped            n/a  n/a          top_06_clock_taps.rst
07     96.8 um slices               3_6 repair       -101.8    -22,450.2   n/a    0, no pin access       n/a  6,190        top_07_narrow_slices.rst
08     MBIST fence, 10-cycle SE     3_6 repair       -13.8     -13.8       n/a    not routed             n/a  6,219        top_08_mbist_fence.rst
09     slice views after tree       4_1 repair       -53.9     -174.5      -8.9   0, GRT repair stopped  n/a  n/a          top_09_clock_tree.rst
10     routed, no repair after GRT  6 extracted      -176.5    -8,712.7    -64.9  0                      0    n/a          top_10_routed.rst
11     routed on final slice views  6 extracted      -162.9    -18,149.5   -61.1  0                      0    n/a          top_11_routed.rst
12     repair on global routes      6 extracted      -83.4     -6,584.7    -48.0  0                      0    n/a          top_12_routed.rst
13     SLVT slice trunk, M7/M8      6 extracted      -60.8     -1,857.5    -81.4  0                      0    n/a          top_13_routed.rst
14     leaf clusters, ECO round     6 extracted      -32.9     -457.7      -4.3   0                      0    n/a          top_14_routed.rst
15     reset copies kept            6 extracted      -29.8     -805.7      -5.9   0                      0    n/a          top_15_routed.rst
16     clocks on M6-M7, margins     6 extracted      -21.2     -108.9      -0.2   0                      0    n/a          top_16_routed.rst
17     port floor, every net again  6 extracted      -67.3     -2,172.2    -7.6   0                      0    n/a          top_17_routed.rst
18     in-flight enables, no round  6 extracted      +0.76     0.0         +8.74  0                      0    n/a          top_18_routed.rst
19     second fix-up on run 18      6 extracted      +0.37     0.0         -6.17  0                      0    n/a          top_19_routed.rst
20     fix-up with clock balance    killed (memory)  n/a       n/a         n/a    n/a                    n/a  n/a          top_19_routed.rst
21     final ECO, touched nets      stopped (DRT)    n/a       n/a         n/a    n/a                    344  n/a          top_22_final_eco.rst
22     final ECO, every net again   6 extracted      +10.38    0.0         +0.32  0                      0    n/a          top_22_final_eco.rst
23     final ECO, dry run           no routing       n/a       n/a         n/a    n/a                    n/a  n/a          top_22_final_eco.rst
24     repeater, neighbours again   stopped by hand  n/a       n/a         n/a    n/a                    2k+  n/a          top_22_final_eco.rst
25     RTL of 69dec96, 7,611 flops  6 final report   +12.89    0.0         +3.1   0                      0    n/a          top_25_routed.rst
26     run 25 on derated views      6 final report   +6.15     0.0         +1.5   0                      0    n/a          top_26_views.rst
=====  ===========================  ===============  ========  ==========  =====  =====================  ===  ===========  ==========================

Top run 26 is top run 25's final database with slice run 18's derated views and the port budgets of both levels,
repaired by the threshold-voltage stage, the final ECO stage and named swaps (top_26_views.rst); its hold is the
flow's reading at FF after the last swap. Top run 25 is read in the flow's final report after its fix-up, the final ECO stage's two passes and the threshold-voltage stage, on slice run 17's final views (hold at FF from the last stage's own extraction; routed, before the fix-up: -95.8 ps and -53.6 ps). Top runs 21 to 23 start from top run 19's final database and run 24 from run 22's first pass; run 22 is read in
the flow's final report after the final ECO stage's two passes and the threshold-voltage stage; run 21's count is
the router's markers when the stage stopped, run 24's when it was stopped by hand, and run 23 was a dry run of the
stage (``ECO_FINAL_DRY_RUN=1``), which wrote nothing. Top run 18 is read in the flow's final report after its fix-up and threshold-voltage stage; its routed database
read -51.0 ps of setup and -39.0 ps of hold at FF; sign-off run 09 read hold -40.1 ps at SS on input paths, where
the flow's reference register for the port budgets differed from sign-off's. Top run 19 is read in the flow's final
report; sign-off run 10 reads it with slice run 16c. Slice runs 16 to 16c are read in the flow's final report
(hold at FF from the last ECO stage's own extraction); sign-off run 10 read slice run 16c at +0.68 ps and +11.2 ps.

Top area is the standard cells alone: in a logic strip of 800 x 43 um above eight slices for runs 01 and 02, and in
a strip of 45.5 um with ends of 151 um beside six slices for run 03. From run 05 the slice is 102.816 x 351 um and
the die 802.44 x 401.22 um, with a strip of 45.2 um and ends of 62.8 um. Run 06 was not repaired, because the
slice view's clock pin puts every path across a slice pin 800 ps off. From run 07 the slice is 96.768 x 351 um, in
the same die, with channels of 10.368 um and ends of 80 um. Run 08 keeps the synthesis of run 07 and gives the
static test inputs ten cycles in the flow constraints. Run 10 is read on its routed database with extracted
parasitics and the routed slice's views (hold at FF from ``signoff``), and the router's DRC count; so are runs 11
to 13. Runs 14 to 16 are read after their repair rounds, with hold at FF from the round's own extraction. Run 16
was placed on the views of slice run 12's tree step and clocked and routed on those of slice run 13. Run 17 was
placed, clocked and routed on the views of slice run 14's tree step and repaired on those of its final layout.

Synthesis and CI
----------------

=========================================  ==============================================  ===========================
Run                                        Result                                          Record
=========================================  ==============================================  ===========================
First synthesis, both levels (915e93b)     slice 41,968 and top 29,351 logic cells         synth_01_slice_count.rst
CI trial, ``bash .ci/run`` (eb981a1)       stopped at the slice's ``--early`` sdc check    ci_01_early.rst
CI, ``bash .ci/run`` (fe46a62)             every step passed, 48 minutes                   ci_01_early.rst
CI, ``bash .ci/run`` (ab2e685)             every step passed, 46 minutes, mutants met      ci_01_early.rst
Mutants through the top's bench (babb2e7)  24 of 30 over all modules, control bar met      superseded by the next row
Mutants, sharper bench (babb2e7 RTL)       26 of 30 over all modules, 20 of 20 control     bench_01_mutants.rst
Coverage in CI (108597e RTL)               100% of lines and branches at both levels       bench_02_coverage.rst
CI, ``bash .ci/run`` (0abd780)             every step passed, about 30 minutes, clean      this table
                                           clone with an empty HOME
CI, ``bash .ci/run`` (934b053)             every step passed, about 30 minutes, clean      this table
                                           clone with an empty HOME
CI, ``bash .ci/run`` (93b1dd0)             every step passed, about 28 minutes, clean      this table
                                           clone with an empty HOME
CI, ``bash .ci/run`` (6a010a4)             every step passed, about 28 minutes, clean      this table
                                           clone, empty HOME, bare environment
CI, ``bash .ci/run`` (552148e)             every step passed, about 37 minutes beside      this table
                                           other runs, clean clone, empty HOME, bare
                                           environment
CI, ``bash .ci/run`` (7fe060b)             every step passed, 27 minutes (1,618 s), clean  this table
                                           clone, empty HOME, bare environment
CI, ``bash .ci/run`` (55c9948)             every step passed, 27 minutes (1,647 s) beside  this table
                                           the top's sign-off, clean clone, empty HOME,
                                           bare environment
CI, ``bash .ci/run`` (917820c)             every step passed, 27 minutes (1,636 s), clean  this table
                                           clone, empty HOME, bare environment
CI, ``bash .ci/run`` (ea27482)             every step passed, 34 minutes beside the top's  this table
                                           runs, clean clone, empty HOME, bare
                                           environment
CI, ``bash .ci/run`` (66511d6)             every step passed, 31 minutes (1,832 s),        this table
                                           clean clone, empty HOME, bare environment,
                                           over the 20-minute aim
CI, ``bash .ci/run`` (4b7f6a0)             every step passed, 28 minutes (1,675 s),        this table
                                           clean clone, empty HOME, bare environment,
                                           over the 20-minute aim
CI, ``bash .ci/run`` (aa1ccff)             every step passed, 31 minutes (1,854 s)         this table
                                           beside the levels' final steps and sign-off
                                           runs, clean clone, empty HOME, environment of
                                           PATH, HOME and FLOW_HOME only, over the
                                           20-minute aim
Repair round on slice run 09 (a8abf56)     setup -144.5 to -85.4 ps at SS, hold at FF      slice_09_eco.rst
                                           -16.5 to +3.3 ps, 0 router violations
Top repair on run 11's global routes       setup -145.7 to -40.1 ps, slew and capacitance  top_12_routed.rst
(trial, 2116c33)                           misses 226 and 63 to 2 and 0
Slice trunk repeater and leaf balance on   repeater: latest register 432.6 to 416.2 ps;    slice_10_routed.rst
run 10's global routes (trials, 55e43e7)   balance: spread 90 to 44 ps but setup -13.9
                                           to -70.7 ps, left out of the flow
Slice trunk rules on run 10's global       twice the width and spacing: registers' mean    slice_11_routed.rst
routes (trials, 0baa57e)                   370.9 to 309.3 ps, illegal widths on M4/M5;
                                           twice the spacing: 370.9 to 354.8 ps
Mutants, RTL of c46334d                    26 of 30 over all modules, 20 of 20 control;    bench_03_mutants.rst
                                           three survivors change no port, one needs 27
                                           busy slots that the buffers never reach
Mutants, RTL of c2ef170                    25 of 30, then 26 of 30 with an eviction        bench_04_mutants.rst
                                           order step; 20 of 20 control; bench 03's four
                                           survivors survive
Threshold-voltage stage on slice run 14's  setup -69.2 to -55.8 ps at SS, TNS -5,827 to    slice_15_routed.rst
final database (trial, fb0cd20)            -1,329 ps, 624 cells SLVT
CI, ``bash .ci/run`` (a4ffb11)             every step passed, 39 minutes (2,316 s)         this table
                                           beside the levels' flows and a sign-off run,
                                           clean clone, empty HOME, environment of PATH,
                                           HOME and FLOW_HOME only, over the 20-minute
                                           aim
CI, ``bash .ci/run`` (004a484)             every step passed, 28 minutes (1,692 s), the    this table
                                           slice placed with pins from the position file,
                                           clean clone, empty HOME, over the 20-minute
                                           aim
CI, ``bash .ci/run`` (094f4ac)             every step passed, 28 minutes (1,672 s) beside  this table
                                           the levels' ECO runs, clean clone, empty HOME,
                                           bare environment; slice pins set by the
                                           position file through the database
CI, ``bash .ci/run`` (75bcc49)             every step passed, 27 minutes (1,642 s), clean  this table
                                           clone, empty HOME, bare environment
CI, ``bash .ci/run`` (ae25e1b)             every step passed, 15 minutes (923 s) beside a  this table
                                           top routing run on four threads; the checks on
                                           RTL now run beside the slice's placement and
                                           early checks; clean clone, empty HOME, bare
                                           environment
CI, ``bash .ci/run`` (b0a8865)             every step passed, 14 minutes (869 s), clean    this table
                                           clone, empty HOME, bare environment
Mutants, RTL of 69dec96                    slice 27 of 30 and 16 of 20, top 24 of 30 and   bench_05_mutants.rst
                                           19 of 20; with new bench steps (119d69d) 28 of
                                           30 and 17 of 20, 26 of 30 and 20 of 20
CI, ``bash .ci/run`` (66ae595)             FAIL at the top's mutants (24 of 30), before    this table
                                           the bench steps of 119d69d
CI, ``bash .ci/run`` (119d69d)             every step passed, 22 minutes (1,303 s) beside  this table
                                           an eight-thread top routing run, clean clone,
                                           empty HOME, bare environment
CI, ``bash .ci/run`` (7ca5753)             every step passed, 18 minutes (1,077 s), clean  this table
                                           clone, empty HOME, bare environment
Eight-slice evict and backpressure runs    evict: the bench's refresh period was sized     this table
(4fef5c9, 8645a67)                         for six slices, fixed in 8645a67 and passing;
                                           backpressure: the top's slot reserve of six
                                           keeps both ports closed with five slots free
CI, ``bash .ci/run`` (09ce361)             every step passed, 23 minutes (1,367 s) beside  this table
                                           the top's sign-off run, clean clone, empty
                                           HOME, bare environment
CI, ``bash .ci/run`` (c90d687)             every step passed, 19 minutes (1,164 s), clean  this table
                                           clone, empty HOME, bare environment
=========================================  ==============================================  ===========================

Sign-off
--------

=====================================================  ==================================================  ==================
Run                                                    Result                                              Record
=====================================================  ==================================================  ==================
``signoff`` whole, slice run 08 and top run 10         both levels judged in every mode; both fail         signoff_01.rst
``make checks``, slice run 08 and top run 10           scan, chains, SLVT and MBIST pass; four-state       top_10_routed.rst
                                                       reset on the netlists, flat timing and the clock
                                                       tree fail
``signoff`` whole, slice run 09 and top run 11         both levels OPEN: 24 checks pass at each; slack,      signoff_02.rst
                                                       clocks and electrical open at both, rtl and levels
                                                       at the top
``make checks``, slice run 09 and top run 11           scan, chains, SLVT, MBIST and four-state reset       top_11_routed.rst
                                                       pass; flat timing and the clock tree fail
``signoff`` whole, slice run 10 and top run 12         slice OPEN (25 pass; slack and electrical open),    signoff_03.rst
                                                       top FAIL (23 pass; IR drop 2.05% against 2.0%;
                                                       rtl, slack, clocks, electrical and levels open)
``make checks``, slice run 10 and top run 12           scan, chains, SLVT, MBIST and four-state reset       top_12_routed.rst
                                                       pass; flat timing and the clock tree fail
``signoff`` whole, slice run 11 and top run 13         slice FAIL (24 pass; failed: rtl; slack and         signoff_04.rst
                                                       electrical open), top FAIL (23 pass; failed:
                                                       macros, an older slice LEF in the layout; IR
                                                       drop passes at 1.40%)
``make checks``, slice run 11 and top run 13           scan, chains, SLVT, MBIST and four-state reset       top_13_routed.rst
                                                       pass; flat timing (inside the levels) and the
                                                       clock tree fail
``signoff`` whole, slice run 11 and top run 15         slice OPEN (24 pass; rtl with a ``tool:`` row,      signoff_05.rst
                                                       slack and electrical open), top OPEN (25 pass;
                                                       slack, clocks, electrical and levels open)
``make checks``, slice run 11 and top run 15           scan, chains, SLVT, MBIST and four-state reset       top_15_routed.rst
                                                       pass; flat timing (inside the levels) and the
                                                       clock tree fail
``signoff`` whole, slice run 13 and top run 16         slice OPEN (23 pass; rtl with a ``tool:`` row,      signoff_06.rst
                                                       slack, clocks and electrical open), top FAIL (24
                                                       pass; drc on V1.S.2 markers inside slice copies)
``make checks``, slice run 13 and top run 16           scan, chains, SLVT, MBIST and four-state reset       top_16_routed.rst
                                                       pass; flat timing (inside the levels and across
                                                       the boundary) and the clock tree fail
``signoff`` whole, slice run 14 and top run 17         slice OPEN (24 pass; slack, electrical and ir       signoff_07.rst
                                                       open), top OPEN (25 pass; drc now passes; slack,
                                                       clocks, electrical and levels open)
``make checks``, slice run 14 and top run 17           scan, chains, SLVT, MBIST, four-state reset and      signoff_07.rst
                                                       the pin via check pass; flat timing (inside the
                                                       levels only) and the clock tree fail
``signoff`` whole, slice run 15b                       slice OPEN (25 pass; slack on one hold endpoint     signoff_08.rst
                                                       and clocks open)
slice checks, slice run 15b                            scan, chains, MBIST, SLVT and the pin via check     signoff_08.rst
                                                       pass; flat timing and clock tree not run
``signoff`` whole, top run 18, slice run 16b           top OPEN (25 pass; hold on input paths, clocks,     signoff_09.rst
                                                       electrical, levels); slice FAIL (24 pass; ir
                                                       1.127%; clocks failed only on its stale row;
                                                       slack -10.3 ps open)
``make checks-clock-tree``, slice 14, top 18           FAIL: latest sink 613.8 ps, spread 148.0 ps at SS   signoff_09.rst
``signoff`` whole, slice run 16c and top run 19        slice PASS (27 pass); top OPEN (26 pass; slack,     signoff_10.rst
                                                       clocks and electrical open; levels passes)
``make checks``, slice run 16c and top run 19          scan, chains, SLVT, MBIST, reset, pin vias pass;    signoff_10.rst
                                                       flat timing (hold inside the top) and the clock
                                                       tree fail
slice checks, slice run 16c                            scan, chains, MBIST and the pin via check pass      slice_16_routed.rst
``signoff`` whole, top run 22 with slice run 16c       top OPEN (28 pass; electrical open at two pins;     signoff_11.rst
                                                       slack and clocks pass)
``make checks``, slice run 16c and top run 22          every check passes but the clock tree (spread       signoff_11.rst
                                                       146.7 ps at SS; latest sink 599.0 ps); flat timing
                                                       passes
``signoff`` whole, slice run 17 (RTL of 69dec96)       slice PASS (27 pass); bench, coverage and gatesim   signoff_12.rst
                                                       pass again on the bench of 119d69d
slice checks, slice run 17                             scan, chains, MBIST, pin vias and SRAM pin slack    slice_17_routed.rst
                                                       (98.2 ps at worst) pass
``make checks-selftest`` on slice run 17 (3811fe3)     every check fails on its bad input, the keep-out    this table
                                                       and SRAM slack checks among them
``signoff`` whole, top run 25 with slice run 17        stopped by hand after gatesim failed on the final   signoff_13.rst
(638b3ae)                                              netlist (MBIST done one edge late, a bench race)
``signoff --only gatesim``, top run 25 (d78c0bd)       24 of 24 with the start pin set at a falling edge   signoff_13.rst
``signoff`` whole, top run 25 with slice run 17        top PASS (29 pass): setup +12.9 ps at SS, hold      signoff_13.rst
(d78c0bd)                                              +3.1 ps at FF, IR 1.45%, clock slew 51.3 ps
``make checks``, slice run 17 and top run 25           scan, chains, SLVT, MBIST, pin vias and SRAM pin    signoff_13.rst
                                                       slack pass; flat timing (test ports), the clock
                                                       tree (spread 120.8 ps) and the four-state reset
                                                       of the netlists fail
``signoff --only timing``, top run 25 on slice run     setup -10.2 ps at SS (scan inputs), output hold     top_26_views.rst
17's derated views (36009f3)                           -5.5 ps at FF, 21 slice pins over 320 ps
``signoff`` whole, slice run 18a (0293d32)             slice FAIL (25 pass): one slew pin, port skew       signoff_15.rst
                                                       50.3 ps
``signoff`` whole, slice run 18 (0293d32)              slice PASS (27 pass): setup +3.10 ps, hold +2.69    signoff_15.rst
                                                       ps, IR 0.49%
``signoff`` whole, top run 26 with slice run 18        top FAIL (27 pass): electrical, mutants; setup      signoff_15.rst
(0293d32)                                              +7.57 ps at SS, hold +1.87 ps at FF
``make checks``, slice run 18 and top run 26           every check passes but the clock tree (spread       signoff_15.rst
(0293d32)                                              114.5 ps at SS); flat timing +3.1 ps and +1.3 ps
CI, ``bash .ci/run`` (2f2d8fb)                         every step passed, 23 minutes (1,391 s) beside      this table
                                                       the top's sign-off run; mutants open on its row
``make checks-selftest`` on slice run 18 (d070451)     every check fails on its bad input, the new         this table
                                                       register part of the reset check among them
CI, ``bash .ci/run`` (fc571a9)                         every step passed, 23 minutes (1,402 s), clean;     this table
                                                       mutants open on its row
``signoff`` whole, slice run 18 rebuilt by             slice PASS (27 pass), every figure of run 15        slice_18_rebuilt.rst
``slice-final`` (c380a1e)
``signoff`` whole, top run 26 on the rebuilt slice's   top OPEN (27 pass; electrical, mutants open),       slice_18_rebuilt.rst
views (c380a1e)                                        every figure of run 16
``make checks``, slice run 18 as rebuilt and top run   every check passes but the clock tree (spread       slice_18_rebuilt.rst
26 (c380a1e)                                           114.5 ps at SS); flat timing +3.1 ps and +1.3 ps
CI, ``bash .ci/run`` (2c16631)                         every step passed, 22 minutes (1,342 s), clean;     this table
                                                       mutants open on its row
Bench, writes into a reset, RTL of 940a655             ``+test=reset`` snoops the blocks of the last       bench_06_reset_stamp.rst
                                                       writes before a reset; passes, and fails with the
                                                       reset of ``stamp_valid`` removed; top mutants 25
                                                       of 30 as before
CI, ``bash .ci/run`` (afb4528)                         every step passed, 29 minutes (1,727 s), clean;     this table
                                                       mutants open on its row
CI, ``bash .ci/run`` (9c1a550), same machine           every step passed, 26 minutes (1,556 s), clean;     this table
                                                       run to compare with afb4528 on this machine
CI, ``bash .ci/run`` (5ec740e)                         every step passed, 27 minutes (1,612 s), clean;     this table
                                                       mutants open on its row
=====================================================  ==================================================  ==================
