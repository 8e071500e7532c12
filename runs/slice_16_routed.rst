Slice run 16: gated leaf groups cut shorter, three half buffers, and the pins of the top's slice master
=======================================================================================================

The run took the slice from a new synthesis of the RTL of c2ef170 through the whole flow (``make slice-place``,
``slice-cts``, ``slice-final``) with six threads, with the clock plan and fix-up of 3ec39d7, and the pins from the
position file of a4ffb11 (slice run 14's pin centres and sizes). Run 16b is its final database after a second
fix-up (``make slice-eco-pins``, flow of 0a1d30b) that gave the pins the exact shapes of the slice master in the
top's layout; it lost setup and is not used. Run 16c, the slice that the top now holds, is run 16's own final
database after three small scripted stages that route only the nets they touch (flow of 094f4ac and d664b03):
``make slice-pins``, ``slice-eco-move``, ``slice-eco-skew`` and ``slice-finish``.

.. image:: slice_16_routed.png
   :width: 180

The picture shows run 16c's routed slice: SRAMs in red, flops in blue, other logic in green, buffers in orange,
taps and fill in grey.

What changed against run 15
---------------------------

* Clock gates: a gated leaf group of 12 registers or more is cut again until it lies within 28 um, and the
  ICGx8DC drives groups from 12 registers (sign-off run 08 read clock slew 82.4 ps at TT on 15 pins behind granule
  row gates of 16 registers over 35 to 39 um). A first tree that cut every gated group to 16 registers and 28 um
  made 1,015 gate copies where run 15 had 615; their enables, spread over more copies, missed setup by 90.3 ps
  after the tree step's repair, and that tree was discarded before routing.
* Trunk: the eight quarter buffers hang on three half buffers, cut north to south where the longest half is
  shortest (here 2, 2 and 4 quarters, longest half 95.3 um), where run 15 hung four on each of two (north half over
  161 um, 91 ps of slew at SS).
* Fix-up: hold to 15 ps (run 15b: 10 ps, after which its routing left one scan input at -4.3 ps), clock drivers
  sized from 60 ps at SS (65 ps), and the constraints read again on the extracted wires, so that the port budgets
  count from the register that sign-off takes.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Placement and its repair        -200.3 ps before repair, then -2.2 ps, TNS -3.7 ps (run 15: -113.5 and -5.6 ps)
Clock tree and its repair       706 gate copies, 865 leaf groups; flops 312.2 to 371.0 ps at SS (mean 326.1 ps),
                                SRAM clock pins 282.4 to 311.2 ps (run 15: flops 312.1 to 378.0 ps); setup
                                -0.11 ps and hold +9.27 ps after repair
Global routing and its repair   no overflow, M3 73.2%, M5 55.0%; setup -52.6 ps before repair, +0.43 ps after
Detailed routing                0 violations, 760,686 um, 40 minutes with six threads
Routed, extracted               setup -90.9 ps at SS (run 15: -58.4 ps), hold +3.5 ps at FF
Fix-up                          -87.0 ps at SS, hold +12.0 ps at FF; 15 clock drivers made larger (5 SRAM clock
                                buffers, 10 granule row gates), 14 hold chain buffers
Threshold-voltage stage         -1.6 ps at SS on one endpoint, 753 cells made SLVT; hold +12.0 ps at FF
Final report (run 16)           setup -1.56 ps, hold +7.05 ps
==============================  ==================================================================================

The routed setup is 91 ps worse than the global-route estimate (run 15: 98 ps). The worst routed paths start at the
one-hot register of the entry allocated last cycle (``u_tag.alloc_last_onehot``) and end at the tag unit's entry
select; 238 endpoints missed, most in the tag unit, the granule row gates' enables and the egress output
registers. On the last one the launching register's leaf arrives 347.5 ps after the pin behind three of the tree
step's delay buffers, and the capturing register's 304.7 ps behind two, so routing left 43 ps of skew against the
path that the tree step had balanced on estimated wires.

The pins
--------

Run 16 placed its pins with ``place_pin`` at the centres and sizes that the position file of a4ffb11 gave. Its
LEF then had every pin 1 nm deeper than slice run 14's (350.962 against 350.963 um) and the clk pin one M5 track
(48 nm) east, since ``pins.tcl`` placed clk at the middle of the edge first and then again from the file. The top's
layout holds slice run 14's LEF, and sign-off's macros check compares the two, so run 16 could not go into the top
as it was. The position file now lists the exact box of each pin of the slice master in top run 18's layout, in
database units, and ``pins.tcl`` sets those boxes through the database. A placement from the new file (two
threads) had all 721 pins equal to the master, and passed ``make slice-check``.

Run 16b
-------

Run 16b set the pins with a second fix-up (``make slice-eco-pins`` at 0a1d30b, since replaced): the pins took the
file's shapes, setup was repaired by sizing alone (one pin swap, +0.1 ps estimated), hold to 15 ps (158
buffers), and every wire was routed again from the guides. Its LEF then equalled the top's slice master, but
routed setup at SS went from -1.6 to -12.7 ps, and the threshold-voltage stage, with 32 more cells, reached only
-10.3 ps on two endpoints (the tag gate enable of entry 31 and one entry select). Slew repair in that fix-up
stopped on 25 nets without a whole global route (RSZ-0074), since the database had been fixed up once already.
Sign-off run 09 judged it (runs/signoff_09.rst): slack open at -10.3 ps, clock slew within its limit (44.2 ps at
TT), static drop 1.127% on VSS at ``clk_quarter_5``, over the 1.0% limit.

Run 16c
-------

Run 16c started again from run 16's threshold-voltage output (setup -1.6 ps at SS):

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Pins (``slice-pins``)           507 pin shapes set 1 nm shallower and the clk pin one track west; only the clk net
                                routed again, 0 router violations, timing unchanged. A first try kept the trunk's
                                rule of twice the spacing and read 51 spacing markers between trunk pin stubs
                                and the rails, which the full routing had passed; the rule now comes off before
                                this routing. Another try stopped once on DRT-1231 and routed again.
Move (``slice-eco-move``)       ``clk_quarter_5`` 2.16 um north, out of the rows at 85.3 and 85.9 um that lie in
                                the mask bank's 2 um grid halo (no rail-to-strap vias over the bank's width);
                                4 cells moved, 13 nets routed again, 0 router violations
Skew (``slice-eco-skew``)       4 clock cells one threshold voltage slower (two leaf drivers, two delay buffers):
                                setup +0.7 ps at SS, hold +11.2 ps at FF
Final report                    setup +0.68 ps, hold +7.03 ps
==============================  ==================================================================================

Its LEF equals the one in the top's layout (``diff`` of the written LEF against slice run 14's: no difference).
Sign-off run 10 judged it ``SIGNOFF PASS`` (runs/signoff_10.rst): setup +0.68 ps at SS, hold +11.2 ps at FF,
static drop 0.46% on VSS (run 16b: 1.127%), clock slew 46.9 ps at TT, 63.4 mW on the workload.

The slice checks on run 16c pass (``make checks-scan-slice checks-chains-slice checks-mbist-slice
checks-pin-vias-slice CHECKS_DIR=build/checks_s16c``): 16 chains shift exactly their length (longest 554), every
one of 8,859 flops on exactly one chain, the 9 SRAMs pass MBIST on the netlist in 2,566 cycles, and no router V1
cut stands within 30 nm of a pin's own V1 cut (40,275 pin cuts).

Left open
---------

* The slice's tree still takes 312 to 371 ps at SS at the tree step (budget 280 ps, review finding 11).
* Routed setup came out 91 ps under the global-route estimate, and the final margin is +0.68 ps.
* The mask bank's grid halo leaves two rows of rails with no strap via over the bank; only the one clock buffer
  found there was moved. The flow's placement does not keep strong drivers out of those rows.
