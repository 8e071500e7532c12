Slice run 18 rebuilt by ``make slice-final``, and sign-off runs 17 and 18
=========================================================================

Slice run 18's sign-off pass (sign-off run 15) rested on a swap of the egress output clock gate that ran by hand
(``make slice-eco-swap``), and ``slice-final``, which ``make signoff`` runs, did not take it. From c380a1e,
``slice-final`` runs the port-clock stage (``make slice-eco-port-clock``, ``flow/lib/eco_port_clock.tcl``) between
the last threshold-voltage pass and the final ECO stage. It finds the registers on port paths by timing query with
the test ports held at 0, measures each one's clock arrival against the mean of all registers, and where one lies
more than 45 ps from the mean at some corner (10% inside the 50 ps that sign-off allows) swaps its leaf clock
driver to the next faster or slower threshold-voltage twin, with no wire changed.

The slice was then built twice with the files of c380a1e, eight threads, and each time compared database by
database with slice run 18 (SHA-1 of the files):

- From run 18's router database (``5_route_routed.odb``), the stages of ``slice-final`` after routing, one make
  target at a time (fix-up, threshold voltage, clock skew, threshold voltage twice, port clock, final ECO,
  ``slice-finish``), 22:48 to 00:00. The database after the clock-skew stage equals run 18a's, the one after the
  port-clock stage equals the input of run 18's final ECO stage (the database that the hand swap gave), and
  ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal run 18's. The SPEF differs only in its date line.
- From a clean clone of c380a1e, ``make slice-final`` from synthesis, 23:58 onward beside the sign-off runs below.
  Synthesis, placement, clock tree and the router's database equal run 18's. ``5_1_grt.odb`` differs in 512,204
  bytes of the same length while its log matches line for line but the run time; the detailed router's output from
  it equals run 18's, so the difference does not reach the layout. The database after the port-clock stage equals
  the input of run 18's final ECO stage.
  The final ECO stage's output and ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal run 18's; the GDS
  differs (the merge writes its own date). ``make slice-final`` ended at 02:40.

The port-clock stage's reading on both builds:

==========================  ===================================================================================
Reading                     Figure
==========================  ===================================================================================
Registers on port paths     1,356
Before the swap             mean clock arrival 302.0 ps at SS, ``u_egress.eg_data[20]`` +50.3 ps; 220.3 ps and
                            +31.3 ps at FF (sign-off run 14 on run 18a: 50.3 ps against a mean of 302.0 ps)
Swap                        ``u_egress.u_out_gate.u_icg`` ICGx8DC_ASAP7_75t_R to ICGx8DC_ASAP7_75t_L
After the swap              +43.5 ps at SS, +30.2 ps at FF; setup +3.05 ps at SS and hold +5.13 ps at FF, as before
==========================  ===================================================================================

The layout is run 18's, so its picture is runs/slice_18_routed.png, drawn from run 18's final database, which
equals the rebuilt one; the top's is runs/top_26_final.png.

``make slice-abstract`` on the rebuilt slice wrote the LEF, the three timing views and the clock figures byte for
byte as run 18's; ``constraints/wcc_top/slice_clock.tcl`` is unchanged.

Sign-off run 17, slice run 18 as rebuilt
----------------------------------------

``signoff run signoff/wcc_slice.toml -j 8 --record`` at c380a1e, 30 minutes beside the clean build:
``SIGNOFF PASS wcc_slice: 27 passed``. Every figure equals sign-off run 15's: setup +3.10 ps at SS, hold +2.69 ps
at FF, static drop 0.49% (3.4 mV), clock slew 44.0 ps at TT, port skew 43.4 ps against 50 ps, 62.98 mW,
751,041 um of signal wire, 36,388 cells at synthesis. ``--record`` wrote the same 14 figures to
``runs/signoff.csv``, which did not change.

Sign-off run 18, top run 26 on the same views
---------------------------------------------

``signoff run signoff/wcc_top.toml -j 7 --record`` at c380a1e on top run 26 with the rebuilt slice's views and
GDS, 2 h 2 min beside the clean build: ``SIGNOFF OPEN wcc_top (not signed off): 27 passed; open: mutants,
electrical``, both on their rows in ``signoff/pending`` (sign-off run 16 read ``SIGNOFF FAIL`` with the same two
checks, before those rows were written). Every figure and every failed item equals sign-off run 16's. Setup at SS
is +7.57 ps at worst, in the MBIST mode (+7.7 ps in the functional and scan capture modes), hold at FF +1.87 ps
(functional), static drop 1.44%, clock slew 52.9 ps at TT, port skew 29.5 ps, 403.2 mW; electrical: slice 5's
``sn_addr[22]`` 338.6 ps and slice 0's ``sn_addr[28]`` 338.1 ps of slew at SS against 320 ps, 24.19 fF against
23.04 fF at ``g_spine[1].u_hop/u_stage/_1420_/Y``; mutants 25 of 30 (survivors 9, 15, 22, 23 and 28); drc on 665
of 3,321 windows with no marker in a judged rule.

``make checks``
---------------

``make checks CHECKS_THREADS=8`` at c380a1e on the rebuilt slice and top run 26, 48 minutes after the sign-off
runs: every check passes but the clock tree, with sign-off run 16's figures (runs/signoff_15.rst). Four-state
reset of the RTL and of the netlists, scan shift through all 16 and all 112 chains (longest 556), SLVT 12.7% of
357,939 cells, MBIST on the netlists (9 SRAMs in 2,566 cycles, 54 in 2,570), router V1 cuts (40,386 and 30,904
pin cuts), SRAM pin slack 125.6 ps at SS, flat timing setup +3.1 ps at SS and hold +1.3 ps at FF in every mode:
pass. Clock tree: spread 114.5 ps at SS and 119.7 ps at FF against 100 ps, fail (``signoff/pending``).
