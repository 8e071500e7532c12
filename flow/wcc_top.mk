# wcc_top flow targets

TOP_THREADS ?= 4
TOP_WORK ?= $(CURDIR)/build/flow_top
TOP_CONFIG := $(CURDIR)/flow/wcc_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/wcc_top/base
# SLVT cells are barred from synthesis and repair; the clock plan places its SLVT trunk buffers by name.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# Run ORFS from the project root, so that the constraints resolve as they do at sign-off
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-constraints top-floorplan top-place top-cts top-global-route top-route top-eco top-eco-fixup top-eco-vt top-eco-hold top-eco-final top-eco-views top-eco-swap top-finish top-check top-power-sources top-clean

# Set TOP_DO=do- to run one stage on the saved databases, without make remaking the stages before it, for example
# after an edit of config.mk, which the flow counts as a synthesis input
TOP_DO ?=

top-synth:
	$(TOP_ORFS) synth

# Read an edited flow.sdc into the synthesized database without synthesizing again
# The flow copies the constraints beside the netlist at synthesis, and writes them out whole with the database.
top-constraints:
	cp constraints/wcc_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

top-floorplan:
	$(TOP_ORFS) $(TOP_DO)floorplan

# Place, repair setup on the placed database, and hand the repaired placement to the clock tree step
TOP_REPAIR = $(if $(TOP_DO),do-3_6_place_repair_timing,place_repair_timing)

top-place:
	$(TOP_ORFS) $(TOP_DO)place
	$(TOP_ORFS) $(TOP_REPAIR)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

top-cts:
	$(TOP_ORFS) $(TOP_DO)cts

top-global-route:
	$(TOP_ORFS) $(TOP_DO)grt

# Detailed routing, fill, the final database and the GDS, from the saved global route when TOP_DO=do-
TOP_ROUTE = $(if $(TOP_DO),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
TOP_FINISH = $(if $(TOP_DO),do-finish do-gds,finish)

# The router's database is kept as 5_route_routed.odb, and the fix-up, the threshold-voltage stage and the final ECO
# stage (two passes, see top-eco-final) repair it. The threshold-voltage stage then runs again on the wires that the
# final stage's first pass laid anew (top run 25: -2.0 ps at SS before it, +12.9 ps after it). The repair round
# (top-eco), which repairs setup on estimated wires and then routes every net again, is left out: it took routed
# setup at SS from -48.7 to -67.3 ps in top run 17 and from -51.0 to -102.4 ps in top run 18, whose round had
# estimated -7.8 ps.
top-route:
	$(TOP_ORFS) $(TOP_ROUTE)
	cd $(TOP_RESULTS) && cp 5_route.odb 5_route_routed.odb && cp 5_route.sdc 5_route_routed.sdc
	$(MAKE) --no-print-directory top-eco-fixup
	$(MAKE) --no-print-directory top-eco-vt
	$(MAKE) --no-print-directory top-eco-final
	$(MAKE) --no-print-directory top-eco-final TOP_FINAL_ROUTE=touched
	$(MAKE) --no-print-directory top-eco-vt
	$(TOP_ORFS) $(TOP_FINISH)

# New slice views or port budgets on a finished top: the threshold-voltage stage, the final ECO stage's two passes
# and the threshold-voltage stage again, each reading the constraints again (ECO_SDC), then the final steps. It
# starts from the finished 5_route of top-route, kept as 5_route_views. Top run 26 is this stage on top run 25 (flow
# of 638b3ae and d78c0bd), for slice run 18's views, whose setup and hold arcs carry the slice's derates, and for
# port budgets that count from the mean clock arrival of both levels.
# The threshold-voltage stage swaps the cells of paths under 5 ps of setup at SS, since sign-off extracts on its own,
# and the final ECO stage takes hold buffers off the paths still under 5 ps where hold can spare them.
TOP_VIEWS_ARGS = ECO_SDC=$(CURDIR)/constraints/wcc_top/flow.sdc ECO_VT_SETUP_MARGIN=5 ECO_FINAL_UNBUFFER=5
# TOP_VIEWS_ROUTE=touched routes only what the first final pass adds, for a second round on views that differ little
TOP_VIEWS_ROUTE ?= all
top-eco-views:
	cd $(TOP_RESULTS) && cp -p 5_route.odb 5_route_views.odb && cp -p 5_route.sdc 5_route_views.sdc && \
		cp -p 5_route.spef 5_route_views.spef
	$(MAKE) --no-print-directory top-eco-vt $(TOP_VIEWS_ARGS)
	$(MAKE) --no-print-directory top-eco-final TOP_FINAL_ROUTE=$(TOP_VIEWS_ROUTE) $(TOP_VIEWS_ARGS)
	$(MAKE) --no-print-directory top-eco-final TOP_FINAL_ROUTE=touched $(TOP_VIEWS_ARGS)
	$(MAKE) --no-print-directory top-eco-vt $(TOP_VIEWS_ARGS)
	$(TOP_ORFS) do-finish do-gds

# Named threshold-voltage swaps on 5_route (flow/lib/eco_swap.tcl), with no wire changed: TOP_SWAPS lists
# "instance master" pairs of one placement. Top run 26 took 26 buffers on the hold paths of the scan inputs back to
# RVT after slice run 18's final views, on which the threshold-voltage stage's earlier SLVT swaps for setup (made on
# slice run 17's views) were no longer needed and left hold -1.4 ps at FF.
top-eco-swap:
	cd $(TOP_RESULTS) && test -f 5_route.odb && test -n "$(TOP_SWAPS)"
	ECO_INPUT=5_route ECO_OUTPUT=5_route ECO_SWAPS="$(TOP_SWAPS)" $(TOP_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/lib/eco_swap.tcl RUN_LOG_NAME_STEM=5_9_swap
	grep -q "eco_swap: after the swaps" $(TOP_WORK)/logs/asap7/wcc_top/base/5_9_swap.log
	cd $(TOP_RESULTS) && sha1sum 5_route.odb > eco.sha1

# Fill, final report and GDS from the saved 5_route, after an ECO stage run by hand
top-finish:
	$(TOP_ORFS) do-finish do-gds

# Timing ECO on the routed, filled database (flow/eco.mk), the last step before the final report
# Top run 13 went to the final report without it and kept the hold misses that the tree step's repair left at its
# buffer share (-81.4 ps at FF, extracted) and 84 slew misses at SS. Hold repair here may take a third of the
# instances in buffers.
# Clock drivers are made larger where a register clock pin reads over 65 ps at SS, and the router's V1 cuts are kept
# off the cuts inside the pins of clock gates and of the other cells that hold such cuts (see eco.tcl). Every net is
# routed globally after repair (see wcc_slice.mk), and hold is repaired to 25 ps rather than the flow's 15 ps: in
# slice run 14's rounds, which also routed every net again, hold at FF came out up to 19.6 ps under the margin that
# repair had left, and on top run 16 sign-off read hold at the snoop input sn_req_valid 16.2 ps worse than the
# flow, since the two pick the reference register of the port budgets differently. Top run 17's first round also
# repaired the paths from the input ports to 40 ps (ECO_INPUT_HOLD_MARGIN=40); it had chained 473 input pins in
# about 30 minutes, one timing query a buffer, when it was stopped, and the 25 ps margin now covers the inputs too.
TOP_ECO_ARGS = ECO_MAX_BUFFER_PERCENT=33 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=25 ECO_CLOCK_SLEW=65 \
	ECO_PIN_CUT_KEEPOUTS=1 ECO_PIN_CUT_MASTERS="ICG* NAND3x2* NOR3x2* FAx1* XOR2x1* XNOR2x1*" ECO_GLOBAL_ROUTE=1
top-eco:
	$(call eco_round,$(TOP_RESULTS),$(TOP_ORFS) $(TOP_ECO_ARGS),$(TOP_WORK)/logs/asap7/wcc_top/base/5_4_eco.log)

# Fix-up on the router's database (flow/eco.mk): clock drivers, slew, capacitance and hold only, on the incremental
# router with the untouched nets' global routes kept. Top run 17 went to sign-off after the round alone and kept
# hold at -7.6 ps at FF on six scan inputs of a collector hop, 45 slew pins and 2 capacitance pins at SS.
# The constraints are read again on the extracted wires (ECO_SDC): top run 18's fix-up kept the reference register
# of the clock tree step, and sign-off, measuring the routed tree, read hold -40.1 ps at SS on 14 input paths of the
# snoop and egress ports that the flow read as met.
# The clock arrivals are balanced again on the extracted wires (ECO_CLOCK_BALANCE, flow/lib/eco_clock.tcl), and clock
# drivers are sized or split from 60 ps at SS: sign-off read up to 113.6 ps at TT on 38 pins of top run 18, which the
# fix-up, sizing from 65 ps, had left at up to 111.6 ps at SS behind a BUFx24.
TOP_FIXUP_ARGS = ECO_MAX_BUFFER_PERCENT=33 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_HOLD_MARGIN=25 ECO_CLOCK_SLEW=60 \
	ECO_PIN_CUT_KEEPOUTS=1 ECO_PIN_CUT_MASTERS="ICG* NAND3x2* NOR3x2* FAx1* XOR2x1* XNOR2x1*" \
	ECO_SDC=$(CURDIR)/constraints/wcc_top/flow.sdc ECO_CLOCK_BALANCE=1
# TOP_FIXUP_INPUT names another input, such as a copy of a finished run's 5_route (fix-up and threshold-voltage
# stage done), for a second fix-up on new constraints or new slice views.
TOP_FIXUP_INPUT ?= 5_route_routed
top-eco-fixup:
	$(call eco_fixup,$(TOP_RESULTS),$(TOP_ORFS) $(TOP_FIXUP_ARGS),$(TOP_WORK)/logs/asap7/wcc_top/base/5_5_fixup.log,$(TOP_FIXUP_INPUT))

# Hold repair on 5_route with only the touched nets routed again (flow/lib/eco_hold.tcl), after the threshold-voltage
# stage; the final steps then run again (TOP_FINISH with TOP_DO=do-)
ECO_HOLD_SCRIPT := $(CURDIR)/flow/lib/eco_hold.tcl
TOP_HOLD_MARGIN ?= 10
top-eco-hold:
	cd $(TOP_RESULTS) && cp -p 5_route.odb 5_route_prehold.odb && cp -p 5_route.sdc 5_route_prehold.sdc && \
		cp -p 5_route.spef 5_route_prehold.spef
	ECO_INPUT=5_route_prehold ECO_OUTPUT=5_route ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_ORFS) run \
		RUN_SCRIPT=$(ECO_HOLD_SCRIPT) RUN_LOG_NAME_STEM=5_7_hold
	grep -q "eco_hold: after the repair" $(TOP_WORK)/logs/asap7/wcc_top/base/5_7_hold.log
	cd $(TOP_RESULTS) && sha1sum 5_route.odb > eco.sha1

# The last violations on the finished database (flow/lib/eco_final.tcl): hold by threshold voltage, the latest
# register clock arrivals by faster clock cells, clock slew, slew and capacitance by new cells set into free sites;
# it reads 5_route (after the threshold-voltage stage), keeps it as 5_route_prefinal, writes 5_route again, and the
# final steps then run again (TOP_FINISH with TOP_DO=do-). Every net is routed again along its guides
# (ECO_FINAL_ROUTE=all): on top run 19, routing the 15 touched nets alone around the wires in place left 344 router
# markers, the new nets laid along tracks that other nets' wires held, and top run 19's hold stage (top-eco-hold)
# had left 312. A second pass on the stage's own output (TOP_FINAL_ROUTE=touched), which should then find
# threshold-voltage swaps alone, routes no net; were it to add cells, it would route their nets alone and stop on any
# marker left. The second pass also holds the latest register clock arrival to 595 ps at SS, under the
# specification's 600 ps.
ECO_FINAL_SCRIPT := $(CURDIR)/flow/lib/eco_final.tcl
TOP_FINAL_ARGS = ECO_FINAL_HOLD=3 ECO_FINAL_SETUP_FLOOR=10 ECO_FINAL_CLOCK_SLEW=58 \
	ECO_FINAL_BUFFER=BUFx4f_ASAP7_75t_L ECO_FINAL_ROUTE=$(TOP_FINAL_ROUTE) \
	$(if $(filter touched,$(TOP_FINAL_ROUTE)),ECO_FINAL_CLOCK_LATEST=595)
TOP_FINAL_ROUTE ?= all
top-eco-final:
	cd $(TOP_RESULTS) && cp -p 5_route.odb 5_route_prefinal.odb && cp -p 5_route.sdc 5_route_prefinal.sdc && \
		cp -p 5_route.spef 5_route_prefinal.spef
	ECO_INPUT=5_route_prefinal ECO_OUTPUT=5_route $(TOP_FINAL_ARGS) $(TOP_ORFS) run \
		RUN_SCRIPT=$(ECO_FINAL_SCRIPT) RUN_LOG_NAME_STEM=5_8_final
	grep -q "eco_final: after the stage" $(TOP_WORK)/logs/asap7/wcc_top/base/5_8_final.log
	cd $(TOP_RESULTS) && sha1sum 5_route.odb > eco.sha1

top-check: top-place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) scripts/check_top_floorplan.tcl

# Write the power feed points that sign-off reads, from the M8 straps of the floorplan
top-power-sources:
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_SOURCES=flow/wcc_top/power_sources.toml \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/wcc_top/power_sources.tcl

top-clean:
	rm -rf $(TOP_WORK)/results/asap7/wcc_top $(TOP_WORK)/logs/asap7/wcc_top \
	  $(TOP_WORK)/reports/asap7/wcc_top $(TOP_WORK)/objects/asap7/wcc_top

# Setup repair by threshold voltage on the fixed-up database (flow/eco.mk), with no routing. The top bars SLVT from
# synthesis and repair, and this stage alone makes SLVT the cells on the paths that still miss setup at SS.
top-eco-vt:
	$(call eco_vt,$(TOP_RESULTS),$(TOP_ORFS),$(TOP_WORK)/logs/asap7/wcc_top/base/5_6_vt.log)
