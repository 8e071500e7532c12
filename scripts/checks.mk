# The project's own checks, beside signoff

CHECKS_DIR := build/checks
CHECKS_THREADS ?= 4
CHECKS_FLOW_SLICE := build/wcc_slice/results/asap7/wcc_slice/base
CHECKS_FLOW_TOP := build/flow_top/results/asap7/wcc_top/base

# Take each level's latest database: final, else placed
CHECK_SLICE_ODB ?= $(firstword $(wildcard $(CHECKS_FLOW_SLICE)/6_final.odb $(CHECKS_FLOW_SLICE)/3_6_place_repair_timing.odb \
  $(CHECKS_FLOW_SLICE)/3_place.odb) $(CHECKS_FLOW_SLICE)/6_final.odb)
CHECK_TOP_ODB ?= $(firstword $(wildcard $(CHECKS_FLOW_TOP)/6_final.odb $(CHECKS_FLOW_TOP)/3_place.odb) \
  $(CHECKS_FLOW_TOP)/6_final.odb)
CHECK_SLICE_CHAINS ?= $(CHECKS_FLOW_SLICE)/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECKS_FLOW_TOP)/scan_chains.txt

SLICE_INPUT := $(CHECKS_DIR)/inputs/slice
TOP_INPUT := $(CHECKS_DIR)/inputs/top
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)
CHECKS_RUN := THREADS=$(CHECKS_THREADS)

CHECKS := checks-reset-rtl checks-reset-netlist checks-scan-slice checks-scan-top checks-chains-slice \
  checks-chains-top checks-vt checks-mbist-slice checks-mbist-top

.PHONY: checks checks-slice-inputs checks-top-inputs checks-selftest $(CHECKS)

# Run every check, then fail if any failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: PASS, all $(words $(CHECKS)) checks"

# Copy the databases and chain lists, since the flow may rewrite them during a check
checks-slice-inputs:
	@mkdir -p $(SLICE_INPUT)
	cp $(CHECK_SLICE_ODB) $(SLICE_INPUT)/wcc_slice.odb
	cp $(CHECK_SLICE_CHAINS) $(SLICE_INPUT)/scan_chains.txt

checks-top-inputs: checks-slice-inputs
	@mkdir -p $(TOP_INPUT)
	cp $(CHECK_TOP_ODB) $(TOP_INPUT)/wcc_top.odb
	cp $(CHECK_TOP_CHAINS) $(TOP_INPUT)/scan_chains.txt

checks-reset-rtl:
	$(CHECKS_RUN) scripts/reset_sim.sh rtl

checks-reset-netlist: checks-top-inputs
	$(CHECKS_RUN) scripts/reset_sim.sh netlist $(TOP_INPUT)/wcc_top.odb $(SLICE_INPUT)/wcc_slice.odb

checks-scan-slice: checks-slice-inputs
	$(CHECKS_RUN) scripts/scan_shift_sim.sh slice $(SLICE_INPUT)/wcc_slice.odb $(SLICE_INPUT)/scan_chains.txt

checks-scan-top: checks-top-inputs
	$(CHECKS_RUN) scripts/scan_shift_sim.sh top $(TOP_INPUT)/wcc_top.odb $(TOP_INPUT)/scan_chains.txt \
	  $(SLICE_INPUT)/wcc_slice.odb $(SLICE_INPUT)/scan_chains.txt

checks-chains-slice: checks-slice-inputs
	CHAIN_ODB=$(SLICE_INPUT)/wcc_slice.odb CHAIN_FILE=$(SLICE_INPUT)/scan_chains.txt \
	  CHAIN_TABLE=$(CHECKS_DIR)/scan_chains_wcc_slice.txt $(CHECKS_OPENROAD) scripts/chain_report.tcl

checks-chains-top: checks-top-inputs
	CHAIN_ODB=$(TOP_INPUT)/wcc_top.odb CHAIN_FILE=$(TOP_INPUT)/scan_chains.txt \
	  CHAIN_SLICE_FILE=$(SLICE_INPUT)/scan_chains.txt \
	  CHAIN_TABLE=$(CHECKS_DIR)/scan_chains_wcc_top.txt $(CHECKS_OPENROAD) scripts/chain_report.tcl

checks-vt: checks-top-inputs
	VT_SLICE=$(SLICE_INPUT)/wcc_slice.odb VT_TOP=$(TOP_INPUT)/wcc_top.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl

checks-mbist-slice: checks-slice-inputs
	$(CHECKS_RUN) scripts/mbist_netlist_sim.sh slice $(SLICE_INPUT)/wcc_slice.odb

checks-mbist-top: checks-top-inputs
	$(CHECKS_RUN) scripts/mbist_netlist_sim.sh top $(TOP_INPUT)/wcc_top.odb $(SLICE_INPUT)/wcc_slice.odb

# Router V1 cuts too near the V1 cuts inside the cell pins they land on (scripts/pin_via_check.py), on each
# level's final DEF. Sign-off's drc draws windows; this reads every pin with such cuts.
PIN_VIA_LEFS := $(foreach vt,SL L R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS += checks-pin-vias-slice checks-pin-vias-top
.PHONY: checks-pin-vias-slice checks-pin-vias-top

checks-pin-vias-slice:
	python3 scripts/pin_via_check.py $(CHECKS_FLOW_SLICE)/6_final.def $(PIN_VIA_LEFS) --expect-none

checks-pin-vias-top:
	python3 scripts/pin_via_check.py $(CHECKS_FLOW_TOP)/6_final.def $(PIN_VIA_LEFS) --expect-none

# Flat timing and the clock tree across both levels, from the routed databases and their extracted parasitics.
# Flat timing also judges the setup slack through the SRAM pins of every slice copy, on its own sram-slack line.
# Set FLAT_TRIAL=1, with FLAT_TOP_SPEF and FLAT_SLICE_SPEF empty, to try earlier databases. Such a run prints its
# figures and always fails, because its wires are not extracted.
FLAT_DIR := build/checks_flat
FLAT_SLICE_ODB ?= $(CHECKS_FLOW_SLICE)/6_final.odb
FLAT_TOP_ODB ?= $(CHECKS_FLOW_TOP)/6_final.odb
FLAT_SLICE_SPEF ?= $(CHECKS_FLOW_SLICE)/6_final.spef
FLAT_TOP_SPEF ?= $(CHECKS_FLOW_TOP)/6_final.spef
FLAT_TRIAL ?= 0
FLAT_JOBS ?= 2
FLAT_STA := sta -no_init -no_splash -exit
FLAT_RUN := FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/wcc_top.v FLAT_SLICE_NETLIST=$(FLAT_DIR)/inputs/wcc_slice.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TRIAL=$(FLAT_TRIAL) \
  FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=1

CHECKS += checks-flat-timing checks-clock-tree

.PHONY: checks-flat-netlists checks-flat-timing checks-clock-tree

# Write each level's netlist from its database
checks-flat-netlists:
	@mkdir -p $(FLAT_DIR)/inputs
	@for odb in $(FLAT_SLICE_ODB) $(FLAT_TOP_ODB); do \
	  test -f $$odb || { echo "checks-flat-netlists: FAIL: no database $$odb"; exit 1; }; \
	done
	NETLIST_ODB=$(FLAT_SLICE_ODB) NETLIST_OUT=$(FLAT_DIR)/inputs/wcc_slice.v \
	  openroad -exit -no_init -no_splash -threads 1 scripts/write_netlist.tcl
	NETLIST_ODB=$(FLAT_TOP_ODB) NETLIST_OUT=$(FLAT_DIR)/inputs/wcc_top.v \
	  openroad -exit -no_init -no_splash -threads 1 scripts/write_netlist.tcl

checks-flat-timing: checks-flat-netlists
	$(FLAT_RUN) FLAT_OUT=$(CHECKS_DIR)/flat_timing $(FLAT_STA) scripts/flat_timing.tcl

checks-clock-tree: checks-flat-netlists
	$(FLAT_RUN) FLAT_OUT=$(CHECKS_DIR)/clock_tree $(FLAT_STA) scripts/clock_tree_report.tcl

# Setup slack through the slice's SRAM pins in every mode at the slow corner, from its final database and parasitics
# Set SRAM_TRIAL=1, with SRAM_SLICE_ODB set to a placed database, to try it with parasitics estimated from
# placement and an ideal clock before the tree. Such a run prints its figures and always fails.
SRAM_DIR := $(CHECKS_DIR)/sram_slack
SRAM_SLICE_ODB ?= $(CHECKS_FLOW_SLICE)/6_final.odb
SRAM_SLICE_SPEF ?= $(CHECKS_FLOW_SLICE)/6_final.spef
SRAM_TRIAL ?= 0
SRAM_OPENROAD := FLAT_JOBS=$(CHECKS_THREADS) FLAT_THREADS=1 openroad -exit -no_init -no_splash -threads 1

CHECKS += checks-sram-slack-slice
.PHONY: checks-sram-slack-slice

checks-sram-slack-slice:
	SRAM_SLICE_DESIGN=$(SRAM_SLICE_ODB) SRAM_SLICE_SPEF=$(SRAM_SLICE_SPEF) SRAM_TRIAL=$(SRAM_TRIAL) \
	  SRAM_OUT=$(SRAM_DIR) $(SRAM_OPENROAD) scripts/sram_slack.tcl

# Run every check on its bad input; each must fail with its expected message
SELFTEST_DIR := $(CHECKS_DIR)/selftest
# A top whose clock wire to its one slice is 10 kohm and 200 fF, so the slice's flops are clocked 1.4 ns late
FLAT_SELFTEST_CASE := tests/scripts/flat_long_clock
FLAT_SELFTEST := FLAT_TOP_NETLIST=$(FLAT_SELFTEST_CASE)/wcc_top.v FLAT_SLICE_NETLIST=$(FLAT_SELFTEST_CASE)/wcc_slice.v \
  FLAT_TOP_SPEF=$(FLAT_SELFTEST_CASE)/wcc_top.spef FLAT_SLICE_SPEF=$(FLAT_SELFTEST_CASE)/wcc_slice.spef \
  FLAT_SDC_DIR=$(FLAT_SELFTEST_CASE) FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 FLAT_THREADS=1
# A slice whose SRAM address and read data wires are 14.2 kohm and about 90 fF, so that the paths into and out of
# the SRAM meet timing by little more than 20 ps. The top holds one copy.
SRAM_SELFTEST_CASE := tests/scripts/sram_late_pins
SRAM_SELFTEST_FLAT := FLAT_TOP_NETLIST=$(SRAM_SELFTEST_CASE)/wcc_top.v FLAT_SLICE_NETLIST=$(SRAM_SELFTEST_CASE)/wcc_slice.v \
  FLAT_TOP_SPEF=$(SRAM_SELFTEST_CASE)/wcc_top.spef FLAT_SLICE_SPEF=$(SRAM_SELFTEST_CASE)/wcc_slice.spef \
  FLAT_SDC_DIR=$(SRAM_SELFTEST_CASE) FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 FLAT_THREADS=1

checks-selftest: checks-slice-inputs
	@mkdir -p $(SELFTEST_DIR)
	@expect() { \
	  name=$$1; message=$$2; shift 2; \
	  if "$$@" > $(SELFTEST_DIR)/$$name.log 2>&1; then \
	    echo "checks-selftest: $$name passed a bad input"; return 1; \
	  fi; \
	  grep -q -- "$$message" $(SELFTEST_DIR)/$$name.log \
	    || { echo "checks-selftest: $$name failed without \"$$message\""; tail -n 3 $(SELFTEST_DIR)/$$name.log; return 1; }; \
	  echo "checks-selftest: $$name fails as it should: $$(grep -m 1 -E ': FAIL|^FAIL' $(SELFTEST_DIR)/$$name.log)"; \
	}; \
	failed=0; \
	expect pin_via_check "FAIL, 1 router V1 cuts out of line" \
	  python3 scripts/pin_via_check.py tests/scripts/pin_via_near_cut.def $(PIN_VIA_LEFS) --expect-none || failed=1; \
	expect reset_sim "FAIL, netlist: 1 of 10 control outputs unknown after reset: sn_rsp_hit" \
	  env WORK=$(SELFTEST_DIR)/reset scripts/reset_sim.sh netlist tests/scripts/reset_unknown_top.v || failed=1; \
	expect reset_sim_registers "unknown in the netlists at the end of reset: 1, such as u_snoop.credits" \
	  env WORK=$(SELFTEST_DIR)/reset_folded scripts/reset_sim.sh netlist tests/scripts/reset_folded_top.v || failed=1; \
	expect scan_shift_sim "FAIL, 1 of 16 chains, such as chain 5" \
	  env WORK=$(SELFTEST_DIR)/scan scripts/scan_shift_sim.sh slice tests/scripts/scan_short_chain_slice.v \
	  tests/scripts/scan_short_chain.txt || failed=1; \
	BREAK_ODB=$(SLICE_INPUT)/wcc_slice.odb BREAK_CHAINS=$(SLICE_INPUT)/scan_chains.txt \
	  BREAK_OUT=$(SELFTEST_DIR)/broken_chain.odb $(CHECKS_OPENROAD) tests/scripts/break_chain.tcl \
	  > $(SELFTEST_DIR)/break_chain.log 2>&1 || { echo "checks-selftest: break_chain.tcl failed"; failed=1; }; \
	expect chain_report "flops are on no chain" \
	  env CHAIN_ODB=$(SELFTEST_DIR)/broken_chain.odb CHAIN_FILE=$(SLICE_INPUT)/scan_chains.txt \
	  CHAIN_TABLE=$(SELFTEST_DIR)/scan_chains.txt $(CHECKS_OPENROAD) scripts/chain_report.tcl || failed=1; \
	BREAK_ODB=$(CHECKS_FLOW_SLICE)/3_place.odb BREAK_OUT=$(SELFTEST_DIR)/keepout.odb $(CHECKS_OPENROAD) \
	  tests/scripts/break_keepout.tcl > $(SELFTEST_DIR)/break_keepout.log 2>&1 \
	  || { echo "checks-selftest: break_keepout.tcl failed"; failed=1; }; \
	expect check_floorplan "cells in the SRAM keep-outs" \
	  env CHECK_ODB=$(SELFTEST_DIR)/keepout.odb CHECK_CONFIG=flow/wcc_slice/config.mk $(CHECKS_OPENROAD) \
	  scripts/check_floorplan.tcl || failed=1; \
	expect vt_share "over the specification's 25.0%" \
	  env VT_SLICE=tests/scripts/vt_heavy_slice.v $(CHECKS_OPENROAD) scripts/vt_share.tcl || failed=1; \
	expect mbist_netlist_sim "FAIL, slice: 9 of 9 SRAMs" \
	  env WORK=$(SELFTEST_DIR)/mbist SRAM_MODEL=tests/scripts/fakeram_stuck_bit.sv THREADS=$(CHECKS_THREADS) \
	  scripts/mbist_netlist_sim.sh slice $(SLICE_INPUT)/wcc_slice.odb || failed=1; \
	expect flat_timing "FAIL: slow func: setup WNS" \
	  env $(FLAT_SELFTEST) FLAT_OUT=$(SELFTEST_DIR)/flat_timing $(FLAT_STA) scripts/flat_timing.tcl || failed=1; \
	expect flat_timing_parasitics "driven nets have no parasitics" \
	  env $(FLAT_SELFTEST) FLAT_SLICE_SPEF=$(FLAT_SELFTEST_CASE)/wcc_top.spef FLAT_OUT=$(SELFTEST_DIR)/flat_parasitics \
	  $(FLAT_STA) scripts/flat_timing.tcl || failed=1; \
	expect flat_timing_trial "FAIL: trial without extracted parasitics" \
	  env $(FLAT_SELFTEST) FLAT_TRIAL=1 FLAT_TOP_SPEF= FLAT_SLICE_SPEF= FLAT_OUT=$(SELFTEST_DIR)/flat_trial \
	  $(FLAT_STA) scripts/flat_timing.tcl || failed=1; \
	expect clock_tree "over the specification's 280.0 ps" \
	  env $(FLAT_SELFTEST) FLAT_OUT=$(SELFTEST_DIR)/clock_tree $(FLAT_STA) scripts/clock_tree_report.tcl || failed=1; \
	expect sram_slack "FAIL: slice func inputs: .* under the specification's 40.0 ps" \
	  env SRAM_SLICE_DESIGN=$(SRAM_SELFTEST_CASE)/wcc_slice.v SRAM_SLICE_SPEF=$(SRAM_SELFTEST_CASE)/wcc_slice.spef \
	  SRAM_OUT=$(SELFTEST_DIR)/sram_slack $(SRAM_OPENROAD) scripts/sram_slack.tcl || failed=1; \
	expect flat_sram_slack "sram-slack: FAIL: flat func inputs: .* under the specification's 40.0 ps" \
	  env $(SRAM_SELFTEST_FLAT) FLAT_OUT=$(SELFTEST_DIR)/flat_sram_slack $(FLAT_STA) scripts/flat_timing.tcl || failed=1; \
	if [ $$failed -ne 0 ]; then echo "checks-selftest: FAIL"; exit 1; fi; \
	echo "checks-selftest: PASS, every check fails on its bad input"
