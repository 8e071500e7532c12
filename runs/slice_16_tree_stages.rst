Slice run 16c: where the slice's clock tree spends its time
===========================================================

Review finding 11 asks that no slice sink take more than 280 ps from the slice's clk pin at SS with the late derate.
Slice run 16c's tree takes 269.6 ps (SRAM clock pin of bank 5) to 375.2 ps (egress output register) from the pin,
so the finding is not met. This record reads the tree stage by stage, to say what a tree that meets it must change.

How it was read: OpenSTA in OpenROAD on slice run 16c's final database (``6_final.odb``) with its extracted
parasitics (``6_final.spef``) and the flow's constraints (5% late derate on cells and nets), slow corner, late
arrival of the rising edge at each buffer's input (A) and output (Y). The script was a throwaway query and is not
part of the flow; the figures below are copied from its log.

Sinks
-----

================================  ==========================================================
Sinks                             Late arrival at SS (ps, from the clk pin)
================================  ==========================================================
SRAM clock pins (9)               269.6 to 305.3 (they lead their flops by design, about 40 ps)
Flops, 10th percentile            318.7
Flops, median                     327.4
Flops, 90th percentile            344.3
Latest flop                       375.2 (``u_egress.eg_data[14]``, clocked late on purpose)
================================  ==========================================================

Trunk
-----

Every leaf cell is seven buffers from the pin: pin buffer, run repeater, centre, half, quarter, tier and the leaf
(clock gate or BUFx16f), all SLVT. The pin is on the north edge (y = 348.6 um) and the centre at y = 176.9 um.

==============  ==================  ============  ============  ===============================================
Buffer          Place (um)          A (ps)        Y (ps)        Load
==============  ==================  ============  ============  ===============================================
``clk_pin``     47.4, 348.6         3.4           26.8          the 86 um run south
``clk_run_1``   47.4, 262.7         44.1          75.4          the 86 um run to the centre
``clk_centre``  47.4, 176.9         92.3          126.2         three halves, 65.6 to 288.1 um
``clk_half_0``  47.4, 288.1         156.9         194.0         quarters 0 and 1 (north)
``clk_half_1``  47.4, 185.5         133.5         163.1         quarters 2 and 3
``clk_half_2``  36.1, 65.6          154.5         192.4         quarters 4 to 7 (south)
quarters        18.1 to 311.6 y     167 to 207    196 to 243    8 to 11 tier drivers each
tiers (64)                          205 to 253    237 to 293    13 or 14 leaf cells each
==============  ==================  ============  ============  ===============================================

Each BUFx24 stage costs 30 to 37 ps of cell delay at SS with the derate, and the wires between stages 17 to 45 ps
(M5 at minimum width, 19.3 ohm/um in the platform's RC table). The leaf cells add about 23 ps and the flow's delay
buffers, which bring the early leaf groups up to the 90th percentile of the groups' means, 25 to 70 ps more.

What a tree within 280 ps needs
-------------------------------

* The north quarters are reached through the centre, 171 um south of the pin, and back 111 to 135 um north, where
  the pin is 37 to 84 um from them; since the tree is balanced up to its slower groups, this detour matters only
  where it makes the north groups the slow ones. The south end, about 350 um of wire from the pin, sets the floor:
  with the present stage costs the south quarters' outputs read about 240 ps and their tiers' outputs 271 to 293 ps,
  before the leaf cells.
* Seven cells of about 33 ps make 230 ps before any wire. A tree within 280 ps needs fewer stages on the longest
  path (for example, spine repeaters that also drive the tier drivers, so the quarter level goes), or faster wire
  for the long runs.
* Wider M5 is not open: the layer takes widths of 0.024 um and then 0.12 um only, the 0.12 um rule stopped the global
  router (GRT-0228), and twice the width left Rect Only violations (see ``flow/wcc_slice/clock_pre.tcl``). M6 has
  0.61 times M5's resistance and runs east-west; M7, the vertical layer with 0.65 times M5's resistance, belongs to
  the top over the slices (slice layers end at M6), so a north-south trunk on M7 would change the split of layers
  between the levels.
* The balancing target (the 90th percentile of the leaf groups' means) and the SRAM lead of about 40 ps both count
  against the 100 ps skew across the hierarchy, beside the 40 ps spread of the slices' clk pins in the top.

None of these changes has been made or tried; finding 11 stays open.
