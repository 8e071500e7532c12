# wcc_top flow settings

export DESIGN_NAME = wcc_top
export DESIGN_NICKNAME = wcc_top
export PLATFORM = asap7

WCC_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WCC_ROOT := $(abspath $(WCC_TOP_FLOW)/../..)

# Slice views from the slice flow
export SLICE_VIEWS ?= $(WCC_ROOT)/build/wcc_slice/views
export SLICE_LEF ?= $(SLICE_VIEWS)/wcc_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/wcc_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/wcc_slice_fast.lib
export SLICE_GDS ?= $(WCC_ROOT)/build/wcc_slice/results/asap7/wcc_slice/base/6_final.gds
export NUM_SLICES ?= 6

# Sources
# The slice flow's wcc_clock_gate, which instantiates the ICG cell, is read in place of the RTL's latch and AND.
# wcc_slice comes from its Liberty view alone, as a black box.
TOP_RTL ?= $(sort $(wildcard $(WCC_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(WCC_ROOT)/rtl/common/wcc_pkg.sv \
                       $(WCC_ROOT)/rtl/common/wcc_check_arm.sv \
                       $(WCC_ROOT)/flow/wcc_slice/wcc_clock_gate_icg.v \
                       $(TOP_RTL)
export VERILOG_TOP_PARAMS = NUM_SLICES $(NUM_SLICES)
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(SLICE_GDS)
export WCC_FLOW_LIB = $(WCC_ROOT)/flow/lib

# Synthesis
# LVT comes first, so that flops and clock buffers are LVT. SLVT cells are loaded for the clock trunk to the slices
# (clock.tcl places them by name) and barred from synthesis and from every repair that reads DONT_USE_CELLS
# (TOP_DONT_USE in flow/wcc_top.mk): with SLVT free, bring-up synthesis took it for 28% of the cells at equal area,
# over the specification's 25%, and the strip's paths are mostly wire. The floorplan step's own setup repair reads
# no dont-use list, and in top run 13 it swapped 81 cells to SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1
# Keep the module hierarchy, so that the placement fences in regions.tcl find every cell of a unit by its name.
# Flat synthesis names only the registers, and the logic between fenced registers would be kept out of the fence.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(WCC_TOP_FLOW)/keep_reset_copies.tcl

# Timing corners, with the slices' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export WCC_SDC_DIR = $(WCC_ROOT)/constraints/wcc_top
export SDC_FILE = $(WCC_SDC_DIR)/flow.sdc
export LAYER_PARASITICS_FILE = $(WCC_TOP_FLOW)/setrc.tcl

# Floorplan: slice row along the south, logic strip along the north
TOP_OUTLINE := $(shell tclsh $(WCC_TOP_FLOW)/outline.tcl $(SLICE_LEF) $(NUM_SLICES))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MACRO_PLACEMENT_TCL = $(WCC_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(WCC_TOP_FLOW)/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(WCC_TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(WCC_TOP_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(WCC_TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(WCC_TOP_FLOW)/scan_swap.tcl

# Placement
# Routability-driven placement is off, because on the strip it reverted and inflated for 33 rounds without
# reaching its target (weighted congestion 1.06) and took over 20 minutes. Global routing judges congestion instead.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement is off, because its buffering of a hop's net stopped the placer (RSZ-2008, wire step
# options empty). Placement repair and the later repair steps close timing instead.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WCC_TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(WCC_TOP_FLOW)/unfence.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(WCC_TOP_FLOW)/slice_slew.tcl
export TOP_CHAINS = 16
export TOP_CHAIN_FIRST_PIN = $(shell expr 16 \* $(NUM_SLICES))
export TOP_CHAIN_MAX_FLOPS = 600

# Routing: M1 to M7, with the slices crossed on M7 alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(WCC_TOP_FLOW)/route_layers.tcl
# The flow's own repair at global routing is skipped: in runs 09 and 10 its hold repair spent hundreds of passes,
# one buffer each, on one scan input it could not mend (RSZ-0064), and over an hour in incremental routing. A hook
# repairs slew, capacitance and setup on the global routes instead (grt_repair.tcl), and hold stays with the tree
# step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(WCC_TOP_FLOW)/grt_repair.tcl

# Clock tree and repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(WCC_TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(WCC_TOP_FLOW)/post_cts.tcl
# The clock budget: 280 ps from the port to a slice's clk pin, and 560 ps to any sink. The top's registers are
# balanced to a mean of at most 545 ps, which leaves half a balancing step below 560.
export SLICE_PIN_BUDGET = 280
export TOP_CLOCK_LIMIT = 545
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
