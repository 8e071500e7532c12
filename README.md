# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Routed top, run 15](runs/top_15_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The design is not signed off. Both levels are synthesized at full size, placed, clocked, routed with no router
violations and streamed to GDS: slice run 11 (RTL of a8142f3, flow of 0baa57e; the RTL differs from the frozen RTL
of c46334d in comments only) and top run 15 (same RTL, flow of ea27482), laid out on the views of the routed slice.
`signoff` has judged both levels whole in sign-off run 05 (runs/signoff_05.rst). The slice reads `SIGNOFF OPEN`:
24 checks pass, and rtl, slack (-61.2 ps at SS) and electrical are open. Its rtl check fails on run 11's netlist
though it passes on run 10's, which holds the same logic up to buffers and swapped inputs of symmetric gates
(`scripts/netlist_compare.py`), so the row starts with `tool:`; the check also passes on a synthesized slice that
keeps each SRAM bank's request registers, which synthesis now merges, and the next slice run keeps them. The top
reads `SIGNOFF OPEN` too, with 25 checks passing: macros and rtl now pass, and slack (setup -29.8 ps at SS, hold
-5.2 ps at worst on two endpoints), electrical (8 slew pins at SS), clocks (126.5 ps of clock slew at TT on 26
pins) and levels are open. Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

Top run 15 builds the top's leaf clock nets from smaller clusters, keeps the reset pipeline's 14 flops that
synthesis had merged into 4 (the rtl check then passes), and runs a repair round after detailed routing, which took
routed hold at FF from -46.9 to -5.9 ps and setup at SS from -59.7 to -29.8 ps. Flat timing meets every path across
the boundary at both corners. The clock tree across both levels puts the slice flops at 494.1 to 583.5 ps, inside
the 600 ps limit for the first time, but the top's collector hop registers arrive up to 637.9 ps, later than the
tree step estimates, and the spread is 161.4 ps at SS and 104.1 ps at FF (limit 100 ps).

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 05 ran on slice run 11 and top run 15. The slice ran with the pending rows of ea27482, and the top with
those rows less its rtl row, which was removed after `--only rtl` passed on the same database; the top's rows were
rewritten with its figures after the run.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); now slice 36,374 cells, top 26,013 | runs/synth_01_slice_count.rst (915e93b), sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of c46334d | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); routed netlists: 9 of 9 in 2,566 cycles (slice), 54 of 54 in 2,570 cycles (top) | bench `+test=mbist` (c46334d); `make checks-mbist-*` on slice run 11 and top run 15 (ea27482) | met |
| Bench | every run passes | 11 of 11 on RTL at both levels; gate-level: every run on both netlists of both levels from four starts | `signoff --only lock,design,bench` at 93b1dd0; gatesim in sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | met |
| Coverage | 90% of lines and branches | 100% at both levels (top 852/852 lines, 346/346 branches; slice 492/492, 208/208) | `signoff --only coverage` at 93b1dd0 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top 26 of 30 and 20 of 20; slice 30 of 30 and 18 of 20; the four top survivors of run 03 looked at in runs/bench_03_mutants.rst | `signoff --only mutants` at 93b1dd0; sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | -34.2 ps after repair, ideal clocks | slice run 09 (a8142f3), whose placement slice runs 10 and 11 carry on | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.6 ps after repair (-111.8 ps before it), ideal clocks, on the routed slice's views | top run 15 (ea27482) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 60.0% routed | slice run 05 (c582c28), sign-off run 05 (slice run 11 at 0baa57e) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um | top run 08 (9c7e0f7), same outline in top run 15 (ea27482), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 11.1% of 327,951 cells over six slices and the top (routed) | `make checks-vt` on slice run 11 and top run 15 (ea27482) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice 16 chains, longest 550, all 8,789 flops; top 16 chains, all 7,605 flops; shift simulation passes through all 112 chains of the routed netlists | `make checks-chains-*`, `checks-scan-*` on slice run 11 and top run 15 (ea27482) | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known over 699 cycles, on the RTL and on the routed netlists | `make checks-reset-rtl`, `checks-reset-netlist` on slice run 11 and top run 15 (ea27482) | met |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | met (constraints) |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice clk pins 189.7 to 214.1 ps; slices' own trees 307.9 to 372.8 ps; slice flops 494.1 to 583.5 ps; top flops 490.6 to 637.9 ps; latest sink 637.9 ps at SS (a collector hop register); spread over flops and SRAMs 161.4 ps (SS) and 104.1 ps (FF), flat with extracted parasitics | `make checks-clock-tree` on slice run 11 and top run 15 (ea27482) | open |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice: setup -61.2 ps (SS), met at TT and FF, hold met at every corner; top: setup -29.8 ps (SS, 78 endpoints), hold -4.1 ps (SS), -5.2 ps (TT) and -3.0 ps (FF) on one or two endpoints | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | open |
| Flat timing across both levels | meets | setup -46.4 ps at SS, hold -10.6 ps at SS and +4.3 ps at FF, all inside the levels; across the boundary top to slice +31.2 ps, slice to top +63.7 ps (setup, SS), hold +96.4 and +26.9 ps at SS, +20.2 and +9.0 ps at FF | `make checks-flat-timing` on slice run 11 and top run 15 (ea27482) | open (the reserve holds across the boundary) |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.81% (5.6 mV, fed at its M6 pins); top 1.40% (9.8 mV, fed at 144 M8 points a rail, 50 um apart; 2.05% in top run 12) | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | met |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | both levels: 0 router violations; signoff routing and LVS (metal traced to pins, the kit has no LVS deck) pass; DRC passes on the windows the command draws (72 at the slice, 665 at the top); the kit has no antenna rules; macros passes at both levels, the top on the slice's whole-outline LEF | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482) | met |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | gatesim and equiv pass at both levels; rtl passes at the top (25,467 points, 2 on random cycles) now that synthesis keeps the reset pipeline's 14 flops; at the slice it fails on run 11's netlist but passes on run 10's, which holds the same logic up to buffers and symmetric inputs (`scripts/netlist_compare.py`), and passes on a synthesized slice that keeps each bank's request registers | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482), runs/top_15_routed.rst | met (top), open with a `tool:` row (slice) |
| Repair after routing | routed timing repaired by a scripted round | both levels run the round of `flow/lib/eco.tcl` before the final report; slice run 11: setup at SS -80.4 to -57.9 ps, hold at FF +1.6 to +4.3 ps; top run 15: setup at SS -59.7 to -29.8 ps, hold at FF -46.9 to -5.9 ps | runs/slice_11_routed.rst (0baa57e), runs/top_15_routed.rst (ea27482) | met (the round runs); timing open |
| Sign-off | `SIGNOFF PASS` at both levels | slice `SIGNOFF OPEN` (24 pass; rtl with a `tool:` row, slack and electrical open), top `SIGNOFF OPEN` (25 pass; slack, clocks, electrical and levels open) | sign-off run 05 (slice run 11 at 0baa57e, top run 15 at ea27482), runs/signoff_05.rst | open (both levels) |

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
| `make ci` | the test command (what `.ci/run` runs; 31 minutes from a clean clone at 66511d6, over its 20-minute aim): locked limits, reference model tests, the four-state reset simulation, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco`, `make top-eco` | the repair round on a level's routed database (`flow/lib/eco.tcl`); `slice-final` and `top-route` run it before the final report |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, flat timing and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
