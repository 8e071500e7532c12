Sign-off run 05: slice run 11 and top run 15 judged whole
=========================================================

``signoff run signoff/LEVEL.toml --record`` ran every check at each level, in the four modes at the slow, typical
and fast corners, on the routed databases of slice run 11 and top run 15 (``-j 4`` for the slice, ``-j 8`` for the
top). ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

wcc_slice
---------

Database: slice run 11, as in sign-off run 04, with the pending rows of ea27482. Verdict: ``SIGNOFF OPEN wcc_slice
(not signed off): 24 passed; open: rtl, slack, electrical``. Every figure equals run 04's. The rtl check failed as
in run 04 (6,198 of 8,667 registers' next states), and its row now starts with ``tool:``, because the same check
passes on slice run 10's final netlist, which holds the same logic up to buffers and swapped inputs of symmetric
gates. ``scripts/netlist_compare.py`` reads 0 differences over 33,923 logic cells between the two, and fails on a
copy of run 11's netlist with two inputs of one AO21 swapped. Probes with ``--only rtl`` showed that the check also
fails on the slice's synthesized netlist, and passes (8,836 of 8,836 points) on a synthesized slice whose SRAM banks
keep their own request registers, which synthesis merges across banks that share a request. Slack (-61.2 ps at SS,
160 endpoints, ``eg_ready`` into ``u_egress.eg_data[74]``) and electrical (9 slew pins at SS) are open as before.

wcc_top
-------

Database: top run 15 (``6_final``, RTL of a8142f3, flow of ea27482), with the views and GDS of slice run 11. The
top's rtl row was removed before the run, after ``--only rtl`` on the same database passed in substance and failed
only on the row itself.

Verdict: ``SIGNOFF OPEN wcc_top (not signed off): 25 passed; open: slack, clocks, electrical, levels``. The run
took 79 minutes with eight cores, 70 of them in drc, beside the project's
own checks.

===========  ======  =================================================================================
Check        Result  Figure or cause
===========  ======  =================================================================================
lock         pass
design       pass
bench        pass    every run of the bench
coverage     pass
mutants      pass
gatesim      pass    every run on the synthesized and the final netlist
size         pass    the top's own cells, the slices not counted
equiv        pass
rtl          pass    2 of 25,467 compare points (``u_ingress0.port_ready``, ``u_ingress1.port_ready``) rest
                     on 20,000 random cycles; sign-off runs 02 to 04 read 6,006 of 7,571 registers differing
structure    pass
crossings    pass
placement    pass    48,927 placed cells, 65.9% of the core
macros       pass    the layout holds slice run 11's whole-outline LEF (it failed in run 04 on run 10's LEF)
grid         pass
routing      pass    0 router violations, 985,457 um of signal wire
antenna      n/a     the kit has no antenna rules
power        pass    392.5 mW on the workload at TT, each slice counted at the 61.3 mW of its own run
ir           pass    1.40% (9.8 mV) against 2.0%, fed at 144 points a rail
drc          pass    on the 665 windows that the command drew
lvs          pass
corners      pass
parasitics   pass
slack        open    setup -29.8 ps at SS (78 endpoints, ``g_stamp[0].block_q[24]`` into an in-flight queue
                     gate's enable); hold -4.1, -5.2 and -3.0 ps at SS, TT and FF on one or two endpoints
                     (``eg_ready`` into ``u_egress/done_valid``)
clocks       open    clock slew 126.5 ps at TT on 26 register pins (worst a collector hop register); port
                     skew met
electrical   open    8 pins over the 320 ps slew limit at SS (worst 418.8 ps at the input of repair buffer
                     ``wire7651``) and 2 at TT and FF; no capacitance miss
sdc          pass
constrained  pass
exceptions   pass
levels       open    the slice's own whole run is OPEN, not PASS
goals        pass
===========  ======  =================================================================================

Against sign-off run 04 (top run 13), macros passes on the whole-outline LEF, rtl passes, setup at SS went from
-60.8 to -29.8 ps, hold at FF from -81.4 to -3.0 ps, slew misses at SS from 84 to 8, capacitance misses from 6 to
none, and clock slew at TT from 118.3 ps on 80 pins to 126.5 ps on 26 pins.

The pending rows of the top's slack, electrical, clocks and levels were rewritten after the run with its figures.
