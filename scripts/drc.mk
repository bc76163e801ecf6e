# DRC over every window of each configuration. Sign-off's drc check runs on a fifth of the die's 336 windows,
# drawn by its seed, so each configuration has a list of further seeds (signoff/drc_seeds/CONFIG.txt). Each seed
# runs in a folder of its own, and the coverage map counts the windows of the finished runs and of the sign-off
# run (seed 0). An ECO revision also counts a window whose XOR against the base is empty and that the base's
# map covers. Run after make signoff, one configuration at a time: each seed takes about 8 minutes.

DRC_OUT  ?= build/drc
DRC_JOBS ?= 7
DRC_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: drc-cover drc-cover-wbm drc-cover-wbm_eco drc-cover-wbm_eco_metal drc-cover-wbm_1g drc-cover-wbm_compact drc-cover-selftest

drc-cover: drc-cover-wbm drc-cover-wbm_eco drc-cover-wbm_eco_metal drc-cover-wbm_1g drc-cover-wbm_compact

drc_seeds = $(shell sed -e 's/\#.*//' signoff/drc_seeds/$(1).txt)

# One seed's run: CONFIG, SEED, database. It reruns when the database's content changes.
define drc_seed_rule
$(DRC_OUT)/$(1)/seed-$(2)/report.json: $(DRC_OUT)/$(1)/stamp
	@echo "drc: $(1) seed $(2)"
	@rm -rf $(DRC_OUT)/$(1)/seed-$(2)
	@mkdir -p $(DRC_OUT)/$(1)
	@$(SIGNOFF) run signoff/$(1).toml --only drc --seed $(2) -j $(DRC_JOBS) --out $(DRC_OUT)/$(1)/seed-$(2) \
	  > $(DRC_OUT)/$(1)/seed-$(2).log 2>&1; grep -A3 '^[A-Z]* *drc ' $(DRC_OUT)/$(1)/seed-$(2).log; \
	  grep -q '^PASS  drc ' $(DRC_OUT)/$(1)/seed-$(2).log || { rm -f $$@; exit 1; }
endef

# A configuration: CONFIG, its final database, its sign-off folder; for an ECO revision also its GDS and base CONFIG;
# for another outline than the base's, --die WIDTH HEIGHT
define drc_config
$(DRC_OUT)/$(1)/stamp: flow-force
	@$(FLOW_STAMP) $$@ $(2)

$(foreach seed,$(call drc_seeds,$(1)),$(eval $(call drc_seed_rule,$(1),$(seed))))

drc-cover-$(1): $(foreach seed,$(call drc_seeds,$(1)),$(DRC_OUT)/$(1)/seed-$(seed)/report.json) $(if $(5),drc-cover-$(5))
	@$(DRC_PYTHON) scripts/drc_cover.py --name $(1) --odb $(2) --map $(DRC_OUT)/$(1)/coverage.txt $(6) \
	  $(if $(5),--base-map $(DRC_OUT)/$(5)/coverage.txt --gds $(4) --base-gds build/flow/final/wbm.gds) \
	  $(3) $(foreach seed,$(call drc_seeds,$(1)),$(DRC_OUT)/$(1)/seed-$(seed))
endef

$(eval $(call drc_config,wbm,build/flow/final/wbm.odb,build/signoff/full))
$(eval $(call drc_config,wbm_eco,build/eco/flow/final/wbm.odb,build/signoff/eco,build/eco/flow/final/wbm.gds,wbm))
$(eval $(call drc_config,wbm_eco_metal,build/eco_metal/flow/final/wbm.odb,build/signoff/eco_metal,build/eco_metal/flow/final/wbm.gds,wbm))
$(eval $(call drc_config,wbm_1g,build/flow_1g/final/wbm.odb,build/signoff/1g))
$(eval $(call drc_config,wbm_compact,build/flow_compact/final/wbm.odb,build/signoff/compact,,,--die 184.356 132.840))

# The map must refuse a run of another configuration and a run whose drc failed
drc-cover-selftest:
	@$(CHECKS_MISS) own_drc_cover $(DRC_OUT)/selftest/other_config.log $(DRC_PYTHON) scripts/drc_cover.py --name wbm \
	  --odb tests/cases/drc_cover/database.odb --map $(DRC_OUT)/selftest/other_config.txt tests/cases/drc_cover/other_config
	@$(CHECKS_MISS) own_drc_cover $(DRC_OUT)/selftest/failed_drc.log $(DRC_PYTHON) scripts/drc_cover.py --name wbm \
	  --odb tests/cases/drc_cover/database.odb --map $(DRC_OUT)/selftest/failed_drc.txt tests/cases/drc_cover/failed_drc
