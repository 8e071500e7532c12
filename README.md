# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Routed top, run 19](runs/top_19_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The slice is signed off: slice run 16c reads `SIGNOFF PASS` at sign-off run 10 (27 checks; runs/signoff_10.rst),
with setup +0.68 ps at SS, hold +11.2 ps at FF, static drop 0.46% and clock slew 46.9 ps at TT (RTL of c2ef170,
flow of d664b03 and 094f4ac; runs/slice_16_routed.rst). Its pins are the exact shapes of the slice master in the
top's layout, so it drops into the top unchanged. It was run 16's final database after three scripted stages that
route only the nets they touch: the pins set from the position file, the quarter clock buffer `clk_quarter_5`
moved out of the mask bank's grid halo (where the rails have no via to the straps, and sign-off had read 1.127% of
drop), and four clock cells made one threshold voltage slower in front of late-capturing registers.

The top is not signed off. It stands as top run 19 (top run 18 of RTL c2ef170 with a second fix-up, flow of 3ec39d7;
runs/top_19_routed.rst) with slice run 16c. Sign-off run 10 reads `SIGNOFF OPEN` with 26 checks passing, levels
among them now that the slice passes: setup meets at every corner (+0.37 ps at SS), but hold misses by 5.0 ps at FF
on 9 scan inputs inside collector hop 2, clock slew is 62.2 ps at TT on 7 pins (top run 18: 113.6 ps on 38), and
5 slew pins (worst 328.0 ps) and 3 capacitance pins (worst 26.5 fF) are over their limits; these stand in
[signoff/pending](signoff/pending). The input hold misses of top run 18 (-40.1 ps at SS, sign-off run 09) are gone:
the fix-ups now read the constraints again on the extracted wires, so the port budgets count from the reference
register that sign-off takes. A clock balance on the routed top (`flow/lib/eco_clock.tcl`) is written and part of
the top's fix-up, but its one run (top run 20) was killed for memory during routing, so it has not been judged.

The clock tree across both levels does not meet the specification: on slice run 16c and top run 19 the latest sink
arrives 613.5 ps after the port at SS against 600 ps (a collector hop register), and the spread over flops and SRAM
pins is 161.4 ps at SS and 124.0 ps at FF against 100 ps (`make checks`). Flat timing across both levels meets at
every path across the boundary; inside the top, hold at FF misses by 5.0 ps on the 9 scan inputs named above. The slice's own tree takes 312 to 371 ps at the tree step of slice run 16, against the
280 ps of review finding 11, which is not met.

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 09 ran on top run 18 and slice run 16b, and sign-off run 10 on slice run 16c and top run 19;
runs/signoff_09.rst and runs/signoff_10.rst say which pending rows each run read.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); slice run 16c 36,215 cells, top 26,097; 221,912 cells over both levels | runs/synth_01_slice_count.rst (915e93b), sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of c46334d | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); routed netlists: 9 of 9 in 2,566 cycles (slice run 16c), 54 of 54 in 2,570 cycles (top run 19 with slice run 16c) | bench `+test=mbist` (c2ef170); `make checks-mbist-*` on slice run 16c and top run 19 (274229c) | met |
| Bench | every run passes | 11 of 11 on RTL at both levels; gate-level: every run on both netlists of the slice (slice run 16c) and of the top (top run 19) | `signoff --only lock,design,bench` in CI at 094f4ac; gatesim in sign-off run 10 (094f4ac, 22001de) | met |
| Coverage | 90% of lines and branches | 100% at both levels (slice 489/489 lines, 210/210 branches on the RTL of c2ef170) | CI at 094f4ac; sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top 26 of 30 and 20 of 20 on the RTL of c2ef170 (survivors 9, 18, 22 and 24, runs/bench_04_mutants.rst); slice 30 of 30 and 18 of 20 | `signoff --only mutants` in CI at 094f4ac; sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | -5.6 ps after repair (-113.5 ps before it), ideal clocks | slice run 15 (RTL and flow of c2ef170) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.6 ps after repair, ideal clocks, on the views of slice run 14's tree step | top run 17 (161f89d) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed | slice run 05 (c582c28), slice run 14 (4e5244c) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 11.5% of 356,419 cells over six copies of slice run 16c and top run 19 (slice run 15b and top run 17: 10.8%) | `make checks-vt` (slice run 16c and top run 19, 274229c) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice run 16c: 16 chains, longest 554, all 8,859 flops, shift simulation through all 16; top run 19: 16 chains, all 7,605 flops; shift simulation through all 112 chains of slice run 16c and top run 19 | `make checks` on slice run 16c and top run 19 (274229c) | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known over 699 cycles, on the RTL and on the routed netlists | `make checks-reset-rtl`, `checks-reset-netlist` on slice run 16c and top run 19 (274229c) | met |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met (constraints) |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice run 16c in top run 19, at SS: slice clk pins 186.2 to 225.8 ps; slice flops 484.4 to 597.0 ps; SRAM pins 452.1 to 527.1 ps; top flops 469.8 to 613.5 ps; latest sink 613.5 ps (a collector hop register); spread over flops and SRAMs 161.4 ps at SS and 124.0 ps at FF; the slice's own tree 312 to 371 ps at its tree step | `make checks-clock-tree` on slice run 16c and top run 19 (274229c); runs/slice_16_routed.rst | open |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice run 16c: met at every corner and mode (setup +0.68 ps at SS, hold +11.2 ps at FF); top run 19: setup met (+0.37 ps at SS), hold -5.0 ps at FF on 9 scan inputs in collector hop 2 (top run 18: hold -40.1 ps at SS on input paths) | sign-off run 10 (slice run 16c with the files of 094f4ac and the pending rows of 274229c; top run 19 with the files of 22001de; runs/signoff_10.rst), sign-off run 09 (top run 18, 30198dd) | met at the slice; open at the top |
| Flat timing across both levels | meets | every path across the boundary meets in every mode and corner: top to slice setup +15.1 ps at SS and hold +5.1 ps at FF, slice to top +121.3 ps and +55.2 ps; setup meets everywhere (+0.4 ps at SS); hold -5.0 ps at FF inside the top (its 9 scan inputs in collector hop 2) | `make checks-flat-timing` on slice run 16c and top run 19 (274229c) | open (inside the top; the boundary reserve holds) |
| Static IR drop | 1.0% slice, 2.0% top | slice run 16c 0.46% (3.2 mV) on VSS (run 16b: 1.127% before its quarter clock buffer left the mask bank's grid halo); top run 19 1.45% (10.1 mV, fed at 144 M8 points a rail, 50 um apart) | sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | met |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | slice run 16c and top run 19: 0 router violations; signoff routing and LVS (metal traced to pins, the kit has no LVS deck) pass; DRC passes on the windows that the command draws; no router V1 cut within 30 nm of a pin's own V1 cut (`make checks-pin-vias-*`: 40,275 pin cuts in slice run 16c, 30,878 in top run 19); the kit has no antenna rules; slice run 16c's LEF equals the slice master in the top's layout, and macros passes at both levels | sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de); `make checks` (274229c) | met (on the windows drawn) |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | gatesim, equiv and rtl pass at both levels (rtl: slice run 16c 6 of 6 items; top run 19 7 of 7) | sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | met |
| Repair after routing | routed timing repaired by scripted stages | the router's database gets a fix-up (clock drivers sized, or split when already the largest, slew, capacitance and hold, constraints read again on the extracted wires), the threshold-voltage stage (`flow/lib/eco_vt.tcl`) and the clock-skew stage (`flow/lib/eco_skew.tcl`), the last two with no net routed again; stages that route only the nets they touch set pins (`eco_pins.tcl`), move cells (`eco_move.tcl`) and repair hold (`eco_hold.tcl`). Slice run 16: routed -90.9 ps, fix-up -87.0, threshold voltage -1.6, skew +0.7 ps at SS (run 16c). The top's routed clock balance (`eco_clock.tcl`) has not finished a run, and the hold stage left shorts on top run 19 | slice run 16c (flow of 3ec39d7, d664b03, 094f4ac), top run 19 (3ec39d7), top run 20 (4c2396a), hold ECO (8d391e1); runs/slice_16_routed.rst, runs/top_19_routed.rst | met at the slice; open at the top |
| CI time | the README's test command from a clean clone in about 20 minutes | 27 minutes (1,642 s) at 75bcc49 with nothing else running, and 28 minutes (1,672 s) at 094f4ac beside the levels' ECO runs; every step passed, clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only | `bash .ci/run` at 75bcc49 and 094f4ac | open (over the aim) |
| Sign-off | `SIGNOFF PASS` at both levels | slice run 16c `SIGNOFF PASS` (27 checks); top run 19 `SIGNOFF OPEN` (26 pass; slack, clocks and electrical open; levels passes) | sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de; runs/signoff_10.rst); top run 18 in sign-off run 09 (30198dd) | met at the slice; open at the top |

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
| `make ci` | the test command (what `.ci/run` runs; 27 minutes (1,642 s) from a clean clone with an empty HOME at 75bcc49, over its 20-minute aim): locked limits, reference model tests, the four-state reset simulation, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco-fixup`, `top-eco-fixup`, `slice-eco-vt`, `top-eco-vt`, `slice-eco-skew` | the fix-up on a level's router database (clock drivers sized or split, slew, capacitance and hold on the incremental router, constraints read again on the extracted wires, and at the top the routed clock balance; `flow/lib/eco.tcl`, `eco_clock.tcl`), the threshold-voltage stage (`flow/lib/eco_vt.tcl`) and at the slice the clock-skew stage (`flow/lib/eco_skew.tcl`); `slice-final` and `top-route` run them before the final report. `make slice-pins`, `slice-eco-move` and `top-eco-hold` set pins, move named cells and repair hold with only the touched nets routed again; `make slice-eco` and `top-eco` run the older repair round, which routes every net again, and are left out |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, router V1 cuts beside pin cuts, flat timing and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
