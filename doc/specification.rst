Basswood-WCC specification
==========================

Basswood-WCC is a write-combining cache for compressed framebuffer tiles. It sits between the camera and
display-writeback engines of a mobile SoC's camera and display cluster and the memory-side compressor. Writers
send 32-byte granules in any order, and the cache gathers them into 1 KB blocks (one 16x16-pixel tile at 4 bytes
a pixel) so that the compressor receives whole tiles. The top level, ``wcc_top``, holds six copies of the hardened
partition ``wcc_slice`` (``NUM_SLICES`` is 6, chosen from the allowed 6 to 8 at the first synthesis). There is one
clock, ``clk``, at 1.0 GHz, and one synchronous active-low reset, ``rst_n``. The design is signed off in ASAP7 at
SS, 0.63 V, 100 C.

Every port, register and header field is listed in the Basswood-WCC interface description, which also gives the
outcome wherever two requests meet on one address or resource. This document gives the behaviour behind them and
derives the floorplan, clocking and budgets.

Normal operation
----------------

You write granules on either write port (``wr0_*``, ``wr1_*``), each with its granule address and a 32-bit byte
strobe. The top hashes the block address of each granule to one slice and sends it down a single write bus, which
carries one granule a cycle and takes the two ports in round robin. The slice looks the block up among its 32
entries. A write to a block that already has an OPEN entry goes into it, and otherwise a FREE entry is allocated.
A full granule (every strobe bit set) is written straight into the SRAM banks. A partial granule is merged into
the stored data and byte mask by read-modify-write.

When all 32 granules of an entry are full, the entry is queued and the block leaves on the egress port as 32 data
beats and a 16-byte header. Blocks also leave when they are evicted, snooped or flushed, and an incomplete block
leaves as it is, with the byte mask of every granule. With full blocks written in block order the cache sustains
32 granules every 33 cycles (about 31 GB/s), which is the rate of the egress port.

A coherent reader can ask through the snoop port whether a block is still held. A hit sends the block out with
priority over other blocks, and a miss tells the reader that every byte written to the block before the snoop has
left through the egress port.

Addresses and slice hash
------------------------

A byte address has 40 bits. The granule address is bits 39:5, the block address bits 39:10, and the granule index
within its block bits 9:5. Each slice holds 32 blocks, so six slices hold 192.

The slice is a hash of the 30-bit block address ``b``:

=================  ==========================================================================================
``NUM_SLICES``     Slice
=================  ==========================================================================================
8                  ``b[2:0] ^ b[5:3] ^ b[8:6] ^ ... ^ b[29:27]`` (the XOR of the ten 3-bit chunks)
6 or 7             ``b mod NUM_SLICES``, computed from the sum of the 3-bit chunks (7) or of the 2-bit chunks and ``b[0]`` (6)
=================  ==========================================================================================

With eight slices, every aligned group of eight consecutive blocks covers every slice once, and any 240
consecutive blocks put at most 31 on one slice, so raster writes to a 3840-pixel (4K) surface combine. A fold
reduced modulo six or seven spreads consecutive blocks unevenly (up to 35 of 192 on one slice), so six and seven
slices take the block address modulo the slice count instead. Then any ``32 * NUM_SLICES`` consecutive blocks put
exactly 32 on each slice, and the widest raster that combines is 3072 pixels with six slices and 3584 with seven.
The design is built with six slices (see Size and slice count), so the raster figure it meets is 3072 pixels.

Entries
-------

Each slice has 32 entries. Its tag array is fully associative and held in flops, with one search port for writes
and one for snoops. A valid bit and a partial bit per granule (32 x 32 of each) are held in flops too.

============  =============================================================================================
State         Meaning
============  =============================================================================================
FREE          Holds nothing and can be allocated.
OPEN          Collects writes to its block. Write and snoop searches match it.
QUEUED        Waits for the egress. Snoop searches match it, writes do not.
DRAINING      Its beats are on their way out. Snoop searches match it until the egress port has accepted its
              header and the top has reported that to the slice, and the entry then becomes FREE.
============  =============================================================================================

An entry goes from FREE to OPEN when a write allocates it, from OPEN to QUEUED for one of the reasons below, from
QUEUED to DRAINING when the egress engine starts it, and from DRAINING to FREE as described.

A write that matches an OPEN entry of its block uses it. A write that matches nothing, or only QUEUED or DRAINING
entries of its block, allocates a FREE entry, so a slice can hold several copies of one block, and the older
copies always leave first. There is never more than one OPEN entry for a block.

An OPEN entry is queued for one of these reasons, which the header reports:

* filled, when all 32 granules are valid and none is partial
* evicted, when it has not been written for the configured idle time, when combining is off, or to make room
* snooped, when a snoop hits it
* flushed, when a flush command reaches the slice

A block that a write completes after the entry was queued, because the write had passed stage T first, leaves as
filled whatever queued it.

A granule becomes full when a write with every strobe bit set reaches it, and it stays full when a partial write
follows. A granule that only partial writes have reached is partial, even if their strobes together cover every
byte, because the granule state is set as the write leaves stage R, before the merged mask exists. Such a block
leaves as evicted, snooped or flushed and never as filled.

A write that finds no FREE entry waits in stage T. Writes to other slices pass it until its slice's input buffer is
full, the next write for that slice then stops the write bus, and the port readies fall once the buffers fill. Only
when all 32 entries are OPEN is the oldest-allocated OPEN entry queued as evicted, once for each waiting write, so a
slice whose entries are QUEUED or DRAINING waits for the egress instead of breaking up blocks that are still
filling. This keeps raster writes whole. A raster of the full combining width still runs at little more than half
the rate, because a tile row's blocks all fill on its last line and the next row waits for entries while they drain.

Idle eviction counts ticks of 64 cycles. Each entry has an age counter that a write to it clears and each tick
increments, saturating at 15. An OPEN entry whose age is at least the configured limit (``IDLE_LIMIT``, not zero)
is queued as evicted. An entry is therefore evicted between ``64 * (IDLE_LIMIT - 1) + 1`` and
``64 * IDLE_LIMIT`` cycles after its last write passed stage T, plus the few cycles that queuing takes. Because the
comparison is "at least", lowering the limit below the age of an entry evicts it at the next tick.

The egress engine of a slice takes QUEUED entries with snoop priority first, and then the rest, each class oldest
allocation first. A snoop hit gives every entry of its block snoop priority, so entries of one block still leave
in the order in which they were allocated.

Write pipeline
--------------

A slice writes in five stages. Each SRAM bank (``wcc_sram_bank``) registers the address and enables of a request at
the end of the cycle in which it is presented and acts on it at the end of the next. Read data is captured next to
the macro one cycle after that.

=======  ======================================================================================================
Stage    Work
=======  ======================================================================================================
T        Tag match and allocation. A partial write presents its read of the data bank pair and of the mask
         bank.
R        The SRAMs read. The granule state is looked up and set as the write leaves R.
D        The read data is captured in the bank's capture register.
M        A partial write merges its bytes over the stored granule and its strobes into the mask row. Every
         write presents its bank write, and its data and mask load the stage W registers.
W        The SRAMs write from the stage W registers.
=======  ======================================================================================================

A full write reads nothing and passes R, D and M unchanged, so every write reaches its banks in W, in the order in
which it passed T. A full write that follows a partial write to the same granule therefore cannot be overwritten by
the older merge.

Granule ``g`` of entry ``e`` is stored in bank pair ``g[1:0]``, with its low 128 bits in bank ``2*g[1:0]`` and its
high 128 bits in bank ``2*g[1:0] + 1``, at row ``{e, g[4:2]}``. Bank 8 holds the byte masks. Its row ``{e, g[4:2]}``
holds the 32-bit masks of the four granules ``4*g[4:2]`` to ``4*g[4:2] + 3``, granule ``g`` at bits
``32*g[1:0] + 31`` to ``32*g[1:0]``. Every partial write reads and writes its mask row, and a full write writes only
its data banks, since a full granule's mask is all ones. When a partial write reaches a granule that is not yet
valid, its merge starts from an empty mask. When it reaches a full granule, the merge starts from an all-ones mask.

The merge must see every bank write that lands after its own read, to the same granule for data and to the same
mask row for masks. A second partial write to one granule or one mask row can be accepted in the next cycle or the
one after, so two such writes are often in the pipeline together. M therefore takes the newest copy, by granule for
data and by mask row for masks: the write in W, else the last-write register, which holds the most recent bank
write, else the bank's read data.

The egress engine and the pipeline share the banks under the following rules.

1. **Requesters.** An egress read uses the data pair of its granule, and the mask bank as well when that granule is
   partial. The write in M uses its data pair, and the mask bank as well when it is a partial write. A partial
   write in T reads its data pair and the mask bank. A full write in T uses no bank.
2. **Egress and M.** When the egress read and the write in M need a common bank and a partial write is in R or D,
   the egress yields for that cycle and M writes. Otherwise the egress reads and M stalls, which holds T, R, D and M
   while W drains. M therefore never stalls while a partial write is in R or D, and that write's read data,
   captured at the end of D, is merged in M in the next cycle. A merge stalled in M keeps its merged data and mask
   in hold registers.
3. **Stage T.** A partial write leaves T only in a cycle in which the egress requests neither its data pair nor the
   mask bank (granted or not), and M holds no write to its data pair and no partial write (stalled or not).
   Otherwise it waits in T while the stages ahead go on. An egress beat that has been read but not yet sent does
   not hold T.
4. **Lost egress beats.** When a partial write's read takes a data pair whose capture register still holds an
   egress beat that was read once and not sent, that beat is lost. The egress reads a lost head beat again only
   when its output register is empty, no header waits and no read for that beat is in flight. That read gets the
   bank under rules 1 and 2 like any egress read, and the beat is sent in the cycle its data arrives, so it is
   never lost twice. The mask of a partial granule is kept in a lane register of its pair when it first arrives
   and is not read again.
5. **Beats in flight.** The egress never reads a pair whose capture register holds another of its own unsent
   beats. At most four beats are therefore in flight, for four consecutive granules in four pairs.
6. **Block start.** An egress block starts (QUEUED to DRAINING, granule state captured, first read requested in the
   next cycle) only in a cycle in which no write to its entry is in R, D or M. No write in T can target it, because
   T uses only OPEN entries. A write in W in the start cycle lands at the end of that cycle, two cycles before the
   first egress read reaches the SRAM.

A write that finds no FREE entry also waits in T. Whatever the stalls, the bytes and masks stored for a granule are
those of its writes applied in the order in which they passed T.

Egress
------

A block leaves as 32 data beats, granule 0 first, and then one header beat. Each data beat carries the granule's
data and its byte mask on ``eg_strb``: all ones for a full granule, the stored mask for a partial one and zero for a
missing one. Bytes whose strobe is zero are unspecified. The header beat carries the block address, the reason, a
complete flag and the valid and partial bitmaps of the granules, in the layout given in the interface description
(section Egress block and header). The header never leaves ahead of the block's last data beat, and beats of two
blocks never interleave.

The egress collector runs eastward along the top with a register stage after every two slices. The inputs of a
stage are the stage upstream and its own slices. A block holds a stage from its first beat to its header, and
switching from one block to the next costs no cycle. Each stage rotates over its inputs a block each, so with every
slice busy a western slice gets a smaller share of the port (with six slices, a third each for slices 4 and 5, a
ninth each for slices 2 and 3 and an eighteenth each for slices 0 and 1). The egress port has a skid buffer and an
output register at the east edge.

Blocks with snoop priority win at each stage, steered by a flag that runs along the collector. A slice asserts
``eg_urgent`` while a block with snoop priority waits in it at or behind the beat on its egress pins, and each stage
forms the same flag for its own output from its inputs' flags and the beats it holds, one cycle later. A block that
has started at a stage (its first beat taken) always finishes there first. At a block boundary a stage serves only
inputs whose flag is high, and it waits on such an input until its beats arrive. After a header it stays on the same
input while that input's flag is high, and otherwise it takes the next flagged input in turn. With no flag high, the
stage rotates as above. The interface description (section Where requests meet) gives how many other blocks can
leave ahead of a snooped one.

When the port accepts a header beat, it registers the slice and entry at that edge, and the report steps back west
one stage a cycle. It reaches the pins of slices ``2h`` and ``2h+1`` (stage ``h``, counted from 0 at the west end)
``ceil(NUM_SLICES/2) - h`` cycles after the port's register. With six slices that is one cycle for slices 4 and 5
and three for slices 0 and 1. The slice registers it at its pins and frees the entry at the next edge.

Snoop
-----

A snoop names a block address and receives exactly one answer, in request order, with no ready on the response.

* A hit means that the block is in the cache or still on its way out (OPEN, QUEUED or DRAINING in its slice). An
  OPEN entry is queued as snooped, and every entry of the block gains snoop priority.
* A miss means that every byte accepted for the block before the snoop has been accepted at the egress port.

A reader that needs the block in memory therefore snoops until it receives a miss. A hit can be reported for a few
cycles after the header has left the port, until the slice learns of it, and the next snoop then misses.

A snoop is matched only after every write to its block that was accepted before it, or in the same cycle, on
either port, has passed stage T. Writes to other blocks never hold it. The top tracks this in an in-flight table of
32 slots. An accepted data write takes a slot at the port and carries the slot number to its slice, and the slice
returns the number in the cycle after the write passes T. A port's ready falls while no slot is free. The table is
sized so that this does not limit the full rate.

The response comes exactly 7 cycles after the accepting edge, for every slice count, when no earlier write to the
block is in flight and no earlier snoop is waiting, within the limit of 8 cycles. Edges are counted from the edge
that accepts the snoop at the pins (top RTL at commit a8142f3, slice RTL at commit a9e7bca):

=======  ===================================================================================================
Edge     Register that loads
=======  ===================================================================================================
0        Port register at the east pins
1        Middle register in the strip. The compare with the in-flight table follows in the next cycle.
2        Issue register in the strip, which drives the broadcast to every slice
3        Input register of every slice
4        Tag match result inside the slice
5        Answer register at the slice pins. An OPEN entry that hit is queued as snooped at this edge.
6        Gather register, the OR of the ``NUM_SLICES`` answers
7        Output register at the east pins, so ``sn_rsp_valid`` and ``sn_rsp_hit`` are high after this edge
=======  ===================================================================================================

Before commit a8142f3 the answer came in 6 cycles, without the issue register. Flat timing of top run 10 put the
table's compare, its issue mux and the wire to the farthest slice in one cycle and read -315 ps at SS there, so the
broadcast now starts at a flop, at the cost of one cycle of the two that the limit left spare.

A data write accepted at the snoop's own edge, on either port, holds the snoop until it has passed stage T. A write
accepted one edge later does not.

``sn_req_ready`` comes from a counter of five credits at the east pins. A snoop takes a credit when it is accepted,
and the credit counts again two edges after the issue register sends the snoop on to the slices (edge 4 when nothing
holds the snoop). With no snoop held the port therefore takes one snoop every cycle. The path is in order, so a
snoop held by a write to its block also holds the snoops behind it, and the ready is low while all five credits are
out.

Configuration
-------------

A write on port 0 to block address all ones (``30'h3FFF_FFFF``) is a configuration packet. It is never stored as
data. A port 1 write to that address is ordinary data. Each 32-bit dword of the packet whose four strobe bits are
all set writes one register, and a dword with any strobe bit clear is ignored. The registers and their indices are
listed in the interface description (section Configuration registers). There is no read path.

The top turns a packet into one command beat on the write bus, which is delivered to every slice. Each slice holds
its own copy of the enable and the idle limit and updates it when the command passes its stage T. A flush queues
every OPEN entry of the slice as flushed at that point. A command is therefore ordered behind every earlier write of
port 0, and its order against port 1 is free. A command beat takes no in-flight slot.

With combining off (enable 0), the block of every write is queued as evicted as soon as that write passes T, so each
granule leaves as its own block.

Reset
-----

``rst_n`` is synchronous and active low. You must hold it low for at least 8 consecutive cycles. The reset flows
through a pipeline of four flops from the pin to the slice logic. The top registers the pin in ``rst_sync1`` and
then in three copies of the second stage, one for each part of the strip (``rst_sync2_west``, ``rst_sync2_middle``,
``rst_sync2_east``). A flop next to each slice (``slice_rst_n``) and one inside the slice (``rst_q``) follow. Only
control state is reset. Wide data registers and the SRAMs are not.

Edges are numbered from the first rising edge of ``clk`` that samples ``rst_n`` low, which is edge 0.

* The top's logic is in reset from edge 2, so every ready, ``eg_valid``, ``sn_rsp_valid`` and ``tst_mbist_done``
  is low after edge 2 and stays low while ``rst_n`` is low. ``eg_hdr`` is reset to 0 as well.
* The slice logic is in reset from edge 4.
* With a pulse of N cycles, the top's logic is held at edges 2 to N+1 and each slice's at edges 4 to N+3.

The minimum of 8 covers the pipeline and the port registers. A slice's outputs fall after edge 4 and are registered
at the top at edge 5, while a pulse of 8 holds the top's logic until edge 9, so no beat that a slice sent before its
own reset can reach the port afterwards. The outputs are low after edge 2, while an outside agent
that shares a pulse of 8 cycles first samples ``rst_n`` high at edge 8.

After ``rst_n`` rises, every ready stays low until every slice has left reset. The top mirrors the depth of the
pipeline with two flops at each end of the strip (top RTL at commit e0eb7cf). Edges are now numbered from the first
edge that samples ``rst_n`` high, which is edge 0.

* The slices leave reset after edge 3, so their logic runs from edge 4.
* Every ready (``wr0_ready``, ``wr1_ready``, ``sn_req_ready``) rises after edge 4, so the first transfer can be
  accepted at edge 5.

A transfer offered in the first cycle in which a ready is high is accepted and handled.

No port accepts a transfer while the logic behind it is in reset. A reset drops every stored block, every write and
snoop in flight and every pending snoop answer. A block cut short on the egress port is never resumed, and the
receiver, which shares the reset, discards it.

Modes
-----

=================  ===============================================  ===========  ============================
Mode               Inputs held                                      Period       What runs
=================  ===============================================  ===========  ============================
``func``           ``tst_scan_mode`` 0, ``tst_scan_en`` 0,          1.0 ns       traffic
                   ``tst_mbist_mode`` 0
``mbist``          ``tst_mbist_mode`` 1, ``tst_scan_mode`` 0,       1.0 ns       march in every slice at once
                   ``tst_scan_en`` 0
``scan_shift``     ``tst_scan_mode`` 1, ``tst_scan_en`` 1           10 ns        the chains shift
``scan_capture``   ``tst_scan_mode`` 1, ``tst_scan_en`` 0           1.0 ns       capture at speed
=================  ===============================================  ===========  ============================

The three mode inputs are buffered, never registered, from their pins to every user, so that case analysis reaches
the logic and no chain holds them. ``tst_scan_en`` is the test enable of every clock gate. ``tst_scan_mode`` holds
every SRAM's chip enable and write enable low, so scan patterns never touch the memories. ``tst_mbist_mode``
selects the BIST mux of every bank and blocks functional traffic.

Modes change only while ``rst_n`` is low. In ``mbist`` mode every functional ready, ``eg_valid`` and
``sn_rsp_valid`` is low. MBIST overwrites the SRAM contents and scan leaves every register in an arbitrary state,
so you must reset before functional use. The SRAMs are neither read nor written while ``tst_scan_mode`` is high.

Memories
--------

There are nine ``fakeram_256x128`` macros in each slice, 54 in all. Each stands behind a ``wcc_sram_bank``, which
registers the address and enables of a request, holds the BIST mux on address, data and enables, and captures the
read data. The bank does not register write data. The stage W registers of the write pipeline drive the BIST muxes
directly: one 256-bit data register, whose low half feeds the four banks of the west column and whose high half
feeds the four of the east column, and one 128-bit mask register for bank 8. Each holds the write in W and loads
in the cycle in which M presents the write.

The macro is 16.72 x 84.0 um with every pin on its left edge on M4. Its clock-to-output is 218 ps, and its setup
and hold are 50 ps. It has a typical view only, so sign-off derates it by 10% (240 ps and 55 ps), and every figure
that rests on it is an estimate. The kit's simulation model ORs each write into the old word, so the project
simulates a model of its own with the same pins, in which a write replaces the word and a read returns the word
before the write.

Every SRAM input is driven from a flop through the BIST mux alone, and every output is captured in a flop next to
the macro. Paths to and from the SRAM pins must keep 40 ps of setup slack with the test logic in place.

Memory BIST and scan
--------------------

The BIST engine of each slice runs March C- over its nine banks in parallel with solid backgrounds of zeros and
ones: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). Each bank has a comparator and a fail
flag. The top starts every slice at once, gathers the 54 pass bits, raises ``tst_mbist_done`` when every slice is
done and drives ``tst_mbist_pass`` as the AND of the 54 results. The interface description gives the pin sequence
and the order of the result bits.

The march is 10 operations a word, one a cycle, over 256 words, which is 2,560 cycles, and starting, draining the
last reads and gathering the results add some tens of cycles. The limit is 30,000 cycles, in RTL and netlist
simulation. The bench prints the figure as ``mbist_cycles``, counted from the first cycle in which
``tst_mbist_start`` is high to the first in which ``tst_mbist_done`` is high.

=======================================================  =====  ================
Run                                                      SRAMs  ``mbist_cycles``
=======================================================  =====  ================
RTL bench, ``+test=mbist``, six slices (commit a9e7bca)  54     2,570
Placed slice netlist, ``scripts/mbist_netlist_sim.sh``   9      2,566
=======================================================  =====  ================

Every flop is on a scan chain of at most 600 flops. Each slice has 16 chains, which allow 9,600 flops, and the top
has 16 chains of its own. Every chain has its own pair of top pins, so six slices give ``16 * 6 + 16 = 112`` pairs.
The scan cells (SDFH) have an inverted output, so every flop of a chain inverts the bit it passes on. A shift at
100 MHz loads a 600-flop chain in 6 us.

=====================================================  ========  ======================================
Level and run                                          Flops     Flops on each of the 16 chains
=====================================================  ========  ======================================
Slice, run 03 (first RTL)                              9,464     591 or 592
Top, run 03 (six slices)                               7,556     473 on fifteen, 461 on one
=====================================================  ========  ======================================

The second RTL round brings the slice to 8,789 flops (about 550 a chain) and the top to 7,558. Its chains are
counted again at its next placement. From slice run 12 synthesis keeps each SRAM bank's own registers, and the slice
has 8,833 flops (553 on the longest chain); with the reset pipeline's copies kept the top has 7,605. The collector's
snoop priority flag (RTL of 69dec96) brings them to 8,887 (556 on the longest chain) and 7,611.

Throughput measurement
----------------------

The sustained workload writes full blocks in block order (each block's 32 full granules in a row) with
``eg_ready`` held high, and counts at the egress port. The first 8 blocks to leave are warm-up. The window then
opens at the first data beat of the next block and closes at the header of the last counted block, both cycles
included, and covers at least 320 blocks. The figure is ``1000 * 32 * blocks / cycles`` (``granules_per_kcycle``),
and it must be at least 969.6.

A block takes 33 beats, so the ideal is 969.7. Over 320 blocks, one lost cycle gives 969.61 and two give 969.51,
so the window tolerates exactly one lost cycle, and a shorter window or one that counted from the first accepted
granule would fail on start-up effects alone.

The bench run ``+test=workload`` measures 969.7 granules per thousand cycles over 320 blocks after the 8 warm-up
blocks (commit a9e7bca), which is the ideal.

Size and slice count
--------------------

The first estimate is 26,000 cells and about 7,900 flops a slice and 16,000 cells and 7,700 flops for the top's own
logic, 224,000 cells in all with eight slices. ``NUM_SLICES`` is set after the first synthesis to the value from 6
to 8 that brings ``NUM_SLICES * slice cells + top cells`` nearest 224,000. The RTL, floorplan and hash take any
value in that range. No logic is added to reach a size.

The first synthesis gave 41,968 logic cells and 9,465 flops a slice and 29,351 logic cells and 8,612 flops for
the top's own logic (buffers and ties left out). Eight slices would total 365,095 cells, seven 323,127 and six
281,159, so ``NUM_SLICES`` is 6, with 54 SRAMs. The decision rests on that synthesis. Both levels were over their
first estimate per unit, mostly because ASAP7 has no enable flop, so every held register bit costs a mux, and
because each bank wrapper registered its write data as well as its read data.

The second RTL round gated the held registers and replaced the banks' write-data registers with the shared stage W
registers. Flow synthesis now gives these counts:

====================  ====================================  ========  ========
Level                 Cells                                 Flops     Commit
====================  ====================================  ========  ========
``wcc_slice``         36,441 (about 33,150 logic cells)     8,789     a9e7bca
``wcc_top``, own      22,569                                7,558     e0eb7cf
====================  ====================================  ========  ========

Six slices and the top then come to 241,215 cells in flow synthesis and seven to 277,656, so six is still the
nearest count.

Floorplan
---------

Utilization is the area of every placed instance, standard cells and SRAMs, over the core area, as
``initialize_floorplan -utilization`` counts it.

**Slice.** The nine SRAMs take 9 x 16.72 x 84.0 = 12,640 um2. The height is set by four banks stacked in a column
(336 um) with room at each end, about 350 um. You keep that height and take the width from the cell area as
``(12,640 + cell area) / (0.53 * 350)`` um. The first synthesis placed 6,272 um2 of standard cells (18,912 um2 with
the SRAMs, slice run 03), which gives about 102 um. With the die rounded to the 0.432 um grid of sites and M3 and M5
tracks and the height to the 0.27 um row, the outline is as follows:

==========================  ===========================
Figure                      Slice
==========================  ===========================
Die                         102.816 x 351.0 um
Core                        101.736 x 349.92 um
Starting utilization        53.1%
==========================  ===========================

The west column holds the four low-half banks, mirrored so that their pins face east, and the east column the four
high-half banks with their pins facing west. Bank pair p sits in tier p of both columns, so the two halves of a
granule face each other across the logic column between them, which is about 64 um wide. The mask bank stands at
the south end of the logic column, centred and flush with the core edge. Near the north pins it blocked the
vertical layers that every bus to the lower tiers uses (slice run 03). Every slice pin is on the north edge, which
faces the top's logic.

**Top.** The slices stand in a row along the south edge, 5 um above it, with 10 um channels, and a logic strip of
about 45 um runs along the north edge above them. The outline is 2:1, so the height (margin, slice and strip) sets
the width, and the width that the slice row leaves goes to the west and east ends of the strip. The ends reach
down to the south margin and hold the ingress and egress logic. The top flow derives this outline from the slice's
abstract.

==================  =================================  =============================
Figure              Top run 03                         Present slice, not placed yet
==================  =================================  =============================
Slice outline       90.072 x 400.95 um (slice run 02)  102.816 x 351.0 um
Die                 902.88 x 451.44 um (2:1)           802.44 x 401.22 um (2:1)
Channels            five of 10.008 um                  five of about 10 um
Strip               45.5 um                            45.2 um
West and east ends  151.2 um wide                      62.8 um wide
==================  =================================  =============================

The channels are within the limit of 12 um. Data flows west to east along the strip and down into each slice. The
write ports enter at the west end, the egress and snoop ports leave at the east end, and the test pins sit above
the strip.

**Pins.** The counts below are for six slices. Tracks are counted on the layers whose wires leave the edge at right
angles.

=========================  ====  ==============================================  ======================
Edge                       Pins  Tracks                                          Share used
=========================  ====  ==============================================  ======================
Slice, north               721   2,856 on M3 and 2,142 on M5 over 102.816 um     one in seven
Top, west (write ports)    650   1,640 on M4 and M6 within the strip's 45 um     two in five
Top, east (egress, snoop)  325   1,640 on M4 and M6 within the strip's 45 um     one in five
Top, north (test, clock)   234   over 22,000 on M3 and 16,700 on M5 over 800 um  under one in a hundred
=========================  ====  ==============================================  ======================

Even if every write-port pin is kept within the height of the strip, so that no wire has to cross a slice to reach
it, the west edge has room. The north count includes 112 pairs of scan pins.

**Layers and cells.** Slices route M1 to M6 and keep M7 free. The top routes M1 to M7 and crosses the slices on M7
only. SLVT cells make up at most 25% of the cells at each level.

Clocking
--------

``clk`` enters at the centre of the north edge. The top's tree runs along the strip to each slice's clock pin at the
middle of its north edge, and each slice runs a trunk down its logic column. The top's own flops are delayed to
match the slices' flops, because they would otherwise arrive early by the slice's internal latency. Clock gates
(``wcc_clock_gate``) stand in front of registers that load only now and then, such as the banks' capture
registers, the stage W registers, the rows of the granule state and the entries of the skid buffers.

The insertion delay to any flop or SRAM clock pin is limited to 600 ps, and the skew across the hierarchy to
100 ps. They are shared as follows, as latest arrival with the late derate at SS:

==================================================  ========  ===============================================
Item                                                Budget    Note
==================================================  ========  ===============================================
Clock port to slice clock pin                       280 ps    mean target about 250 ps
Slice clock pin to any sink                         280 ps    mean target about 250 ps
Latest arrival at any sink                          560 ps    280 + 280
Reserve                                             40 ps     against the 600 ps limit
Spread over every flop and SRAM clock pin           100 ps    each corner, both levels
SRAM clock pin ahead of its launching flops         40 ps     inside the 100 ps spread
Spread left for flops                               60 ps     100 - 40
==================================================  ========  ===============================================

The budgets are latest arrivals rather than nominal delays, because a nominal 560 ps plus the 100 ps spread would
reach 620 ps and the 5% late derate adds 28 ps more. The SRAM clock pins are tapped 40 ps ahead of the flops that
launch their inputs, so that the derated 55 ps hold at the SRAM pins needs few delay cells. That offset is part of
the skew budget.

Inside a slice the clock pin drives a buffer beside it, a repeated run down the middle of the logic column to a
centre buffer, two half buffers, eight quarter buffers and 64 tier drivers, each placed over an equal share of the
leaf cells. The trunk's nets, from the pin buffer to the quarter buffers, are routed at twice the spacing (a wider
wire is not legal on M4 and M5 below 0.12 um). Every group of at most 24 registers within 40 um has its own leaf
cell straight below a tier driver: a copy of its clock gate, or a buffer for registers that are never gated. The
SRAM clock buffers hang one level up, on the quarter buffers, and are sized for the 40 ps lead. At the top, the
root and the trunk to the slice clock pins are SLVT, buffers ahead of the slice trunk's leaf buffers bring the slice
clock pins together, and the top's registers are balanced to the slices' flops as the slice view gives them.

The top's clock nets are routed on M6 and M7. Its tree step leaves no register that takes or drives a port more
than 30 ps ahead of the balance target, to keep the top's port skew within 50 ps. ``make checks-clock-tree``
measures the arrivals across both levels, and the README's table of targets (row Insertion delay and skew) gives the
latest figures against these budgets.

Port budgets
------------

Every top port is registered next to its pin, apart from ``clk``, the three static mode inputs, the scan pins,
which connect to the first and last flop of their chain, and ``eg_ready``, which the interface description treats
(section Egress handshake). The external delays are 400 ps on the west edge, 550 ps on
the east edge and 500 ps on the north edge, with 30 ps of setup and 10 ps of hold uncertainty.

Every slice port except ``clk``, the static mode inputs, the scan pins and ``eg_ready`` is registered inside the
slice next to its pin. A path between a top flop and a slice flop shares the 1,000 ps cycle as follows:

============================================  ========
Share                                         Budget
============================================  ========
Top, flop to slice pin or slice pin to flop   550 ps
Slice, pin to flop or flop to pin             330 ps
Setup uncertainty                             30 ps
Reserve for skew and derate between levels    90 ps
============================================  ========

The reserve covers what neither level sees alone. The unshared tree is about 280 ps on each side, and its 5% derate
on launch and capture costs about 28 ps. The flop spread of 60 ps adds to that, which gives 88 ps. The slice's own
constraints therefore set 640 ps of external delay (550 + 90) with a minimum of 0 ps on every port apart from
``clk``, counted from the mean clock arrival at its registers, and its own sign-off configuration holds the same
budgets. Flat timing across both levels proves the reserve, and the README's table of targets gives its result.

The top sees each slice through its timing views, which carry the slice's 5% derate on their setup and hold arcs,
as tables over the slew at the pin up to the 320 ps that each input allows. The top counts its own port budgets
from the mean clock arrival of both levels: its constraints add the slices' registers at the tree's arrival at
each slice pin, from the register count and mean arrival that the slice's flow writes. The top therefore times a
path across the slice boundary with the derates and the reference of flat timing, apart from the views'
interpolation over slew and each tool's own extraction of the wires.

Power grid and IR drop
----------------------

The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. Its SRAMs are reached by M5 straps
across their M4 pins. The top adds M7 and M8 straps over the whole die, joined by vias to the slices' M6 pins, and
is fed at points on M8 at most 50 um apart, which stand for the cluster grid. ``flow/wcc_top/power_sources.tcl``
(``make top-power-sources``) writes them from the floorplan into ``flow/wcc_top/power_sources.toml``, which the
top's sign-off configuration includes. Each rail has 144 points, 50 um apart in x along nine rows of M8 straps
44.8 um apart in y, each point on a strap of its own rail.

Static IR drop must stay within 3% on each rail, counting 2.5 mW for each SRAM (22.5 mW a slice). The drops of the
two levels add, so the slice is allowed 1.0% and the top 2.0% (7 mV and 14 mV at the typical supply of 0.70 V).
The measured drops are in the README's table of targets.

Ordering models
---------------

The cache's ordering rules were model-checked in two small Murphi models before the slice RTL was written, and
``make model`` runs them with rumur outside CI. Both check ownership, data, order and deadlock.

The message model has one slice with two entries, three block addresses and two granules a block, each of one
byte. The two write ports are merged into one write bus, two in-flight slots deep. Writes are full or partial, a
flush is a command beat on the bus, and an idle eviction can queue any OPEN entry at any time, which also stands for
combining off. Snoops wait on the in-flight table before the slice matches them, and the egress stages carry whole
blocks to the port. A message that its receiver does not expect, such as an egress block from an entry that is not
DRAINING, is an error. The model checks that a block never has two OPEN entries, that every accepted byte that
memory lacks is still held in an entry that has not left, that a snoop miss finds no write of the block ahead of
stage T and no byte of it missing from memory, that copies of one block reach the port oldest first, and that the
cache can always drain to empty.

The pipeline model steps the slice one clock at a time through stages T, R, D, M and W with the bank rules of
section Write pipeline. It has two entries, blocks of four granules (so the four bank pairs and the four-beat egress
limit are the slice's own), every bank's capture register, the shared stage W register, the hold registers in M,
the egress beats with their mask lanes and output register, and an ``eg_ready`` that may change every cycle. Each
granule has two bytes, and every write stores the complement of the byte it replaces, so that any lost write
changes what the egress sends. It checks that no merge takes bytes or a mask that no write made, that every egress
beat carries the bytes and strobes of the writes before it, that no two requests meet at one bank port, that the
egress reads only an entry with no write in R, D or M, and that the slice can always drain to empty.

=========================  ===========  =======  ==========================================================
Model                      States       Time     Left out
=========================  ===========  =======  ==========================================================
Message                    10,055,772   282 s    more than one slice, port order (one bus), the reason
                                                 field, egress beats (a block moves whole)
Slice pipeline             1,332,661    271 s    more than three writes, more than two entries, writes to
                                                 granule 2 (blocks leave by eviction), snoops and the tag
                                                 match, the header contents
=========================  ===========  =======  ==========================================================

Times are with two threads. With four writes to granules 0 and 3 and without the drain property, the pipeline
model explores 5,558,730 states in 199 s without an error.

Each variant below brings back one rejected rule and must fail. ``make model`` runs them all (about 12 minutes), and
each trace is kept as a case in ``tests/cases`` that ``make model-test`` replays against the Python reference model.

======================================  ==========================================  ======================================
Variant                                 Error found                                 Case
======================================  ==========================================  ======================================
``SNOOP_WAITS_FOR_WRITES: false``       snoop missed a write accepted before it     ``snoop_waits_for_earlier_write``
``DRAINING_UNTIL_HEADER: false``        snoop missed bytes that have not left       ``snoop_hits_draining_block``
``SNOOP_PRIORITY_FOR_BLOCK: false``     a newer copy of a block left first          ``snoop_priority_keeps_copy_order``
``FORWARD_LAST_WRITE: false``           merge reads bytes no write made             ``merge_forward_two_apart``
``HOLD_STALLED_MERGE: false``           merge reads bytes or a mask no write made   ``merge_held_in_m``
``EGRESS_YIELDS_TO_MERGE: false``       merge reads bytes or a mask no write made   ``egress_yields_to_merge``
``REREAD_LOST_BEAT: false``             egress data lost a byte                     ``lost_beat_read_again``
``REREAD_INTO_EMPTY_OUTPUT: false``     egress data lost a byte                     ``lost_beat_read_into_empty_output``
``START_WAITS_FOR_M: false``            egress strobe differs from the bytes        ``block_start_waits_for_m``
``BEAT_LIMIT: 5``                       egress data lost a byte                     ``egress_four_beats``
======================================  ==========================================  ======================================

The first pipeline model showed that a hold register in M alone loses a merge whose read data arrive while the
write waits in D. The slice answers it with rule 2 of section Write pipeline, since M never stalls while a partial
write is in R or D, and the ``EGRESS_YIELDS_TO_MERGE`` variant shows the loss when the egress does not yield.
Two clauses of the stage T rule (waiting for an egress request that is not granted, and for a stalled M) make no
difference at three writes, so the model neither confirms nor refutes that they are needed.

RTL freeze
----------

The RTL is frozen at commit c46334d. The last changes before the freeze came from flat timing of top run 10 (the
snoop issue register and the spine hop's command fork, commit a8142f3) and from the gate-level bench (assertions
armed after reset, commits a8142f3 and c46334d). After the freeze an RTL change must give its reason from a timing
or sign-off report, a review finding or a failing test in its commit message, and the run records name it.

Changes after the freeze:

=========  ===========================================================================================================
Commit     Change and reason
=========  ===========================================================================================================
c2ef170    Top: the in-flight queue entries and the snoop issue register are written whenever a snoop stands in the
           table, and their clock gates take that from the table's registers, not from the wait logic behind the
           write releases (sign-off run 07: -67.3 ps and -19.2 ps at SS into those gates' enables). An entry written
           for a snoop that is not pushed is free, since such a snoop finds the queue empty (asserted), and the
           slices read the issued block only with its valid. Slice: stage T holds the entry allocated last cycle
           one-hot rather than encoded (its decoder began the slice's worst paths, -69.2 ps), and the egress output
           registers' next beat is a wire that synthesis keeps, so that ``eg_ready`` meets only the last mux in front
           of each register (-64.3 ps; synthesis had merged the load select into the bank data select). Behaviour at
           the ports is unchanged; the bench passes at both levels.
69dec96    Top and slice: the egress collector keeps snoop priority along its stages (section Egress), since a
           snooped block could leave after blocks that started after the snoop (bench run ``snoop_order``: 9 of 15
           blocks ahead against 5). Slice: a QUEUED entry whose last granule arrives from a write that passed T
           before it was queued takes reason filled, since a flush 1 to 3 cycles after the completing port 0 write
           left the block flushed (bench run ``config``).
940a655    Slice: each tag entry's state and reason take their reset after their next-state logic, on wires kept
           through synthesis. Synthesis had folded the reset into a gate on entry 0's own state bit, which the gate
           models leave unknown (four-state reset check on the netlists). Behaviour at the ports is unchanged.
=========  ===========================================================================================================
