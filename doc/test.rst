Basswood-WCC scan and memory BIST
=================================

``wcc_top`` is tested through scan and memory BIST on its north-edge test pins. Every flop of the design is a scan
flop on one of 112 chains, 16 inside each of the six slices and 16 in the top's own logic, and each chain has its
own scan input and scan output pin. There is one clock, ``clk``, for every mode. Each slice holds a BIST engine
that runs March C- over its nine SRAMs, and a controller in the top starts every slice, gathers one pass bit per
SRAM and reports them on ``tst_mbist_done``, ``tst_mbist_pass`` and the serial output ``tst_mbist_so``.

The per-chain tables (pins, lengths, output polarity, first and last flop) are generated from the flow's databases
into two documents, Scan chains of wcc_slice and Scan chains of wcc_top. You regenerate them with
``make dft-tables`` whenever a level is placed again, because the chains are stitched by location and change with
every placement.

Test modes
----------

Three static inputs select the mode. They are buffered to every user and never registered, so you hold them for
as long as the mode lasts. You change ``tst_scan_mode`` and ``tst_mbist_mode`` only while ``rst_n`` is low.
``tst_scan_en`` changes between shift and capture.

==================  =================  ===============  ==================  ==========  ===============================
Mode                ``tst_scan_mode``  ``tst_scan_en``  ``tst_mbist_mode``  ``clk``     Use
==================  =================  ===============  ==================  ==========  ===============================
``func``            0                  0                0                   1.0 ns      traffic
``mbist``           0                  0                1                   1.0 ns      March C- in every slice at once
``scan_shift``      1                  1                0                   10 ns       load and unload the chains
``scan_capture``    1                  0                0                   1.0 ns      capture at speed
==================  =================  ===============  ==================  ==========  ===============================

The scan pins reach the ends of their chains through buffers alone. The MBIST pins are registered in the controller.

==========================  =====  ===  ==============================================================
Pin                         Width  Dir  Use
==========================  =====  ===  ==============================================================
``tst_scan_in[111:0]``      112    in   Scan input of each chain, wired to its first flop
``tst_scan_out[111:0]``     112    out  Scan output of each chain, wired from its last flop
``tst_mbist_start``         1      in   A rise starts the march. Read only in ``mbist`` mode.
``tst_mbist_done``          1      out  Every slice has finished
``tst_mbist_pass``          1      out  With ``tst_mbist_done``, every SRAM passed
``tst_mbist_shift``         1      in   Shifts the result register toward ``tst_mbist_so``
``tst_mbist_so``            1      out  Bit 0 of the result register
==========================  =====  ===  ==============================================================

The scan pins are timed against ``clk`` with the north-edge budget of 500 ps in every mode, so at the 10 ns shift
clock you apply scan data after a rising edge and strobe the scan outputs before the next one.

Scan chains
-----------

Every flop, including the reset pipeline, the BIST engines and the MBIST result registers, is an ASAP7 SDFH scan
flop. The clock gates (ICG cells) and the SRAMs are not on a chain. Each level stitches its own chains by location
during placement and writes their order to ``scan_chains.txt`` in its results folder. No chain crosses from the top
into a slice, so a slice chain is closed inside its slice and the top only wires its ends to the top pins.

===================  ======  ===========================  ==========================================
Level                Chains  Top pins                     Flops a chain (slice run 18, top run 26)
===================  ======  ===========================  ==========================================
Slice ``s``          16      ``16*s`` to ``16*s + 15``    555 or 556
Top's own logic      16      96 to 111                    471 to 476
===================  ======  ===========================  ==========================================

The slice splits its flops into 16 strips from west to east, and each chain runs down the west half of its strip
and back up the east half, so that both of its ends lie near the pins on the north edge. The top splits its flops
into 16 bands from west to east, and each chain snakes through its band in rows 5 um high from the north.

Pin ``16*s + k`` is chain ``k`` of slice ``s``, and pin ``16 * NUM_SLICES + k`` is the top's chain ``k``. A chain
has the same index on ``tst_scan_in`` and ``tst_scan_out``. On a ``wcc_slice`` alone, chain ``k`` runs from
``tst_scan_in[k]`` to ``tst_scan_out[k]`` of the slice.

No chain may hold more than 600 flops, and the stitching scripts stop when a level would need more. At the present
placements the longest chain holds 556 flops, so a full load takes 556 shift cycles, or 5.56 us at 10 ns. The
generated tables give the length of each chain.

Chain polarity
~~~~~~~~~~~~~~

The ASAP7 scan flop has an inverted output (QN) only, so every flop inverts the bit that it passes on, and a chain
of ``L`` flops with no inverter between them passes a bit through ``L`` inversions.

* The bit that enters a chain is stored in the flop at position ``p`` (counted from 0 at the scan input) as itself
  when ``p`` is even and as its complement when ``p`` is odd.
* The scan output shows the complement of the last flop's stored value, so a chain of odd length inverts from pin to
  pin and a chain of even length does not.

The generated tables give the polarity of each chain in the column Output (``inverted`` or ``true``), taken from a
trace of the database by ``scripts/chain_report.tcl`` that counts every flop and every inverter between the two
pins. In the present databases every chain's polarity agrees with its flop count. Take the polarity from the
tables all the same, because they follow the database.

Lockup elements
~~~~~~~~~~~~~~~

The chains have no lockup latches. Every flop is clocked by ``clk``, no chain crosses a partition boundary, and
the flops of a chain are neighbours in the placement. Hold between neighbouring flops is left to the flow's hold
repair after the clock tree and to sign-off in ``scan_shift`` mode.

Shift and capture
-----------------

To load and unload the chains, you:

1. Set ``tst_scan_mode`` to 1 and ``tst_mbist_mode`` to 0 while ``rst_n`` is low. After that ``rst_n`` has no
   effect on shifting, because the scan enable selects the scan input of every flop. The shift testbench holds it
   low throughout.
2. Set ``tst_scan_en`` to 1 and run ``clk`` at 10 ns. Every clock gate is forced open while ``tst_scan_en`` is 1.
3. Apply the next bit of every chain on ``tst_scan_in`` after each rising edge. A bit applied before edge ``n`` is
   stored in the first flop at edge ``n`` and reaches ``tst_scan_out`` after edge ``n + L - 1`` for a chain of
   ``L`` flops.
4. Strobe ``tst_scan_out`` before each rising edge. The first unload bit is there before the first shift edge.

To capture, you set ``tst_scan_en`` to 0 and then give no rising edge for 10 ns, because the implementation times
the scan enable tree over ten cycles of 1 ns and not over one. The capture pulses then follow at the 1.0 ns period
of ``scan_capture``. After the last capture pulse you set ``tst_scan_en`` to 1 and again wait 10 ns before the
first shift edge. A launch-on-shift pattern, in which the enable falls within one 1 ns cycle, is not supported.

``tst_scan_mode`` holds the chip enable and write enable of every SRAM low, so scan patterns never read or write
the memories. The SRAM outputs are still an unknown source in capture. A bank's read capture register loads the
macro outputs at a capture edge whenever its read-pending flop was loaded with 1, so pattern generation must model
the SRAM outputs as unknown or mask those registers.

The whole design must be reset before functional use after scan or MBIST.

Memory BIST
-----------

Each slice's BIST engine (``wcc_slice_bist``) drives one request (chip enable, write enable, address and a one-bit
data pattern) to all nine banks at once. The request reaches each SRAM through the BIST mux in its bank
(``wcc_sram_bank``), which ``tst_mbist_mode`` selects. Every write stores a solid background, with all 128 bits
equal to the pattern bit. Every read is compared in its bank with the expected bit three cycles after the request
leaves the engine, when the read data sits in the bank's capture register, and a mismatch on any bit sets the
bank's fail flag. The flags stay set until the next start.

The controller in the top (``wcc_mbist_ctrl``) registers the start pin, sends one start pulse to every slice,
waits until every slice reports done, and loads one pass bit per SRAM into a 54-bit result register.

March C-
~~~~~~~~

The engine runs six march elements over the 256 words of every bank, one operation a cycle.

=======  ==========  ================  ======
Element  Addresses   Operations        Cycles
=======  ==========  ================  ======
1        0 to 255    write 0           256
2        0 to 255    read 0, write 1   512
3        0 to 255    read 1, write 0   512
4        255 to 0    read 0, write 1   512
5        255 to 0    read 1, write 0   512
6        0 to 255    read 0            256
=======  ==========  ================  ======

Both operations of an element are done at one address before the next address. The march takes 2,560 cycles, and
starting the slices and gathering their flags add about ten. The RTL bench (``+test=mbist``) measures 2,570 cycles
with 54 SRAMs, from the first cycle in which ``tst_mbist_start`` is high to the first in which ``tst_mbist_done``
is high. The limit is 30,000 cycles.

The backgrounds are solid, so faults between bits of one word are not targeted, and the engine keeps no failing
address or bit. The result tells you which SRAM failed and nothing more.

Running MBIST
~~~~~~~~~~~~~

To run the march, you:

1. Hold ``rst_n`` low for at least 8 cycles with ``tst_mbist_mode`` at 1, ``tst_scan_mode`` and ``tst_scan_en``
   at 0 and ``tst_mbist_start`` at 0, and release ``rst_n``.
2. Wait until every slice has left reset. Counting the first edge that samples ``rst_n`` high as edge 0, the slice
   logic runs from edge 4 (Basswood-WCC specification, section Reset). The netlist testbench waits 20 cycles and
   the RTL bench 40.
3. Raise ``tst_mbist_start`` and keep it high. Only its rise is used.
4. Wait for ``tst_mbist_done``. It stays high until reset, or until the edge that follows the first edge that
   samples ``tst_mbist_start`` high again.
5. Read ``tst_mbist_pass``. It is 1 when all 54 SRAMs passed.
6. If it is 0, shift out the result register to find the SRAMs that failed.
7. Reset with ``tst_mbist_mode`` at 0 before functional use. The SRAM contents are lost.

To run a second march, you lower ``tst_mbist_start`` and raise it again after ``tst_mbist_done`` has risen. A rise
while a march runs does not restart the slices.

Result bits
~~~~~~~~~~~

Bit ``9*s + b`` of the result register is 1 when bank ``b`` of slice ``s`` passed. A 0 is a failure.
``tst_mbist_so`` shows bit 0 (slice 0, bank 0) from the edge at which ``tst_mbist_done`` rises, and the register
shifts one place toward bit 0, filling with 0, at the edge after each edge that samples ``tst_mbist_shift`` high.
With ``tst_mbist_shift`` held high from edge 1 and ``tst_mbist_so`` strobed just before every rising edge, the
strobes before edges 1 and 2 both give bit 0, and the strobe before edge ``i + 2`` gives bit ``i``, so the last bit
is read before edge 55. The interface description (section MBIST and scan pins) gives the same rule at the pins.

The SRAM of bank ``b`` in slice ``s`` is ``g_slice[s].u_slice/g_bank[b].u_bank.u_sram``. Tiers are counted from the
north edge of the slice.

====  =============================  =============================================  =====================
Bank  Result bit in slice ``s``      Contents                                       Place in the slice
====  =============================  =============================================  =====================
0     ``9*s``                        Bits 127:0 of granules with ``g[1:0]`` = 0     west column, tier 0
1     ``9*s + 1``                    Bits 255:128 of granules with ``g[1:0]`` = 0   east column, tier 0
2     ``9*s + 2``                    Bits 127:0 of granules with ``g[1:0]`` = 1     west column, tier 1
3     ``9*s + 3``                    Bits 255:128 of granules with ``g[1:0]`` = 1   east column, tier 1
4     ``9*s + 4``                    Bits 127:0 of granules with ``g[1:0]`` = 2     west column, tier 2
5     ``9*s + 5``                    Bits 255:128 of granules with ``g[1:0]`` = 2   east column, tier 2
6     ``9*s + 6``                    Bits 127:0 of granules with ``g[1:0]`` = 3     west column, tier 3
7     ``9*s + 7``                    Bits 255:128 of granules with ``g[1:0]`` = 3   east column, tier 3
8     ``9*s + 8``                    Byte masks of partial granules                 south end, centre
====  =============================  =============================================  =====================

Checks and their status
-----------------------

===========================================  ==============================  ============================================
Check                                        Database                        Result
===========================================  ==============================  ============================================
``scripts/chain_report.tcl``, slice          slice run 18, routed            PASS, 16 chains, every one of 8,887 flops on
                                                                             exactly one chain
``scripts/chain_report.tcl``, top            top run 26, routed              PASS, 112 chains, every one of the top's
                                                                             7,611 flops on exactly one chain
``scripts/scan_shift_sim.sh``, slice         slice run 18, routed            PASS, 16 chains, longest 556 flops
``scripts/scan_shift_sim.sh``, top           top run 26 and slice run 18     PASS, 112 chains, longest 556 flops
``scripts/mbist_netlist_sim.sh``, slice      slice run 18, routed            PASS, 9 SRAMs in 2,566 cycles
``scripts/mbist_netlist_sim.sh``, top        top run 26 and slice run 18     PASS, 54 SRAMs in 2,570 cycles, result
                                                                             bits shifted out and checked
RTL bench ``+test=mbist``                    RTL at commit 940a655           PASS, 54 SRAMs in 2,570 cycles
===========================================  ==============================  ============================================

The netlist figures come from ``make checks`` on the routed databases of slice run 18 and top run 26 (commit
0293d32), and the chain tables above from the databases that their heading names. Sign-off times the ``scan_shift``
mode with the trees built: hold in that mode is met at every corner at both levels (sign-off runs 15 and 16, +2.7 ps
and +1.9 ps at FF), and so is flat timing across both levels (+1.3 ps of hold at FF; runs/signoff_15.rst). The 10 ns settling of ``tst_scan_en`` rests on the multicycle paths of the
constraints and has no check of its own. No ATPG patterns or fault coverage figures exist for either level.
