DESIGN := cessnock_rrd
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(PROJECT_DIR)/build/$(DESIGN)
NUM_CORES ?= 8
FLOW_HOME ?= $(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)

export TMPDIR := /tmp

# cells kept out of every stage
# Plain flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1) are banned so that every flop can be
# swapped to SDFH. The platform sets this list itself, so it goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*

# plain fillers after the detailed route
# The platform also fills with decap cells, whose first-metal shapes are placed after the wires and
# never checked against them. A gap takes fillers of its neighbours' threshold voltage. The list goes
# on the command line, as the platform extends its own.
FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(BUILD_DIR) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  FILL_CELLS='$(FILL_CELLS)'
RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN)/base

.PHONY: synth floorplan place cts grt route final signoff picture ci-place ci clean

# Stages are redone when the content of their inputs changes, not their dates. Each stage keeps a
# hash of its inputs, which is rewritten only when it differs, and its stamp follows that hash; a
# redone stamp removes the stage's results and those of every later stage. The settings, the RTL and
# the functional SDC restart the flow from synthesis, the hook scripts from the stage that reads them.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
SYNTH_INPUTS := flow/config.mk design.json constraints/$(DESIGN)_func.sdc $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(wildcard constraints/*.sdc)
PLACE_INPUTS := flow/place.tcl flow/supply.tcl
CTS_INPUTS := flow/tree.tcl flow/clock.tcl flow/macro_hold.tcl
ROUTE_INPUTS := $(wildcard flow/route.tcl) flow/macro_hold.tcl
FINAL_INPUTS := $(wildcard flow/final.tcl)
STAGES := synth floorplan place cts route final

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ cd $(PROJECT_DIR) && sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) /dev/null; \
	  echo 'DONT_USE_CELLS=$(DONT_USE_CELLS) FILL_CELLS=$(FILL_CELLS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# the ORFS clean targets of a stage and every later one
clean_from = $(foreach stage,$(wordlist $(1),6,$(STAGES)),clean_$(subst final,finish,$(stage)))

$(BUILD_DIR)/synth.stamp: $(BUILD_DIR)/synth.hash
	$(ORFS) $(call clean_from,1)
	touch $@

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/floorplan.hash $(BUILD_DIR)/synth.stamp
	$(ORFS) $(call clean_from,2)
	touch $@

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/place.hash $(BUILD_DIR)/floorplan.stamp
	$(ORFS) $(call clean_from,3)
	touch $@

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/cts.hash $(BUILD_DIR)/place.stamp
	$(ORFS) $(call clean_from,4)
	touch $@

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/route.hash $(BUILD_DIR)/cts.stamp
	$(ORFS) $(call clean_from,5)
	touch $@

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/final.hash $(BUILD_DIR)/route.stamp
	$(ORFS) $(call clean_from,6)
	touch $@

# ORFS judges its results by their dates. What the stamps kept is touched in stage order, so that
# ORFS redoes only the stages whose results are gone, however old or new the checkout is.
define freshen
	@for pattern in '$(BUILD_DIR)/objects/*/*/*/*' '$(RESULTS)/clock_period.txt' '$(RESULTS)/mem*.json' \
	  '$(RESULTS)/1_*' '$(RESULTS)/2_*' '$(RESULTS)/3_*' '$(RESULTS)/4_*' '$(RESULTS)/route.guide' \
	  '$(RESULTS)/5_*' '$(RESULTS)/6_*'; do \
	  for file in $$pattern; do if [ -e "$$file" ]; then touch "$$file"; fi; done; \
	done
endef

synth: $(BUILD_DIR)/synth.stamp
	$(freshen)
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v

floorplan: synth $(BUILD_DIR)/floorplan.stamp
	$(freshen)
	$(ORFS) floorplan

place: floorplan $(BUILD_DIR)/place.stamp
	$(freshen)
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(BUILD_DIR)/placed.odb
	echo 'read_db $(BUILD_DIR)/placed.odb; write_def $(BUILD_DIR)/placed.def' | openroad -no_init -exit > $(BUILD_DIR)/placed_def.log

cts: place $(BUILD_DIR)/cts.stamp
	$(freshen)
	$(ORFS) cts
	cp $(RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb

# global route alone, to judge congestion and timing before the detailed route
grt: cts $(BUILD_DIR)/route.stamp
	$(freshen)
	$(ORFS) grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD_DIR)/global_routed.odb

route: grt
	$(freshen)
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(BUILD_DIR)/routed.odb

final: route $(BUILD_DIR)/final.stamp
	$(freshen)
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(RESULTS)/6_final.def $(BUILD_DIR)/final.def

# sign-off and the project's own checks all run, and any failure fails the target
# The frozen design, then the kit ECO on its routed database, each with its sign-off and own checks.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	python3 scripts/check_floorplan.py $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/synth.v \
	  --config flow/config.mk || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# release bars of both configurations, once both pass and nothing stands open for either
# make -j2 release runs the two side by side.
.PHONY: release release-frozen release-eco
release: release-frozen release-eco

release-frozen:
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --release

release-eco:
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) -D start=$(ECO_START) -D eco=$(ECO_DIR) --release

# picture of the routed layout, drawn by KLayout's Python module
PICTURE ?= runs/routed.png
picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/final.gds $(PICTURE)

ci-place:
	scripts/ci_flow.sh

ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

include $(PROJECT_DIR)/flow/checks.mk
include $(PROJECT_DIR)/eco/eco.mk
include $(PROJECT_DIR)/flow/views.mk

clean:
	rm -rf $(BUILD_DIR)
