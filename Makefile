# Basswood-WCC build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci ci-rtl ci-early-alone ci-lock ci-function ci-coverage ci-mutants ci-model ci-reset ci-bench-8 ci-slice-place ci-early signoff help

all: help

help:
	@echo "make bench         build the testbench with Verilator and run every run"
	@echo "make model-test    Python reference model tests"
	@echo "make model         Murphi protocol models (rumur, outside CI)"
	@echo "make slice-place   slice flow through placement; slice-* and top-* targets per stage"
	@echo "make dft-tables    scan chain tables of both levels from the latest databases"
	@echo "make ci            the checks that CI runs on every landing"
	@echo "make signoff       every level from RTL to GDS, then signoff and the project's own checks"

include tb/bench.mk
include model/model.mk
include flow/eco.mk
include flow/wcc_slice.mk
include flow/wcc_top.mk
include scripts/checks.mk
include scripts/dft.mk

SIGNOFF_OUT := build/signoff

# Compare the locked limits
ci-lock:
	signoff lock

# Design description and bench on RTL, at both levels
ci-function:
	signoff run signoff/wcc_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_function
	signoff run signoff/wcc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top_function

# Line and branch coverage of every bench run, at both levels
ci-coverage:
	signoff run signoff/wcc_slice.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/ci_slice_coverage
	signoff run signoff/wcc_top.toml --only coverage -j 4 --out $(SIGNOFF_OUT)/ci_top_coverage

# Mutants over every module, through the top's bench
ci-mutants:
	signoff run signoff/wcc_top.toml --only mutants -j 4 --out $(SIGNOFF_OUT)/ci_top_mutants

# Reference model tests
ci-model: model-test

# Four-state reset simulation of the RTL
ci-reset: checks-reset-rtl

# Snoop order at eight slices, the largest count that the RTL takes
ci-bench-8: bench-8

# Slice through placement, held to its floorplan and scan targets
ci-slice-place: slice-place slice-check

# Constraints and taps of every level before routing
ci-early: ci-slice-place
	$(MAKE) --no-print-directory slice-abstract SLICE_VIEW_ODB=$(SLICE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/wcc_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/ci_slice_early
	signoff run signoff/wcc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_top_early

# The checks on RTL (four threads at most) run beside the slice's placement and the early checks (eight threads),
# so that the two together keep within the machine's cores; each step writes its own folder, and each side runs its
# own steps one at a time (-j 1).
ci-rtl:
	$(MAKE) --no-print-directory -j 1 ci-model ci-reset ci-bench-8 ci-function ci-coverage ci-mutants

ci-early-alone:
	$(MAKE) --no-print-directory -j 1 ci-early

ci: ci-lock
	$(MAKE) --no-print-directory -j 2 ci-rtl ci-early-alone
	@echo "ci: every step passed"

# Rebuild every level to GDS, then run signoff whole at both levels and the project's own checks
# Every step runs even when one before it fails, so that one run shows every miss. Only SIGNOFF PASS at both
# levels with every check passing signs the design off.
SIGNOFF_THREADS ?= 8
signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory slice-final || status=1; \
	$(MAKE) --no-print-directory slice-abstract || status=1; \
	$(MAKE) --no-print-directory top-place || status=1; \
	$(MAKE) --no-print-directory top-route || status=1; \
	for level in wcc_slice wcc_top; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$$level \
	    2>&1 | tee $(SIGNOFF_OUT)/$$level.log; \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q "SIGNOFF PASS" || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see the steps above"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS at both levels and every check passed"
