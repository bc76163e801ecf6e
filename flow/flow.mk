# wbm physical flow, included by the top-level Makefile and run from the repository root.
# Each stage rebuilds only when the content of its inputs changes (stamps under build/flow/stamps).

# The configuration: 850 (the base, 850 MHz), 1g (the 1 GHz grade) or compact (the base's netlist on the compact
# outline). A configuration's settings file is the one place for its period, thresholds, outline and power grid;
# the functional SDC holds each grade's port budgets. 1g builds in build/flow_1g, compact in build/flow_compact.
GRADE ?= 850
ifeq ($(GRADE),850)
FLOW_OUT      ?= build/flow
FLOW_SETTINGS ?= flow/settings.tcl
else ifeq ($(GRADE),1g)
FLOW_OUT      ?= build/flow_1g
FLOW_SETTINGS ?= flow/settings_1g.tcl
# The grade's settings source the base's, so the stamps hash both
FLOW_SETTINGS_BASE := flow/settings.tcl
else ifeq ($(GRADE),compact)
FLOW_OUT      ?= build/flow_compact
FLOW_SETTINGS ?= flow/settings_compact.tcl
FLOW_SETTINGS_BASE := flow/settings.tcl
# The compact outline takes the base's synthesized netlist: same RTL, period and libraries
FLOW_SYNTH_FROM := build/flow
else
$(error GRADE must be 850, 1g or compact, not $(GRADE))
endif
FLOW_RTL_LIST ?= rtl/files.f
FLOW_SDC      ?= constraints/wbm_func.sdc
FLOW_PARAMS   ?=
FLOW_EARLY_DB := $(FLOW_OUT)/6_place.odb
FLOW_NETLIST  := $(or $(FLOW_SYNTH_FROM),$(FLOW_OUT))/synth/wbm.v

# core_clk's period in ps, the last one that the grade's settings set, for the SDC of steps outside the flow's Tcl
FLOW_PERIOD_PS := $(lastword $(shell sed -n 's/^set synth_period_ps *//p' $(FLOW_SETTINGS_BASE) $(FLOW_SETTINGS)))
# The grade's window for the port registers before routing, in ps (none for the base)
FLOW_PORT_WINDOW_PS := $(lastword $(shell sed -n 's/^set port_window_ps *//p' $(FLOW_SETTINGS_BASE) $(FLOW_SETTINGS)))
FLOW_ENV      := FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_RTL_LIST=$(FLOW_RTL_LIST) FLOW_SETTINGS=$(FLOW_SETTINGS) \
                 FLOW_SDC=$(FLOW_SDC) FLOW_PARAMS="$(FLOW_PARAMS)" WBM_PERIOD_PS=$(FLOW_PERIOD_PS)
# One flow run at a time in a build folder, and one detailed or ECO route at a time on the machine, whichever
# checkout or build folder it comes from: two routes side by side took 38 GB of the 48 GB.
FLOW_LOCK     := flock $(FLOW_OUT)/.lock
ROUTE_LOCK    ?= /tmp/wbm-route.lock
FLOW_ROUTE_LOCK := flock $(ROUTE_LOCK)
FLOW_OPENROAD := openroad -no_init -no_splash -exit
FLOW_STAMP    := sh flow/stamp.sh
FLOW_COMMON   := flow/common.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_BASE)
FLOW_STAMPS   := $(FLOW_OUT)/stamps

# Run a stage quietly into its log; show the log's end when it fails.
define flow_run
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(FLOW_LOCK) $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || \
	  { tail -n 40 $(FLOW_OUT)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_OUT)/logs/$(1).log"; exit 1; }
endef

.PHONY: synth floorplan pdn global-place spares scan place flow-ci flow-image check-floorplan check-floorplan-selftest \
        flow-clean flow-force
.DELETE_ON_ERROR:

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
global-place: $(FLOW_OUT)/4_global_place.odb
spares: $(FLOW_OUT)/4_spares.odb
scan: $(FLOW_OUT)/5_scan.odb
place: $(FLOW_OUT)/6_place.odb
flow-ci: place
flow-image: $(FLOW_OUT)/placed.png

# A stage's stamp is remade on every run but keeps its date unless the content of its inputs changes.
$(FLOW_STAMPS)/synth: flow-force
	@$(FLOW_STAMP) $@ flow/synth.tcl $(FLOW_SETTINGS) $(FLOW_SETTINGS_BASE) @$(FLOW_RTL_LIST) "=$(FLOW_PARAMS)"

$(FLOW_STAMPS)/floorplan: $(FLOW_NETLIST) flow-force
	@$(FLOW_STAMP) $@ flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_NETLIST)

$(FLOW_STAMPS)/pdn: $(FLOW_OUT)/2_floorplan.odb flow-force
	@$(FLOW_STAMP) $@ flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/2_floorplan.odb

$(FLOW_STAMPS)/global_place: $(FLOW_OUT)/3_pdn.odb flow-force
	@$(FLOW_STAMP) $@ flow/global_place.tcl flow/pins.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/3_pdn.odb

$(FLOW_STAMPS)/spares: $(FLOW_OUT)/4_global_place.odb flow-force
	@$(FLOW_STAMP) $@ flow/spares.tcl flow/spare_sites.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/4_global_place.odb

$(FLOW_STAMPS)/scan: $(FLOW_OUT)/4_spares.odb flow-force
	@$(FLOW_STAMP) $@ flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/4_spares.odb

$(FLOW_STAMPS)/place: $(FLOW_OUT)/5_scan.odb flow-force
	@$(FLOW_STAMP) $@ flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_OUT)/5_scan.odb

ifeq ($(FLOW_SYNTH_FROM),)
$(FLOW_NETLIST): $(FLOW_STAMPS)/synth
	$(call flow_run,synth,yosys -c flow/synth.tcl)
else
# The base's synthesis, which keeps the netlist's date unless its content changes
$(FLOW_NETLIST): flow-force
	@$(MAKE) --no-print-directory GRADE=850 synth
endif

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_run,floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call flow_run,pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/4_global_place.odb: $(FLOW_STAMPS)/global_place
	$(call flow_run,global_place,$(FLOW_OPENROAD) flow/global_place.tcl)

$(FLOW_OUT)/4_spares.odb: $(FLOW_STAMPS)/spares
	$(call flow_run,spares,$(FLOW_OPENROAD) flow/spares.tcl)

$(FLOW_OUT)/5_scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_run,scan,$(FLOW_OPENROAD) flow/scan.tcl)

$(FLOW_OUT)/6_place.odb: $(FLOW_STAMPS)/place
	$(call flow_run,place,$(FLOW_OPENROAD) flow/place.tcl)

$(FLOW_OUT)/placed.png: $(FLOW_OUT)/6_place.odb flow/image.tcl flow/image.py
	$(call flow_run,image,$(FLOW_OPENROAD) flow/image.tcl)
	@klayout -zz -r flow/image.py -rd boxes=$(FLOW_OUT)/placed_boxes.txt -rd image=$@

# Floorplan and scan targets, on the placed database and the flow's settings
check-floorplan: $(FLOW_OUT)/6_place.odb
	$(FLOW_ENV) FLOW_CHECK_DB=$(FLOW_OUT)/6_place.odb $(FLOW_OPENROAD) flow/check_floorplan.tcl

# The check must fail on wrong settings and on a damaged database.
check-floorplan-selftest: $(FLOW_OUT)/6_place.odb
	@sh flow/expect_failure.sh tests/cases/check_floorplan_bad_settings.expected env \
	  $(FLOW_ENV) FLOW_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
	  FLOW_CHECK_DB=$(FLOW_OUT)/6_place.odb $(FLOW_OPENROAD) flow/check_floorplan.tcl
	@sh flow/expect_failure.sh tests/cases/check_floorplan_bad_layout.expected env \
	  $(FLOW_ENV) FLOW_CHECK_DB=$(FLOW_OUT)/6_place.odb FLOW_CHECK_DAMAGE=tests/cases/check_floorplan_bad_layout.tcl \
	  $(FLOW_OPENROAD) flow/check_floorplan.tcl

flow-force:

flow-clean:
	rm -rf $(FLOW_OUT)/stamps $(FLOW_OUT)/logs $(FLOW_OUT)/synth $(FLOW_OUT)/reports $(FLOW_OUT)/*.odb
