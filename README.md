# Basswood-WCC

Basswood-WCC is a write-combining cache for compressed framebuffer tiles in a mobile SoC's camera and display
cluster. Camera and display-writeback engines write 32-byte granules on two 256-bit ports; the cache gathers them
into 1 KB blocks (one 16x16-pixel tile) and sends each block whole, with a 16-byte header, on one 256-bit egress
port to the memory-side compressor. A snoop port answers coherent readers. The top level `wcc_top` holds
`NUM_SLICES` copies of the hardened partition `wcc_slice`, each with 32 block entries and nine 256x128 SRAMs. It is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with memory BIST and scan.

![Final top, run 25 (RTL of 69dec96)](runs/top_25_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review table is [doc/design_review.rst](doc/design_review.rst), and scan and memory BIST are
described in [doc/test.rst](doc/test.rst).

## Status

The RTL is that of 69dec96 (specification, section RTL freeze): the egress collector keeps snoop priority along its
stages, so that a snooped block leaves after at most `NUM_SLICES - 1` blocks that had started before the hit, and a
block that a write in flight completes leaves as filled even when a flush, snoop or eviction queued it first. The
bench checks both (runs `snoop_order` and `config`, and `make bench-8` at eight slices).

Both levels are signed off on that RTL. Slice run 17 reads `SIGNOFF PASS` at sign-off run 12 (27 checks;
runs/signoff_12.rst), with setup +4.45 ps at SS, hold +7.3 ps at FF, static drop 0.39% and clock slew 47.6 ps at TT
(flow of 1b3a10f and c0e108c; runs/slice_17_routed.rst). It was built by the stages that `make signoff` runs, with
no hand move: its rows now stand clear of the SRAM grid halo, whose rows have no via from the rails to the straps,
and the floorplan check holds cells out of that band. Top run 25 reads `SIGNOFF PASS` at sign-off run 13 (29
checks; runs/signoff_13.rst, files of d78c0bd), with setup +12.9 ps at SS, hold +3.1 ps at FF, static drop 1.45% and clock slew 51.3 ps at TT.
It was placed, its tree built and routed on the views of slice run 17's tree step, then repaired on its final views by the fix-up, the threshold-voltage stage, the final ECO stage's two passes
and the threshold-voltage stage again (runs/top_25_routed.rst). Paths through the SRAM pins keep 98.2 ps of setup
slack at SS at worst, on the slice alone and in the flat timing of both levels (MBIST mode inputs), against the 40 ps
that the abstract SRAM model needs.

Three of the project's own checks fail on slice run 17 and top run 25 (`make checks` at 638b3ae, flat timing read
again at d78c0bd; runs/signoff_13.rst), so the design is not signed off as a whole:

- Flat timing across both levels misses at test ports only: setup -4.8 ps at SS from `tst_scan_in[5]` to a scan
  input in slice 0 (func and scan_capture; -3.8 ps in mbist), and hold -2.9 ps at FF from a collector register to
  `tst_scan_out[106]` (scan_shift; -1.3 ps in mbist, -0.2 ps in func). Port budgets count from the mean clock arrival,
  which in the flat design lies among the slices' flops, 13 ps later at SS than the register that the top's own
  timing takes. The top's own timing, on the slice's views, reads the `tst_scan_in[5]` path at +48.3 ps: the views
  leave out the 5% derate inside the slice (a view written with the derates removed has the same arcs), about 29 ps
  on this path. Every path between registers meets
  (setup +4.5 ps at SS, hold +3.1 ps at FF), and across the slice boundary every path but the scan inputs keeps
  +12.5 ps of setup at SS and +10.2 ps of hold at FF.
- The clock spread over flops and SRAM pins of both levels is 120.8 ps at SS and 119.7 ps at FF against 100 ps.
  The latest sink arrives at 594.0 ps at SS, within 600 ps, and the slice pins at 201.2 to 215.4 ps, inside their
  280 ps, but the slice's own tree puts its flops about 290 to 390 ps after its pin against the 280 ps of review
  finding 11 (runs/slice_16_tree_stages.rst reads it stage by stage).
- The four-state reset simulation of the routed netlists leaves 5 of 10 control outputs unknown once traffic
  starts. One state bit of entry 0 in each slice's tag (`u_tag.state_q[0][0]`) stays unknown through reset: synthesis
  built its next state as a mux on its own output with the reset folded into both inputs, which the silicon resolves
  to 0 and the gate models do not. Forcing that one net low during reset makes the simulation pass with every
  output known. Since 69dec96 the slices' snoop priority flags carry the unknown into the collector. The repair
  (reset applied after the state's next-state logic, with that wire kept through synthesis) passed the check in a
  trial on the synthesis netlists, but it changes the slice's RTL and needs a new layout of both levels, so it is
  not in the tree (runs/top_25_routed.rst). On the RTL the check passes.

Known weaknesses: at eight slices the bench's `backpressure` run fails (no write accepted within 40,000 cycles). The
top's slot allocator closes both ports while fewer than six slots are free, a reserve sized for the writes that six
slices can buffer, and eight slices can buffer more, so `make bench-8` runs `snoop_order` and `evict` only. Both mutant draws changed with the RTL; new bench
steps catch three more; slice mutants 0, 20, 98, 108 and 110 and top mutant 15 survive, and
runs/bench_05_mutants.rst gives the argument for each (top 9, 22 and 24 survive from bench 04).

The RTL is frozen at c46334d (specification, section RTL freeze). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test.

The figures below come from the commits and runs named beside them (run records are in [runs/](runs/README.rst)).
Sign-off run 12 ran on slice run 17 with the files of 0aeb8ea, and sign-off run 13 on top run 25 beside slice run
17 with the files of d78c0bd, both on the RTL of 69dec96, with no pending row; runs/signoff_12.rst and
runs/signoff_13.rst give their checks.

| Target | Limit | Measured | Where from | State |
|---|---|---|---|---|
| Slice count and size | about 224,000 cells, 6 to 8 slices | first synthesis: slice 41,968 and top 29,351 logic cells, so `NUM_SLICES` = 6 (54 SRAMs); on the RTL of 69dec96 the slice synthesizes to 37,018 cells and the top to 26,128 (sign-off's counts), 225,582 cells over both levels | runs/synth_01_slice_count.rst (915e93b); sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | decided |
| Throughput | at least 969.6 granules per 1000 cycles | 969.7 | bench `+test=workload`, RTL of 69dec96 | met (RTL) |
| Snoop priority at egress | a snooped block leaves after at most `NUM_SLICES - 1` blocks that started before the hit; at most `NUM_SLICES` unsnooped blocks before the last snooped one | six slices: 1 to 3 blocks ahead, and 6 unsnooped (at the bound); eight slices: 1 to 4, and 8; the RTL of 57f3f1f failed with 9 of 15 and 14 | bench `+test=snoop_order` and `make bench-8`, RTL of 69dec96 | met (RTL) |
| MBIST | at most 30,000 cycles, pass per SRAM | 2,570 cycles, 54 of 54 pass (RTL); the routed netlists of slice run 17 (9 of 9 in 2,566 cycles) and of the whole design with top run 25 (54 of 54 in 2,570 cycles) | bench `+test=mbist` (69dec96); `make checks-mbist-slice checks-mbist-top` on slice run 17 and top run 25 (638b3ae) | met |
| Bench | every run passes | 12 of 12 on RTL at both levels (RTL of 69dec96); gate-level: every run and seed on both netlists of slice run 17 and of top run 25 | `make bench` at 09ce361; gatesim in sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met |
| Coverage | 90% of lines and branches | slice 500 of 500 lines and 220 of 220 branches; top 100% of lines and branches (RTL of 69dec96) | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | RTL of 69dec96, bench of 119d69d and later: slice 28 of 30 and 17 of 20 (`signoff --only`), top 26 of 30 and 20 of 20 (sign-off run 13, bench of d78c0bd); survivors in runs/bench_05_mutants.rst | `signoff --only lock,design,mutants` at the slice (119d69d); sign-off run 13 (top run 25, files of d78c0bd) | met |
| Slice placed setup at SS | WNS no worse than about -50 ps | +3.85 ps after repair (-190.9 ps before it), ideal clocks | slice run 17 (RTL of 69dec96, flow of c0e108c) | met (placement) |
| Top placed setup at SS | WNS no worse than about -50 ps | +0.46 ps after repair, ideal clocks, on the views of slice run 17's tree step | top run 25 (RTL of 69dec96, flow of 0aeb8ea) | met (placement) |
| Slice outline and utilization | rectangle, pins north, 53% at start | 96.768 x 351 um, 53.1% at start, 61% routed; rows cut 2.16 um from each SRAM (the SRAM grid halo is 2.0 um) | slice run 05 (c582c28), slice run 14 (4e5244c), slice run 17 (1b3a10f) | met |
| Top outline | 2:1, channels at most 12 um | 802.44 x 401.22 um, channels 10.368 um; 52,041 placed cells, 66.0% | top run 08 (9c7e0f7), same outline in top run 16 (8c91213), `check_top_floorplan.tcl` | met |
| SLVT share | at most 25% of cells | 10.9% of 363,775 cells over six copies of slice run 17 and top run 25 | `make checks-vt` (slice run 17 and top run 25, 638b3ae) | met |
| Scan | every flop on a chain, at most 600 a chain, 16 a slice | slice run 17: 16 chains, longest 556, all 8,887 flops; whole design with top run 25: 112 chains, longest 556, every one of the top's 7,611 flops on exactly one chain; shift simulation through all 16 and all 112 chains | `make checks-scan-slice checks-scan-top checks-chains-slice checks-chains-top` on slice run 17 and top run 25 (638b3ae) | met |
| Four-state reset | no control output unknown after reset | RTL: 10 of 10 known over 699 cycles; routed netlists of slice run 17 and top run 25: 5 of 10 unknown once traffic starts (`wr0_ready`, `wr1_ready`, `eg_valid`, `eg_hdr`, `sn_rsp_hit`), from one tag state bit in each slice that the gate models leave unknown through reset; with that net forced low during reset, 10 of 10 known | `make checks-reset-rtl` in CI (09ce361); `checks-reset-netlist` on slice run 17 and top run 25 (638b3ae) | met on RTL; open on the netlists |
| Port budgets | top as locked; slice 640 ps outside | SDC by mode at both levels; sign-off's sdc, constrained and exceptions checks pass at both levels; across both levels flat the test ports miss (see flat timing) | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met at each level |
| Insertion delay and skew | at most 600 ps, 100 ps across both levels, 280 ps a side | slice run 17 in top run 25 at SS: slice clk pins 201.2 to 215.4 ps, latest sink 594.0 ps, slice flops 505.2 to 594.0 ps (about 290 to 390 ps after their pin); spread over flops and SRAMs 120.8 ps at SS and 119.7 ps at FF | `make checks-clock-tree` on slice run 17 and top run 25 (638b3ae); runs/slice_16_tree_stages.rst | latest sink met; spread and the slice's 280 ps open |
| Setup and hold, every mode, SS and FF, extracted | no negative slack | slice run 17: setup +4.45 ps at SS, hold +7.3 ps at FF; top run 25: setup +12.9 ps at SS, hold +3.1 ps at FF, every mode | sign-off run 12 (slice run 17, files of 0aeb8ea), sign-off run 13 (top run 25, files of d78c0bd) | met |
| SRAM pin setup slack | 40 ps on paths to and from SRAM pins, every mode, at SS | 98.2 ps at worst (MBIST mode, into `wd_in` of bank 7), on slice run 17 alone and in the flat timing of both levels with top run 25; functional mode 345.2 ps into and 614.6 ps out of the SRAMs | `make checks-sram-slack-slice` and the sram-slack line of `checks-flat-timing` (638b3ae) | met |
| Flat timing across both levels | meets | slice run 17 and top run 25: between registers setup +4.5 ps at SS and hold +3.1 ps at FF; fails at test ports: setup -4.8 ps at SS from `tst_scan_in[5]` into slice 0 (func, scan_capture; -3.8 ps in mbist), hold -2.9 ps at FF to `tst_scan_out[106]` (scan_shift; -1.3 ps mbist, -0.2 ps func) | `make checks-flat-timing` (638b3ae; worst paths read again at d78c0bd) | open at the test ports |
| Slew, capacitance and clock slew | within the cells' limits (320 ps, per-cell capacitance); clock slew at most 60 ps at TT | slice run 17: no pin over (worst slew 297.9 ps at SS), clock slew 47.6 ps; top run 25: no pin over, clock slew 51.3 ps, port skew 29.5 ps | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met |
| Static IR drop | 1.0% slice, 2.0% top | slice run 17 0.39% (2.7 mV) on VDD, 0.36% on VSS, with no hand move; top run 25 1.45% (10.1 mV, fed at 144 M8 points a rail, 50 um apart) | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met |
| Routing, DRC, LVS, antennas, macro views | clean; the layout holds the macro views it was made with | slice run 17 and top run 25: 0 router violations, signoff routing, LVS (metal traced to pins, the kit has no LVS deck), DRC (on the windows that the command draws) and macros pass; no router V1 cut within 30 nm of a pin's own V1 cut (40,344 and 30,904 pin cuts); the kit has no antenna rules | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd); `make checks-pin-vias-slice checks-pin-vias-top` (638b3ae) | met |
| Gate-level bench and netlist against RTL | bench passes on the netlists; final netlist matches the RTL | slice run 17 and top run 25: gatesim, equiv and rtl pass (slice rtl 6 of 6, top 7 of 7) | sign-off runs 12 (slice run 17, files of 0aeb8ea) and 13 (top run 25, files of d78c0bd) | met |
| Repair after routing | routed timing repaired by scripted stages | the router's database gets a fix-up (clock drivers sized, or split when already the largest, slew, capacitance and hold, constraints read again on the extracted wires), the threshold-voltage stage (`flow/lib/eco_vt.tcl`), the clock-skew stage (`flow/lib/eco_skew.tcl`, slice) and the final ECO stage (`flow/lib/eco_final.tcl`, top, then the threshold-voltage stage again). Slice run 17: routed -98.0 ps, fix-up -102.2, threshold voltage +2.5, skew +4.45 ps at SS. Top run 25: routed -95.8 ps at SS and -53.6 ps at FF, fix-up -34.8 and -15.5 ps, threshold voltage +1.1 ps, final ECO stage (every net routed again) -2.0 ps and +0.67 ps, its second pass +3.09 ps at FF, threshold voltage again +12.9 ps at SS | slice run 17 (1b3a10f, c0e108c); top run 25 (638b3ae); runs/slice_17_routed.rst, runs/top_25_routed.rst | met |
| CI time | the README's test command from a clean clone in about 20 minutes | 19 minutes (1,164 s) at c90d687 with nothing else running, and 23 minutes (1,367 s) at 09ce361 beside the top's sign-off run; every step passed (clean clone, empty HOME, an environment of PATH, HOME and FLOW_HOME only) | `bash .ci/run` at c90d687 and 09ce361 | met |
| Sign-off | `SIGNOFF PASS` at both levels | slice run 17 `SIGNOFF PASS` (27 checks) and top run 25 `SIGNOFF PASS` (29 checks) on the RTL of 69dec96, with no pending row; `make signoff` also needs every project check, and flat timing, the clock tree and the four-state reset of the netlists fail | sign-off run 12 (slice run 17, files of 0aeb8ea; runs/signoff_12.rst), sign-off run 13 (top run 25, files of d78c0bd; runs/signoff_13.rst); `make checks` at 638b3ae | met at both levels; open as a whole |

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
| `make ci` | the test command (what `.ci/run` runs; 19 minutes (1,164 s) from a clean clone with an empty HOME at c90d687, the checks on RTL beside the slice's placement): locked limits, reference model tests, the four-state reset simulation, the eight-slice snoop order and evict runs, design description and bench on RTL at both levels, line and branch coverage at both levels, mutants, the slice through placement with its floorplan check, the slice's views, the top's synthesis, and `signoff --early` at both levels |
| `make bench`, `make bench-8` | builds the testbench with Verilator and runs its twelve runs; `bench-8` builds it for eight slices and runs the snoop order and evict runs there |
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
