# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Routed top, run 22](runs/top_22_final_eco.png)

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

The top is not signed off. It stands as top run 22 (runs/top_22_final_eco.rst): top run 19 (RTL c2ef170) with the
final ECO stage (`flow/lib/eco_final.tcl`, `make top-eco-final`, second pass at 03b653a), which swapped 46 launching
registers to RVT for hold and eight clock cells to SLVT for the latest arrivals, split the one clock net over its
slew limit, put six buffers on the nets over their slew and capacitance limits and routed every net again. Sign-off
run 11 (runs/signoff_11.rst) reads `SIGNOFF OPEN` with 28 checks passing: setup and hold meet at every corner
(setup +10.4 ps at SS, hold +1.7 ps at FF), clock slew is 52.8 ps at TT, port skew 49.1 ps, IR 1.45%. Electrical is
open at two pins that the full routing left, stated in [signoff/pending](signoff/pending): 457.2 ps of slew at SS at
the register that takes slice 4's BIST done output (the net runs 172 um on M2 and M3 from the buffer set beside the
slice pin) and 23.4 fF at the output of one AOI21x1 of spine hop 1 (limit 23.04 fF). Each needs a new cell and every
net routed again (about two hours): routing a few new nets around the wires in place left hundreds of router
markers on this top in three tries (top runs 21 and 24, and top run 19's hold stage).

The clock tree across both levels does not meet the specification: on slice run 16c and top run 22 the latest sink
arrives 599.0 ps after the port at SS, within 600 ps (top run 19: 613.5 ps), but the spread over flops and SRAM
pins is 146.7 ps at SS and 120.6 ps at FF against 100 ps (`make checks`). Flat timing across both levels passes in
every mode at both corners (worst setup +0.7 ps at SS, hold +1.7 ps at FF; top to slice +15.6 ps of setup and
+9.1 ps of hold), which shows review finding 9 met. The slice's own tree takes 312 to 375 ps from its pin at SS
against the 280 ps of review finding 11, which is not met; runs/slice_16_tree_stages.rst reads it stage by stage.

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 10 ran on slice run 16c and top run 19, and sign-off run 11 on top run 22 beside slice run 16c;
runs/signoff_10.rst and runs/signoff_11.rst say which pending rows each run read.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); slice run 16c 36,215 cells, top 26,097; 221,912 cells over both levels | runs/synth_01_slice_count.rst (915e93b), sign-off run 10 (slice run 16c at 094f4ac, top run 19 at 22001de) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of c46334d | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); routed netlists: 9 of 9 in 2,566 cycles (slice run 16c), 54 of 54 in 2,570 cycles (top run 22 with slice run 16c) | bench `+test=mbist` (c2ef170); `make checks-mbist-*` on slice run 16c and top run 22 (70a40e9) | met |
| Bench | every run passes | 11 of 11 on RTL at both levels; gate-level: every run on both netlists of the slice (slice run 16c) and of the top (top run 22) | `signoff --only lock,design,bench` in CI at ae25e1b; gatesim in sign-off run 10 (slice, 094f4ac) and 11 (top, 70a40e9) | met |
| Coverage | 90% of lines and branches | 100% at both levels (slice 489/489 lines, 210/210 branches; top 850/850 and 348/348 on the RTL of c2ef170) | CI at ae25e1b; sign-off run 10 (slice run 16c at 094f4ac) and 11 (top run 22 at 70a40e9) | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | top 26 of 30 and 20 of 20 on the RTL of c2ef170 (survivors 9, 18, 22 and 24, runs/bench_04_mutants.rst); slice 30 of 30 and 18 of 20 | `signoff --only mutants` in CI at ae25e1b; sign-off run 10 (slice run 16c at 094f4ac) and 11 (top run 22 at 70a40e9) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | -5.6 ps after repair (-113.5 ps before it), ideal clocks | slice run 15 (RTL and flow of c2ef170) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.6 ps after repair, ideal clocks, on the views of slice run 14's tree step | top run 17 (161f89d) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed | slice run 05 (c582c28), slice run 14 (4e5244c) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 11.5% of 356,426 cells over six copies of slice run 16c and top run 22 | `make checks-vt` (slice run 16c and top run 22, 70a40e9) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice run 16c: 16 chains, longest 554, all 8,859 flops, shift simulation through all 16; top run 22: 16 chains, all 7,605 flops; shift simulation through all 112 chains of slice run 16c and top run 22 | `make checks` on slice run 16c and top run 22 (70a40e9) | met |
| Four-state reset | no control output unknown after reset | 10 of 10 known over 699 cycles, on the RTL and on the routed netlists | `make checks-reset-rtl`, `checks-reset-netlist` on slice run 16c and top run 22 (70a40e9) | met |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off run 07 (slice run 14 and top run 17 at 4e5244c) | met (constraints) |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice run 16c in top run 22, at SS: slice clk pins 186.4 to 220.5 ps; slice flops 484.6 to 591.8 ps; SRAM pins 452.3 to 521.8 ps; top flops 467.8 to 599.0 ps; latest sink 599.0 ps (a collector hop register; top run 19: 613.5 ps); spread over flops and SRAMs 146.7 ps at SS and 120.6 ps at FF; the slice's own tree 312 to 375 ps from its pin | `make checks-clock-tree` on slice run 16c and top run 22 (70a40e9); runs/slice_16_tree_stages.rst | insertion delay met; spread and the 280 ps a side open |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice run 16c: met at every corner and mode (setup +0.68 ps at SS, hold +11.2 ps at FF); top run 22: met at every corner and mode (setup +10.4 ps at SS, hold +1.7 ps at FF, +12.5 ps at TT) | sign-off run 10 (slice run 16c with the files of 094f4ac; runs/signoff_10.rst), sign-off run 11 (top run 22 with the files of 70a40e9; runs/signoff_11.rst) | met |
| Flat timing across both levels | meets | passes in every mode at both corners: worst setup +0.7 ps at SS (inside the slice), worst hold +1.7 ps at FF; top to slice setup +15.6 ps at SS and hold +9.1 ps at FF, slice to top +123.5 ps and +55.2 ps | `make checks-flat-timing` on slice run 16c and top run 22 (70a40e9) | met |
| Slew, capacitance and clock slew | within the cells' limits (320 ps, per-cell capacitance); clock slew at most 60 ps at TT | slice run 16c: no pin over, clock slew 46.9 ps; top run 22: clock slew 52.8 ps, but 2 pins over: slew 457.2 ps at SS at `bist_done_q[4]/D` and 23.4 fF against 23.04 fF at `g_spine[1].u_hop/u_stage/_1586_/Y` (top run 19: 5 slew and 3 capacitance pins, clock slew 62.2 ps) | sign-off run 10 (slice run 16c at 094f4ac), sign-off run 11 (top run 22 at 70a40e9); signoff/pending | met at the slice; open at the top |
| Static IR drop | 1.0% slice, 2.0% top | slice run 16c 0.46% (3.2 mV) on VSS (run 16b: 1.127% before its quarter clock buffer left the mask bank's grid halo); top run 22 1.45% (10.1 mV, fed at 144 M8 points a rail, 50 um apart) | sign-off run 10 (slice run 16c at 094f4ac), sign-off run 11 (top run 22 at 70a40e9) | met |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | slice run 16c and top run 22: 0 router violations; signoff routing and LVS (metal traced to pins, the kit has no LVS deck) pass; DRC passes on the windows that the command draws; no router V1 cut within 30 nm of a pin's own V1 cut (`make checks-pin-vias-*`: 40,275 pin cuts in slice run 16c, 30,878 in top run 22); the kit has no antenna rules; slice run 16c's LEF equals the slice master in the top's layout, and macros passes at both levels | sign-off run 10 (slice run 16c at 094f4ac), sign-off run 11 (top run 22 at 70a40e9); `make checks` (70a40e9) | met (on the windows drawn) |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | gatesim, equiv and rtl pass at both levels (rtl: slice run 16c 6 of 6 items; top run 22 7 of 7) | sign-off run 10 (slice run 16c at 094f4ac), sign-off run 11 (top run 22 at 70a40e9) | met |
| Repair after routing | routed timing repaired by scripted stages | the router's database gets a fix-up (clock drivers sized, or split when already the largest, slew, capacitance and hold, constraints read again on the extracted wires), the threshold-voltage stage (`flow/lib/eco_vt.tcl`), the clock-skew stage (`flow/lib/eco_skew.tcl`, slice) and the final ECO stage (`flow/lib/eco_final.tcl`, top: slower flop twins for hold, faster clock cells for the latest arrivals, clock nets split, buffers for slew and capacitance, new cells set into free sites, then every net routed again); stages that route only the nets they touch set pins (`eco_pins.tcl`) and move cells (`eco_move.tcl`) on the slice, but on the top they left hundreds of router markers (top runs 21 and 24, the hold stage `eco_hold.tcl`). Slice run 16: routed -90.9 ps, fix-up -87.0, threshold voltage -1.6, skew +0.7 ps at SS (run 16c); top run 22: +0.37 to +10.4 ps at SS and -5.0 to +1.7 ps at FF | slice run 16c (flow of 3ec39d7, d664b03, 094f4ac), top run 22 (03b653a); runs/slice_16_routed.rst, runs/top_22_final_eco.rst | met at the slice; at the top two electrical pins left |
| CI time | the README's test command from a clean clone in about 20 minutes | 14 minutes (869 s) at b0a8865 with nothing else running, and 15 minutes (923 s) at ae25e1b beside a four-thread top routing run; every step passed, clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only; the checks on RTL now run beside the slice's placement (75bcc49, one at a time: 27 minutes) | `bash .ci/run` at b0a8865 and ae25e1b | met |
| Sign-off | `SIGNOFF PASS` at both levels | slice run 16c `SIGNOFF PASS` (27 checks); top run 22 `SIGNOFF OPEN` (28 pass, levels among them; electrical open at two pins) | sign-off run 10 (slice run 16c at 094f4ac; runs/signoff_10.rst); sign-off run 11 (top run 22 at 70a40e9; runs/signoff_11.rst) | met at the slice; open at the top |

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
| `make ci` | the test command (what `.ci/run` runs; 14 minutes (869 s) from a clean clone with an empty HOME at b0a8865, the checks on RTL beside the slice's placement): locked limits, reference model tests, the four-state reset simulation, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench` | builds the testbench with Verilator and runs its eleven runs |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco-fixup`, `top-eco-fixup`, `slice-eco-vt`, `top-eco-vt`, `slice-eco-skew` | the fix-up on a level's router database (clock drivers sized or split, slew, capacitance and hold on the incremental router, constraints read again on the extracted wires, and at the top the routed clock balance; `flow/lib/eco.tcl`, `eco_clock.tcl`), the threshold-voltage stage (`flow/lib/eco_vt.tcl`) and at the slice the clock-skew stage (`flow/lib/eco_skew.tcl`); `slice-final` and `top-route` run them before the final report. `make slice-pins`, `slice-eco-move` and `top-eco-hold` set pins, move named cells and repair hold with only the touched nets routed again; `make slice-eco` and `top-eco` run the older repair round, which routes every net again, and are left out |
| `make top-eco-final` | the final ECO stage on the top's finished database (`flow/lib/eco_final.tcl`): slower flop twins for hold, clock nets split for slew, buffers for slew and capacitance set into free sites, every net routed again (`TOP_FINAL_ROUTE=all`); with `TOP_FINAL_ROUTE=touched` a second pass that also makes the latest registers' clock cells faster and routes only what it adds |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, router V1 cuts beside pin cuts, flat timing and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
