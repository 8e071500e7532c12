Bench 06: writes up to the edge at which the reset takes the ports
==================================================================

The top registers each accepted data write's valid bit in ``stamp_valid`` (``rtl/top/wcc_top.sv``, the stamp
register in front of the in-flight table), and the reset clears it. With that clear removed, every bench run of
9c1a550, the four-state reset simulation of the RTL and every other step of CI still passed. This record gives the
test that was missing, why it shows the fault at the ports, and the runs that show it. No RTL changed.

What the fault does
-------------------

A write accepted at edge ``A`` raises the ingress's ``fresh_valid`` after ``A``, and ``stamp_valid`` loads it at
``A+1``. The top's logic is in reset from edge 2 of the specification's section Reset, so without the clear
``stamp_valid`` keeps, through the whole pulse, what it loaded at edge 1: the write accepted at edge 0. The in-flight
table leaves reset at the same edge as the stamp register, and at that edge it takes the held stamp as a write in
flight: it marks the slot valid with the block of that write. Nothing releases the slot until a new write that is
given the same slot passes stage T. A snoop of that block is held until then (section Snoop: a snoop is matched only
after every write to its block accepted before it has passed stage T), so with no writes after the reset the snoop
is never answered. The specification's section Reset says that a reset drops every write in flight, so the answer
must be a miss, exactly 7 cycles after the accepting edge.

The earlier steps of ``+test=reset`` snoop, after each reset, only blocks that were not written before it, and
writes follow every reset; the four-state reset simulation is covered below.

The new step
------------

``stream_into_reset`` in ``+test=reset`` (``tb/wcc_tb.sv``) queues 24 single-granule writes to new blocks on each
port, lets both ports write at full rate, and pulls ``rst_n`` low while 12 are still queued on each port. After
edge 2, when the ports no longer accept, the bench withdraws what it still offers (the agent shares the reset), so
no write is accepted after the reset. After the readies rise it snoops the blocks of the last four writes accepted
on each port, latest first, and each must answer miss after exactly 7 cycles. Two checks guard the step itself:
each port must have accepted a write at edge 1 or 2 of the reset, and writes may be withdrawn only after edge 2.

On the RTL of 9c1a550 the ports take turns when both write single granules, so port 0 accepted 13 writes, the last
at edge 1, and port 1 accepted 14, the last at edge 2. All eight snoops answered miss after 7 cycles, and
``make bench`` passes its twelve runs.

Runs
----

===================  ============================================================================================
Run                  Command, design and result
===================  ============================================================================================
Bench                ``make bench`` on the RTL of 9c1a550: every run passed; ``+test=reset`` in 1.7 s
Fault, one run       ``+test=reset`` with the clear of ``stamp_valid`` removed (a scratch clone):
                     ``BENCH FAIL (10 errors in reset)``, first "no answer to snoop 17 within 2000 cycles" for
                     port 1's write accepted at edge 0 (block ``00804019``), then the four snoops behind it, which
                     wait in order
Fault, bench         ``make bench`` with the clear removed: 11 runs pass, ``+test=reset`` fails as above
Fault, sign-off      ``signoff run signoff/wcc_top.toml --only lock,design,bench`` with the clear removed:
                     ``FAIL bench 14 of 15 items passed``, ``fail run/test=reset: BENCH FAIL (10 errors in reset)``
Step's check 1       stream drained before the reset (a scratch clone): "reset: port 0 accepted no write at edge 1
                     or 2 of the reset", and the same for port 1
Step's check 2       writes withdrawn at edge 0 (a scratch clone): "bench: writes withdrawn while the ports can
                     still accept them"
===================  ============================================================================================

The four-state reset simulation of the RTL (``scripts/reset_sim.sh rtl``) passes with the clear removed, and still
passed in a scratch clone whose testbench sent a snoop before any write: while the reset pipeline's flops are
unknown after power-up, ``if (!west_rst_n)`` takes its else branch in simulation and loads ``stamp_valid`` from
``fresh_valid``, which is known, so the stamp is 0 when the reset arrives. That simulation cannot show this fault,
and its testbench was not changed.

CI's steps on the RTL with the new step (``make ci-lock ci-function ci-coverage ci-mutants``, 22.5 minutes): bench
15 of 15 items at both levels, line and branch coverage passed at both levels, and the top's mutant draw read 25
of 30 over all modules and 18 of 20 in control logic, with the same survivors as sign-off runs 16 and 18 (9, 15,
22, 23 and 28; 106 and 109 in control). The new step catches no mutant of that draw. The top's mutants stay open on
their row in ``signoff/pending``.
