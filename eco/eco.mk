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
  ECO_START_SPEF=$(ECO_RESULTS)/eco_start.spef \
  ECO_PLACED=$(ECO_RESULTS)/eco_placed.odb \
  ECO_ROUTED=$(ECO_RESULTS)/eco_routed.odb \
  ECO_ROUTED_SPEF=$(ECO_RESULTS)/eco_routed.spef \
  RCX_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE_DIR)/set_rc.tcl

.PHONY: eco eco-swap eco-route eco-post-route eco-route-fix eco-final eco-signoff

# Each step writes its database before any extraction: extraction drops the router's patch wires
# from the database it runs on, so parasitics come from sessions of their own (eco/extract.tcl).
eco:
	$(MAKE) --no-print-directory eco-swap
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-post-route
	$(MAKE) --no-print-directory eco-route-fix
	$(MAKE) --no-print-directory eco-final

# swaps of the banned cells, with no timing repair before routing
eco-swap: $(ECO_START)
	python3 $(PROJECT_DIR)/eco/kit_update.py --out $(KIT_UPDATE_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_0_extract \
	  ECO_EXTRACT_DB=$(abspath $(ECO_START)) ECO_EXTRACT_SPEF=$(ECO_RESULTS)/eco_start.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/kit_update.tcl RUN_LOG_NAME_STEM=eco_1_swap

# detailed route of the changed nets, keeping every other wire
eco-route:
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/kit_update_route.tcl RUN_LOG_NAME_STEM=eco_2_route

# repair on the routed ECO's own extraction, route of what it changed, antennas and fill
eco-post-route:
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/extract.tcl RUN_LOG_NAME_STEM=eco_3_extract \
	  ECO_EXTRACT_DB=$(ECO_RESULTS)/eco_routed.odb ECO_EXTRACT_SPEF=$(ECO_RESULTS)/eco_routed.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/post_route.tcl RUN_LOG_NAME_STEM=eco_4_post_route

# route again of the nets of the last violations that sign-off found (eco/route_fix_nets.txt)
eco-route-fix:
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/route_fix.tcl RUN_LOG_NAME_STEM=eco_5_route_fix

# final report, DEF, netlist and GDS from the flow's own steps
eco-final:
	$(ECO_ORFS) do-6_report do-gds
	mkdir -p $(ECO_DIR)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds

# sign-off of the ECO and the project's own checks on it
# the DEF that the flow's final step writes beside the start database
ECO_START_DEF ?= $(basename $(ECO_START)).def
eco-signoff:
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) -D start=$(ECO_START) -D eco=$(ECO_DIR) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_banned.py $(ECO_DIR)/final.def $(KIT_UPDATE_DIR)/dont_use.txt || status=1; \
	python3 scripts/check_macros.py $(ECO_START_DEF) $(ECO_DIR)/final.def || status=1; \
	python3 scripts/check_floorplan.py $(ECO_DIR)/final.def --netlist $(BUILD_DIR)/synth.v \
	  --config flow/config.mk || status=1; \
	python3 scripts/check_targets.py --no-count $(ECO_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_DIR)/final.odb CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	exit $$status
