# kit update ECO on the frozen routed database
# The ECO runs as a variant of the flow, so that the flow's own final report and GDS merge serve it.
# Each script takes the flow's settings and library lists from that variant's environment.
ECO_START ?= $(BUILD_DIR)/final.odb
ECO_DIR ?= $(BUILD_DIR)/eco
KIT_UPDATE_DIR ?= $(PROJECT_DIR)/build/kit_update
ECO_RESULTS := $(BUILD_DIR)/results/asap7/$(DESIGN)/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco \
  KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
  ECO_START=$(abspath $(ECO_START)) \
  ECO_PLACED=$(ECO_RESULTS)/eco_placed.odb \
  RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE_DIR)/set_rc.tcl

.PHONY: eco eco-repair eco-route eco-final eco-signoff

eco:
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-final

eco-repair: $(ECO_START)
	python3 $(PROJECT_DIR)/eco/kit_update.py --out $(KIT_UPDATE_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/kit_update.tcl RUN_LOG_NAME_STEM=eco_1_repair

eco-route:
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/kit_update_route.tcl RUN_LOG_NAME_STEM=eco_2_route

# final report, DEF, netlist and GDS from the flow's own steps
eco-final:
	$(ECO_ORFS) do-6_report do-gds
	mkdir -p $(ECO_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

# sign-off of the ECO and the project's own checks on it
eco-signoff:
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) -D start=$(ECO_START) -D eco=$(ECO_DIR) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_banned.py $(ECO_DIR)/final.def $(KIT_UPDATE_DIR)/dont_use.txt || status=1; \
	python3 scripts/check_targets.py --no-count $(ECO_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_DIR)/final.odb CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status
