# Bowerbird-WBM build
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 7
PYTHON ?= python3

# The project's own checks that make signoff runs beside the sign-off command
SIGNOFF_OWN := check-floorplan checks

include flow/flow.mk
include flow/backend.mk
include tb/tb.mk
include tb/trace.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/drc.mk
include scripts/leakage.mk

.PHONY: help ci ci-function ci-model ci-flow ci-flow-compact ci-reset-flag ci-early ci-synth-1g ci-early-1g ci-early-compact

help:
	@echo "make ci          checks run on every landing (see README)"
	@echo "make sim         testbench runs on the RTL"
	@echo "make model       Murphi models of the ordering rules (outside CI)"
	@echo "make eco-sim     testbench runs on the ECO revision (flush priority)"
	@echo "make flow-ci     synthesis through global placement"
	@echo "make signoff     full rebuild to GDS and the whole sign-off (hours)"
	@echo "make handoff     views, timing, IR drop and trace result for chip integration"

# Landing checks: the function checks and the flow run side by side, then the early sign-off
ci:
	$(MAKE) -j 4 ci-function ci-flow ci-synth-1g ci-flow-compact
	$(MAKE) ci-model ci-early ci-early-1g ci-early-compact ci-reset-flag trace-selftest check-route-guard-selftest \
	  drc-cover-selftest ir-split-selftest

ci-function:
	$(SIGNOFF) run signoff/wbm.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-model:
	$(PYTHON) -m pytest -q model

ci-flow: flow-ci check-floorplan check-floorplan-selftest

# The compact outline's placement from the base's netlist, with its floorplan check
ci-flow-compact: $(FLOW_NETLIST)
	$(MAKE) --no-print-directory GRADE=compact place check-floorplan

# The register port's core reset flag on the placed database, and its check's own miss
ci-reset-flag:
	$(MAKE) --no-print-directory check-reset-flag check-reset-flag-selftest CHECKS_DB=$(FLOW_EARLY_DB) \
	  CHECKS_OUT=build/checks/ci

ci-early:
	$(SIGNOFF) run signoff/wbm.toml -j $(SIGNOFF_JOBS) --early $(FLOW_EARLY_DB) --out build/signoff/ci-early

# The 1 GHz grade: its synthesis, and its SDC held to the grade's limits on the synthesized netlist
ci-synth-1g:
	$(MAKE) GRADE=1g synth

ci-early-1g:
	$(SIGNOFF) run signoff/wbm_1g.toml -j $(SIGNOFF_JOBS) --early build/flow_1g/synth/wbm.v --out build/signoff/ci-early-1g

ci-early-compact:
	$(SIGNOFF) run signoff/wbm_compact.toml -j $(SIGNOFF_JOBS) --early build/flow_compact/6_place.odb \
	  --out build/signoff/ci-early-compact
