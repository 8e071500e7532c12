Slice run 17: the repaired collector flag, rows clear of the SRAM grid halo, and the SRAM pin margin
=====================================================================================================

The run took the slice from a new synthesis of the RTL of 69dec96 through the whole flow as ``make signoff`` runs
it (``make slice-place``, ``slice-cts``, ``slice-final``, ``slice-abstract``), eight threads, flow of 1b3a10f and
c0e108c. No stage that routes only the nets it touches ran: the pins come from the position file, and nothing was
moved by hand.

.. image:: slice_17_routed.png
   :width: 180

The picture shows the routed slice: SRAMs in red, flops in blue, other logic in green, buffers in orange, taps and
fill in grey.

What changed against run 16
---------------------------

* RTL: ``eg_urgent`` is the collector's snoop priority flag, formed for both outcomes of ``eg_ready`` as two kept
  wires, and a QUEUED entry that its write in flight completes takes reason filled (69dec96).
* Rows are cut 2.16 um north and south of each SRAM (was 1.08 um), clear of the SRAM grid's 2.0 um halo whose
  rows have no via from the rails to the straps (1b3a10f). ``make slice-check`` holds cells out of that band.
* The flow aims 40 ps inside sign-off on paths through the SRAM pins: 70 ps of setup uncertainty at the SRAM
  clock pins and the read delay derated to 1.29 (c0e108c, flow constraints only).

Stages
------

==============================  ==================================================================================
Stage                           Result
==============================  ==================================================================================
Placement and its repair        -190.9 ps before repair, +3.85 ps after it, TNS 0 (run 16: -2.2 ps)
Clock tree and its repair       655 gate copies, 813 leaf groups, 927 delay buffers; flops 302.8 to 363.8 ps at SS
                                (mean 321.0 ps), SRAM clock pins 280.4 to 302.6 ps, leads 36.7 to 48.7 ps;
                                setup +0.35 ps and hold +9.37 ps after repair
Global routing and its repair   no overflow, M3 74.6%, M5 57.1%; setup -30.8 ps after repair
Detailed routing                0 violations, 790,865 um, 36 minutes with eight threads
Routed, extracted               setup -98.0 ps at SS (run 16: -90.9 ps), hold -0.2 ps at FF
Fix-up                          -102.2 ps at SS, hold +9.0 ps at FF; 15 clock drivers made larger (2 SRAM clock
                                buffers twice, 11 gates), 6 hold chain buffers, 6,609 nets touched, 0 violations
Threshold-voltage stage         +2.5 ps at SS, hold +8.4 ps at FF; 1,112 cells SLVT after six passes
Clock-skew stage                2 delay buffers of the tag gate of entry 6 one threshold voltage slower: +4.5 ps
Final report                    setup +4.45 ps, hold +6.36 ps, TNS 0
==============================  ==================================================================================

The first placement of this RTL read -136.4 ps after repair, every miss from ``eg_ready``: the flag's register
took ``eg_ready`` through the 32-entry reduction that synthesis had merged with it (-315.5 ps before repair). With
the flag formed for both outcomes as kept wires, ``eg_ready`` meets only the last mux, and placement met timing.

Its LEF equals the slice master that the top's layout holds (``diff`` against the LEF written from the tree
step's database, which the top run placed: no difference; 723 pins from the position file).

The slice checks on run 17 pass (``make checks-sram-slack-slice checks-scan-slice checks-chains-slice
checks-mbist-slice checks-pin-vias-slice CHECKS_DIR=build/checks_s17``): 16 chains shift exactly their length
(longest 556), every one of 8,887 flops on exactly one chain, the 9 SRAMs pass MBIST on the netlist in 2,566
cycles, and no router V1 cut stands within 30 nm of a pin's own V1 cut (40,344 pin cuts).

SRAM pin setup slack at SS, from the final database and its extracted parasitics (``make checks-sram-slack-slice``):

==============  ========  ============  ===================================================================
Mode            Side      Slack (ps)    Worst path
==============  ========  ============  ===================================================================
func            inputs    345.2         ``u_pipe.write_data[196]`` to ``g_bank[7]`` ``wd_in[68]``
func            outputs   614.6         ``g_bank[0]`` ``rd_out[22]`` to ``g_bank[0].u_bank.rd_data[22]``
mbist           inputs    98.2          ``u_bist.expect_q[0]`` to ``g_bank[7]`` ``wd_in[81]``
mbist           outputs   614.6         as func
scan_shift      inputs    9552.7        72 static pins; the read data feeds no timed path while shifting
scan_capture    both      345.2, 614.6  as func
==============  ========  ============  ===================================================================

Left open
---------

* The slice's tree takes 302.8 to 363.8 ps at SS at the tree step (budget 280 ps, review finding 11).
* Routed setup came out 98 ps under the global-route estimate, and the final margin is +4.45 ps.
