# Slice flow settings for OpenROAD-flow-scripts

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

export DESIGN_NAME = wcc_slice
export DESIGN_NICKNAME = wcc_slice
export PLATFORM = asap7

# Sources
# The flow reads its own wcc_clock_gate, which instantiates the ICG cell, in place of the RTL's latch and AND.
# RTL_DIR can name a copy of rtl/, so that a run is not restarted by edits in the tree.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
SLICE_RTL ?= $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
export VERILOG_FILES = $(RTL_DIR)/common/wcc_pkg.sv \
                       $(RTL_DIR)/common/wcc_check_arm.sv \
                       $(RTL_DIR)/common/wcc_sram_bank.sv \
                       $(SLICE_FLOW)/wcc_clock_gate_icg.v \
                       $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/wcc_slice/flow.sdc
export WCC_SDC_DIR = $(PROJECT_ROOT)/constraints/wcc_slice
export WCC_FLOW_LIB = $(PROJECT_ROOT)/flow/lib

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Timing corners
# Repair sees SS and FF at once. The SRAM has a typical view only, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired 10 ps past zero, because hold inside a block reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Synthesis
# Map for delay at SS without the adder map or an ABC pass inside synth. LVT comes first so that flops and clock
# buffers are LVT and SLVT is taken only where repair asks for it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_REPEATABLE_BUILD = 1
# Each SRAM bank keeps its own request and capture registers (keep_bank_registers.tcl).
export SYNTH_CANONICALIZE_TCL = $(SLICE_FLOW)/keep_bank_registers.tcl

# Floorplan
# The height holds four 84 um banks in a column with a few um between tiers. The width gives 53% from synthesis:
# 12,640 um2 of SRAMs and 5,144 um2 of cells over a core of 95.688 x 349.92 um. The die is a multiple of 0.432 um
# wide (sites, M3 and M5 tracks) and of the 0.27 um row high.
export SLICE_WIDTH = 96.768
export SLICE_HEIGHT = 351.0
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell echo "$(SLICE_WIDTH) - 0.54" | bc) $(shell echo "$(SLICE_HEIGHT) - 0.54" | bc)
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
# Cut the rows as far from each SRAM as its power grid keeps the rail vias (SRAM_GRID_HALO), because rows in that
# band have no via from their rails to the M5 straps. Eight rows of 0.27 um clear the 2.0 um halo.
export SRAM_GRID_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(SLICE_FLOW)/taps.tcl
export PDN_TCL = $(SLICE_FLOW)/power.tcl

# Pins and routing layers
# M7 stays free for the top, which crosses the slices there.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
# Pin positions of slice run 14, written by scripts/slice_pin_positions.tcl
export WCC_PIN_POSITIONS = $(SLICE_FLOW)/pin_positions.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -exclude left:* -exclude right:* -exclude bottom:*

# Placement
# About 6,500 um2 of cells after repair spread over about 18,500 um2 of logic column, an average of 0.35. A target
# of 0.45 lets the placer use nearly the whole column; at 0.62 it packed the logic into the northern tiers, where
# the vertical layers overflowed.
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/egress_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_repair.tcl
# Longest wire that placement repair leaves without a repeater, in um (see place_repair.tcl)
export WCC_MAX_WIRE_LENGTH = 80

# Clock tree
# Repair after the tree runs in the hook, after the SDC is read again with the tree built. The leaf buffers are
# SLVT like the trunk, because the tree's latency is over its budget at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/clock_post.tcl
export WCC_FLOW_SDC = $(SDC_FILE)

# Routing
# Global routing goes on to repair with a few overflows left, which detailed routing then clears. The count is read
# from the log before detailed routing starts.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route_layers.tcl
# The worst routed path of slice run 08 lost 219 ps on one net that global routing had taken around congested M2 and
# M3 tiles, so the router is made timing-driven: the 10% of nets with the least slack go first in congestion rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
	-critical_nets_percentage 10
export PRE_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/route_snap.tcl

# GDS
# The kit ships the SRAM's LEF and Liberty but no layout, so the GDS holds it as an empty cell.
export GDS_ALLOW_EMPTY = fakeram_256x128
