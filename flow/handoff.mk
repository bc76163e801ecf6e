# Hand-off of one revision of wbm to chip integration, from its final database and views.
# Included by the top-level Makefile after flow/backend.mk and tb/tb.mk. Another revision names its own final
# database, views and bench, whose rules are its own (make handoff-eco, eco/eco.mk):
#   make handoff HANDOFF_REVISION=eco HANDOFF_FINAL=build/eco/flow/final HANDOFF_VIEWS=build/eco/flow/views \
#     HANDOFF_BENCH=build/eco/tb/wbm_tb.sv

HANDOFF_REVISION ?= base
HANDOFF_FINAL    ?= $(FLOW_FINAL)
HANDOFF_VIEWS    ?= $(VIEWS_OUT)
HANDOFF_OUT      := build/handoff/$(HANDOFF_REVISION)
HANDOFF_MODES    := func shift
# The make target whose output is kept as the trace comparison's result
HANDOFF_TRACE    ?= trace
# The bench whose workload run on the final netlist gives the activity for the IR analysis
HANDOFF_BENCH    ?= tb/wbm_tb.sv
HANDOFF_WORK     := build/handoff/work/$(HANDOFF_REVISION)
HANDOFF_ACTIVITY ?= $(HANDOFF_WORK)/activity/workload.saif
HANDOFF_ACTIVITY_SCOPE ?= wbm_tb/dut

HANDOFF_DATABASE := wbm.odb wbm.def
HANDOFF_VIEW_FILES := wbm.v wbm.gds wbm.lef wbm.spef $(foreach corner,$(VIEW_CORNERS),wbm_$(corner).lib)
HANDOFF_TIMING   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),timing/$(mode)_$(corner).txt))
HANDOFF_FILES    := $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_DATABASE) $(HANDOFF_VIEW_FILES) \
                    $(foreach mode,$(HANDOFF_MODES),wbm_$(mode).sdc) $(HANDOFF_TIMING) ir_drop.txt scan_chains.txt \
                    scan_order.txt trace.txt)
HANDOFF_ENV      := FLOW_FINAL=$(HANDOFF_FINAL) HANDOFF_SPEF=$(HANDOFF_VIEWS)/wbm.spef

.PHONY: handoff handoff-force ir-split-selftest

# The IR split's walk on two small grids: it crosses a flat stretch of a rail and refuses a way out that rises
ir-split-selftest:
	$(PYTHON) tests/ir_walk_selftest.py

handoff: $(HANDOFF_FILES)
	@missing=0; \
	for file in $^; do \
	  if [ -s $$file ]; then \
	    printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	  else \
	    echo "handoff: $$file is missing or empty"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $(HANDOFF_OUT) is incomplete ($$missing missing or empty)"; exit 1; }

# Database and views, copied so that the folder stands alone
$(addprefix $(HANDOFF_OUT)/,$(HANDOFF_DATABASE)): $(HANDOFF_OUT)/%: $(HANDOFF_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEW_FILES)): $(HANDOFF_OUT)/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Timing, one mode and corner a session. The slow session also writes the mode's resolved SDC.
$(HANDOFF_OUT)/timing/%_slow.txt $(HANDOFF_OUT)/wbm_%.sdc: $(HANDOFF_VIEWS)/wbm.spef constraints/wbm_%.sdc \
  flow/handoff_timing.tcl
	$(call flow_run,handoff_$(HANDOFF_REVISION)_$*_slow,env $(HANDOFF_ENV) FLOW_SDC=constraints/wbm_$*.sdc HANDOFF_MODE=$* \
	  HANDOFF_CORNER=slow HANDOFF_TIMING_REPORT=$(HANDOFF_OUT)/timing/$*_slow.txt HANDOFF_SDC=$(HANDOFF_OUT)/wbm_$*.sdc \
	  $(FLOW_OPENROAD) flow/handoff_timing.tcl)

$(HANDOFF_OUT)/timing/%_fast.txt: $(HANDOFF_VIEWS)/wbm.spef constraints/wbm_%.sdc flow/handoff_timing.tcl
	$(call flow_run,handoff_$(HANDOFF_REVISION)_$*_fast,env $(HANDOFF_ENV) FLOW_SDC=constraints/wbm_$*.sdc HANDOFF_MODE=$* \
	  HANDOFF_CORNER=fast HANDOFF_TIMING_REPORT=$@ $(FLOW_OPENROAD) flow/handoff_timing.tcl)

# IR drop on the workload's activity. The activity file has no other rule, so when another one is named
# (HANDOFF_ACTIVITY) and is missing, make stops here.
$(HANDOFF_WORK)/activity/workload.saif: $(HANDOFF_FINAL)/wbm.v $(HANDOFF_BENCH) $(TB_ACTIVITY_DEPS)
	$(call tb_activity,$(HANDOFF_FINAL)/wbm.v,$(HANDOFF_BENCH),$@)

$(HANDOFF_OUT)/ir_drop.txt: $(HANDOFF_FINAL)/wbm.odb $(HANDOFF_VIEWS)/wbm.spef $(HANDOFF_ACTIVITY) flow/handoff_ir.tcl \
  flow/ir_split.py
	$(call flow_run,handoff_$(HANDOFF_REVISION)_ir,env $(HANDOFF_ENV) HANDOFF_REVISION=$(HANDOFF_REVISION) \
	  HANDOFF_ACTIVITY=$(HANDOFF_ACTIVITY) HANDOFF_ACTIVITY_SCOPE=$(HANDOFF_ACTIVITY_SCOPE) HANDOFF_IR_REPORT=$@ \
	  HANDOFF_IR_WORK=$(HANDOFF_WORK)/ir HANDOFF_PYTHON=$(PYTHON) $(FLOW_OPENROAD) flow/handoff_ir.tcl)

# Scan chains as stitched: length, inversions and order of every chain
$(HANDOFF_OUT)/scan_chains.txt $(HANDOFF_OUT)/scan_order.txt &: $(HANDOFF_FINAL)/wbm.odb scripts/scan_netlist.tcl
	$(call flow_run,handoff_$(HANDOFF_REVISION)_scan,env CHECK_DB=$(HANDOFF_FINAL)/wbm.odb CHECK_OUT=build/handoff/work/$(HANDOFF_REVISION)/scan \
	  $(FLOW_OPENROAD) scripts/scan_netlist.tcl)
	@mkdir -p $(HANDOFF_OUT)
	cp build/handoff/work/$(HANDOFF_REVISION)/scan/chains.txt $(HANDOFF_OUT)/scan_chains.txt
	cp build/handoff/work/$(HANDOFF_REVISION)/scan/chain_order.txt $(HANDOFF_OUT)/scan_order.txt

# The comparison is run again every time, since it follows the RTL rather than the database.
$(HANDOFF_OUT)/trace.txt: handoff-force
	@mkdir -p $(@D)
	@echo "handoff: make $(HANDOFF_TRACE)"
	@$(MAKE) --no-print-directory $(HANDOFF_TRACE) > $@ 2>&1 || \
	  { cat $@; echo "handoff: make $(HANDOFF_TRACE) failed"; exit 1; }

handoff-force:
