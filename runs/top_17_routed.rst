Top run 17: port register floor in the tree step, a repair round that routes every net again
============================================================================================

The run took the top from run 16's synthesis and floorplan (RTL of a8142f3) through placement, the clock tree,
global and detailed routing (``make top-place``, ``top-cts``, ``top-global-route`` with ``TOP_DO=do-``, eight
threads) on the views that the slice flow wrote from slice run 14's tree step, then through the repair round
(``make top-eco``, flow of 4e5244c) and the final steps on the views of slice run 14's final layout. The GDS holds
slice run 14's final layout. Against run 16 it has: a floor for the port registers' clock arrival in the tree step
(``post_cts.tcl``, 161f89d), V1 keep-outs over the cuts inside the pins of clock gates and five other masters while
the round's router runs, clock drivers made larger where a register clock pin reads over 65 ps at SS, hold repaired
to 25 ps, and a round that routes every net again (``ECO_GLOBAL_ROUTE=1``, a0c1908).

.. image:: top_17_routed.png
   :width: 600

The picture shows the routed top: the six slices along the south, buffers in orange along the strip, other cells
and fill in grey.

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Placement and its repair        +0.6 ps after repair
Clock tree and its repair       1,675 port registers found; slice clk pins 224.8 / 227.7 / 231.1 ps, top registers
                                493.0 / 526.9 / 544.9 ps (least / mean / latest), spread 51.9 ps (run 16: 491.4 /
                                539.3 / 559.1 ps); hold repair stopped at its buffer share (RSZ-0060) with 7,580
                                buffers
Global routing and its repair   no overflow; M6 12.1%, M7 1.4%; setup -12.8 ps (run 16: -24.7 ps), hold -60.6 ps
Detailed routing                0 violations, 983,974 um, 39 min with eight threads
Routed, extracted               setup -48.7 ps at SS, hold -66.6 ps at SS and -53.5 ps at FF (run 16: -51.3 and
                                -44.6 ps)
Repair round                    97 buffers and 4 resized cells on 110 nets for slew, 13 clock drivers made
                                larger, setup repair to an estimated +0.4 ps, hold repair stopped at -39.4 ps on
                                a collector hop's scan input (RSZ-0064) and 1,318 buffers in chains for 25 ps of
                                hold, 16 nets repaired again for slew; 28,220 nets touched, every net routed again,
                                486 V1 keep-outs, 0 router violations after 8 iterations, 1,004,380 um; setup
                                -67.3 ps at SS (TNS -2,172 ps), hold
                                -7.6 ps at FF (TNS -11.1 ps)
==============================  ==================================================================================

A first round with a separate hold pass at 40 ps on every path from the input ports had chained 473 input pins in
about 30 minutes, one timing query a buffer, when it was stopped; the 25 ps margin now covers the inputs.

The round
---------

The round made setup worse, from -48.7 to -67.3 ps at SS, while its setup repair, which estimated the nets it
touched from their placement, read +0.4 ps. The worst paths run from ``hop_done[75]`` through about a dozen gates
of the in-flight queue's wait logic, several of them small low-drive cells at 80 to 160 ps of slew, into the
enables of the in-flight queue gates ``u_inflight/g_queue[*].u_gate``, whose clock arrives 131 ps before the launch
register's (398.2 against 529.7 ps at SS); next come ``u_reset/middle_rst_n`` into ``release_mid_q[0]`` (-37.8 ps)
and ``g_stamp[0].block_q[13]`` into ``u_inflight/queue_wait`` (about -23 ps). The hold misses at FF are on scan
inputs inside the collector hop ``g_collect[2]``, where hold repair had already stopped.

Both V1 pin-cut checks pass on the final layout: no router V1 cut out of line within 30 nm of a pin's own V1 cut
at the top (30,906 pin cuts) or in the slice (39,621), where top run 16 and slice run 13 had four each; the top's
drc row was taken out before the sign-off run on that evidence.

Sign-off run 07 (runs/signoff_07.rst) read ``SIGNOFF OPEN`` with 25 checks passing: setup -67.3 ps at SS on 130
endpoints, hold -7.6 ps at FF on 6, 45 slew pins at SS (worst 427.7 ps) and 2 capacitance pins, clock slew 86.2 ps
at TT on 39 register clock pins (run 16: 87.5 ps on 58), port skew within 50 ps (run 16: 52.6 ps), drc passing on
665 windows (run 16: 3 V1.S.2 markers), IR 1.41%, power 395.4 mW.

What is left
------------

* Setup at SS on the in-flight queue gates' enables: the gate's clock comes early, and the round's estimates did
  not see the miss. Run 16's round, on the incremental router with global-route estimates, had taken the same
  paths to -21.2 ps.
* Hold at FF inside ``g_collect[2]``: a fix-up like the slice's (``slice-eco-fixup``) was not run at the top for
  lack of time.
