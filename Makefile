SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# FLOW SETUP
# FLOW_DIR and NUM_CORES may be overridden to run an experiment beside the main build (build/flow_NAME, 4 threads).
FLOW_DIR  ?= build/flow
NUM_CORES ?= 8
RTL_ROOT   = $(abspath $(FLOW_DIR))/rtl_snapshot

include flow/config.mk

ORFS_WORK  = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/horehound/base
STAMP      = scripts/stamp.sh
OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
FLOW_ENV   = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES)
TCL_COMMON = flow/common.tcl
SDC        = constraints/horehound.sdc

export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen
$(shell mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports)

.PHONY: FORCE
FORCE:

# RTL SNAPSHOT
# The RTL of RTL_COMMIT (HEAD by default) is exported into the build folder, and its commit is written beside it
# for the run records. Pass RTL_COMMIT=<hash> to hold a run on one commit while others land.
RTL_HASH := $(shell git rev-parse --short=7 '$(RTL_COMMIT)^{commit}')

.PHONY: rtl-snapshot
rtl-snapshot:
	rm -rf $(RTL_ROOT)
	mkdir -p $(RTL_ROOT)
	git archive $(RTL_HASH) rtl design.json | tar -x -C $(RTL_ROOT)
	echo $(RTL_HASH) > $(RTL_ROOT)/commit

# SYNTHESIS
SYNTH_SETTINGS = $(foreach name,MACRO_MASTERS SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ABC_AREA ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_DONT_USE,'=$(name)=$($(name))')

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.inputs: rtl-snapshot
	$(STAMP) $@ $(VERILOG_FILES) $(SYNTH_SETTINGS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" RTL_FILES="$(VERILOG_FILES)" \
	    $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(RTL_ROOT)/commit $(FLOW_DIR)/1_synth.commit
	cp $(ORFS_WORK)/reports/asap7/horehound/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

# Per-unit cell count of a hierarchical synthesis, for sizing TABLE_DEPTH.
.PHONY: unit-cells
unit-cells: rtl-snapshot
	mkdir -p $(FLOW_DIR)/units
	VERILOG_FILES="$(VERILOG_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) UNITS_DIR=$(FLOW_DIR)/units \
	    yosys -q -c scripts/unit_cells.tcl -l $(FLOW_DIR)/units/yosys.log
	python3 scripts/unit_cells.py $(FLOW_DIR)/units/stat.json > runs/unit_cells.txt
	cat runs/unit_cells.txt

# FLOORPLAN
FLOORPLAN_SETTINGS = $(foreach name,CORE_UTILIZATION MIN_CHANNEL CORE_ASPECT CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_ROW_GAP MIN_POCKET MIN_GAP SCAN_EXCLUDE,'=$(name)=$($(name))')

.PHONY: floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v FORCE
	$(STAMP) $@ $< flow/floorplan.tcl $(TCL_COMMON) runs/unit_cells.txt $(FLOORPLAN_SETTINGS)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

# POWER GRID
.PHONY: pdn
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(STAMP) $@ $< flow/pdn.tcl $(TCL_COMMON)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/3_pdn.log flow/pdn.tcl

# SCAN REPLACEMENT
SCAN_SETTINGS = $(foreach name,SCAN_CHAINS SCAN_EXCLUDE,'=$(name)=$($(name))')

.PHONY: scan
scan: $(FLOW_DIR)/4_scan.odb

$(FLOW_DIR)/4_scan.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(STAMP) $@ $< flow/scan_replace.tcl $(TCL_COMMON) $(SCAN_SETTINGS)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/4_scan.log flow/scan_replace.tcl

# GLOBAL PLACEMENT AND SCAN STITCHING
PLACE_SETTINGS = $(foreach name,PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_KEEP_RESIZE SCAN_CHAINS SCAN_EXCLUDE,'=$(name)=$($(name))')

.PHONY: gpl
gpl: $(FLOW_DIR)/5_gpl.odb

$(FLOW_DIR)/5_gpl.inputs: $(FLOW_DIR)/4_scan.odb FORCE
	$(STAMP) $@ $< flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(TCL_COMMON) $(SDC) \
	    $(PLACE_SETTINGS)

$(FLOW_DIR)/5_gpl.odb: $(FLOW_DIR)/5_gpl.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/5_gpl.log flow/global_place.tcl

# DETAILED PLACEMENT AND TIMING REPAIR
REPAIR_SETTINGS = $(foreach name,SETUP_SLACK_MARGIN REPAIR_MAX_SLVT,'=$(name)=$($(name))')

.PHONY: dpl
dpl: $(FLOW_DIR)/6_dpl.odb

$(FLOW_DIR)/6_dpl.inputs: $(FLOW_DIR)/5_gpl.odb FORCE
	$(STAMP) $@ $< flow/detail_place.tcl $(TCL_COMMON) $(SDC) $(REPAIR_SETTINGS)

$(FLOW_DIR)/6_dpl.odb: $(FLOW_DIR)/6_dpl.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/6_dpl.log flow/detail_place.tcl

# PLACEMENT REPORTS
# Timing at SS, a global route with its congestion by layer, pin access of every macro pin, and a layout picture.
.PHONY: place-report
place-report: $(FLOW_DIR)/reports/place.done

$(FLOW_DIR)/reports/place.inputs: $(FLOW_DIR)/6_dpl.odb FORCE
	$(STAMP) $@ $< flow/place_report.tcl $(TCL_COMMON) $(SDC)

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/reports/place.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/7_place_report.log flow/place_report.tcl
	touch $@

# CHECKS
# The flow through global placement, held to its constraints, macros and supplies.
.PHONY: flow-check
flow-check: $(FLOW_DIR)/5_gpl.odb
	for mode in func shift merged; do \
	    $(FLOW_ENV) CHECK_MODE=$$mode CHECK_DATABASE=$< $(OPENROAD) -log $(FLOW_DIR)/logs/check_flow_$$mode.log \
	        scripts/check_flow.tcl; \
	done

.PHONY: early
early: $(FLOW_DIR)/5_gpl.odb
	signoff run signoff/horehound.toml --early $(FLOW_DIR)/5_gpl.odb

# The floorplan targets on the placed database, then the same check on a copy with LB0 turned to R90, which must
# fail.
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/5_gpl.odb
	$(FLOW_ENV) CHECK_DATABASE=$< $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	if $(FLOW_ENV) CHECK_DATABASE=$< CHECK_FLOORPLAN_BREAK=LB0 $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_bad.log \
	        scripts/check_floorplan.tcl > /dev/null; then \
	    echo "check_floorplan passed a database with LB0 turned to R90"; exit 1; \
	else \
	    grep FAIL $(FLOW_DIR)/logs/check_floorplan_bad.log; \
	    echo "check_floorplan failed on LB0 turned to R90, as it must"; \
	fi

.PHONY: ci-flow
ci-flow: flow-check

# CLEAN
.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/rtl_snapshot $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/1_synth.* \
	    $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# VERIFICATION
# The bench, mutants and the model's expected files; the full 3840x2160 pair runs the bench binary that the bench
# check built, outside the check's own time budget.
SIGNOFF_CONFIG = signoff/horehound.toml

.PHONY: model-check
model-check:
	python3 model/gen_expected.py --check

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

.PHONY: mutants
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

.PHONY: bench-uhd
bench-uhd: bench
	build/signoff/bench/bench/obj/bench +test=uhd +period_ns=0.943 > build/signoff/bench_uhd.log 2>&1 || true
	grep -x "BENCH PASS" build/signoff/bench_uhd.log
	! grep -q "BENCH FAIL" build/signoff/bench_uhd.log

.PHONY: fourstate
fourstate:
	scripts/fourstate.sh --out build/checks/fourstate

.PHONY: check-vt
check-vt: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_vt.py $<

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-check bench mutants bench-uhd fourstate ci-flow early check-floorplan check-vt
