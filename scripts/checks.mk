# Own checks of wbm, for what signoff does not measure

CHECKS_DB    ?= build/flow/final/wbm.odb
CHECKS_SDC   ?= constraints/wbm_func.sdc
# The final database's extracted parasitics go with it; any other database is estimated from placement.
CHECKS_SPEF  ?= $(if $(filter build/flow/final/wbm.odb,$(CHECKS_DB)),build/flow/final/wbm.spef)
CHECKS_OUT   ?= build/checks
# The specification's SLVT limit
CHECKS_SLVT_LIMIT := 0.25
# The RTL of the four-state run: the base's, or the ECO revision's patched copy
CHECKS_RTL_LISTS ?= rtl/files.f rtl/models.f
# The specification's ECO budget, against the base's final database
CHECKS_ECO_DB     ?= build/eco/flow/final/wbm.odb
CHECKS_ECO_BASE   ?= build/flow/final/wbm.odb
CHECKS_ECO_LIMITS := CHECK_GATES=150 CHECK_FLOPS=4 CHECK_CHANGES=400
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_MISS  := scripts/expect_miss.sh

.PHONY: checks checks-selftest check-fourstate check-fourstate-selftest check-scan-shift check-scan-shift-selftest \
        check-slvt check-slvt-selftest check-clock check-clock-selftest check-eco check-eco-selftest \
        check-route-guard-selftest check-reset-flag check-reset-flag-selftest

checks: check-fourstate check-scan-shift check-slvt check-clock check-reset-flag
checks-selftest: check-fourstate-selftest check-scan-shift-selftest check-slvt-selftest check-clock-selftest \
  check-route-guard-selftest check-reset-flag-selftest

# Four-state reset run of the RTL in Icarus
check-fourstate:
	@$(CHECKS_PYTHON) scripts/check_fourstate.py --notes --lists $(CHECKS_RTL_LISTS) --out $(CHECKS_OUT)/fourstate

check-fourstate-selftest:
	@$(CHECKS_MISS) own_fourstate $(CHECKS_OUT)/selftest/fourstate_no_reset.log \
	  $(CHECKS_PYTHON) scripts/check_fourstate.py --out $(CHECKS_OUT)/selftest/fourstate_no_reset \
	  --replace rtl/wbm_out_buffer.sv=tests/cases/fourstate_bad_no_reset.sv
	@$(CHECKS_MISS) own_fourstate $(CHECKS_OUT)/selftest/fourstate_x_input.log \
	  $(CHECKS_PYTHON) scripts/check_fourstate.py --out $(CHECKS_OUT)/selftest/fourstate_x_input \
	  --plusarg x_input=cmd_valid

# Scan shift through every chain of the database's netlist
check-scan-shift:
	@$(CHECKS_PYTHON) scripts/check_scan_shift.py --db $(CHECKS_DB) --out $(CHECKS_OUT)/scan

check-scan-shift-selftest:
	@$(CHECKS_MISS) own_scan_shift $(CHECKS_OUT)/selftest/scan_cut.log \
	  $(CHECKS_PYTHON) scripts/check_scan_shift.py --db $(CHECKS_DB) --out $(CHECKS_OUT)/selftest/scan_cut --cut 3 700
	@$(CHECKS_MISS) own_scan_shift $(CHECKS_OUT)/selftest/scan_swap.log \
	  $(CHECKS_PYTHON) scripts/check_scan_shift.py --db $(CHECKS_DB) --out $(CHECKS_OUT)/selftest/scan_swap \
	  --swap 5 400 900

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DB=$(CHECKS_DB) CHECK_SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) \
	  $(CHECKS_OPENROAD) -threads 2 scripts/check_slvt.tcl > $(CHECKS_OUT)/slvt.log 2>&1; \
	  status=$$?; grep '^CHECK' $(CHECKS_OUT)/slvt.log || echo "CHECK own_slvt FAIL - no verdict (see $(CHECKS_OUT)/slvt.log)"; \
	  exit $$(( status ? status : ! $$(grep -c '^CHECK own_slvt PASS' $(CHECKS_OUT)/slvt.log) ))

check-slvt-selftest:
	@$(CHECKS_MISS) own_slvt $(CHECKS_OUT)/selftest/slvt_swap.log env CHECK_DB=$(CHECKS_DB) \
	  CHECK_SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) CHECK_DAMAGE=tests/cases/slvt_bad_swap.tcl \
	  $(CHECKS_OPENROAD) -threads 2 scripts/check_slvt.tcl

# What the register port's core reset flag reaches through logic: its own synchroniser and csr_ack only
CHECKS_FLAG_ALLOW := u_csr_cdc.u_core_running_sync.stage1*/D
define checks_reset_flag
env CHECK_DB=$(CHECKS_DB) CHECK_ALLOW='$(1)' $(CHECKS_OPENROAD) -threads 1 scripts/check_reset_flag.tcl
endef

check-reset-flag:
	@mkdir -p $(CHECKS_OUT)
	@$(call checks_reset_flag,$(CHECKS_FLAG_ALLOW)) > $(CHECKS_OUT)/reset_flag.log 2>&1; \
	  status=$$?; grep '^CHECK' $(CHECKS_OUT)/reset_flag.log || echo "CHECK own_reset_flag FAIL - no verdict (see $(CHECKS_OUT)/reset_flag.log)"; \
	  exit $$(( status ? status : ! $$(grep -c '^CHECK own_reset_flag PASS' $(CHECKS_OUT)/reset_flag.log) ))

# With the synchroniser taken off the allowed list, its first stage must be reported
check-reset-flag-selftest:
	@$(CHECKS_MISS) own_reset_flag $(CHECKS_OUT)/selftest/reset_flag_no_sync.log $(call checks_reset_flag,)

# Utilization, insertion delay and skew of core_clk, one corner a process
define checks_clock
env WBM_PERIOD_PS=$(FLOW_PERIOD_PS) CHECK_DB=$(CHECKS_DB) CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_SPEF) CHECK_CORNER=$(1) CHECK_DAMAGE=$(2) \
  $(CHECKS_OPENROAD) -threads 1 scripts/check_clock.tcl
endef

check-clock:
	@mkdir -p $(CHECKS_OUT)
	@{ $(call checks_clock,SS,) > $(CHECKS_OUT)/clock_ss.log 2>&1; echo $$? > $(CHECKS_OUT)/clock_ss.status; } & \
	  { $(call checks_clock,FF,) > $(CHECKS_OUT)/clock_ff.log 2>&1; echo $$? > $(CHECKS_OUT)/clock_ff.status; } & \
	  wait; \
	  grep -h '^CHECK' $(CHECKS_OUT)/clock_ss.log $(CHECKS_OUT)/clock_ff.log; \
	  status=$$(( $$(cat $(CHECKS_OUT)/clock_ss.status) | $$(cat $(CHECKS_OUT)/clock_ff.status) )); \
	  lines=$$(cat $(CHECKS_OUT)/clock_ss.log $(CHECKS_OUT)/clock_ff.log | grep -c '^CHECK .* PASS '); \
	  if [ "$$status" -eq 0 ] && [ "$$lines" -ne 7 ]; then echo "CHECK own_clock FAIL - $$lines of 7 figures"; exit 2; fi; \
	  exit $$status

check-clock-selftest:
	@$(CHECKS_MISS) own_port_skew_ss $(CHECKS_OUT)/selftest/clock_late_flop.log \
	  $(call checks_clock,SS,tests/cases/clock_bad_late_flop.tcl)

# ECO budget and macros of the ECO revision
check-eco:
	@mkdir -p $(CHECKS_OUT)
	@CHECK_DB=$(CHECKS_ECO_DB) CHECK_BASE=$(CHECKS_ECO_BASE) $(CHECKS_ECO_LIMITS) \
	  $(CHECKS_OPENROAD) -threads 1 scripts/check_eco.tcl > $(CHECKS_OUT)/eco.log 2>&1; \
	  status=$$?; grep '^CHECK' $(CHECKS_OUT)/eco.log || echo "CHECK own_eco FAIL - no verdict (see $(CHECKS_OUT)/eco.log)"; \
	  exit $$(( status ? status : 4 - $$(grep -c '^CHECK own_eco_.* PASS' $(CHECKS_OUT)/eco.log) ))

check-eco-selftest:
	@$(CHECKS_MISS) own_eco_macros $(CHECKS_OUT)/selftest/eco_bad_budget.log env CHECK_DB=$(CHECKS_ECO_DB) \
	  CHECK_BASE=$(CHECKS_ECO_BASE) $(CHECKS_ECO_LIMITS) CHECK_DAMAGE=tests/cases/eco_bad_budget.tcl \
	  $(CHECKS_OPENROAD) -threads 1 scripts/check_eco.tcl

# Router marker guard of the ECO route (flow/route_guard.tcl), on cut-down router reports: a marker on a
# rerouted net, a marker that cannot be read and a missing report must each stop it.
define checks_route_guard
sh flow/expect_failure.sh tests/cases/route_guard_$(1).expected \
  tclsh tests/cases/route_guard_stage.tcl tests/cases/route_guard_$(1).rpt $(2)
endef

check-route-guard-selftest:
	@$(call checks_route_guard,planted,4)
	@$(call checks_route_guard,unparsed,2)
	@$(call checks_route_guard,absent,0)
