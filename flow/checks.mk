# the latest database that the flow has written
SCAN_DB ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb $(BUILD_DIR)/routed.odb $(BUILD_DIR)/cts.odb) $(BUILD_DIR)/placed.odb)
SCAN_THREADS ?= 3
CHECKS_DIR ?= $(PROJECT_DIR)/build/checks

.PHONY: scan-shift reset-xcheck check-targets macro-hold macro-clock

scan-shift:
	python3 $(PROJECT_DIR)/scripts/scan_shift.py --db $(SCAN_DB) --threads $(SCAN_THREADS) --work $(CHECKS_DIR)/scan_shift

reset-xcheck:
	python3 $(PROJECT_DIR)/scripts/reset_xcheck.py --work $(CHECKS_DIR)/reset_xcheck

check-targets:
	python3 $(PROJECT_DIR)/scripts/check_targets.py $(BUILD_DIR)/synth.v

# hold at the register-file inputs on sign-off's own FF timing run, with clock arrivals
MACRO_HOLD_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)
macro-hold:
	MACRO_HOLD_SIGNOFF=$(MACRO_HOLD_SIGNOFF) MACRO_HOLD_CORNER=FF \
	  openroad -exit -no_init -no_splash -threads 4 $(PROJECT_DIR)/scripts/macro_hold_report.tcl

# register-file clock pins against the flops on the neighbouring leaves, on sign-off's own timing
# run of one corner
MACRO_CLOCK_CORNER ?= SS
macro-clock:
	MACRO_CLOCK_SIGNOFF=$(MACRO_HOLD_SIGNOFF) MACRO_CLOCK_CORNER=$(MACRO_CLOCK_CORNER) \
	  openroad -exit -no_init -no_splash -threads 4 $(PROJECT_DIR)/scripts/macro_clock_report.tcl
