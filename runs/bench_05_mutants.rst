Bench 05: mutant draws on the RTL of 69dec96
============================================

The RTL changes of 69dec96 (snoop priority held along the egress collector, and a block that a write in flight
completes leaves as filled) moved both mutant draws. On the bench of 0aeb8ea, the slice's check
(``signoff run signoff/wcc_slice.toml --only mutants``, mutants in slice 0) caught 27 of 30 mutants over all
modules and 16 of 20 in control logic, above both bars. The top's check caught 24 of 30, two under the bar of 26,
and 19 of 20 in control logic.

Seven of the survivors sit in the reason register of the tag array. Yosys keeps ``reason_q`` as a memory with seven
write ports for each entry, one for each assignment in source order: reset, allocation, snooped, flushed, filled
while OPEN, evicted, and filled while QUEUED. A mutant of "a constant in ``memwr_v2``" inverts one address or data
bit of one such port, and ``mutated.v`` in the check's ``mutants`` folder shows which one. An address mutant writes
the reason into another entry, which shows only when that entry holds a waiting block with another reason at that
moment.

Survivors and outcomes
----------------------

======  =====  ==========================================  =======================================================
Draw    Num.   Place and change                            Outcome
======  =====  ==========================================  =======================================================
slice   14     Entry 3's evicted write lands in entry 7    Caught by a new step of ``+test=snoop``
               (address bit 2), so entry 7 takes the       (``snoop_then_queue``). In seven rounds, 32 open blocks
               reason evicted whenever entry 3 is          in every slice are split into a snooped group and a
               evicted.                                    group that is then evicted by a second write with
                                                           combining off, behind a held egress. Each block has its
                                                           own 7-bit code with three ones and is snooped in the
                                                           rounds of its ones, so every ordered pair of entries is
                                                           split once. Round 0 fails: "block 7 of a slice, snooped
                                                           while open (block 0041002e, slice 0) left with reason 1".
top     23     Slice 4, entry 5's filled write (OPEN)      Caught by the same rounds in ``+test=snoop_order``, with
               lands in entry 13.                          the second group filled by its other 31 granules: "reason
                                                           filled but the block is not complete".
slice   102    ``wcc_slice_tag.sv`` line 319, entry 12:    Caught by a new step of ``+test=config``. The full flag
               the filled write of the QUEUED branch is    of an entry clears one cycle after the entry is freed, so
               made in every state.                        a write that takes an entry in its first FREE cycle
                                                           after a complete block gets the reason filled. With
                                                           combining off, the block is queued at once and leaves as
                                                           filled. The step fills all 32 entries of one slice at a
                                                           time with complete blocks behind a held egress, turns
                                                           combining off and writes 32 single granules, which wait
                                                           for entries. Every single block must leave as evicted.
top     90     ``wcc_slice_tag.sv`` line 305, slice 4,     Caught by the same step of ``+test=config``, through the
               entry 17: the filled write of the OPEN      same stale full flag.
               branch decodes FREE in place of OPEN.
top     14     ``wcc_inflight_table.sv`` line 174: queue   Caught by a new step of ``+test=snoop``: ten new blocks,
               entry 3 never loads the waiting bits of     each written at the edge that accepts its snoop. Each
               a new snoop.                                such snoop waits in the queue, so ten pass every entry
                                                           twice, and the one in entry 3 answers miss before its
                                                           write has passed stage T.
slice   20,    Entry 0's filled write (OPEN) writes        Survive. The full flag stays high from the cycle the
        110    snooped (20), and entry 28's is never       entry is queued until it is freed, so the QUEUED branch
               made (110).                                 writes filled at the next edge, more than 30 cycles
                                                           before the header reads the reason.
slice   98     ``wcc_slice_bist.sv`` line 69:              Survives. The engine would start on a level of
               ``start_last_q`` is held at 0.              ``bist_start`` instead of a rise, but the top's MBIST
                                                           controller sends ``bist_start`` for one cycle at each
                                                           rise of ``tst_mbist_start``, never in two cycles in a
                                                           row. New steps of ``+test=mbist`` hold
                                                           ``tst_mbist_start`` high for 64 cycles after done and
                                                           start a second march, which must take done low after
                                                           the second edge and pass again. Both pass with the
                                                           mutant.
slice   108    ``wcc_slice_bist.sv`` line 51: the first    Survives. Each such write stores the value that the
               operation of march elements 1 to 4          cell already holds, and the last element still reads
               writes instead of reading.                  zeros, so with fault-free SRAMs the contents, timing and
                                                           results are unchanged. Only a faulty cell shows it.
slice   0      ``wcc_slice_egress.sv`` line 467:           Survives, see below.
               ``previous_urgent`` stuck at 0.
top     15     ``wcc_egress_hop.sv`` line 129, stage 0:    Survives, see below.
               the slot 0 priority mark is cleared at
               every beat the stage gives.
top     9,     As in benches 03 and 04.                    Survive. Not looked at again.
        22,
        24
======  =====  ==========================================  =======================================================

Mutant 0 removes the term that keeps ``eg_urgent`` high for a snooped block after its last granule has been read
and before its header is loaded. By then at least 27 of its 32 data beats have left the slice, since at most four
wait in the egress queue and one in the output register. The collector holds at most 8 beats (two in each of the
three stages and two at the port, 10 with eight slices), so the block's first beat has left the port and every
stage is locked on the block. A stage reads its inputs' flags only at a block boundary or while idle. Stage ``h``
takes the header at least ``h`` cycles after the header reached the slice pins, and the flag that it reads then was
formed after that, when the term no longer counts. The beats that a stage took under the flag are cleared from its
own count as they leave, before the header. No choice of input and no beat at the port changes. A snoop that hits
a DRAINING block whose reading has finished was not written as a test for the same reason.

Mutant 15 can clear the mark of a beat that still waits in slot 0. A stage's flag is the OR of its marks and its
inputs' flags, and the slice's flag stays high while any beat of a snooped block is behind its pins. A lost mark
therefore shows only for the last data beat of the last snooped block, once its header is on the slice pins. By
the argument for mutant 0, every later stage is locked on that block and reads no flag before its header.

Two attempts were taken out. A stuck-at-0 cell in every SRAM, placed through a ``bind`` into the SRAM model, made
all 54 result bits fail and caught mutant 108, but sign-off's design check rejects a bench that reaches inside the
design ("1 places where the bench reaches inside the design: tb/wcc_tb.sv:4036 bind fakeram_256x128"). A lone
snooped block of slice 0 or 1 ahead of full blocks of slices 2 and 3 was aimed at mutant 15 under an earlier reading
of the mutant, and did not catch it.

Results
-------

=====================  ===========  ===========  =====
Check                  Before       After        Bar
=====================  ===========  ===========  =====
Slice, all modules     27 of 30     28 of 30     26
Slice, control logic   16 of 20     17 of 20     14
Top, all modules       24 of 30     26 of 30     26
Top, control logic     19 of 20     20 of 20     14
=====================  ===========  ===========  =====

The commands were ``signoff run signoff/wcc_slice.toml --only lock,design,mutants -j 2 --out
/var/cache/wcc-mut/slice_mutants`` (567 s) and ``signoff run signoff/wcc_top.toml --only lock,design,mutants -j 2
--out /var/cache/wcc-mut/top_mutants`` (1,431 s), run side by side. The slice's figures before are those of sign-off
run 12, and the top's come from the same command on the bench of 0aeb8ea (``/var/cache/wcc-mut/top_mutants_before``,
``-j 3``, 1,128 s). Both checks now pass. The top's new catches read as follows::

    14  +test=snoop        snoop of block 00403402 accepted at cycle 68167 answered miss, but the write to
                           granule 2 accepted on port 0 at cycle 68167 has not left the egress port
    23  +test=snoop_order  egress block 00a20c52 (header at cycle 51778): reason filled but the block is not complete
    90  +test=config       egress block 00602926 (header at cycle 22454): reason filled but the block is not complete

``make bench`` passes all twelve runs, and ``make bench-8`` passes ``+test=snoop_order`` with eight slices in 17.3 s.
The new steps lengthen four runs, and the watchdog of ``+test=snoop`` and ``+test=snoop_order`` is raised to
160,000 cycles. The bench as a whole went from about 17 s to 28 s in the check's own runs (``bench0``) and took 36 s
under ``make bench`` on a shared machine, close to the 40 s that sign-off allows for all runs together.

=====================  ===================  ===================
Run                    Simulated, before    Simulated, after
=====================  ===================  ===================
``+test=snoop``        20 us                69 us
``+test=snoop_order``  16 us                87 us
``+test=config``       6 us                 26 us
``+test=mbist``        4 us                 7 us
=====================  ===================  ===================
