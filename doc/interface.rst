Basswood-WCC interface
======================

Basswood-WCC has two write ports on its west edge, the egress and snoop ports on its east edge, and the test
controller's pins, the clock and the reset on its north edge. Each slice (``wcc_slice``) is a hardened partition
with its own ports. The behaviour behind the ports, the reset timing and the latencies are given in the
Basswood-WCC specification. What happens wherever two requests meet on one address or resource is given below.

Every data port apart from the snoop response is an ordinary valid/ready handshake, and a transfer takes place at a
rising edge of ``clk`` at which both are high. The cache holds ``eg_valid`` and the beat stable until the beat is
accepted, except in reset. The readies, ``eg_valid``, ``sn_rsp_valid`` and ``tst_mbist_done`` fall early in reset,
at the edge that the specification's section Reset gives. The functional readies, ``eg_valid`` and ``sn_rsp_valid`` are also low in MBIST mode.

Top ports
---------

The external delays are given against ``clk`` at the pin, as maximum delays with a minimum of 0 ps. ``NUM_SCAN`` is
``16 * NUM_SLICES + 16``, which is 112 with six slices.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 8 9 52

   * - Name
     - Width
     - Dir
     - Edge
     - Delay
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - clock
     - 1.0 GHz, 10 ns in ``scan_shift``. Enters at the centre of the edge.
   * - ``rst_n``
     - 1
     - in
     - north
     - 500 ps
     - Synchronous reset, active low, at least 8 cycles long.
   * - ``wr0_valid``
     - 1
     - in
     - west
     - 400 ps
     - Port 0 offers a granule.
   * - ``wr0_ready``
     - 1
     - out
     - west
     - 400 ps
     - Port 0 can accept. Registered.
   * - ``wr0_addr[39:5]``
     - 35
     - in
     - west
     - 400 ps
     - Granule address (byte address bits 39:5). Block address all ones is the configuration block.
   * - ``wr0_data[255:0]``
     - 256
     - in
     - west
     - 400 ps
     - Granule data. Byte ``i`` of the granule is ``data[8*i+7:8*i]``.
   * - ``wr0_strb[31:0]``
     - 32
     - in
     - west
     - 400 ps
     - Byte strobes, bit ``i`` for byte ``i``. A data write must set at least one bit.
   * - ``wr1_valid``, ``wr1_ready``, ``wr1_addr[39:5]``, ``wr1_data[255:0]``, ``wr1_strb[31:0]``
     - 1, 1, 35, 256, 32
     - in, out, in, in, in
     - west
     - 400 ps
     - Port 1, as port 0 but without configuration. Every write is data.
   * - ``eg_valid``
     - 1
     - out
     - east
     - 550 ps
     - A beat of a leaving block is offered. Registered.
   * - ``eg_ready``
     - 1
     - in
     - east
     - 550 ps
     - The receiver accepts the beat. Not registered at the pin (section Egress handshake).
   * - ``eg_data[255:0]``
     - 256
     - out
     - east
     - 550 ps
     - Granule data on a data beat, the header in bits 127:0 on a header beat.
   * - ``eg_strb[31:0]``
     - 32
     - out
     - east
     - 550 ps
     - Byte mask of the granule on a data beat, ``32'h0000_FFFF`` on a header beat.
   * - ``eg_hdr``
     - 1
     - out
     - east
     - 550 ps
     - The beat is the header, the last beat of its block.
   * - ``sn_req_valid``
     - 1
     - in
     - east
     - 550 ps
     - A snoop is offered.
   * - ``sn_req_ready``
     - 1
     - out
     - east
     - 550 ps
     - The snoop can be accepted. Low while the snoop queue is full.
   * - ``sn_req_addr[39:10]``
     - 30
     - in
     - east
     - 550 ps
     - Block address of the snoop.
   * - ``sn_rsp_valid``
     - 1
     - out
     - east
     - 550 ps
     - High for one cycle with the answer to each accepted snoop, in request order. There is no ready.
   * - ``sn_rsp_hit``
     - 1
     - out
     - east
     - 550 ps
     - With ``sn_rsp_valid``: 1 for hit, 0 for miss.
   * - ``tst_scan_mode``
     - 1
     - in
     - north
     - 500 ps
     - Scan mode. Static, buffered to every user, changes only in reset.
   * - ``tst_scan_en``
     - 1
     - in
     - north
     - 500 ps
     - Scan shift enable. Static within a mode, buffered.
   * - ``tst_scan_in[NUM_SCAN-1:0]``
     - 112
     - in
     - north
     - 500 ps
     - Chain inputs, each wired to the first flop of its chain.
   * - ``tst_scan_out[NUM_SCAN-1:0]``
     - 112
     - out
     - north
     - 500 ps
     - Chain outputs, each wired from the last flop of its chain.
   * - ``tst_mbist_mode``
     - 1
     - in
     - north
     - 500 ps
     - MBIST mode. Static, buffered, changes only in reset.
   * - ``tst_mbist_start``
     - 1
     - in
     - north
     - 500 ps
     - A rise starts the march in every slice. Read only in MBIST mode.
   * - ``tst_mbist_done``
     - 1
     - out
     - north
     - 500 ps
     - Every slice has finished. Stays high until reset or a new start (section MBIST and scan pins).
   * - ``tst_mbist_pass``
     - 1
     - out
     - north
     - 500 ps
     - With ``tst_mbist_done``: every SRAM passed.
   * - ``tst_mbist_shift``
     - 1
     - in
     - north
     - 500 ps
     - Shifts the result register one bit a cycle while high.
   * - ``tst_mbist_so``
     - 1
     - out
     - north
     - 500 ps
     - Result bit, from a register.

Egress handshake
----------------

The egress uses an ordinary valid/ready handshake, both at the slice pins and at the top's egress port. The sender
needs ``eg_ready`` in the cycle in which it is sampled, so ``eg_ready`` reaches only the load select of the output
register and the last mux of the egress queue's head, count and live flags. It never reaches a clock gate's enable,
because a gate is clocked ahead of its registers. It is the one exception to the rule that
every slice port, apart from the clock, the static mode inputs and the scan pins, is registered at its pin, and the
same holds for ``eg_ready`` at the top. Its budget is that of the other ports of its edge.

Configuration registers
-----------------------

A configuration packet is a port 0 write to block address all ones. Register ``i`` is dword ``i mod 8`` of granule
``i / 8`` of that block, so both registers sit in the granule at ``wr0_addr = 35'h7_FFFF_FFE0`` (byte address
``40'hFF_FFFF_FC00``). A dword is written only when all four of its strobe bits are set. Every other index and bit is
ignored, and nothing can be read back.

=======  ==============  =========  ============  ============================================================
Index    Name            Bits       Reset         Meaning
=======  ==============  =========  ============  ============================================================
0        ``CTRL``        [0]        1             Enable. 0 turns combining off, and every write's block then
                                                  leaves as soon as that write is stored, as evicted, or as filled
                                                  if that write completes it.
0        ``CTRL``        [1]        0             Flush. Writing 1 queues every OPEN entry of every slice as
                                                  flushed. It holds no state.
1        ``IDLE_LIMIT``  [3:0]      0             Idle time in ticks of 64 cycles after which an OPEN entry is
                                                  evicted. 0 turns idle eviction off.
=======  ==============  =========  ============  ============================================================

A ``CTRL`` write always writes the enable too, so you write ``32'h3`` to flush with combining left on. Both
registers can be written in one packet.

Egress block and header
-----------------------

A block is 32 data beats (``eg_hdr`` 0) for granules 0 to 31 in that order, and then one header beat (``eg_hdr``
1). On a data beat, ``eg_strb`` is all ones for a full granule, the stored mask for a partial granule and zero for a
missing one, and bytes whose strobe is zero are unspecified. Beats of two blocks never interleave. ``eg_valid`` can
be low between beats of one block.

On the header beat ``eg_data[255:128]`` is zero and ``eg_data[127:0]`` holds the header:

========  ==================  ==============================================================================
Bits      Field               Meaning
========  ==================  ==============================================================================
29:0      block address       Byte address bits 39:10
31:30     reason              0 filled, 1 evicted (idle, capacity or combining off), 2 snooped, 3 flushed
32        complete            Every granule is valid and full
63:33     zero
95:64     valid               Bit ``g``: granule ``g`` holds at least one byte
127:96    partial             Bit ``g``: granule ``g`` is valid but not full
========  ==================  ==============================================================================

Whether a granule is full or partial follows the specification's section Entries. Note that a granule reached only
by partial writes is partial even if their strobes together cover every byte.

MBIST and scan pins
-------------------

To run MBIST, you hold ``rst_n`` low, set ``tst_mbist_mode`` to 1 with ``tst_scan_mode`` and ``tst_scan_en`` at 0,
and release ``rst_n``. A rise of ``tst_mbist_start`` then starts the march in every slice. ``tst_mbist_done`` rises
when every slice has finished, and ``tst_mbist_pass`` is then 1 if every SRAM passed. Both stay high until reset, or
until a new start, which takes them low after the edge that follows the first edge that samples ``tst_mbist_start``
high again.

The ``9 * NUM_SLICES`` results (54 with six slices) stand in a register in which bit ``9*s + b`` is 1 when bank
``b`` of slice ``s`` passed (banks 0 to 7 hold data and bank 8 the masks). ``tst_mbist_so`` is bit 0 of that
register, so it shows slice 0 bank 0 from the edge at which ``tst_mbist_done`` rises. ``tst_mbist_shift`` is
registered, and the register shifts one bit toward bit 0 at the edge after each edge that samples
``tst_mbist_shift`` high. Bit ``i`` therefore appears one edge after the ``i``-th such edge, and with
``tst_mbist_shift`` held high the 54 bits leave on consecutive cycles (top RTL at commit e0eb7cf). To return to
functional use, you hold ``rst_n`` low, clear ``tst_mbist_mode`` and release ``rst_n``.

Scan pin ``16*s + k`` is chain ``k`` of slice ``s``, and pins ``16*NUM_SLICES`` to ``16*NUM_SLICES + 15`` are the
top's own chains. Each flop of a chain inverts the bit that it passes on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Two writes of one port to one granule
     - Applied in the order accepted, so later bytes replace earlier ones where their strobes overlap. A second
       partial write to the granule, or to another granule of its mask row, may follow in the next cycle.
   * - Two ports on one granule
     - The order between the ports is free, in the same cycle or in different ones, because a port's accepted
       writes can wait in its skid buffer while the other port's pass. Where strobes overlap, the stored bytes are
       those of one order that keeps each port's own order. Bytes that only one write sets are always kept.
   * - A full write after a partial write to one granule
     - The full write's data is stored, and the granule is full.
   * - A write to a block whose entries are QUEUED or DRAINING
     - The write allocates a new entry, and the older copies leave first.
   * - A write meets its block being queued in the same cycle (filled, evicted, snooped or flushed)
     - The order is free. The write's bytes leave either in that block or in a later copy, never in an earlier one
       and never twice.
   * - A write finds no FREE entry
     - It waits in its slice. Writes to other slices pass it until that slice's input buffer is full, the next
       write for that slice then stops the write bus, and both readies fall once the buffers fill. If all 32
       entries of its slice are OPEN, the oldest is evicted for it.
   * - A write and a snoop on one block
     - A write accepted before the snoop, or in the same cycle on either port, is stored before the snoop is
       matched, so the snoop hits and its bytes leave before any later miss. A write accepted after the snoop is
       free. Its bytes may leave in the snooped block or in a later copy.
   * - A snoop and writes to other blocks
     - The writes never hold the snoop, which answers within the latency that the specification's section Snoop
       gives.
   * - Two snoops
     - Answered in request order, each once. A snoop held by a write to its block holds the snoops behind it.
   * - A snoop and a block with two copies (an old QUEUED one and a new OPEN one)
     - The snoop hits. Both copies gain snoop priority and leave in allocation order, the old one first.
   * - A snoop and an eviction of the same entry
     - If the entry is already QUEUED, the snoop hits, the entry gains snoop priority and keeps its reason. If a
       snoop hit and another cause queue an OPEN entry in the same cycle, the block leaves once with snoop
       priority, and the reason in its header is free (snooped or the other cause).
   * - A snoop and a block on its way out
     - A DRAINING entry hits until the port has accepted its header and the slice has learnt of it. A snoop after
       that misses. A hit on a DRAINING entry sends nothing again.
   * - A configuration flush and writes
     - Port 0 writes accepted before the packet are stored before the flush takes effect in their slice, so they
       leave in flushed blocks (or filled ones, if they completed the block). Port 0 writes accepted after it go
       into new entries. Port 1 writes are free against the packet. QUEUED and DRAINING entries are unchanged.
   * - A change of enable or idle limit and writes
     - As for a flush. Each slice takes the new value when the command reaches it, ordered behind earlier port 0
       writes and free against port 1.
   * - An egress read and the write in M on one bank
     - The egress reads and the write waits, unless a partial write is in R or D, in which case the write goes
       first and the egress waits a cycle. No byte changes, and a held merge keeps its merged data and mask.
   * - An egress read and a partial write in T on one bank
     - The partial write waits in T while the egress requests its data pair or the mask bank. Once it has
       passed T, its read may take a capture register from an unsent beat, and that beat is read again and sent
       in granule order, so the block still leaves whole and in order.
   * - A partial write in T and a write in M on one bank
     - The partial write waits in T until M holds no write to its data pair and no partial write, so the older
       write goes first.
   * - An egress block start and writes to its entry
     - The block starts only when no write to its entry is in R, D or M, so every write that passed T before
       it is in the block.
   * - BIST and the merge on the SRAM pins
     - They never meet. ``tst_mbist_mode`` selects the BIST mux and changes only in reset, and in MBIST mode no
       functional port accepts. The SRAM contents are lost, so a reset must follow before functional use.
   * - Two slices' blocks at one egress stage
     - A block holds a stage from its first beat to its header. Each stage rotates over its inputs (the stage
       upstream and its own slices) a block each, so with every slice busy a western slice gets a smaller share of
       the port. At a block boundary, inputs whose ``eg_urgent`` flag is high go first, by the rule of the
       specification's section Egress. A snooped block leaves after at most ``NUM_SLICES - 1`` other blocks that
       had started before the hit. With several slices each holding snooped blocks, at most ``NUM_SLICES`` blocks
       without snoop priority leave before the last snooped one.
   * - Reset in mid-block
     - ``eg_valid`` falls at the edge that the specification's section Reset gives and the block is never resumed.
       The receiver, which shares the reset, discards it. The first block after reset starts with granule 0.
   * - Reset with writes or snoops in flight
     - Every stored block, accepted write and pending snoop answer is dropped. No ready is high until every slice
       has left reset, and a transfer in the first cycle with ready high is accepted and handled.

Slice ports
-----------

``wcc_slice`` is hardened, so its ports are budgeted. Every port except ``clk``, the three static mode inputs, the
scan pins and ``eg_ready`` (section Egress handshake) is registered inside the slice next to its pin. All pins are
on the north edge. Every port apart from ``clk`` and the static mode inputs has 640 ps of external delay (the top's
550 ps and the 90 ps reserve) with a minimum of 0 ps, counted from the mean clock arrival at the slice's registers,
which leaves the slice 330 ps from pin to flop or flop to pin.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 14 55

   * - Name
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - clock
     - Clock pin at the middle of the north edge. 280 ps latest arrival to any sink inside.
   * - ``rst_n``
     - 1
     - in
     - 640 ps
     - Reset from the top's per-slice reset flop, registered again inside.
   * - ``wr_valid``, ``wr_ready``
     - 1, 1
     - in, out
     - 640 ps
     - Write bus handshake. ``wr_ready`` is registered, so the slice's input skid holds two beats.
   * - ``wr_cmd``
     - 1
     - in
     - 640 ps
     - The beat is a configuration command. Its fields are in ``wr_data`` and its address, strobes and slot are
       unused.
   * - ``wr_addr[34:0]``
     - 35
     - in
     - 640 ps
     - Granule address (byte address bits 39:5).
   * - ``wr_data[255:0]``, ``wr_strb[31:0]``
     - 256, 32
     - in
     - 640 ps
     - Granule data and strobes. On a command beat, bit 0 is the enable, bit 1 enable written, bit 2 flush, bit 3
       idle limit written and bits 7:4 the idle limit.
   * - ``wr_id[4:0]``
     - 5
     - in
     - 640 ps
     - In-flight slot of the write.
   * - ``wr_done_valid``, ``wr_done_id[4:0]``
     - 1, 5
     - out
     - 640 ps
     - The slot is returned in the cycle after its write passes stage T. A command returns nothing.
   * - ``eg_valid``, ``eg_ready``
     - 1, 1
     - out, in
     - 640 ps
     - Egress handshake to the collector, an ordinary valid/ready handshake. ``eg_ready`` is not registered at
       the pin.
   * - ``eg_data[255:0]``, ``eg_strb[31:0]``, ``eg_hdr``
     - 256, 32, 1
     - out
     - 640 ps
     - Beats as at the top egress port.
   * - ``eg_urgent``
     - 1
     - out
     - 640 ps
     - High while a block with snoop priority waits in the slice at or behind the beat on these pins. A header
       beat counts with the block after it, so the flag is low with the header of the last such block. Registered.
   * - ``eg_entry[4:0]``
     - 5
     - out
     - 640 ps
     - Entry that the block leaves from.
   * - ``egd_valid``, ``egd_entry[4:0]``
     - 1, 5
     - in
     - 640 ps
     - The top egress port has accepted this entry's header, and the entry becomes FREE at the next edge. The
       delay from the port is given in the specification's section Egress.
   * - ``sn_valid``, ``sn_addr[29:0]``
     - 1, 30
     - in
     - 640 ps
     - Snoop of a block address. There is no ready.
   * - ``sn_rsp_valid``, ``sn_rsp_hit``
     - 1, 1
     - out
     - 640 ps
     - The answer to every snoop, 2 cycles after the edge that registers ``sn_valid``. Hit on an OPEN, QUEUED or
       DRAINING entry of the block.
   * - ``tst_scan_mode``, ``tst_scan_en``, ``tst_mbist_mode``
     - 1, 1, 1
     - in
     - static
     - Mode inputs, buffered to every user and held by case analysis.
   * - ``tst_scan_in[15:0]``, ``tst_scan_out[15:0]``
     - 16, 16
     - in, out
     - 640 ps
     - Ends of the 16 chains, wired to their first and last flops. Timed in ``scan_shift``.
   * - ``bist_start``
     - 1
     - in
     - 640 ps
     - Starts the march.
   * - ``bist_done``, ``bist_fail[8:0]``
     - 1, 9
     - out
     - 640 ps
     - The march has finished, and bit ``b`` is set if bank ``b`` failed.
