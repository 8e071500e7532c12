# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Routed top, run 17](runs/top_17_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The design is not signed off. Both levels are synthesized at full size, placed, clocked, routed with no router
violations and streamed to GDS: slice run 14 (RTL of a8142f3, flow of 4e5244c; the RTL differs from the frozen RTL
of c46334d in comments only) and top run 17 (same RTL, flow of 4e5244c), laid out on the views of the routed slice.
`signoff` has judged both levels whole in sign-off run 07 (runs/signoff_07.rst). The slice reads `SIGNOFF OPEN` with
24 checks passing: hold now meets at every corner, clock slew at the register clock pins and the rtl check pass
(their pending rows are gone), and slack (setup -69.2 ps at SS), electrical (34 slew pins at SS) and ir are open.
Static IR drop on VSS is 1.026% against the slice's 1.0% at one clock buffer; that miss is listed as an open row,
not mended. The top reads `SIGNOFF OPEN` with 25 checks passing: drc now passes on its 665 windows, and slack (setup
-67.3 ps at SS, hold -7.6 ps at FF), clocks (clock slew 86.2 ps at TT on 39 pins), electrical (45 slew pins at SS, 2
capacitance pins) and levels are open. Every open item stands in [signoff/pending](signoff/pending) with its figure
and cause.

Slice run 14 repeats every placed wire over 80 um, and both levels' repair rounds now route every net again after
repair, since incremental global routing stopped five slice rounds (GRT-0228) after it failed to rebuild moved nets
from their guides. The slice then gets a small fix-up round for hold and clock drivers on the incremental router.
Against slice run 13 the slice's setup at SS went from -73.3 to -69.2 ps and hold stays met. At the top the round,
which estimated the nets it touched from their placement, read setup met and left -67.3 ps at SS after routing (run
16: -21.2 ps), 45 slew pins (run 16: 4) and hold -7.6 ps at FF (run 16: -16.4 ps); it was not given the slice's fix-
up. The router's V1 cuts are now kept off the V1 cuts inside cell pins while the round routes:
`scripts/pin_via_check.py` finds none within 30 nm at either level (runs 13 and 16: four each), and the top's drc
check passes (run 16: three V1.S.2 markers). Port skew at the top now meets; clock slew at TT is 86.2 ps on 39 pins.
Flat timing now meets on every path across the boundary (top to slice setup +34.0 ps at SS, hold +0.2 ps at FF), so
review finding 9's reserve holds, but the check still fails inside the levels. The clock tree check fails: the
latest sink is 617.4 ps at SS (run 16: 637.1 ps) against 600 ps, the slices' flops reach 608.2 ps since the slice's
own tree takes 313 to 373 ps against its 280 ps, and the spread over both levels is 129.5 ps at SS (limit 100 ps),
so review finding 11 is not met.

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 07 ran on slice run 14 and top run 17; runs/signoff_07.rst says which pending rows each run read.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); now slice 36,092 cells, top 26,013, 220,450 over both levels | runs/synth_01_slice_count.rst (915e93b), sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of c46334d | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); routed netlists: 9 of 9 in 2,566 cycles (slice), 54 of 54 in 2,570 cycles (top) | bench `+test=mbist` (c46334d); `make checks-mbist-*` on slice run 14 and top run 17 (4e5244c) | met |
| Bench | every run passes | 11 of 11 on RTL at both levels; gate-level: every run on both netlists of both levels from four starts | `signoff --only lock,design,bench` at 93b1dd0; gatesim in sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met |
| Coverage | 90% of lines and branches | 100% at both levels (top 852/852 lines, 346/346 branches; slice 492/492, 208/208) | `signoff --only coverage` at 93b1dd0 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top 26 of 30 and 20 of 20; slice 30 of 30 and 18 of 20; the four top survivors of run 03 looked at in runs/bench_03_mutants.rst | `signoff --only mutants` at 93b1dd0; sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | -30.9 ps after repair (-184.0 ps before it), ideal clocks, with every wire over 80 um repeated | slice run 14 (161f89d) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.6 ps after repair, ideal clocks, on the views of slice run 14's tree step | top run 17 (161f89d) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed | slice run 05 (c582c28), slice run 14 (4e5244c) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 9.7% of 354,958 cells over six slices and the top (routed) | `make checks-vt` on slice run 14 and top run 17 (4e5244c) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice 16 chains, longest 553, all 8,833 flops; top 16 chains, all 7,605 flops; shift simulation passes through all 112 chains of the routed netlists | `make checks-chains-*`, `checks-scan-*` on slice run 14 and top run 17 (4e5244c) | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known over 699 cycles, on the RTL and on the routed netlists | `make checks-reset-rtl`, `checks-reset-netlist` on slice run 14 and top run 17 (4e5244c) | met |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met (constraints) |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice clk pins 208.6 to 237.6 ps; slice flops 504.7 to 608.2 ps; SRAM pins 489.3 to 551.6 ps; top flops 488.0 to 617.4 ps; latest sink 617.4 ps at SS (a collector hop register); spread over flops and SRAMs 129.5 ps (SS) and 139.4 ps (FF); sign-off's port skew within 50 ps at the top | `make checks-clock-tree` on slice run 14 and top run 17 (4e5244c); sign-off run 07 | open |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice: setup -69.2 ps (SS, 246 endpoints) and -14.8 ps at the output `bist_fail[2]`, met at TT and FF, hold met at every corner; top: setup -67.3 ps (SS, 130 endpoints, into the in-flight queue gates' enables), hold -7.6 ps (FF, 6 scan inputs in a collector hop) | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | open |
| Flat timing across both levels | meets | every path across the boundary meets in every mode and corner: top to slice setup +34.0 ps at SS and hold +0.2 ps at FF, slice to top +86.0 ps and +40.9 ps; inside the levels setup -69.2 ps at SS (slice) and hold -7.6 ps at FF (top) | `make checks-flat-timing` on slice run 14 and top run 17 (4e5244c) | open (inside the levels; the boundary reserve holds) |
| Static IR drop | 1.0% slice, 2.0% top | slice 1.026% on VSS (7.18 mV at the clock buffer `clk_quarter_5`, fed at its M6 pins; run 13: 0.92%); top 1.41% (9.9 mV, fed at 144 M8 points a rail, 50 um apart) | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | open (slice) |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | both levels: 0 router violations; signoff routing and LVS (metal traced to pins, the kit has no LVS deck) pass; DRC passes on the slice's windows and on the top's 665; no router V1 cut within 30 nm of a pin's own V1 cut at either level (`make checks-pin-vias-*`); the kit has no antenna rules; macros passes at both levels | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met (on the windows drawn) |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | gatesim, equiv and rtl pass at both levels (rtl: slice 6 of 6 items, top 7 of 7) | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met |
| Repair after routing | routed timing repaired by a scripted round | both levels run the round of `flow/lib/eco.tcl`, which now routes every net again after repair; the slice then runs a fix-up for hold and clock drivers on the incremental router (`make slice-eco-fixup`). Slice run 14: setup at SS -71.4 to -62.7 ps after the round and -69.2 ps after the fix-up, hold at FF +1.8 to -4.6 to +9.0 ps; top run 17: setup at SS -48.7 to -67.3 ps, hold at FF -53.5 to -7.6 ps | runs/slice_14_routed.rst, runs/top_17_routed.rst (4e5244c) | met (the round runs); timing open, and worse at the top than run 16 |
| CI time | the README's test command from a clean clone in about 20 minutes | 31 minutes (1,854 s) beside the levels' final steps and sign-off runs, every step passed, clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only | `bash .ci/run` at aa1ccff | open (over the aim) |
| Sign-off | `SIGNOFF PASS` at both levels | slice `SIGNOFF OPEN` (24 pass; slack, electrical and ir open), top `SIGNOFF OPEN` (25 pass; slack, clocks, electrical and levels open) | sign-off run 07 (slice run 14 and top run 17 at 4e5244c), runs/signoff_07.rst | open (both levels) |

The protocol models pass: the message model explores 10.1 million states and the pipeline model, which follows the
slice's bank rules, 1.3 million, and ten variants that each bring back a rejected rule fail as they must (`make model`,
commit 94f5af8, see [model/README.rst](model/README.rst)). SRAM timing rests on the typical-only macro view with a 10%
derate, so every SRAM path figure is an estimate.

## Using the repository

You need the tools installed on the ASAP7 machine: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with pytest, rumur for the protocol models, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` runs; 31 minutes from a clean clone with an empty HOME at aa1ccff, beside other runs, over its 20-minute aim): locked limits, reference model tests, the four-state reset simulation, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco`, `make top-eco`, `make slice-eco-fixup` | the repair round on a level's routed database (`flow/lib/eco.tcl`), and the slice's fix-up round after it (clock drivers, slew, capacitance and hold on the incremental router); `slice-final` runs both and `top-route` the round before the final report |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, router V1 cuts beside pin cuts, flat timing and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
