# ECO revision (flush priority): the base sources with the patches of eco/ applied, built under build/eco

ECO_DIR     := build/eco
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series 2>/dev/null))
ECO_COPIED  := rtl tb model tests/cases
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null)
ECO_STAMP   := $(ECO_DIR)/patched
ECO_SUBMAKE := $(MAKE) --no-print-directory -C $(ECO_DIR) -f tb/tb.mk -f tb/trace.mk \
               TB_DIR=sim TRACE_DIR=trace PYTHON=$(PYTHON) SHELL=$(SHELL)

.PHONY: eco-rtl eco-sim eco-trace eco-model eco-synth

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
