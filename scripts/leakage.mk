# Leakage of wbm by threshold at TT and SS

LEAKAGE_DB      ?= $(FLOW_FINAL)/wbm.odb
# One report a corner, % standing for tt or ss
LEAKAGE_OUT     ?= build/checks$(if $(filter 1g,$(GRADE)),/1g)/leakage_vt_%.txt
LEAKAGE_CORNERS := tt ss

.PHONY: leakage-vt

leakage-vt:
	@for corner in $(LEAKAGE_CORNERS); do \
	  report=$(subst %,$$corner,$(LEAKAGE_OUT)); \
	  mkdir -p $$(dirname $$report); \
	  env WBM_PERIOD_PS=$(FLOW_PERIOD_PS) LEAKAGE_DB=$(LEAKAGE_DB) LEAKAGE_CORNER=$$corner LEAKAGE_OUT=$$report \
	    openroad -no_init -no_splash -threads 2 -exit scripts/leakage_vt.tcl > $$report.log 2>&1 \
	    || { grep '^leakage_vt' $$report.log; exit 1; }; \
	  grep '^leakage_vt' $$report.log; \
	  cat $$report; \
	done
