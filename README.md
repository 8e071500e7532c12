# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Final top, run 26 (top run 25 repaired for slice run 18)](runs/top_26_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The RTL is that of 940a655 (specification, section RTL freeze). It is 69dec96's, in which the egress collector keeps
snoop priority along its stages and a block that a write in flight completes leaves as filled, with one change in
the slice's tag: each entry's state and reason take their reset after their next-state logic, on wires kept
through synthesis. Synthesis had folded the reset into a mux on entry 0's own state bit (Q & ~Q in reset), which the
gate models leave unknown, and the four-state reset simulation of the netlists of slice run 17 and top run 25 lost
5 of 10 control outputs once traffic started.

The design is not signed off. Slice run 18 reads `SIGNOFF PASS` at sign-off runs 15 and 17 (27 checks;
runs/slice_18_routed.rst, runs/slice_18_rebuilt.rst), with setup +3.10 ps at SS, hold +2.69 ps at FF, static drop
0.49%, clock slew 44.0 ps at TT and port skew 43.4 ps. `make slice-final`, which `make signoff` runs, builds that
slice: from a clean clone of c380a1e it gave run 18's final database, netlist and DEF byte for byte, its
port-clock stage finding and swapping the egress output clock gate that run 18 had swapped by hand. Top run 26 is
top run 25's layout repaired for slice run 18's views (runs/top_26_views.rst); sign-off runs 16 and 18 read it
with 27 checks passed and two not (run 18: `SIGNOFF OPEN wcc_top: 27 passed; open: mutants, electrical`), with
setup +7.57 ps at SS and hold +1.87 ps at FF at worst over every mode, static drop 1.44% and clock slew 52.9 ps at
TT. The two checks stand in `signoff/pending`:

- Electrical: two slice input pins over the 320 ps max_transition that the slice's views now give (338.6 ps at
  SS at slice 5's `sn_addr[22]`, 338.1 ps at slice 0's `sn_addr[28]`) and one output at 24.19 fF against 23.04 fF.
  Their repeaters need new cells, and routing only the touched nets stalled on this top; routing every net again
  takes about 1 h 35 min.
- Mutants: 25 of 30 over all modules against 26. The tag's reason register is no longer kept as a memory, so the
  draw moved, and mutant 28 (the egress replay flag `again_q` of slice 5's track 3) survives; no bench run yet
  makes a block's read be taken twice after its replay.

Every project check of `make checks` passes on slice run 18 and top run 26 but one, the clock tree's spread (see
the table). Flat timing across both levels now meets in every mode at both corners (setup +3.1 ps at SS, hold
+1.3 ps at FF). The slice's timing views carry its own 5% derate on their setup and hold arcs, as tables over the
slew at each input up to a 320 ps limit, and the top counts its port budgets from the mean clock arrival of both
levels (specification, section Port budgets); top run 25 on those views read setup -10.2 ps at SS at the scan
inputs that flat timing had failed. The four-state reset simulation of the final netlists of both levels keeps
every control output known, and now also checks that every register with a synchronous set or reset that the RTL
has known at the end of reset is known in the netlists (`scripts/reset_sim.sh`).

CI is over its time aim: `bash .ci/run` took 29 and 27 minutes at afb4528 and 5ec740e on this machine against
about 20, and 26 minutes at 9c1a550 on the same machine (22 minutes at 2c16631 on the machine before).

Known weaknesses: at eight slices the bench's `backpressure` run fails (no write accepted within 40,000 cycles). The
top's slot allocator closes both ports while fewer than six slots are free, a reserve sized for the writes that six
slices can buffer, and eight slices can buffer more, so `make bench-8` runs `snoop_order` and `evict` only. Slice
mutants 0, 20, 98, 108 and 110 and top mutants 9, 15, 22 and 23 (24 of the earlier draw) survive with the argument
for each in runs/bench_05_mutants.rst; top mutant 28 is new and open. The final ECO stage takes the non-default
rules off every net before it routes touched nets; on slice run 18 that left 14 clock nets without their rule, and
the slice's mean clock arrival read 11.7 ps later at SS afterwards (cause not traced). Top run 26 carries hand
swaps of one placement (runs/top_26_views.rst), and `make signoff` from scratch would lay the top out anew. The
four-state reset simulation of the RTL cannot show a register that lost its reset and keeps its value through the
pulse: while the reset pipeline powers up unknown, an `if` on the reset takes its else branch and loads a known
value. For the top's `stamp_valid`, `+test=reset` shows such a fault (runs/bench_06_reset_stamp.rst).

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 15 ran on slice run 18 and sign-off run 16 on top run 26 beside it, both on the RTL of 940a655 and
the files of 0293d32 (constraints and views' flow unchanged since; the bench has one more reset step since, which
their gate-level runs predate, runs/bench_06_reset_stamp.rst); runs/signoff_15.rst gives both sign-off
runs' checks. Sign-off runs 17 (slice run 18 as `make slice-final` rebuilt it) and 18 (top run 26 on that slice's
views) ran at c380a1e and read every figure of runs 15 and 16 again (runs/slice_18_rebuilt.rst).

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); on the RTL of 940a655 the slice synthesizes to 36,388 cells (sign-off's count) | runs/synth_01_slice_count.rst (915e93b); sign-off run 15 (slice run 18, files of 0293d32) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of 940a655 | met (RTL) |
| Snoop priority at egress | a snooped block leaves after at most `NUM_SLICES - 1` blocks that started before the hit; at most `NUM_SLICES` unsnooped blocks before the last snooped one | six slices: 1 to 3 blocks ahead, and 6 unsnooped (at the bound); eight slices: 1 to 4, and 8; the RTL of 57f3f1f failed with 9 of 15 and 14 | bench `+test=snoop_order` and `make bench-8`, RTL of 69dec96 (`+test=snoop_order` passes on 940a655) | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); the routed netlists of slice run 18 (9 of 9 in 2,566 cycles) and of the whole design with top run 26 (54 of 54 in 2,570 cycles) | bench `+test=mbist` (940a655); `make checks` on slice run 18 and top run 26 (0293d32 and c380a1e) | met |
| Bench | every run passes | 12 of 12 on RTL at both levels (RTL of 940a655), with the reset step of runs/bench_06_reset_stamp.rst; gate-level: every run and seed on the netlists of slice run 18 and of top run 26, on the bench before that step | `make bench` and `bash .ci/run` (bench at both levels) at afb4528; gatesim in sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels (RTL of 940a655; slice 503 of 503 lines and 224 of 224 branches, top 885 of 885 and 370 of 370 at afb4528) | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e; the coverage steps of `bash .ci/run` at afb4528 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | RTL of 940a655: slice 29 of 30 and 18 of 20 (sign-off runs 15 and 17); top 25 of 30 and 18 of 20 (sign-off runs 16 and 18): the tag's reason register is no longer a memory, so the draw moved, and mutant 28 (egress replay flag of slice 5) survives beside 9, 15, 22 and 23; earlier survivors in runs/bench_05_mutants.rst; the bench with the reset step of runs/bench_06_reset_stamp.rst reads the same top figures and survivors | sign-off runs 15 and 16 (files of 0293d32), 17 and 18 (c380a1e); the top's mutants step of `bash .ci/run` at afb4528 | open at the top (listed in `signoff/pending`) |
| Slice placed setup at SS | WNS no worse than about -50 ps | +0.48 ps after repair (-153.2 ps before it), ideal clocks | slice run 18 (RTL of 940a655, flow of 0293d32) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.46 ps after repair, ideal clocks, on the views of slice run 17's tree step | top run 25 (RTL of 69dec96, flow of 0aeb8ea) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed; rows cut 2.16 um from each SRAM (the SRAM grid halo is 2.0 um) | slice run 05 (c582c28), slice run 14 (4e5244c), slice run 17 (1b3a10f) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 12.7% of 357,939 cells over six copies of slice run 18 and top run 26 | `make checks-vt` (slice run 18 and top run 26, 0293d32 and c380a1e) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice run 18: 16 chains, longest 556, all 8,887 flops; whole design with top run 26: 112 chains, longest 556, every one of the top's 7,611 flops on exactly one chain; shift simulation through all 16 and all 112 chains | `make checks` on slice run 18 and top run 26 (0293d32 and c380a1e) | met |
| Four-state reset | no control output unknown after reset | RTL: 10 of 10 known over 699 cycles; final netlists of slice run 18 and top run 26: 10 of 10 known, and none of the registers with a synchronous set or reset that the RTL has known at the end of reset is unknown (slice run 17 and top run 25: 5 of 10 outputs and entry 0's state bit in each slice unknown) | `make checks-reset-rtl` in CI (2f2d8fb); `checks-reset-netlist` on slice run 18 and top run 26 (0293d32 and c380a1e) | met |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; the top's budgets count from the mean clock arrival of both levels (sign-off run 16: +20.0 ps at SS, +37.6 ps at TT and +50.0 ps at FF from the reference register); sign-off's sdc, constrained and exceptions checks pass at both levels | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice run 18 in top run 26 at SS: slice clk pins 202.4 to 216.0 ps, latest sink 596.5 ps, slice flops 506.9 to 596.5 ps (about 290 to 380 ps after their pin); spread over flops and SRAMs 114.5 ps at SS and 119.7 ps at FF | `make checks-clock-tree` on slice run 18 and top run 26 (0293d32 and c380a1e); runs/slice_16_tree_stages.rst | latest sink met; spread and the slice's 280 ps open (listed in `signoff/pending`) |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice run 18: setup +3.10 ps at SS, hold +2.69 ps at FF; top run 26 on slice run 18's derated views: setup +7.57 ps at SS (MBIST mode; +7.7 ps functional), hold +1.87 ps at FF, at worst over every mode | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met |
| SRAM pin setup slack | 40 ps on paths to and from SRAM pins, every mode, at SS | 125.6 ps at worst (MBIST mode inputs), on slice run 18 alone and in the flat timing of both levels with top run 26 | `make checks-sram-slack-slice` and the sram-slack line of `checks-flat-timing`, slice run 18 and top run 26 (0293d32 and c380a1e) | met |
| Flat timing across both levels | meets | slice run 18 and top run 26, every mode at both corners: setup +3.1 ps at SS, hold +1.3 ps at FF; across the slice boundary setup +12.4 ps at SS (scan inputs) and hold +1.3 ps at FF (spine to slice 4) | `make checks-flat-timing`, slice run 18 and top run 26 (0293d32 and c380a1e) | met |
| Slew, capacitance and clock slew | within the cells' limits (320 ps, per-cell capacitance, and the slice views' 320 ps max_transition); clock slew at most 60 ps at TT | slice run 18: no pin over, clock slew 44.0 ps, port skew 43.4 ps (the port-clock stage of `slice-final`); top run 26: 2 slice input pins over (338.6 ps at SS) and one output at 24.19 fF against 23.04 fF | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met at the slice; open at the top (listed in `signoff/pending`) |
| Static IR drop | 1.0% slice, 2.0% top | slice run 18 0.49% (3.4 mV); top run 26 1.44% (10.1 mV, fed at 144 M8 points a rail) | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | slice run 18 and top run 26: 0 router violations, signoff routing, LVS (metal traced to pins, the kit has no LVS deck), DRC (on the windows that the command draws) and macros pass (sign-off run 16: drc on 665 windows with no marker in a judged rule); no router V1 cut within 30 nm of a pin's own V1 cut (40,386 and 30,904 pin cuts); the kit has no antenna rules | sign-off runs 15 to 18 (files of 0293d32 and c380a1e); `make checks-pin-vias-slice checks-pin-vias-top` (0293d32 and c380a1e) | met |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | slice run 18 and top run 26: gatesim, equiv and rtl pass (slice rtl 6 of 6, top 7 of 7) | sign-off runs 15 and 17 (slice run 18) and 16 and 18 (top run 26), files of 0293d32 and c380a1e | met |
| Repair after routing | routed timing repaired by scripted stages | the router's database gets a fix-up, the threshold-voltage stage (`flow/lib/eco_vt.tcl`, at the slice also with the launching registers), the clock-skew stage and the port-clock stage (slice) and the final ECO stage (`flow/lib/eco_final.tcl`); named swaps (`flow/lib/eco_swap.tcl`) serve one placement. Slice run 18 as `slice-final` builds it at c380a1e: routed -87.0 ps, fix-up -86.0, threshold voltage -35.5, skew -1.9, threshold voltage with registers +3.0, port clock (egress output gate LVT, port registers +50.3 to +43.5 ps from the mean) +3.05, final ECO stage +3.10 ps at SS. Top run 26 (from top run 25's final layout, `make top-eco-views` and by hand, runs/top_26_views.rst): threshold voltage -9.8 to -0.5 ps, final ECO stage with every net routed again -4.77 ps and -0.57 ps at FF, then on slice run 18's views +6.15 ps and -1.43 ps, two registers RVT, four buffers RVT: +6.15 ps at SS and +1.54 ps at FF | slice run 18 (flow of 7c3990f and 0293d32; rebuilt byte for byte by `slice-final` at c380a1e, runs/slice_18_rebuilt.rst), top run 26 (flow of 0293d32; runs/slice_18_routed.rst, runs/top_26_views.rst) | met (slack); three pins open at the top |
| CI time | the README's test command from a clean clone in about 20 minutes | 29 minutes (1,727 s) at afb4528 and 27 minutes (1,612 s) at 5ec740e (the same bench and checks), each with nothing else running; on the same machine 26 minutes (1,556 s) at 9c1a550, which took 22 minutes (1,342 s) at 2c16631 on the machine before; every step passed (clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only), the top's mutants step open on its pending row | `bash .ci/run` at afb4528, 5ec740e and 9c1a550 (this machine) and 2c16631 | not met: 27 to 29 minutes against about 20; the cause of the longer run on this machine was not traced |
| Sign-off | `SIGNOFF PASS` at both levels | slice run 18 `SIGNOFF PASS` (27 checks), also as `make slice-final` builds it from a clean checkout; top run 26: 27 passed, electrical and mutants not (`SIGNOFF FAIL` at run 16, `SIGNOFF OPEN` at run 18 on their rows in `signoff/pending`); `make signoff` also needs every project check, and the clock tree fails; top run 26 carries hand swaps of one placement, so `make signoff` from scratch would lay the top out anew | sign-off runs 15 and 17 (slice run 18; runs/signoff_15.rst, runs/slice_18_rebuilt.rst), sign-off runs 16 and 18 (top run 26); `make checks` (0293d32 and c380a1e) | met at the slice; open at the top and as a whole |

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
| `make ci` | the test command (what `.ci/run` runs; 27 minutes (1,612 s) from a clean clone with an empty HOME at 5ec740e, the checks on RTL beside the slice's placement): locked limits, reference model tests, the four-state reset simulation, the eight-slice snoop order and evict runs, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench`, `make bench-8` | builds the testbench with Verilator and runs its twelve runs; `bench-8` builds it for eight slices and runs the snoop order and evict runs there |
| `make model-test` | the Python reference model's tests |
| `make model` | the two Murphi protocol models (outside CI) |
| `make slice-synth`, `slice-floorplan`, `slice-place`, ... | the slice flow stage by stage, into `build/wcc_slice` |
| `make top-synth`, `top-floorplan`, `top-place`, ... | the top flow stage by stage, into `build/flow_top` |
| `make slice-eco-fixup`, `top-eco-fixup`, `slice-eco-vt`, `top-eco-vt`, `slice-eco-skew` | the fix-up on a level's router database (clock drivers sized or split, slew, capacitance and hold on the incremental router, constraints read again on the extracted wires, and at the top the routed clock balance; `flow/lib/eco.tcl`, `eco_clock.tcl`), the threshold-voltage stage (`flow/lib/eco_vt.tcl`) and at the slice the clock-skew stage (`flow/lib/eco_skew.tcl`); `slice-final` and `top-route` run them before the final report. `make slice-pins`, `slice-eco-move` and `top-eco-hold` set pins, move named cells and repair hold with only the touched nets routed again (outside `slice-final`, `top-route` and CI; `slice-pins` and `slice-eco-move` ran with the flow of 094f4ac on slice run 16); `make slice-eco` and `top-eco` run the older repair round, which routes every net again, and are left out |
| `make top-eco-final` | the final ECO stage on the top's finished database (`flow/lib/eco_final.tcl`): slower flop twins for hold, clock nets split for slew, buffers for slew and capacitance set into free sites, every net routed again (`TOP_FINAL_ROUTE=all`); with `TOP_FINAL_ROUTE=touched` a second pass that also makes the latest registers' clock cells faster and routes only what it adds; `ECO_FINAL_UNBUFFER` also takes hold buffers off paths short of setup where hold can spare them |
| `make top-eco-views` | new slice views or port budgets on a finished top: the threshold-voltage stage, the final ECO stage's two passes and the threshold-voltage stage again with the constraints read again, then the final steps (top run 26 ran it and the stages by hand, runs/top_26_views.rst) |
| `make slice-eco-port-clock`, `slice-eco-final`, `slice-eco-swap`, `top-eco-swap`, `top-finish` | the port-clock stage (`flow/lib/eco_port_clock.tcl`: leaf clock drivers of port registers more than 45 ps from the mean clock arrival take their next faster or slower threshold-voltage twin) and the final ECO stage on the slice with touched nets routed alone (both part of `slice-final`); named threshold-voltage swaps of one placement (`flow/lib/eco_swap.tcl`, `SLICE_SWAPS`, `TOP_SWAPS`; outside `slice-final`, `make signoff` and CI; top run 26 ran them with the flow of 0293d32, slice run 18a with that of 0293d32, and they run at c380a1e); the top's fill, final report and GDS after a stage run by hand |
| `make checks` | the project's own checks: scan shift, chains, SLVT share, MBIST on the netlist, four-state reset, router V1 cuts beside pin cuts, setup slack through the slice's SRAM pins (`checks-sram-slack-slice`), flat timing (with the SRAM pin slack of every slice copy) and clock tree across both levels |
| `make checks-selftest`, `make dft-selftest` | each own check and the chain table generator on its bad inputs, where each must fail |
| `make dft-tables` | the scan chain tables of [doc/test.rst](doc/test.rst) from the latest databases |
| `make signoff` | every level to GDS, `signoff` whole at both levels and `make checks`; only SIGNOFF PASS at both levels with every check passing signs off (hours, outside CI) |

Make `build/` a link to a folder outside the checkout if you want builds kept between checkouts. The flows take
their thread counts from the make fragments (8 for the slice, 4 for the top), so runs repeat exactly.
