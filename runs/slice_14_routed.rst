Slice run 14: repeaters on long wires, a repair round that routes every net again
==================================================================================

The run took the slice from slice run 13's placement before its detailed placement (the same netlist and
floorplan) through placement repair, the clock tree, routing, the repair round, the final report and the views, on
the flow of 161f89d to 75666ad, with eight threads. Against run 13 it repeats every placed wire longer than 80 um
before setup repair (``repair_design -max_wire_length``), and its repair round repeats wires longer than 100 um and
keeps the router's V1 cuts off the V1 cuts inside clock gate pins. Run 13's worst routed paths had lost 98 ps on
one 175-um wire.

.. image:: slice_14_routed.png
   :width: 180

The picture shows the routed slice: SRAMs in red, flops in blue, other logic in green, buffers in orange, taps and
fill in grey.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Placement and its repair        -184.0 ps before repair; 1,926 repeaters on 1,728 wires longer than 80 um, then
                                setup repair: -30.9 ps, TNS -493 ps (run 13: -16.5 ps, TNS -105 ps)
Clock tree and its repair       as run 13 (flops 313.4 to 373.5 ps at SS, SRAM clock pins 291.1 to 316.1 ps);
                                setup -25.8 ps, TNS -247 ps, 3,880 hold buffers
Global routing and its repair   no overflow, M3 74%, M5 55%; -53.6 ps (run 13: -25.6 ps)
Detailed routing                0 violations, 770,409 um, 24 min with eight threads
Routed, extracted               setup -71.4 ps at SS (run 13: -83.8 ps), hold +1.8 ps at FF (run 13: -10.7 ps)
Repair round                    146 buffers on 139 nets for slew and wire length, 2,129 hold buffers and 47 in
                                chains for 15 ps of hold, 30 more repeaters, 6,443 nets touched, every net routed
                                again, 0 router violations after 7 iterations, 771,334 um, 31 min; setup -62.7 ps
                                at SS (TNS -4,880 ps), hold -4.6 ps at FF (TNS -15.0 ps); 20,466 um2, 61%
Fix-up (final)                  8 clock gates made larger, 61 hold buffers for 10 ps of hold, 221 nets touched and
                                routed again on the incremental router, 0 router violations; slew repair stopped
                                twice (RSZ-0074, no tree from the global routes of one net); setup -69.2 ps at SS
                                (TNS -5,827 ps), hold +9.0 ps at FF; 20,471 um2, 61%
==============================  ==================================================================================

The repair round
----------------

Five rounds on the routed database stopped in incremental global routing with an edge usage of 65,535 against
3,300 (GRT-0228): with clock drivers made larger and wires repeated every 80 um (in setup repair), at 100 um (in
setup repair), with setup repair kept from buffering (as the touched nets were routed again), without the clock
driver sizing (in setup repair), and with every net routed globally again before repair (as the touched nets were
routed again, in M6). Three of the logs kept name the same global routing cell, (46, 362). Before each stop the
router had warned that it could not rebuild nets from their guides in the database, since their pins had moved
(GRT-0304, "pins not covered"); the nets are driven by repeaters and buffers that placement repair and setup
repair had put in or resized. Where setup repair undoes a move the router rebuilds the net from those guides, and
the usage that it then takes away was never counted.

The round now keeps the incremental router closed (``ECO_GLOBAL_ROUTE=1``, a0c1908): the nets that repair touches
are estimated from their placement, and every net is routed globally again after repair, which takes 76 s. Two
rounds ran that way from the routed database:

==================================  ===================  ==================  ===========================
Round                               Estimated in repair  After routing (SS)  Hold after routing (FF)
==================================  ===================  ==================  ===========================
Sixth, nine clock gates larger      -43.3 ps             -77.4 ps            -5.8 ps on 11 endpoints
Seventh, clock drivers left alone   -30.4 ps             -62.7 ps            -4.6 ps on 6 endpoints
==================================  ===================  ==================  ===========================

The seventh is the one taken, with the fix-up below. Two things stand out:

* The estimates in repair are optimistic by 32 to 34 ps on the worst path, so setup repair stops early. Run 13's
  round, which estimated from global routes, was no closer: -36.1 ps in repair, -73.3 ps after routing.
* Hold at FF misses on the same scan inputs in ``u_pipe`` in both rounds (worst ``u_pipe.m_data_q[39]`` into
  ``u_pipe.write_data[35]/SI``), 19.6 ps under the 15 ps that repair had left. The capture clock of that path
  runs through ``clk_tier_29`` and a ``u_w_data_gate`` clock gate, the launch clock through ``clk_tier_27``; with
  every net routed again, the clock nets too, the capture clock came later than in the extracted database that
  repair read. Run 13's round, which kept the global routes of untouched nets, moved hold by 4.2 ps.

The fix-up
----------

On the seventh round's database, sign-off (runs/signoff_07.rst, first slice run) read setup -62.7 ps at SS, hold
-4.6 ps at FF on 6 endpoints, 30 pins at SS over the slew limit (worst 367.8 ps), clock slew 67.6 ps at TT on 7
register clock pins, and static IR drop 1.03% on VSS against 1.0% at the clock buffer ``clk_quarter_5``. The
fix-up (``make slice-eco-fixup``, 4e5244c) is a second round without setup repair and on the incremental router,
so that no move is undone and the nets it leaves alone keep their global routes: it made eight clock gates larger,
repaired hold to 10 ps with 61 buffers and routed 221 nets again. Hold came out at +9.0 ps at FF, 1.0 ps under
what repair had left, where the full rounds had moved it by up to 19.6 ps. Setup went from -62.7 to -69.2 ps at
SS. Its slew repair stopped at once, twice, on a net whose global route reaches two of its three pins (RSZ-0074),
so the slew misses were not worked on.

A first try at a fix-up that kept every other wire in the database and routed only the touched nets stopped in
detailed routing on a scan enable pin without an access point (DRT-1231); the detailed router took every net's
guides again in any case (track assignment over the whole slice), so that script was not kept.

Sign-off
--------

Sign-off run 07 (runs/signoff_07.rst) read the final database: ``SIGNOFF FAIL`` with 23 checks passing. Hold now
meets at every corner, clock slew at the register clock pins is within 60 ps at TT (run 13: 63.0 ps on 7 pins),
and rtl passes on the final netlist (6 of 6 items), so the two rows for them are gone. Setup misses by 69.2 ps at
SS on 246 endpoints and two outputs (``bist_fail[2]``, -14.8 ps); 34 pins at SS are over the slew limit, worst
358.4 ps; static IR drop on VSS is 1.026% against 1.0% at the clock buffer ``clk_quarter_5`` (run 13: 0.92%). The
project's own checks on the final database pass: 16 chains, longest 553, all 8,833 flops, shift simulation through
every chain, MBIST on the netlist (9 SRAMs in 2,566 cycles), and no router V1 cut out of line within 30 nm of a
pin's own V1 cut (run 13: 4). The chain list is the one that global placement wrote for run 13's placement, from
which this run starts.

What is left
------------

* Setup misses at SS. After the round the worst paths started at ``u_tag.alloc_last_entry_q`` and ended at tag
  entry clock gates' enables (``u_tag.g_entry[26].u_tag_gate``), then came ``eg_ready`` into the egress data
  registers ``u_egress.eg_data`` (down to -60.0 ps), which the port's 330 ps budget and the spread of those
  registers down the column set, and ``u_egress.eg_valid`` into a write data gate's enable. These need RTL or
  floorplan work; the repair round cannot close them.
* The slew misses, since the round repairs them on estimates and the fix-up's slew repair did not run.
* The IR drop at ``clk_quarter_5``: the supply grid and the tree's buffer places were not changed.
