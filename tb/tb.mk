# Testbench: build with Verilator and run every line of tb/runs.list

TB_DIR       := build/sim
TB_PERIOD_NS ?= 1.176
TB_JOBS      ?= 4
TB_RTL       ?= -f rtl/files.f -f rtl/models.f
TB_DEPS      ?= $(shell cat rtl/files.f rtl/models.f 2>/dev/null)
TB_RUNS      ?= $(shell cut -d' ' -f1 tb/runs.list | sed 's/^+test=//')
VERILATOR    ?= verilator

# State that flops and memories start from: 0 zeros, 1 ones, 2 random (as gate-level runs do)
TB_START     ?= 0

# Same options as the sign-off build, so run times compare
TB_VFLAGS := --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) --top-module wbm_tb \
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
             --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

TB_PROGRAM := $(TB_DIR)/obj/wbm_tb

.PHONY: sim sim-build sim-log

sim-build: $(TB_PROGRAM)

$(TB_PROGRAM): tb/wbm_tb.sv tb/tb.mk $(TB_DEPS)
	@mkdir -p $(TB_DIR)
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(TB_DIR)/obj -o wbm_tb $(TB_RTL) tb/wbm_tb.sv > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

# A run passes when its last line before Verilator's own report is BENCH PASS
sim: $(TB_PROGRAM)
	@fails=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); \
	  $(TB_PROGRAM) +verilator+seed+1 +verilator+rand+reset+$(TB_START) $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/run.$$name.txt 2>&1; \
	  msecs=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $(TB_DIR)/run.$$name.txt | grep -v '^FIGURE ' | grep . | tail -1); \
	  if grep -q 'BENCH FAIL' $(TB_DIR)/run.$$name.txt || [ "$$verdict" != "BENCH PASS" ]; then \
	    fails=$$((fails + 1)); verdict=$$(grep -m1 'BENCH FAIL' $(TB_DIR)/run.$$name.txt || echo "$$verdict"); \
	  fi; \
	  printf '%-26s %6d ms  %s\n' "$$name" "$$msecs" "$$verdict"; \
	  grep '^FIGURE ' $(TB_DIR)/run.$$name.txt | sed 's/^/    /'; \
	done < tb/runs.list; \
	[ $$fails -eq 0 ] || { echo "$$fails runs failed"; exit 1; }

# Chosen runs with the transaction log, for the reference model: make sim-log TB_RUNS="workload errors"
sim-log: $(TB_PROGRAM)
	@for run in $(TB_RUNS); do \
	  args=$$(grep -- "+test=$$run\( \|$$\)" tb/runs.list); \
	  $(TB_PROGRAM) +verilator+seed+1 +verilator+rand+reset+$(TB_START) $$args +log +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$run.log 2>&1; \
	  echo "$$run: $$(grep -c '^LOG ' $(TB_DIR)/$$run.log) log lines, $$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$run.log)"; \
	done

# Activity of the workload run on a netlist, as SAIF for the hand-off's IR analysis. The bench runs on the
# database's netlist with cell models made from the kit's Liberty, so the file names each pin of the netlist
# under wbm_tb/dut. Call: $(call tb_activity,NETLIST,BENCH,SAIF)
TB_CELLS  := $(TB_DIR)/cells/asap7_cells.v
TB_MACROS := $(filter-out rtl/models/cells/%,$(shell cat rtl/models.f 2>/dev/null))
TB_ACTIVITY_DEPS := tb/activity.sv tb/tb.mk tb/runs.list $(TB_CELLS) $(TB_MACROS)

define tb_activity
@mkdir -p $(dir $(3))obj
@rm -f $(3)
$(VERILATOR) $(TB_VFLAGS) --trace-saif --Mdir $(dir $(3))obj -o wbm_tb $(1) $(TB_CELLS) $(TB_MACROS) $(2) \
  tb/activity.sv > $(dir $(3))build.log 2>&1 || { tail -30 $(dir $(3))build.log; exit 1; }
@args=$$(grep -- '+test=workload\( \|$$\)' tb/runs.list); \
  $(dir $(3))obj/wbm_tb +verilator+seed+1 +verilator+rand+reset+$(TB_START) $$args +period_ns=$(TB_PERIOD_NS) \
  +activity=$(3).part > $(dir $(3))run.log 2>&1; \
  verdict=$$(grep -v '^- ' $(dir $(3))run.log | grep -v '^FIGURE ' | grep . | tail -1); \
  if grep -q 'BENCH FAIL' $(dir $(3))run.log || [ "$$verdict" != "BENCH PASS" ]; then \
    tail -5 $(dir $(3))run.log; echo "activity: the workload run on $(1) failed"; exit 1; fi; \
  [ -s $(3).part ] || { echo "activity: the workload run wrote no $(3).part"; exit 1; }; \
  mv $(3).part $(3); echo "activity: $(3)"
endef

.PHONY: sim-activity

sim-activity: $(TB_DIR)/activity/workload.saif

$(TB_DIR)/activity/workload.saif: build/flow/final/wbm.v tb/wbm_tb.sv $(TB_ACTIVITY_DEPS)
	$(call tb_activity,build/flow/final/wbm.v,tb/wbm_tb.sv,$@)

$(TB_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $@
