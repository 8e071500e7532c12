# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Routed top, run 22 (RTL of c2ef170)](runs/top_22_final_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The RTL is that of 69dec96 (specification, section RTL freeze): the egress collector keeps snoop priority along its
stages, so that a snooped block leaves after at most `NUM_SLICES - 1` blocks that had started before the hit, and a
block that a write in flight completes leaves as filled even when a flush, snoop or eviction queued it first. The
bench checks both (runs `snoop_order` and `config`, and `make bench-8` at eight slices).

The slice is signed off on that RTL: slice run 17 reads `SIGNOFF PASS` at sign-off run 12 (27 checks;
runs/signoff_12.rst), with setup +4.45 ps at SS, hold +7.3 ps at FF, static drop 0.39% and clock slew 47.6 ps at TT
(flow of 1b3a10f and c0e108c; runs/slice_17_routed.rst). It was built by the stages that `make signoff` runs, with
no hand move: its rows now stand clear of the SRAM grid halo, whose rows have no via from the rails to the straps,
and the floorplan check holds cells out of that band. Paths through its SRAM pins keep 98.2 ps of setup slack at
SS at worst (MBIST mode inputs; `make checks-sram-slack-slice`), against the 40 ps that the abstract SRAM model needs.

The top is not signed off on the new RTL. Top run 25 (RTL of 69dec96, 4 and 8 threads) was placed, its tree built
and routed on the views of slice run 17's tree step, and then read with slice run 17's final views: detailed
routing left 0 violations, and the extracted top reads setup -95.8 ps at SS (from `hop_done[28]` into the in-flight
queue's tail, and 12 endpoints in all) and hold -53.6 ps at FF. Its fix-up (routed clock balance, 25 clock drivers
larger, 3 clock nets split, 1,259 hold chain buffers, 27,606 nets routed again to 0 violations) and the
threshold-voltage stage (30 cells SLVT) brought it to setup +1.1 ps at SS and hold -15.5 ps at FF in the flow
(runs/top_25_routed.rst). Its final ECO stage and final report have not run, so the top has no final database,
sign-off run or flat timing on the new RTL yet. Top run 22 (RTL of c2ef170, sign-off run
11: `SIGNOFF OPEN`, 28 checks passing, electrical open at two pins) is the last finished top; it holds the
collector without snoop priority, so its figures below describe the previous RTL, and [signoff/pending](signoff/pending)
still names its two electrical pins.

The clock tree across both levels has not been measured on the new layout. On slice run 16c and top run 22 (the
previous RTL) the latest sink arrived 599.0 ps after the port at SS, within 600 ps, but the spread over flops and SRAM
pins was 146.7 ps at SS and 120.6 ps at FF against 100 ps. Top run 25's tree step, on estimated wires, read a latest
sink of 570.5 ps and a spread of 91.1 ps. The slice's own tree takes 302.8 to 363.8 ps from its pin at SS (slice run
17's tree step) against the 280 ps of review finding 11, which is not met; runs/slice_16_tree_stages.rst reads it
stage by stage.

Known weaknesses: at eight slices the bench's `evict` run (255 cycles against 224 for a round of rewrites) and
`backpressure` run (no write accepted within 40,000 cycles) fail, on this RTL and on that of 57f3f1f, so `make
bench-8` runs only `snoop_order`. The backpressure run stalls in its step that fills the in-flight slots,
which orders its stalled writes to fill the buffers of six slices exactly; whether that or the design is the cause
has not been settled. Both mutant draws changed with the RTL; new bench
steps catch three more; slice mutants 0, 20, 98, 108 and 110 and top mutant 15 survive, and
runs/bench_05_mutants.rst gives the argument for each (top 9, 22 and 24 survive from bench 04).

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 12 ran on slice run 17 with the files of 0aeb8ea. Sign-off run 10 ran on slice run 16c and top run 19, and sign-off run 11 on top
run 22 beside slice run 16c, both on the previous RTL; runs/signoff_10.rst and runs/signoff_11.rst say which pending
rows each run read.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); on the RTL of 69dec96 the slice synthesizes to 37,018 cells (sign-off's count) and the top to 26,134 | runs/synth_01_slice_count.rst (915e93b); sign-off run 12 (slice run 17, files of 0aeb8ea); top run 25's synthesis | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of 69dec96 | met (RTL) |
| Snoop priority at egress | a snooped block leaves after at most `NUM_SLICES - 1` blocks that started before the hit; at most `NUM_SLICES` unsnooped blocks before the last snooped one | six slices: 1 to 3 blocks ahead, and 6 unsnooped (at the bound); eight slices: 1 to 4, and 8; the RTL of 57f3f1f failed with 9 of 15 and 14 | bench `+test=snoop_order` and `make bench-8`, RTL of 69dec96 | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); slice run 17's netlist 9 of 9 in 2,566 cycles; the whole design's netlist (54 in 2,570 cycles) only on top run 22 and slice run 16c, the previous RTL | bench `+test=mbist` (69dec96); `make checks-mbist-slice` on slice run 17; `checks-mbist-top` on top run 22 (70a40e9) | met at the slice; top to be run again |
| Bench | every run passes | 12 of 12 on RTL at both levels (RTL of 69dec96); gate-level: every run on both netlists of slice run 17; the top's netlists only on top run 22 (previous RTL) | `make bench` at 69dec96; gatesim in sign-off run 12 (slice run 17, files of 0aeb8ea) and 11 (top run 22, 70a40e9) | met at the slice; top to be run again |
| Coverage | 90% of lines and branches | slice 500 of 500 lines and 220 of 220 branches (RTL of 69dec96); top 850 of 850 and 348 of 348 on the RTL of c2ef170 | sign-off run 12 (slice run 17, files of 0aeb8ea); sign-off run 11 (top run 22 at 70a40e9); CI at 119d69d, where coverage passes at both levels on the RTL of 69dec96 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | RTL of 69dec96, bench of 119d69d: slice 28 of 30 and 17 of 20, top 26 of 30 and 20 of 20 (sign-off run 12, on the bench before the new steps: slice 27 of 30 and 16 of 20); survivors in runs/bench_05_mutants.rst | `signoff --only lock,design,mutants` at both levels (119d69d); sign-off run 12 (slice run 17, files of 0aeb8ea) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | +3.85 ps after repair (-190.9 ps before it), ideal clocks | slice run 17 (RTL of 69dec96, flow of c0e108c) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.46 ps after repair, ideal clocks, on the views of slice run 17's tree step | top run 25 (RTL of 69dec96, flow of 0aeb8ea) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed; rows cut 2.16 um from each SRAM (the SRAM grid halo is 2.0 um) | slice run 05 (c582c28), slice run 14 (4e5244c), slice run 17 (1b3a10f) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 11.5% of 356,426 cells over six copies of slice run 16c and top run 22 (previous RTL) | `make checks-vt` (slice run 16c and top run 22, 70a40e9) | met on the previous RTL; to be run again |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice run 17: 16 chains, longest 556, all 8,887 flops, shift simulation through all 16; top run 25 at its tree step: 16 chains of 471 to 476, all 7,611 flops; shift simulation through all 112 chains only on slice run 16c and top run 22 (previous RTL) | `make checks-scan-slice checks-chains-slice` on slice run 17; `make dft-tables` (66ae595); `make checks` on slice run 16c and top run 22 (70a40e9) | met at the slice; top to be run again |
| Four-state reset | no control output unknown after reset | 10 of 10 known over 699 cycles on the RTL; on the routed netlists only on slice run 16c and top run 22 (previous RTL) | `make checks-reset-rtl` in CI (66ae595); `checks-reset-netlist` on slice run 16c and top run 22 (70a40e9) | met on RTL; netlists to be run again |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 11 (top run 22 at 70a40e9) | met (constraints); top on the previous RTL |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | previous RTL, slice run 16c in top run 22, at SS: slice clk pins 186.4 to 220.5 ps; latest sink 599.0 ps; spread over flops and SRAMs 146.7 ps at SS and 120.6 ps at FF. Top run 25's tree step on estimated wires: latest 570.5 ps, spread 91.1 ps; after routing, the fix-up's clock balance put top registers at 485.6 to 608.9 ps. The slice's own tree 302.8 to 363.8 ps from its pin (slice run 17) | `make checks-clock-tree` on slice run 16c and top run 22 (70a40e9); top run 25's logs (69dec96, flow of 0aeb8ea); runs/slice_17_routed.rst, runs/slice_16_tree_stages.rst | open (spread and the 280 ps a side); not measured on the new layout |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice run 17: met at every corner and mode (setup +4.45 ps at SS, hold +7.3 ps at FF); top run 25 in the flow: routed -95.8 ps at SS and -53.6 ps at FF, after its fix-up and threshold-voltage stage setup +1.1 ps at SS and hold -15.5 ps at FF; top run 22 (previous RTL): met (setup +10.4 ps at SS, hold +1.7 ps at FF) | sign-off run 12 (slice run 17, files of 0aeb8ea); top run 25's fix-up and threshold-voltage logs (flow of 0aeb8ea); sign-off run 11 (top run 22, 70a40e9) | met at the slice; open at the top |
| SRAM pin setup slack | 40 ps on paths to and from SRAM pins, every mode, at SS | slice run 17: 98.2 ps at worst (MBIST mode, into `wd_in` of bank 7); functional mode 345.2 ps into and 614.6 ps out of the SRAMs; the flat figure across both levels waits for the top's final layout | `make checks-sram-slack-slice` on slice run 17 (c0e108c) | met at the slice; flat open |
| Flat timing across both levels | meets | previous RTL (slice run 16c, top run 22): passes in every mode at both corners, worst setup +0.7 ps at SS, worst hold +1.7 ps at FF | `make checks-flat-timing` on slice run 16c and top run 22 (70a40e9) | met on the previous RTL; to be run again |
| Slew, capacitance and clock slew | within the cells' limits (320 ps, per-cell capacitance); clock slew at most 60 ps at TT | slice run 17: no pin over (worst slew 297.9 ps at SS), clock slew 47.6 ps; top run 22 (previous RTL): clock slew 52.8 ps, but 2 pins over: slew 457.2 ps at SS at `bist_done_q[4]/D` and 23.4 fF against 23.04 fF at `g_spine[1].u_hop/u_stage/_1586_/Y` | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 11 (top run 22 at 70a40e9); signoff/pending | met at the slice; open at the top |
| Static IR drop | 1.0% slice, 2.0% top | slice run 17 0.39% (2.7 mV) on VDD, 0.36% on VSS, with no hand move; top run 22 1.45% (10.1 mV, fed at 144 M8 points a rail, 50 um apart; previous RTL) | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 11 (top run 22 at 70a40e9) | met at the slice; top on the previous RTL |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | slice run 17: 0 router violations, signoff routing, LVS (metal traced to pins, the kit has no LVS deck) and DRC (on the windows that the command draws) pass, no router V1 cut within 30 nm of a pin's own V1 cut (40,344 pin cuts), its LEF equals the one the top was placed with; top run 25's detailed routing 0 violations (983,169 um); top run 22 (previous RTL) passed all of these at sign-off run 11; the kit has no antenna rules | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 11 (top run 22 at 70a40e9); `make checks-pin-vias-slice` | met at the slice; top to be run again |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | slice run 17: gatesim, equiv and rtl pass (rtl 6 of 6: 315 outputs and 8,890 registers proved equal to the RTL); top run 22 passed on the previous RTL | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 11 (top run 22 at 70a40e9) | met at the slice; top to be run again |
| Repair after routing | routed timing repaired by scripted stages | the router's database gets a fix-up (clock drivers sized, or split when already the largest, slew, capacitance and hold, constraints read again on the extracted wires), the threshold-voltage stage (`flow/lib/eco_vt.tcl`), the clock-skew stage (`flow/lib/eco_skew.tcl`, slice) and the final ECO stage (`flow/lib/eco_final.tcl`, top). Slice run 17: routed -98.0 ps, fix-up -102.2, threshold voltage +2.5, skew +4.45 ps at SS. Top run 25: routed -95.8 ps, fix-up -34.8 ps, threshold voltage +1.1 ps at SS, hold -15.5 ps at FF left for the final ECO stage, which has not run; the fix-up's hold repair stayed at -30.1 ps (TNS -250.7 ps) for thousands of iterations on scan inputs in collector hop 2, whose capture clock arrives about 93 ps after the launch at FF behind one leaf balance buffer, before its chain step took the rest (1,259 buffers) | slice run 17 (1b3a10f, c0e108c); top run 25 (flow of 0aeb8ea); runs/slice_17_routed.rst, runs/top_25_routed.rst | met at the slice; open at the top |
| CI time | the README's test command from a clean clone in about 20 minutes | 18 minutes (1,077 s) at 7ca5753 with nothing else running, and 22 minutes (1,303 s) at 119d69d beside an eight-thread top routing run; every step passed (clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only); 14 minutes (869 s) at b0a8865 with nothing else running, before the eight-slice bench and the longer snoop runs | `bash .ci/run` at 7ca5753, 119d69d and b0a8865 | met |
| Sign-off | `SIGNOFF PASS` at both levels | slice run 17 `SIGNOFF PASS` (27 checks) on the RTL of 69dec96; the top has no sign-off run on that RTL; top run 22 read `SIGNOFF OPEN` (28 pass, electrical open at two pins) on the previous RTL | sign-off run 12 (slice run 17 with the files of 0aeb8ea; runs/signoff_12.rst); sign-off run 11 (top run 22 at 70a40e9; runs/signoff_11.rst) | met at the slice; open at the top |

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
| `make ci` | the test command (what `.ci/run` runs; 18 minutes (1,077 s) from a clean clone with an empty HOME at 7ca5753, the checks on RTL beside the slice's placement): locked limits, reference model tests, the four-state reset simulation, the eight-slice snoop order run, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench`, `make bench-8` | builds the testbench with Verilator and runs its twelve runs; `bench-8` builds it for eight slices and runs the snoop order run there |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco-fixup`, `top-eco-fixup`, `slice-eco-vt`, `top-eco-vt`, `slice-eco-skew` | the fix-up on a level's router database (clock drivers sized or split, slew, capacitance and hold on the incremental router, constraints read again on the extracted wires, and at the top the routed clock balance; `flow/lib/eco.tcl`, `eco_clock.tcl`), the threshold-voltage stage (`flow/lib/eco_vt.tcl`) and at the slice the clock-skew stage (`flow/lib/eco_skew.tcl`); `slice-final` and `top-route` run them before the final report. `make slice-pins`, `slice-eco-move` and `top-eco-hold` set pins, move named cells and repair hold with only the touched nets routed again (outside `slice-final`, `top-route` and CI; `slice-pins` and `slice-eco-move` ran with the flow of 094f4ac on slice run 16); `make slice-eco` and `top-eco` run the older repair round, which routes every net again, and are left out |
| `make top-eco-final` | the final ECO stage on the top's finished database (`flow/lib/eco_final.tcl`): slower flop twins for hold, clock nets split for slew, buffers for slew and capacitance set into free sites, every net routed again (`TOP_FINAL_ROUTE=all`); with `TOP_FINAL_ROUTE=touched` a second pass that also makes the latest registers' clock cells faster and routes only what it adds |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, router V1 cuts beside pin cuts, setup slack through the slice's SRAM pins (`checks-sram-slack-slice`), flat timing (with the SRAM pin slack of every slice copy) and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
