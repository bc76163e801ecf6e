# ECO revision (flush priority): the base sources with the patches of eco/ applied, built under build/eco

ECO_DIR     := build/eco
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series 2>/dev/null))
ECO_COPIED  := rtl tb model tests/cases
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)
ECO_STAMP   := $(ECO_DIR)/patched
ECO_SUBMAKE := $(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/tb.mk -f tb/trace.mk \
               TB_DIR=sim TRACE_DIR=trace PYTHON=$(PYTHON) SHELL=$(SHELL)

.PHONY: eco-rtl eco-sim eco-trace eco-model eco-synth eco eco-gds

eco-rtl: $(ECO_STAMP)

# Every patch must apply exactly, without fuzz, or the copy is left out of date and make stops.
$(ECO_STAMP): eco/series eco/eco.mk $(ECO_PATCHES) $(ECO_SOURCES)
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests $@
	@mkdir -p $(ECO_DIR)/tests
	@cp -r rtl tb model $(ECO_DIR)/
	@cp -r tests/cases $(ECO_DIR)/tests/
	@for file in $(ECO_PATCHES); do \
	  echo "eco: $$file"; \
	  patch -p1 -d $(ECO_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco: $$file does not apply"; exit 1; }; \
	done
	@sed 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f > $(ECO_DIR)/files.f
	@touch $@

# Bench runs and the trace comparison, from the patched copy
eco-sim: $(ECO_STAMP)
	@$(ECO_SUBMAKE) sim

eco-trace: $(ECO_STAMP)
	@$(ECO_SUBMAKE) trace

eco-model: $(ECO_STAMP)
	cd $(ECO_DIR) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# Synthesis of the ECO RTL, the netlist that the ECO on the routed database must equal
eco-synth: $(ECO_STAMP)
	@$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_DIR)/flow FLOW_RTL_LIST=$(ECO_DIR)/files.f

# ECO on the base's routed and filled database, which make rebuilds first when its sources changed
ECO_FLOW  := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_BASE  ?= build/flow/final/wbm.odb
ECO_ENV   := FLOW_OUT=$(ECO_FLOW) FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_SDC=$(FLOW_SDC) ECO_BASE=$(ECO_BASE)

eco: $(ECO_FINAL)/wbm.odb
	@$(MAKE) --no-print-directory check-eco CHECKS_ECO_BASE=$(ECO_BASE)

eco-gds: $(ECO_FINAL)/wbm.gds

$(ECO_FINAL)/wbm.odb $(ECO_FINAL)/wbm.def $(ECO_FINAL)/wbm.v $(ECO_FINAL)/wbm.spef &: \
  $(ECO_BASE) flow/eco.tcl flow/eco_netlist.tcl $(FLOW_BACKEND)
	@mkdir -p $(ECO_FLOW)/logs
	@echo "flow: eco"
	@$(ECO_ENV) flock $(ECO_FLOW)/.lock $(FLOW_OPENROAD) flow/eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 || \
	  { tail -n 40 $(ECO_FLOW)/logs/eco.log; echo "flow: eco failed, see $(ECO_FLOW)/logs/eco.log"; exit 1; }

# Streamed as the base's GDS is, the macros left as empty cells
$(ECO_FINAL)/wbm.gds: $(ECO_FINAL)/wbm.def flow/gds.py
	@echo "flow: eco gds"
	@$(FLOW_KLAYOUT) -r flow/gds.py -rd in_def=$< -rd out_gds=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd empty='^(fakeram|fakeregfile)_' > $(ECO_FLOW)/logs/eco_gds.log 2>&1 || \
	  { tail -n 40 $(ECO_FLOW)/logs/eco_gds.log; echo "flow: eco gds failed, see $(ECO_FLOW)/logs/eco_gds.log"; exit 1; }
