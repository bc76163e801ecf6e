# wbm back end: clock tree, routing, finish, GDS, views and the full sign-off run.
# Included by the top-level Makefile after flow/flow.mk, whose variables and stage macro it uses.

FLOW_FINAL    := $(FLOW_OUT)/final
VIEWS_OUT     ?= $(FLOW_OUT)/views
VIEW_CORNERS  := slow fast
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_OWN   ?=
# For example --record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
# Last detailed-route iteration, counted from 0 (0 stops after the first); empty routes until clean
ROUTE_ITERATIONS ?=
FLOW_BACKEND  := flow/corners.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_KLAYOUT  := klayout -zz

FINAL_TIMING  := $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/reports/final_timing_$(corner).txt)
FINAL_TIMING_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(FLOW_STAMPS)/final_timing_$(corner))

.PHONY: cts global-route route route-repair finish final-timing gds views signoff layout-image

cts: $(FLOW_OUT)/7_cts.odb
global-route: $(FLOW_OUT)/8_grt.odb
route: $(FLOW_OUT)/9_route.odb
route-repair: $(FLOW_OUT)/10_repair.odb
finish: $(FLOW_FINAL)/wbm.odb final-timing
final-timing: $(FINAL_TIMING)
gds: $(FLOW_FINAL)/wbm.gds
views: $(VIEWS_OUT)/wbm.gds $(VIEWS_OUT)/wbm.lef $(VIEWS_OUT)/wbm.v $(VIEWS_OUT)/wbm.sdc $(VIEWS_OUT)/wbm.spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/wbm_$(corner).lib)

# Stamps
$(FLOW_STAMPS)/cts_tree: $(FLOW_OUT)/6_place.odb flow-force
	@$(FLOW_STAMP) $@ flow/cts.tcl flow/clock_edit.tcl flow/scan_order.tcl $(FLOW_BACKEND) $(FLOW_OUT)/6_place.odb

$(FLOW_STAMPS)/cts: $(FLOW_OUT)/7_cts_tree.odb flow-force
	@$(FLOW_STAMP) $@ flow/cts_repair.tcl flow/clock_edit.tcl $(FLOW_BACKEND) $(FLOW_OUT)/7_cts_tree.odb

# Port registers of the repaired tree within the grade's window before any route (1 GHz grade)
FLOW_TREE_CHECK := $(if $(FLOW_PORT_WINDOW_PS),$(FLOW_OUT)/reports/tree_clock_ss.txt)

$(FLOW_OUT)/reports/tree_clock_ss.txt: $(FLOW_OUT)/7_cts.odb scripts/check_clock.tcl
	@echo "flow: tree port skew, $(FLOW_PORT_WINDOW_PS) ps"
	@env WBM_PERIOD_PS=$(FLOW_PERIOD_PS) CHECK_DB=$< CHECK_SDC=$(FLOW_SDC) CHECK_SPEF= CHECK_CORNER=SS \
	  CHECK_PORT_SKEW_LIMIT=$(FLOW_PORT_WINDOW_PS) $(FLOW_OPENROAD) -threads 1 scripts/check_clock.tcl > $@.log 2>&1; \
	  status=$$?; grep '^CHECK' $@.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^CHECK own_port_skew_ss PASS' $@.log; then exit 1; fi; mv $@.log $@

$(FLOW_STAMPS)/global_route: $(FLOW_OUT)/7_cts.odb $(FLOW_TREE_CHECK) flow-force
	@$(FLOW_STAMP) $@ flow/route.tcl $(FLOW_BACKEND) $(FLOW_OUT)/7_cts.odb "=global"

$(FLOW_STAMPS)/detail_route: $(FLOW_OUT)/8_grt.odb flow-force
	@$(FLOW_STAMP) $@ flow/route.tcl $(FLOW_BACKEND) $(FLOW_OUT)/8_grt.odb "=detail $(ROUTE_ITERATIONS)"

$(FLOW_STAMPS)/route_repair: $(FLOW_OUT)/9_route.odb flow-force
	@$(FLOW_STAMP) $@ flow/route_repair.tcl $(FLOW_BACKEND) $(FLOW_OUT)/9_route.odb

$(FLOW_STAMPS)/finish: $(FLOW_OUT)/10_repair.odb flow-force
	@$(FLOW_STAMP) $@ flow/finish.tcl $(FLOW_BACKEND) $(FLOW_OUT)/10_repair.odb

$(FINAL_TIMING_STAMPS): $(FLOW_STAMPS)/final_timing_%: $(FLOW_FINAL)/wbm.odb flow-force
	@$(FLOW_STAMP) $@ flow/final_timing.tcl $(FLOW_BACKEND) $(FLOW_FINAL)/wbm.odb $(FLOW_FINAL)/wbm.spef "=$*"

$(FLOW_STAMPS)/gds: $(FLOW_FINAL)/wbm.odb flow-force
	@$(FLOW_STAMP) $@ flow/gds.py $(FLOW_FINAL)/wbm.def

$(FLOW_STAMPS)/views: $(FLOW_FINAL)/wbm.odb flow-force
	@$(FLOW_STAMP) $@ flow/views.tcl $(FLOW_BACKEND) $(FLOW_FINAL)/wbm.odb

# Stages
$(FLOW_OUT)/7_cts_tree.odb: $(FLOW_STAMPS)/cts_tree
	$(call flow_run,cts_tree,$(FLOW_OPENROAD) flow/cts.tcl)

$(FLOW_OUT)/7_cts.odb: $(FLOW_STAMPS)/cts
	$(call flow_run,cts,$(FLOW_OPENROAD) flow/cts_repair.tcl)

$(FLOW_OUT)/8_grt.odb: $(FLOW_STAMPS)/global_route
	$(call flow_run,global_route,env FLOW_ROUTE_STEP=global $(FLOW_OPENROAD) flow/route.tcl)

$(FLOW_OUT)/9_route.odb: $(FLOW_STAMPS)/detail_route
	$(call flow_run,detail_route,$(FLOW_ROUTE_LOCK) env FLOW_ROUTE_STEP=detail \
	  FLOW_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(FLOW_OPENROAD) flow/route.tcl)

$(FLOW_OUT)/10_repair.odb: $(FLOW_STAMPS)/route_repair
	$(call flow_run,route_repair,sh -c "FLOW_REPAIR_STEP=choose $(FLOW_OPENROAD) flow/route_repair.tcl && \
	  FLOW_REPAIR_STEP=single $(FLOW_OPENROAD) flow/route_repair.tcl && \
	  FLOW_REPAIR_STEP=apply $(FLOW_OPENROAD) flow/route_repair.tcl")

$(FLOW_FINAL)/wbm.odb $(FLOW_FINAL)/wbm.def $(FLOW_FINAL)/wbm.v $(FLOW_FINAL)/wbm.spef &: $(FLOW_STAMPS)/finish
	$(call flow_run,finish,$(FLOW_OPENROAD) flow/finish.tcl)

# Timing of the final database, every corner in a session of its own as sign-off times it
$(FINAL_TIMING): $(FLOW_OUT)/reports/final_timing_%.txt: $(FLOW_STAMPS)/final_timing_%
	$(call flow_run,final_timing_$*,env TIMING_NAME=final TIMING_CORNER=$* $(FLOW_OPENROAD) flow/final_timing.tcl)

# The macros have no layout in the kit, so they stay empty cells (black boxes) in the stream.
$(FLOW_FINAL)/wbm.gds: $(FLOW_STAMPS)/gds
	$(call flow_run,gds,$(FLOW_KLAYOUT) -r flow/gds.py -rd in_def=$(FLOW_FINAL)/wbm.def -rd out_gds=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='^(fakeram|fakeregfile)_')

# Picture of the routed design for the README, cells coloured by unit
layout-image: $(FLOW_FINAL)/wbm.png

$(FLOW_FINAL)/wbm.png: $(FLOW_FINAL)/wbm.odb flow/layout_image.py
	$(FLOW_OPENROAD) -python flow/layout_image.py $< $(FLOW_FINAL)/wbm_boxes.txt
	$(FLOW_KLAYOUT) -r flow/layout_image.py -rd boxes=$(FLOW_FINAL)/wbm_boxes.txt -rd image=$@

# Views: every corner in a session of its own, so that no view mixes corners
$(VIEWS_OUT)/wbm.gds: $(FLOW_FINAL)/wbm.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/wbm.lef $(VIEWS_OUT)/wbm.v $(VIEWS_OUT)/wbm.sdc $(VIEWS_OUT)/wbm.spef &: $(FLOW_STAMPS)/views
	$(call flow_run,views,env VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER= $(FLOW_OPENROAD) flow/views.tcl)

$(VIEWS_OUT)/wbm_%.lib: $(VIEWS_OUT)/wbm.spef
	$(call flow_run,views_$*,env VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER=$* $(FLOW_OPENROAD) flow/views.tcl)

# The whole sign-off of the five configurations in two lanes, each a build at its pinned 7 threads: the base, then
# its functional and metal-only ECO revisions built on its final database, and beside them the 1 GHz grade, then
# the compact outline. Detailed and ECO routes take the machine's route lock, so they run one at a time in
# whichever order the lanes reach them. The derivatives' lane logs to build/signoff/derivatives.log, which is
# shown when it ends. A failing check does not stop the rest.
.PHONY: signoff-base signoff-derivatives handoff-all

signoff:
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-derivatives > build/signoff/derivatives.log 2>&1 & derivatives=$$!; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco-metal || status=1; \
	wait $$derivatives || status=1; \
	cat build/signoff/derivatives.log; \
	exit $$status

signoff-base: views gds final-timing
	@status=0; \
	$(MAKE) -k $(SIGNOFF_OWN) || status=1; \
	$(SIGNOFF) run signoff/wbm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

signoff-derivatives:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1g || status=1; \
	$(MAKE) --no-print-directory signoff-compact || status=1; \
	exit $$status

# Every configuration's hand-off folder, after make signoff in the same checkout
handoff-all:
	@status=0; \
	for target in handoff handoff-eco handoff-eco-metal handoff-1g handoff-compact; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The 1 GHz grade: its own build (GRADE=1g, build/flow_1g), own checks and sign-off
GRADE_1G_CHECKS := CHECKS_DB=build/flow_1g/final/wbm.odb CHECKS_SPEF=build/flow_1g/final/wbm.spef CHECKS_OUT=build/checks/1g
SIGNOFF_1G_OUT  ?= build/signoff/1g

.PHONY: signoff-1g handoff-1g

signoff-1g:
	@status=0; \
	$(MAKE) --no-print-directory GRADE=1g views gds final-timing || status=1; \
	$(MAKE) --no-print-directory GRADE=1g -k check-floorplan checks $(GRADE_1G_CHECKS) || status=1; \
	$(SIGNOFF) run signoff/wbm_1g.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1G_OUT) || status=1; \
	exit $$status

# Hand-off folder of the grade, build/handoff/1g, with its workload run at 1.000 ns
handoff-1g:
	@$(MAKE) --no-print-directory GRADE=1g views
	@$(MAKE) --no-print-directory GRADE=1g handoff HANDOFF_REVISION=1g TB_PERIOD_NS=1.000

# The compact outline: its own build (GRADE=compact, build/flow_compact) from the base's netlist, own checks
# and sign-off
GRADE_COMPACT_CHECKS := CHECKS_DB=build/flow_compact/final/wbm.odb CHECKS_SPEF=build/flow_compact/final/wbm.spef \
                        CHECKS_OUT=build/checks/compact
SIGNOFF_COMPACT_OUT  ?= build/signoff/compact

.PHONY: signoff-compact handoff-compact

signoff-compact:
	@status=0; \
	$(MAKE) --no-print-directory GRADE=compact views gds final-timing || status=1; \
	$(MAKE) --no-print-directory GRADE=compact -k check-floorplan checks $(GRADE_COMPACT_CHECKS) || status=1; \
	$(SIGNOFF) run signoff/wbm_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_COMPACT_OUT) || status=1; \
	exit $$status

# Hand-off folder of the compact outline, build/handoff/compact
handoff-compact:
	@$(MAKE) --no-print-directory GRADE=compact views
	@$(MAKE) --no-print-directory GRADE=compact handoff HANDOFF_REVISION=compact

# Grid IR drop of a stage before sign-off (FLOW_IR_STAGE, the global route by default), on the database as it
# stands: it rebuilds nothing
FLOW_IR_STAGE ?= 8_grt

.PHONY: grid-ir

grid-ir:
	$(call flow_run,grid_ir_$(FLOW_IR_STAGE),env FLOW_IR_STAGE=$(FLOW_IR_STAGE) $(FLOW_OPENROAD) flow/grid_ir.tcl)
	@cat $(FLOW_OUT)/reports/grid_ir_$(FLOW_IR_STAGE).txt

# Global-route use of each layer in 10 um squares, from the guides of the global route as it stands
.PHONY: route-map

route-map:
	$(call flow_run,route_map,env FLOW_MAP_DB=$(FLOW_OUT)/8_grt.odb FLOW_MAP_BIN=10 \
	  FLOW_MAP_REPORT=$(FLOW_OUT)/reports/route_map.txt $(FLOW_OPENROAD) flow/route_map.tcl)
	@cat $(FLOW_OUT)/reports/route_map.txt
