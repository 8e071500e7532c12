# Slice flow targets

FLOW_HOME ?= /opt/orfs/flow
SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_WORK = $(SLICE_ROOT)/build/wcc_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/wcc_slice/base

# Run OpenROAD-flow-scripts on the slice
# DONT_USE_CELLS goes on the command line because the platform overwrites it. DFFHQx4 is barred because it has
# no scan twin. The thread count is pinned so that runs repeat exactly, and SLICE_CORES lowers it to share the machine.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_CORES ?= 8
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/wcc_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_CORES) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	$(if $(SLICE_RTL),SLICE_RTL="$(SLICE_RTL)") \
	$(if $(RTL_DIR),RTL_DIR="$(RTL_DIR)")

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-eco-fixup slice-pins slice-eco-move slice-eco-skew slice-eco-vt slice-eco-swap slice-eco-port-clock slice-eco-final slice-final slice-finish slice-abstract \
	slice-check slice-clean

slice-synth:
	$(SLICE_ORFS) synth

# Set SLICE_DO=do- to run one stage on the saved databases, without make remaking the stages before it, for
# example after an RTL edit that the run should not pick up yet.
SLICE_DO ?=

slice-floorplan:
	$(SLICE_ORFS) $(SLICE_DO)floorplan

# Place; setup repair runs in the detailed placement step, so 3_place.odb is the repaired database
slice-place:
	$(SLICE_ORFS) $(SLICE_DO)place

slice-cts:
	$(SLICE_ORFS) $(SLICE_DO)cts

# Global routing alone, to judge congestion before the detailed router runs
slice-grt:
	$(SLICE_ORFS) $(SLICE_DO)grt

# Global and detailed routing
slice-route:
	$(SLICE_ORFS) $(SLICE_DO)route

# Timing ECO on the routed, filled database (flow/eco.mk), the last step before the final report
# On slice run 09 the round took setup at SS from -144.5 to -85.4 ps and hold at FF from -16.5 to +3.3 ps
# (runs/slice_09_eco.rst). To finish from the router's database instead, copy 5_route_routed.odb and .sdc over
# 5_route.odb and .sdc and remove eco.sha1.
# Slew and capacitance are repaired 10% inside their limits and hold to 15 ps, because sign-off extracts the layout
# on its own: after slice run 13's first round, which repaired to the limits and to 10 ps of hold, it read 14 pins
# at SS up to 13.7 ps (4.3%) over the 320 ps slew limit and one input path 0.9 ps short of hold at FF, where the
# flow read +7.9 ps.
# Wires are repeated every 100 um at most, and the router's V1 cuts are kept off the cuts inside clock gate pins.
# Every net is routed globally after repair rather than through the incremental router, which stopped slice run
# 14's first five rounds (GRT-0228, see eco.tcl). Clock drivers are not made larger (ECO_CLOCK_SLEW): slice run
# 14's sixth round, which made nine clock gates larger, read setup -77.4 ps at SS after routing, and the seventh,
# without, -62.7 ps. Both missed hold at FF on the same scan inputs in u_pipe (by 5.8 and 4.6 ps) against the
# 15 ps that repair had left, since routing every net again, clock nets too, moved the capture clocks.
SLICE_ECO_ARGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_MAX_WIRE_LENGTH=100 \
	ECO_PIN_CUT_KEEPOUTS=1 ECO_GLOBAL_ROUTE=1
slice-eco:
	$(call eco_round,$(SLICE_RESULTS),$(SLICE_ORFS) $(SLICE_ECO_ARGS),$(SLICE_WORK)/logs/asap7/wcc_slice/base/5_4_eco.log)

# Fix-up on the router's database (flow/eco.mk): clock drivers made larger where a register clock pin reads over
# 60 ps at SS, slew and capacitance 10% inside their limits and hold to 15 ps, with the nets that it leaves alone on
# their global routes. After slice run 14's round sign-off read hold -4.6 ps at FF on 6 endpoints, 30 pins at SS
# over the slew limit (worst 367.8 ps) and clock slew 67.6 ps at TT on 7 register clock pins against 60 ps. In
# slice run 15b, with hold repaired to 10 ps and clock pins to 65 ps, the fix-up's own routing left one scan input
# at -4.3 ps at FF, and sign-off read clock slew at TT up to 82.4 ps where the flow read 89.9 ps at SS.
# The constraints are read again on the extracted wires, as at the top (see wcc_top.mk).
SLICE_FIXUP_ARGS = ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_CLOCK_SLEW=60 ECO_PIN_CUT_KEEPOUTS=1 \
	ECO_SDC=$(SLICE_ROOT)/constraints/wcc_slice/flow.sdc
slice-eco-fixup:
	$(call eco_fixup,$(SLICE_RESULTS),$(SLICE_ORFS) $(SLICE_FIXUP_ARGS),$(SLICE_WORK)/logs/asap7/wcc_slice/base/5_5_fixup.log,5_route_routed)

# Pin shapes from the position file on a finished slice's threshold-voltage output (5_route, copied to 5_route_vt),
# with only the nets of pins that moved clear of their old shape routed again (flow/lib/eco_pins.tcl). Slice run 16
# placed its pins with place_pin, the clk pin one track off the top's slice master. A second fix-up that routed
# every wire again to set the pins (run 16b, with 0a1d30b) took routed setup at SS from -1.6 to -12.7 ps.
ECO_PINS_SCRIPT := $(SLICE_ROOT)/flow/lib/eco_pins.tcl
slice-pins:
	cd $(SLICE_RESULTS) && cp 5_route.odb 5_route_vt.odb && cp 5_route.sdc 5_route_vt.sdc
	ECO_INPUT=5_route_vt ECO_OUTPUT=5_route ECO_PIN_POSITIONS=$(SLICE_ROOT)/flow/wcc_slice/pin_positions.tcl \
		$(SLICE_ORFS) run RUN_SCRIPT=$(ECO_PINS_SCRIPT) RUN_LOG_NAME_STEM=5_7_pins
	grep -q "eco_pins: pins set" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_7_pins.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Move named cells on 5_route (flow/lib/eco_move.tcl), with only their nets routed again: SLICE_MOVES lists
# "instance dx dy" in um. Slice run 16c moved its quarter clock buffer clk_quarter_5 out of the mask bank's grid halo,
# whose rows had no via from the rails to the straps (sign-off read 1.127% of static drop on VSS there). The rows
# are now cut clear of the grid halo (SRAM_GRID_HALO in config.mk), so neither slice-final nor make signoff runs this
# stage; the default move names a cell of slice run 16 and runs with the flow of 094f4ac.
ECO_MOVE_SCRIPT := $(SLICE_ROOT)/flow/lib/eco_move.tcl
SLICE_MOVES ?= clk_quarter_5 0 2.16
slice-eco-move:
	cd $(SLICE_RESULTS) && cp 5_route.odb 5_route_premove.odb && cp 5_route.sdc 5_route_premove.sdc
	ECO_INPUT=5_route_premove ECO_OUTPUT=5_route ECO_MOVES="$(SLICE_MOVES)" \
		$(SLICE_ORFS) run RUN_SCRIPT=$(ECO_MOVE_SCRIPT) RUN_LOG_NAME_STEM=5_9_move
	grep -q "eco_move: parasitics of" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_9_move.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Setup repair by clock skew on 5_route (flow/lib/eco_skew.tcl): slower threshold voltage on the delay buffers and
# leaf driver of a capturing register that is short of setup, with no wire changed; it reads 5_route.spef.
ECO_SKEW_SCRIPT := $(SLICE_ROOT)/flow/lib/eco_skew.tcl
slice-eco-skew:
	cd $(SLICE_RESULTS) && test -f 5_route.odb
	ECO_INPUT=5_route ECO_OUTPUT=5_route $(SLICE_ORFS) run RUN_SCRIPT=$(ECO_SKEW_SCRIPT) RUN_LOG_NAME_STEM=5_8_skew
	grep -q "eco_skew: after the swaps" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_8_skew.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Named threshold-voltage swaps on 5_route (flow/lib/eco_swap.tcl), with no wire changed: SLICE_SWAPS lists
# "instance master" pairs of one placement, and neither slice-final nor make signoff runs this stage. The default
# is the swap that the port-clock stage below now finds by query.
SLICE_SWAPS ?= u_egress.u_out_gate.u_icg ICGx8DC_ASAP7_75t_L
slice-eco-swap:
	cd $(SLICE_RESULTS) && test -f 5_route.odb
	ECO_INPUT=5_route ECO_OUTPUT=5_route ECO_SWAPS="$(SLICE_SWAPS)" $(SLICE_ORFS) run \
		RUN_SCRIPT=$(SLICE_ROOT)/flow/lib/eco_swap.tcl RUN_LOG_NAME_STEM=5_9_swap
	grep -q "eco_swap: after the swaps" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_9_swap.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Port register clocks within 45 ps of the mean clock arrival at every corner (flow/lib/eco_port_clock.tcl), 10% inside
# the 50 ps that sign-off allows, by threshold voltage on their leaf clock drivers, with no wire changed. The
# registers on port paths are found by timing query with the test ports held at 0, as in the functional mode.
SLICE_PORT_CLOCK_ARGS = ECO_PORT_CLOCK_TARGET=45 ECO_PORT_CLOCK_CASE="tst_scan_mode tst_scan_en tst_mbist_mode"
slice-eco-port-clock:
	cd $(SLICE_RESULTS) && test -f 5_route.odb
	ECO_INPUT=5_route ECO_OUTPUT=5_route $(SLICE_PORT_CLOCK_ARGS) $(SLICE_ORFS) run \
		RUN_SCRIPT=$(SLICE_ROOT)/flow/lib/eco_port_clock.tcl RUN_LOG_NAME_STEM=5_9_port_clock
	grep -q "eco_port_clock: after the swaps" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_9_port_clock.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# The final ECO stage (flow/lib/eco_final.tcl) on 5_route, with only the nets that it touches routed again: hold by
# slower registers, slew and capacitance by faster drivers or repeaters. No stage after the fix-up watched slew, and
# slice run 18 ended them with one long wire from a BUFx16f at 357.5 ps at SS. Clock nets are left alone (the tree
# keeps its own limit).
SLICE_FINAL_ARGS = ECO_FINAL_HOLD=3 ECO_FINAL_SETUP_FLOOR=3 ECO_FINAL_CLOCK_SLEW=1000 \
	ECO_FINAL_BUFFER=BUFx4f_ASAP7_75t_L ECO_FINAL_ROUTE=touched
slice-eco-final:
	cd $(SLICE_RESULTS) && cp -p 5_route.odb 5_route_prefinal.odb && cp -p 5_route.sdc 5_route_prefinal.sdc && \
		cp -p 5_route.spef 5_route_prefinal.spef
	ECO_INPUT=5_route_prefinal ECO_OUTPUT=5_route $(SLICE_FINAL_ARGS) $(SLICE_ORFS) run \
		RUN_SCRIPT=$(SLICE_ROOT)/flow/lib/eco_final.tcl RUN_LOG_NAME_STEM=5_8_final
	grep -q "eco_final: after the stage" $(SLICE_WORK)/logs/asap7/wcc_slice/base/5_8_final.log
	cd $(SLICE_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Fill, final report and GDS from the saved 5_route, after an ECO stage run by hand
slice-finish:
	$(SLICE_ORFS) do-finish do-gds

# Setup repair by threshold voltage on the fixed-up database (flow/eco.mk), with no routing. In slice run 15b it took
# setup at SS from -59.6 to +3.2 ps with 895 cells made SLVT.
slice-eco-vt:
	$(call eco_vt,$(SLICE_RESULTS),$(SLICE_ORFS),$(SLICE_WORK)/logs/asap7/wcc_slice/base/5_6_vt.log)

# Route, keep the router's database, fix it up and close setup by threshold voltage, then fill, final report and GDS
# The repair round (slice-eco) is left out: in slice run 15 it took routed setup at SS from -58.4 to -89.1 ps, where
# its repair had estimated +0.2 ps, and run 15b, with the fix-up and the threshold-voltage stage on the router's
# database, reached +3.2 ps. The clock-skew stage follows the threshold-voltage stage; on slice run 16 it took the
# last endpoints from -1.6 to +0.7 ps (run 16c). The threshold-voltage stage then runs twice more, with a 3 ps
# margin and then with the launching registers as well: slice run 18 left the clock-skew stage at -1.9 ps at SS on
# one path from an LVT register driving 10.6 fF, and two registers made SLVT took it to +3.0 ps. The port-clock
# stage then brings the port registers' clock back within its target, since the clock-skew stage slows leaf drivers
# without watching port timing, and the final ECO stage comes last. The pin, move and swap stages are not part of
# it: the pins now come from the position file exactly, and a move or a named swap names cells of one placement.
slice-final:
	$(SLICE_ORFS) $(SLICE_DO)route
	cd $(SLICE_RESULTS) && cp 5_route.odb 5_route_routed.odb && cp 5_route.sdc 5_route_routed.sdc
	$(MAKE) --no-print-directory slice-eco-fixup
	$(MAKE) --no-print-directory slice-eco-vt
	$(MAKE) --no-print-directory slice-eco-skew
	$(MAKE) --no-print-directory slice-eco-vt ECO_VT_PASSES=12 ECO_VT_SETUP_MARGIN=3
	$(MAKE) --no-print-directory slice-eco-vt ECO_VT_REGISTERS=1 ECO_VT_SETUP_MARGIN=3
	$(MAKE) --no-print-directory slice-eco-port-clock
	$(MAKE) --no-print-directory slice-eco-final
	$(SLICE_ORFS) $(SLICE_DO)finish $(if $(SLICE_DO),do-gds)

# Write the slice's LEF and one Liberty view a corner, each corner in a session of its own, and the slice's clock
# figures for the top's constraints, again a corner a session; the three corners run side by side, two threads each
# The views are written aside and moved in together, because the top flow may read them at any time. SLICE_VIEWS
# names another folder for views that the top should not pick up yet. The clock figures of a routed slice are
# copied to constraints/wcc_top/slice_clock.tcl, which is committed, because the top's constraints read them in
# sign-off too; a database without a clock tree gives none.
SLICE_VIEW_ODB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_VIEWS ?= $(SLICE_WORK)/views
slice-abstract:
	cd $(SLICE_ROOT) && rm -rf $(SLICE_VIEWS).new && mkdir -p $(SLICE_VIEWS).new $(SLICE_VIEWS) && \
	for corner in slow typical fast; do \
		{ WCC_CORNER=$$corner WCC_ODB=$(SLICE_VIEW_ODB) WCC_VIEWS_DIR=$(SLICE_VIEWS).new \
			openroad -exit -no_init -threads 2 flow/wcc_slice/abstract.tcl \
			> $(SLICE_WORK)/abstract_$$corner.log 2>&1 && \
		  { WCC_PART=clock WCC_CORNER=$$corner WCC_ODB=$(SLICE_VIEW_ODB) WCC_VIEWS_DIR=$(SLICE_VIEWS).new \
			openroad -exit -no_init -threads 2 flow/wcc_slice/abstract.tcl \
			> $(SLICE_WORK)/abstract_clock_$$corner.log 2>&1 || \
			grep -q "abstract: no clock tree" $(SLICE_WORK)/abstract_clock_$$corner.log; }; \
		  echo $$? > $(SLICE_VIEWS).new/status_$$corner; } & \
	done; wait && \
	for corner in slow typical fast; do \
		tail -n 1 $(SLICE_WORK)/abstract_$$corner.log $(SLICE_WORK)/abstract_clock_$$corner.log; \
		[ "$$(cat $(SLICE_VIEWS).new/status_$$corner)" = 0 ] || { echo "slice-abstract: the $$corner corner failed"; exit 1; }; \
	done && \
	rm $(SLICE_VIEWS).new/status_* && \
	echo "$(SLICE_VIEW_ODB)" > $(SLICE_VIEWS).new/source.txt && \
	if ls $(SLICE_VIEWS).new/wcc_slice_clock_*.tcl > /dev/null 2>&1; then \
		{ echo "# Generated by 'make slice-abstract' (flow/wcc_slice/abstract.tcl) from $(SLICE_VIEW_ODB:$(SLICE_ROOT)/%=%); do not edit"; \
		  echo "# The slice's registers and their mean clock arrival from its clock pin, a corner a line"; \
		  cat $(SLICE_VIEWS).new/wcc_slice_clock_slow.tcl $(SLICE_VIEWS).new/wcc_slice_clock_typical.tcl \
		    $(SLICE_VIEWS).new/wcc_slice_clock_fast.tcl; } > $(SLICE_VIEWS).new/wcc_slice_clock.tcl && \
		rm $(SLICE_VIEWS).new/wcc_slice_clock_*.tcl && \
		cp $(SLICE_VIEWS).new/wcc_slice_clock.tcl constraints/wcc_top/slice_clock.tcl; \
	fi && \
	mv -f $(SLICE_VIEWS).new/* $(SLICE_VIEWS)/ && rmdir $(SLICE_VIEWS).new

# Hold the placed slice to the floorplan and scan targets
slice-check:
	cd $(SLICE_ROOT) && CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=flow/wcc_slice/config.mk \
		openroad -exit -no_init -threads $(SLICE_CORES) scripts/check_floorplan.tcl

slice-clean:
	$(SLICE_ORFS) clean_all
