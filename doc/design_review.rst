Basswood-WCC design review
==========================

The architecture was reviewed against the requirements alone before any design work, by working concrete cases
through it and recomputing its budgets. Findings 1 to 12 come from that review. The fixed design was then reviewed
again in the same way, and findings 13 to 15 are the three cases of that second pass. Their fixes added the hold
registers in the merge, the in-flight write table and the minimum reset pulse. Every fix below is part of the
Basswood-WCC specification.

A test named ``+test=NAME`` is a run of the top-level testbench, which ``make bench`` runs in full. A model variant
is a run of ``make model`` that brings back the rejected rule and must fail, and its trace is replayed as a case in
``tests/cases`` by ``make model-test``. A check marked pending has not run yet, so it does not cover the finding yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 4K raster at full rate fills a tile row's 240 blocks together on its 16th line. The next row then finds
       few FREE entries, and each later miss evicted a block holding 2 of its 32 granules, so blocks left in 16
       pieces and throughput fell to about 60 granules per thousand cycles.
     - serious
     - A miss with no FREE entry waits. The oldest entry is evicted only when all 32 are OPEN, once for each
       waiting write. The 32-in-33 rate is stated for full blocks in block order, and a full-width raster runs at
       about half that rate.
     - ``+test=raster`` (a 3072-pixel tile row with six slices), ``+test=workload``, ``+test=evict`` (a miss
       while one entry drains waits)
   * - 2
     - Partial writes to granules 0 and 1 of one entry, one or two cycles apart, both read mask row {e, 0} before
       the first writes it, and the second writes back the old mask of granule 0. A read and a write to one bank
       could also meet on one edge.
     - serious
     - M takes data by granule and masks by mask row from the write in W and from a register holding the last
       bank write. A partial write waits in T while M holds a write to its data pair or any partial write.
     - ``+test=partial`` (one granule at spacings of 0 to 2 cycles, one mask row, the write two ahead),
       pipeline model variant ``FORWARD_LAST_WRITE`` (case ``merge_forward_two_apart``)
   * - 3
     - Block X is QUEUED in entry 3 behind 20 others when an overlay write allocates entry 7 for X. A snoop gave
       only entry 7 priority, so the newer copy left first and memory kept the old granule.
     - serious
     - A snoop hit gives every entry of the block priority, and entries of one block leave in allocation order.
     - ``+test=snoop`` (an old queued copy and a new open copy), message model variant
       ``SNOOP_PRIORITY_FOR_BLOCK`` (case ``snoop_priority_keeps_copy_order``)
   * - 4
     - A write to X is accepted while the bus stalls for a FREE entry. A snoop of X accepted 20 cycles later
       reaches the tag array first and misses, and the write is stored afterwards.
     - serious
     - A snoop is matched only after the earlier writes have passed stage T (narrowed by finding 14).
     - ``+test=snoop`` (writes stalled behind a slice with no free entry), ``+test=random``, message model
       variant ``SNOOP_WAITS_FOR_WRITES`` (case ``snoop_waits_for_earlier_write``)
   * - 5
     - A slice has read the last granule of block A and freed the entry while ``eg_ready`` is low and the header
       still waits in the egress stages. A snoop of A misses, and the reader reads stale memory.
     - serious
     - An entry stays DRAINING, and matched by snoops, until the egress port has accepted its header and the slice
       has been told.
     - ``+test=snoop`` (a block draining under back pressure, a header waiting at the port),
       ``+test=backpressure``, message model variant ``DRAINING_UNTIL_HEADER`` (case
       ``snoop_hits_draining_block``)
   * - 6
     - A registered ``tst_scan_en`` sits on a chain, so in the first shift cycle it loads its neighbour's bit, and
       a 0 makes the chains capture. Case analysis on the pin also stops at the register.
     - serious
     - The three mode inputs are buffered, not registered, and the scan pins connect straight to the chain ends.
     - ``scripts/scan_shift_sim.sh`` on the slice and the top
   * - 7
     - A slice above about 27,700 cells makes 7 slices the best count. Seven slices in the stated outline give
       700 x 400 um (1.75:1), and a 4K tile row needs 35 entries a slice against 32.
     - serious
     - The raster claim is made per slice count. With fewer slices the top keeps 2:1, the strip's ends widen and
       the slice outline is recomputed at 53%.
     - ``scripts/check_floorplan.tcl`` (slice run 03), ``scripts/check_top_floorplan.tcl`` (top run 03),
       ``+test=raster``
   * - 8
     - After the overlay of finding 3, the next write to X matched QUEUED entry 3 and allocated entry 8 beside
       OPEN entry 7, which left two OPEN copies of one block.
     - minor
     - A write that hits an OPEN entry uses it. Only a write without an OPEN hit allocates.
     - ``+test=snoop``, ``+test=random``, message model (a block never has two OPEN entries)
   * - 9
     - 550 ps for the top, 420 ps for the slice and 30 ps of uncertainty filled the cycle, while about 280 ps of
       unshared tree on each side costs 28 to 56 ps of derate and up to 60 ps of skew. Flat timing fails by 88 to
       116 ps.
     - moderate
     - The slice gets 330 ps, and 90 ps are kept for skew and derate between the levels.
     - flat timing across both levels (``make checks-flat-timing`` on slice run 18 and top run 26, commit 0293d32,
       RTL of 940a655): met in every mode at both corners, setup +3.1 ps at SS and hold +1.3 ps at FF, and across
       the boundary +12.4 ps of setup at SS (scan inputs) and +1.3 ps of hold at FF, so the reserve holds. The
       slice's views carry its derates on their setup and hold arcs and the top's budgets count from the mean
       clock arrival of both levels (specification, section Port budgets), so the top's own timing follows flat
       timing across the boundary
   * - 10
     - Over 64 blocks one lost cycle gives 969.2 against the minimum of 969.6, and counting from the first
       accepted granule gives about 960.
     - moderate
     - The window is counted at the egress port from the first beat of a block to the header of the last, after
       warm-up, over at least 320 blocks.
     - ``+test=workload`` (969.7 over 320 blocks)
   * - 11
     - A nominal 560 ps to the flops plus up to 100 ps of spread reaches 620 ps, and the 5% late derate adds
       28 ps, against the 600 ps limit.
     - moderate
     - 280 ps a side is the latest arrival at SS with the late derate, so no sink passes 560 ps. The mean target
       is about 250 ps a side.
     - clock tree of both levels (``make checks-clock-tree`` on slice run 18 and top run 26, commit 0293d32,
       RTL of 940a655): run, and not met. The slice pins arrive at 202.4 to 216.0 ps, inside their 280 ps, and
       the latest sink at 596.5 ps at SS, but the slice's flops arrive at 506.9 to 596.5 ps, about 290 to 380 ps
       after their pin, and the spread over both levels is 114.5 ps at SS and 119.7 ps at FF against 100 ps.
       Where the slice's tree spends its time, stage by stage, and what a tree within 280 ps needs is in
       runs/slice_16_tree_stages.rst
   * - 12
     - Beat 17 of a block waits with ``eg_ready`` low when ``rst_n`` falls or ``tst_mbist_mode`` rises, and the
       receiver sees too many data beats before a header.
     - moderate
     - ``eg_valid`` falls in reset and the receiver, which shares the reset, discards the block cut short. Modes
       change only while ``rst_n`` is low.
     - ``+test=reset`` (a block held mid-way at the egress port), ``+test=mbist`` (mode changes under reset),
       ``scripts/reset_sim.sh``
   * - 13
     - An egress read takes a bank in the cycle in which a full write C needs it to write, so C waits in W and
       partial write P waits in M. P read before partial write A was stored, and the register of the previous
       cycle's bank write no longer holds A, so P writes back without A's bytes.
     - serious
     - Fixed. A merge stalled in M keeps its merged data and mask in hold registers. The egress yields the bank to
       M while a partial write is in R or D, so M never stalls with read data still to come, and a beat whose
       capture register a partial read takes is read again.
     - ``+test=partial`` (merges while the same slice drains under back pressure), ``+test=backpressure``,
       ``+test=random``, pipeline model variants ``HOLD_STALLED_MERGE`` and ``EGRESS_YIELDS_TO_MERGE`` (cases
       ``merge_held_in_m``, ``egress_yields_to_merge``)
   * - 14
     - Unrelated writes pushed the snoop answer past its limit of 8 cycles, because a snoop waited for every
       earlier write at either port to pass T.
     - serious
     - Fixed. An in-flight write table at the top. A snoop waits only for earlier writes to its own block, and
       answers in exactly 7 cycles otherwise (6 before the issue register
       that flat timing called for).
     - ``+test=snoop`` (latency while writes to other blocks stream in)
   * - 15
     - A short reset pulse let the slices, whose reset lags the top's by two cycles, send stale beats after the top
       had left reset, and lost new writes, because no minimum width was given and ``eg_valid`` was said to fall at
       once.
     - serious
     - Fixed. ``rst_n`` must be low for at least 8 cycles, which covers the reset pipeline and the port registers.
       The outputs are low after edge 2 of the pulse.
     - ``+test=reset`` (pulses of exactly 8 cycles), ``scripts/reset_sim.sh``
