SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# FLOW SETUP
# FLOW_DIR and NUM_CORES may be overridden to run an experiment beside the main build (build/flow_NAME, 4 threads).
# Placement and the detailed router give results that depend on the thread count, so each stage runs at the count of
# the signed-off build: NUM_CORES (8) from synthesis to global route, ROUTE_CORES (12) for the detailed route, the
# post-route ECO, the fill and the kit-update ECO's route and swaps, KIT_REPAIR_CORES (4) for the kit-update repair.
FLOW_DIR  ?= build/flow
NUM_CORES ?= 8
ROUTE_CORES ?= 12
KIT_REPAIR_CORES ?= 4
RTL_ROOT   = $(abspath $(FLOW_DIR))/rtl_snapshot

include flow/config.mk

ORFS_WORK  = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/horehound/base
STAMP      = scripts/stamp.sh
OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
FLOW_ENV   = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES)
ROUTE_OPENROAD = openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit
ROUTE_ENV  = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ROUTE_CORES)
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
SYNTH_SETTINGS = $(foreach name,MACRO_MASTERS SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ABC_AREA ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_SLANG_ARGS SYNTH_DONT_USE,'=$(name)=$($(name))')

.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.inputs: rtl-snapshot
	$(STAMP) $@ $(VERILOG_FILES) flow/synth_names.tcl scripts/array_names.py flow/flop_names.tsv scripts/flop_names.py \
	    $(SYNTH_SETTINGS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" RTL_FILES="$(VERILOG_FILES)" \
	    $(ORFS_RESULTS)/1_2_yosys.v
	python3 scripts/flop_names.py flow/flop_names.tsv $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(RTL_ROOT)/commit $(FLOW_DIR)/1_synth.commit
	cp $(ORFS_WORK)/reports/asap7/horehound/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

# Every flop of the synthesized netlist must have a namesake register bit in the RTL as the sign-off reads it, with
# its fan-in, then the same check on a copy with engine.col_odd[0] and engine.col_odd[2] swapped, which must fail,
# and the flop rename of synthesis with its counts off by one, which must fail too.
NAMES_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(ADDITIONAL_LIBS)
NAMES_CHECK = python3 scripts/check_register_names.py $(addprefix --liberty ,$(NAMES_LIBERTY))

.PHONY: check-names
check-names: $(FLOW_DIR)/1_synth.v
	$(NAMES_CHECK) $<
	sed -e 's/\\engine\.col_odd\[0\]\$$_/\\engine.col_odd[swap]$$_/' \
	    -e 's/\\engine\.col_odd\[2\]\$$_/\\engine.col_odd[0]$$_/' \
	    -e 's/\\engine\.col_odd\[swap\]\$$_/\\engine.col_odd[2]$$_/' $< > $(FLOW_DIR)/reports/1_synth_swapped.v
	if $(NAMES_CHECK) $(FLOW_DIR)/reports/1_synth_swapped.v > $(FLOW_DIR)/logs/check_names_bad.log; then \
	    echo "check_register_names passed a netlist with two names swapped"; exit 1; \
	else \
	    grep -E "outside|FAIL" $(FLOW_DIR)/logs/check_names_bad.log; \
	    echo "check_register_names failed on two swapped names, as it must"; \
	fi
	sed -e 's/^8\t/9\t/' flow/flop_names.tsv > $(FLOW_DIR)/reports/flop_names_bad.tsv
	if python3 scripts/flop_names.py $(FLOW_DIR)/reports/flop_names_bad.tsv $(ORFS_RESULTS)/1_2_yosys.v \
	    $(FLOW_DIR)/reports/1_synth_bad_names.v; then \
	    echo "flop_names passed a rule whose count is wrong"; exit 1; \
	else \
	    echo "flop_names failed on a rule whose count is wrong, as it must"; \
	fi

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

# CLOCK TREE AND TIMING REPAIR
CTS_SETTINGS = $(foreach name,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_LEAF_SPAN CTS_BALANCE_TOLERANCE SLEW_MARGIN SRAM_HOLD_GUARD SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SCAN_ORDER_WINDOW,'=$(name)=$($(name))')

.PHONY: cts
cts: $(FLOW_DIR)/7_cts.odb

$(FLOW_DIR)/7_tree.inputs: $(FLOW_DIR)/6_dpl.odb FORCE
	$(STAMP) $@ $< flow/cts.tcl flow/gated_balance.tcl $(TCL_COMMON) $(SDC) $(CTS_SETTINGS)

$(FLOW_DIR)/7_tree.odb: $(FLOW_DIR)/7_tree.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/7_tree.log flow/cts.tcl

$(FLOW_DIR)/7_cts.inputs: $(FLOW_DIR)/7_tree.odb FORCE
	$(STAMP) $@ $< flow/cts_repair.tcl flow/scan_reorder.tcl $(TCL_COMMON) $(SDC) $(CTS_SETTINGS)

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/7_cts.log flow/cts_repair.tcl

# GLOBAL ROUTE, REPAIR AND ANTENNAS
.PHONY: grt
grt: $(FLOW_DIR)/8_grt.odb

$(FLOW_DIR)/8_grt.inputs: $(FLOW_DIR)/7_cts.odb FORCE
	$(STAMP) $@ $< flow/global_route.tcl flow/gated_balance.tcl flow/route_layers.tcl $(TCL_COMMON) $(SDC) \
	    $(CTS_SETTINGS)

$(FLOW_DIR)/8_grt.odb: $(FLOW_DIR)/8_grt.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/8_grt.log flow/global_route.tcl

# DETAILED ROUTE
ROUTE_SETTINGS = $(foreach name,DETAILED_ROUTE_END_ITERATION,'=$(name)=$($(name))')

.PHONY: drt
drt: $(FLOW_DIR)/9_drt.odb

$(FLOW_DIR)/9_drt.inputs: $(FLOW_DIR)/8_grt.odb FORCE
	$(STAMP) $@ $< flow/detail_route.tcl $(TCL_COMMON) $(ROUTE_SETTINGS)

$(FLOW_DIR)/9_drt.odb: $(FLOW_DIR)/9_drt.inputs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/9_drt.log flow/detail_route.tcl

# ECO ON THE ROUTED DATABASE
# Setup and hold repaired on the extracted wires, new and resized cells legalized, their nets routed again.
$(FLOW_DIR)/9_drt.spef: $(FLOW_DIR)/9_drt.odb
	$(FLOW_ENV) EXTRACT_STAGE=9_drt $(OPENROAD) -log $(FLOW_DIR)/logs/9_extract.log flow/extract.tcl

.PHONY: eco
eco: $(FLOW_DIR)/10_eco.odb

# The repair, legalization and global route of the touched nets (10_eco_guided.odb), then the detailed route in
# sessions of their own (scripts/eco_route.sh), which can start again from the guided database after a DRT-1231 stop.
$(FLOW_DIR)/10_eco_guided.inputs: $(FLOW_DIR)/9_drt.odb $(FLOW_DIR)/9_drt.spef FORCE
	$(STAMP) $@ $(FLOW_DIR)/9_drt.odb $(FLOW_DIR)/9_drt.spef flow/eco.tcl flow/flavor_swaps.tcl flow/route_layers.tcl \
	    $(TCL_COMMON) $(SDC) $(CTS_SETTINGS) '=ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)' '=ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)' \
	    '=ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)' '=ECO_SWAP_ONLY=$(ECO_SWAP_ONLY)' \
	    '=ECO_POWER_SWAPS=$(ECO_POWER_SWAPS)'

$(FLOW_DIR)/10_eco_guided.odb: $(FLOW_DIR)/10_eco_guided.inputs
	$(ROUTE_ENV) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/10_eco.log flow/eco.tcl

$(FLOW_DIR)/10_eco.inputs: $(FLOW_DIR)/10_eco_guided.odb FORCE
	$(STAMP) $@ $< flow/eco_route.tcl scripts/eco_route.sh $(TCL_COMMON) $(ROUTE_SETTINGS) \
	    '=ECO_ROUTE_REWIRE=$(ECO_ROUTE_REWIRE)'

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.inputs
	$(ROUTE_ENV) ECO_ROUTE_REWIRE=$(ECO_ROUTE_REWIRE) scripts/eco_route.sh $(FLOW_DIR)/10_eco_guided.odb $@ eco \
	    $(FLOW_DIR)/logs/10_eco

# FILL AND FINAL DATABASE
.PHONY: final
final: $(FLOW_DIR)/final.odb

# FINAL_SOURCE=9_drt fills the routed database as it left the router, without the ECO, for a trial run.
# The recovery (BUILD_VARIANT=rec) fills its swapped database, 10_swap (flow/rec.mk). It is set here, where the rule
# below reads it: a make of the recovery without it filled 10_eco over the swapped database.
FINAL_SOURCE ?= $(if $(filter rec,$(BUILD_VARIANT)),10_swap,10_eco)

$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/$(FINAL_SOURCE).odb FORCE
	$(STAMP) $@ $< flow/finish.tcl flow/grid_trim.tcl $(TCL_COMMON)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(ROUTE_ENV) FINAL_SOURCE=$(FINAL_SOURCE) $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/11_final.log flow/finish.tcl

# GDS
# The layer technology lists its LEFs relative to the DEF's folder, so it is written beside the DEF. The fakeram
# views have no layout, so their cells stay empty in the stream.
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(ADDITIONAL_LEFS)
CELL_GDS = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: gds
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FLOW_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(FLOW_DIR))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=horehound -rd in_def=$(FLOW_DIR)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/12_gds.log
	mv $(@:.gds=.partial.gds) $@

# GRID GAPS
# scripts/grid_gaps.py measures M8, V8 and M9, which carry only the supply grid, over the whole die: edges under
# 40 nm, V8 cut sizes, and every gap by the rule for its edges' lengths, corner to corner too. grid-gaps-bad streams
# the grid as pdngen builds it (3_pdn), with the stacks that the final stage removes, and passes only if the script
# fails on it with both faults.
GRID_BAD_DIR = $(FLOW_DIR)/grid_bad

.PHONY: grid-gaps
grid-gaps: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/grid_gaps.py $< $(FLOW_DIR)/reports/grid_gaps.txt

$(GRID_BAD_DIR)/pdn.gds: $(FLOW_DIR)/3_pdn.odb
	mkdir -p $(GRID_BAD_DIR)
	echo 'read_db $<; write_def $(GRID_BAD_DIR)/pdn.def' > $(GRID_BAD_DIR)/write_def.tcl
	openroad -no_init -no_splash -exit $(GRID_BAD_DIR)/write_def.tcl > $(GRID_BAD_DIR)/write_def.log 2>&1
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(GRID_BAD_DIR)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(GRID_BAD_DIR))
	GDS_ALLOW_EMPTY='.*' klayout -zz -rd design_name=horehound -rd in_def=$(GRID_BAD_DIR)/pdn.def -rd in_files="" \
	    -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(GRID_BAD_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(GRID_BAD_DIR)/stream.log 2>&1
	mv $(@:.gds=.partial.gds) $@

.PHONY: grid-gaps-bad
grid-gaps-bad: $(GRID_BAD_DIR)/pdn.gds
	if $(PYTHON_EXE) scripts/grid_gaps.py $< $(GRID_BAD_DIR)/grid_gaps.txt; then \
	    echo "grid-gaps-bad: the check passed the grid as pdngen builds it"; exit 1; fi
	grep -q '^M8.L.1 ' $(GRID_BAD_DIR)/grid_gaps.txt && grep -q '^V8.W.1 ' $(GRID_BAD_DIR)/grid_gaps.txt
	echo "grid-gaps-bad: the check failed on the untrimmed grid, on M8.L.1 and V8.W.1"

# WIRE GAPS
# scripts/wire_gaps.py measures M1, M2 and M3 over the whole die: every gap under 36 nm with the Euclidean metric,
# judged by the rule for its two edges' lengths where they face each other and by the corner rule where they meet
# corner to corner. The four M1 classes that sign-off counts as stock are counted without failing. wire-gaps-bad
# draws six faults beside the frozen design's GDS and passes only if the script fails on each of them.
WIRE_BAD_DIR = $(FLOW_DIR)/wire_bad
WIRE_BAD_RULES = M1.S.1 M2.S.3 M2.S.4 M2.S.5 M3.S.2 M3.S.6

.PHONY: wire-gaps
wire-gaps: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/wire_gaps.py $< $(FLOW_DIR)/reports/wire_gaps.txt

.PHONY: wire-gaps-bad
wire-gaps-bad: $(FLOW_DIR)/final.gds
	mkdir -p $(WIRE_BAD_DIR)
	$(PYTHON_EXE) scripts/wire_gaps.py --plant $< $(WIRE_BAD_DIR)/planted.gds
	if $(PYTHON_EXE) scripts/wire_gaps.py $(WIRE_BAD_DIR)/planted.gds $(WIRE_BAD_DIR)/wire_gaps.txt; then \
	    echo "wire-gaps-bad: the check passed the GDS with six faults drawn in"; exit 1; fi
	for rule in $(WIRE_BAD_RULES); do \
	    grep -q "^$$rule gap " $(WIRE_BAD_DIR)/wire_gaps.txt || { echo "wire-gaps-bad: $$rule not found"; exit 1; }; \
	done
	echo "wire-gaps-bad: the check failed on the six faults drawn in: $(WIRE_BAD_RULES)"

# LAYOUT PICTURE
# The final database at 0.45 um a pixel, small enough to commit under runs/.
PICTURE_FILE ?= $(FLOW_DIR)/reports/final_small.png

.PHONY: picture
picture: $(FLOW_DIR)/final.odb
	PICTURE_DATABASE=$< PICTURE_FILE=$(PICTURE_FILE) PICTURE_RESOLUTION=0.45 $(OPENROAD) \
	    -log $(FLOW_DIR)/logs/picture.log scripts/layout_picture.tcl

# PLACEMENT REPORTS
# Timing at SS, a global route with its congestion by layer, pin access of every macro pin, and a layout picture.
.PHONY: place-report
place-report: $(FLOW_DIR)/reports/place.done

$(FLOW_DIR)/reports/place.inputs: $(FLOW_DIR)/6_dpl.odb FORCE
	$(STAMP) $@ $< flow/place_report.tcl $(TCL_COMMON) $(SDC)

$(FLOW_DIR)/reports/place.done: $(FLOW_DIR)/reports/place.inputs
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/6_place_report.log flow/place_report.tcl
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
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/5_gpl.odb

# The floorplan targets on the placed database, then the same check on a copy with LB0 turned to R90, on one with
# TA0 in TA1's orientation, and on one with TA0 also moved 0.024 um down onto TA1, which must each fail on the rule
# that they break (the last on the pin clearance in a column, which the second alone does not reach).
.PHONY: check-floorplan
check-floorplan: $(FLOW_DIR)/5_gpl.odb
	$(FLOW_ENV) CHECK_DATABASE=$< $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	for fault in LB0 TA0=MY TA0=MY@-0.024; do \
	    if $(FLOW_ENV) CHECK_DATABASE=$< CHECK_FLOORPLAN_BREAK=$$fault $(OPENROAD) \
	            -log $(FLOW_DIR)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.out; then \
	        echo "check_floorplan passed a database with the fault $$fault"; exit 1; \
	    fi; \
	    grep FAIL $(FLOW_DIR)/logs/check_floorplan_bad.out; \
	    case $$fault in \
	        LB0) rule="LB0 stands R90";; \
	        TA0=MY) rule="TA0 stands MY";; \
	        TA0=MY@*) rule="less than the M4 spacing to wide metal";; \
	    esac; \
	    if ! grep -q "$$rule" $(FLOW_DIR)/logs/check_floorplan_bad.out; then \
	        echo "check_floorplan failed on the fault $$fault, but not on the rule it breaks: $$rule"; exit 1; \
	    fi; \
	    echo "check_floorplan failed on the fault $$fault, as it must, with: $$rule"; \
	done

.PHONY: ci-flow
ci-flow: flow-check

# SCAN SHIFT
# Every chain of the final database shifted at gate level, then copies with two chains' SI pins swapped and with
# one SE pin tied low, which must both fail.
.PHONY: scan-shift
scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $< --listing $(FLOW_DIR)/scan_chains.txt --out $(FLOW_DIR)/scan_shift
	for fault in swap enable; do \
	    if scripts/scan_shift.sh $< --listing $(FLOW_DIR)/scan_chains.txt --break $$fault \
	            --out $(FLOW_DIR)/scan_break_$$fault > $(FLOW_DIR)/logs/scan_break_$$fault.log; then \
	        echo "scan_shift passed a database with the $$fault fault"; exit 1; \
	    fi; \
	    grep "FAIL" $(FLOW_DIR)/logs/scan_break_$$fault.log; \
	done

# HAND-OFF VIEWS
# The SPEF of each extraction corner, the timing and IR-drop reports and the figures are taken from the sign-off
# folder HANDOFF_SIGNOFF, which must hold the sign-off of this very database and GDS. LEF and netlists are written in
# one session, the SDC of each mode and the Liberty of each corner in a session of their own, then the pin order.
# HANDOFF_PLACED=1 writes those from a placed database for trials, without sign-off views or GDS.
HANDOFF_DATABASE ?= $(FLOW_DIR)/final.odb
HANDOFF_GDS      ?= $(FLOW_DIR)/final.gds
HANDOFF_DIR      ?= $(FLOW_DIR)/handoff
HANDOFF_SIGNOFF  ?= $(SIGNOFF_OUT)
HANDOFF_LOGS     ?= $(FLOW_DIR)/logs
HANDOFF_PLACED   ?=
HANDOFF_TRIAL = $(filter 1,$(HANDOFF_PLACED))
HANDOFF_ENV = $(FLOW_ENV) HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PLACED=$(HANDOFF_PLACED)

# Every file of the hand-off folder with its view and source. Files whose source lies in the sign-off folder are
# copied from there.
define HANDOFF_LISTING
horehound.gds                  | layout                           | $(HANDOFF_GDS)
horehound.lef                  | abstract                         | flow/handoff.tcl
horehound.v                    | netlist                          | flow/handoff.tcl
horehound_pg.v                 | netlist with supply pins, LVS    | flow/handoff.tcl
horehound_func.sdc             | constraints, mode func           | flow/handoff_sdc.tcl
horehound_shift.sdc            | constraints, mode shift          | flow/handoff_sdc.tcl
horehound_slow.lib             | timing model, SS                 | flow/handoff_liberty.tcl
horehound_typical.lib          | timing model, TT                 | flow/handoff_liberty.tcl
horehound_fast.lib             | timing model, FF                 | flow/handoff_liberty.tcl
horehound_slow.spef            | parasitics, SS extraction corner | $(HANDOFF_SIGNOFF)/parasitics/SS.spef
horehound_typical.spef         | parasitics, TT extraction corner | $(HANDOFF_SIGNOFF)/parasitics/TT.spef
horehound_fast.spef            | parasitics, FF extraction corner | $(HANDOFF_SIGNOFF)/parasitics/FF.spef
horehound_func_setup_slow.rpt  | setup paths, mode func, SS       | $(HANDOFF_SIGNOFF)/timing/func/SS/setup.rpt
horehound_shift_setup_slow.rpt | setup paths, mode shift, SS      | $(HANDOFF_SIGNOFF)/timing/shift/SS/setup.rpt
horehound_func_hold_fast.rpt   | hold paths, mode func, FF        | $(HANDOFF_SIGNOFF)/timing/func/FF/hold.rpt
horehound_shift_hold_fast.rpt  | hold paths, mode shift, FF       | $(HANDOFF_SIGNOFF)/timing/shift/FF/hold.rpt
horehound_VDD_ir.rpt           | static IR drop, VDD              | $(HANDOFF_SIGNOFF)/ir/VDD.log
horehound_VSS_ir.rpt           | static IR drop, VSS              | $(HANDOFF_SIGNOFF)/ir/VSS.log
horehound_VDD_voltage.csv      | VDD voltage at every supply pin  | $(HANDOFF_SIGNOFF)/ir/VDD.voltage.csv
horehound_VSS_voltage.csv      | VSS voltage at every supply pin  | $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv
horehound_signoff.json         | sign-off figures and verdict     | $(HANDOFF_SIGNOFF)/report.json
pin_order_north.txt            | pin order, north neighbour       | scripts/pin_order.tcl
pin_order_south.txt            | pin order, south neighbour       | scripts/pin_order.tcl
pin_order_west.txt             | pin order, west edge             | scripts/pin_order.tcl
pin_order_east.txt             | pin order, east edge             | scripts/pin_order.tcl
endef
export HANDOFF_LISTING

HANDOFF_ROWS = echo "$$HANDOFF_LISTING" | awk -F ' *[|] *' -v OFS='\t' '{ print $$1, $$2, $$3 }' \
    $(if $(HANDOFF_TRIAL),| grep -v -F -e '$(HANDOFF_SIGNOFF)/' -e '$(HANDOFF_GDS)')
HANDOFF_TAKEN = $(HANDOFF_ROWS) | awk -F '\t' -v folder='$(HANDOFF_SIGNOFF)/' 'index($$3, folder) == 1 { print $$3, $$1 }'
HANDOFF_SIGNED_INPUT = python3 -c 'import json, sys; \
    sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])'
HANDOFF_VERDICT = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(HANDOFF_SIGNOFF)/report.json

# The manifest is removed first and written last, so that a hand-off folder with a manifest is a whole one. A
# database or GDS that changed after the sign-off run stops the hand-off, because the SPEF and reports would then
# belong to another layout.
define HANDOFF_VIEWS
mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
rm -f $(HANDOFF_DIR)/MANIFEST.txt
$(if $(HANDOFF_TRIAL),,$(HANDOFF_SIGNOFF_CHECK))
rm -f $(HANDOFF_DIR)/horehound* $(HANDOFF_DIR)/pin_order_*.txt
$(HANDOFF_TAKEN) | while read source file; do cp $$source $(HANDOFF_DIR)/$$file; done
$(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/handoff.log flow/handoff.tcl
for mode in func shift; do \
    $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_sdc_$$mode.log \
        flow/handoff_sdc.tcl; \
done
for corner in slow typical fast; do \
    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_liberty_$$corner.log \
        flow/handoff_liberty.tcl; \
done
$(HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_LOGS)/pin_order.log scripts/pin_order.tcl
$(if $(HANDOFF_TRIAL),,cp $(HANDOFF_GDS) $(HANDOFF_DIR)/horehound.gds)
{ \
    echo "# horehound hand-off views of $(HANDOFF_DATABASE)"; \
    $(if $(HANDOFF_TRIAL),echo "# placed database for trials: no sign-off views and no GDS";, \
        echo "# sign-off folder $(HANDOFF_SIGNOFF), verdict $$($(HANDOFF_VERDICT))";) \
    printf '%-31s %11s  %-33s %s\n' '# file' bytes view source; \
    $(HANDOFF_ROWS) | while IFS=$$'\t' read file view source; do \
        if [ ! -f $(HANDOFF_DIR)/$$file ]; then echo "handoff: $$file was not written" >&2; exit 1; fi; \
        printf '%-31s %11s  %-33s %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) "$$view" $$source; \
    done; \
} > $(HANDOFF_DIR)/MANIFEST.partial
mv $(HANDOFF_DIR)/MANIFEST.partial $(HANDOFF_DIR)/MANIFEST.txt
endef

define HANDOFF_SIGNOFF_CHECK
missing=$$($(HANDOFF_TAKEN) | while read source file; do [ -s $$source ] || echo $$source; done); \
if [ -n "$$missing" ]; then \
    echo "handoff: the sign-off folder $(HANDOFF_SIGNOFF) lacks" $$missing; exit 1; \
fi; \
for layout in $(HANDOFF_DATABASE) $(HANDOFF_GDS); do \
    if ! $(HANDOFF_SIGNED_INPUT) $(HANDOFF_SIGNOFF)/report.json \
            $$(realpath -s --relative-to=$(PROJECT_DIR) $$layout) $$(sha256sum $$layout | cut -d ' ' -f 1); then \
        echo "handoff: $(HANDOFF_SIGNOFF) holds no sign-off of $$layout as it stands"; exit 1; \
    fi; \
done
endef

.PHONY: handoff
handoff: $(HANDOFF_DATABASE) $(if $(HANDOFF_TRIAL),,$(HANDOFF_GDS))
	$(HANDOFF_VIEWS)

# The pin order on the placed database, then the same check with ahb_haddr[4] and ahb_haddr[5] swapped, which
# must fail.
.PHONY: check-pin-order
check-pin-order: $(FLOW_DIR)/5_gpl.odb
	HANDOFF_DATABASE=$< HANDOFF_DIR=$(FLOW_DIR)/reports $(OPENROAD) -log $(FLOW_DIR)/logs/check_pin_order.log \
	    scripts/pin_order.tcl
	if HANDOFF_DATABASE=$< HANDOFF_DIR=$(FLOW_DIR)/reports CHECK_PIN_ORDER_BREAK=1 $(OPENROAD) \
	        -log $(FLOW_DIR)/logs/check_pin_order_bad.log scripts/pin_order.tcl > /dev/null; then \
	    echo "pin_order passed a database with two pins swapped"; exit 1; \
	else \
	    grep FAIL $(FLOW_DIR)/logs/check_pin_order_bad.log; \
	    echo "pin_order failed on two swapped pins, as it must"; \
	fi

# KIT REVISION MARGIN
# Setup at SS and hold at FF with M2 to M7 capacitance raised 12%, beside the platform's figures on the same
# database, one corner a session. KIT_PARASITICS=estimate times a placed database in place of extraction.
KIT_DATABASE   ?= $(FLOW_DIR)/final.odb
KIT_PARASITICS ?= extract
KIT_DIR        ?= build/kit

.PHONY: kit-margin
kit-margin: $(KIT_DATABASE)
	mkdir -p $(KIT_DIR)/logs
	for corner in slow fast; do \
	    FLOW_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=4 KIT_CORNER=$$corner KIT_DATABASE=$< \
	        KIT_PARASITICS=$(KIT_PARASITICS) openroad -no_init -no_splash -threads 4 -exit \
	        -log $(KIT_DIR)/logs/kit_margin_$$corner.log flow/kit_margin.tcl; \
	done

# SIGN-OFF
# Every stage from a clean checkout to GDS for the frozen design and for its kit-update ECO, the sign-off run of each
# with the release bars, and the project's own checks. Each check runs even when an earlier one fails, and the
# target fails if any did; the verdicts are listed at the end. SIGNOFF_RELEASE= runs the two sign-off runs without
# the release bars.
SIGNOFF_OUT     ?= build/signoff/full
SIGNOFF_RELEASE ?= --release
SIGNOFF_CHECKS = "signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_RELEASE)" \
    "$(MAKE) kit-eco-signoff" \
    "$(MAKE) scan-shift" "$(MAKE) scan-shift-eco" "$(MAKE) fourstate" "$(MAKE) core-reset-seeds" "$(MAKE) reset-overlap-seeds" \
    "$(MAKE) check-floorplan" "$(MAKE) check-pin-order" "$(MAKE) check-vt" "$(MAKE) clock-report" \
    "$(MAKE) grid-gaps" "$(MAKE) grid-gaps-eco" "$(MAKE) grid-gaps-bad" \
    "$(MAKE) wire-gaps" "$(MAKE) wire-gaps-eco" "$(MAKE) wire-gaps-bad" \
    "$(MAKE) kit-margin" "$(MAKE) kit-update-bad" "$(MAKE) eco-targets" "$(MAKE) handoff" "$(MAKE) handoff-eco"

# Second expansion, since KIT_ECO_FINAL is set in flow/kit_eco.mk, included below this rule.
.PHONY: signoff
.SECONDEXPANSION:
signoff: $(FLOW_DIR)/final.gds $$(KIT_ECO_FINAL)/final.gds
	$(call run_checks,$(SIGNOFF_CHECKS),full)

# The checks in turn, each into its own log beside the sign-off folder, and their verdicts under the given prefix.
define run_checks
mkdir -p $(SIGNOFF_OUT)
rm -f $(SIGNOFF_OUT)/../$(2)_verdicts.txt
for check in $(1); do \
    if $$check > $(SIGNOFF_OUT)/../$(2)_$$(echo $$check | tr -c 'a-z0-9\n' '_' | cut -c1-40).log 2>&1; then \
        echo "pass: $$check" >> $(SIGNOFF_OUT)/../$(2)_verdicts.txt; \
    else \
        echo "FAIL: $$check" >> $(SIGNOFF_OUT)/../$(2)_verdicts.txt; \
    fi; \
done
cat $(SIGNOFF_OUT)/../$(2)_verdicts.txt
! grep -q "^FAIL" $(SIGNOFF_OUT)/../$(2)_verdicts.txt
endef

# CLOCK TREE REPORT
# Arrival and slew at every clock pin by group at SS, TT and FF, one corner a session. A routed database is extracted
# in the session, unless CLOCK_REPORT_SPEF_DIR names its sign-off parasitics folder (SS.spef, TT.spef, FF.spef). The
# runs with a missing SPEF and with one clock pin left out of its group must fail first, since each deletes the
# typical report.
CLOCK_REPORT_STAGE    ?= final
CLOCK_REPORT_SPEF_DIR ?=
CLOCK_REPORT_ENV = $(FLOW_ENV) CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_REPORT_SPEF_DIR=$(CLOCK_REPORT_SPEF_DIR)

.PHONY: clock-report
clock-report: $(FLOW_DIR)/$(CLOCK_REPORT_STAGE).odb
	for fault in spef pin; do \
	    case $$fault in \
	        spef) bad="CLOCK_REPORT_SPEF_DIR=$(FLOW_DIR)/no_spef"; rule="no SPEF for the typical corner";; \
	        pin) bad="CLOCK_REPORT_BREAK=pin"; rule="clock pins and the design";; \
	    esac; \
	    if $(CLOCK_REPORT_ENV) CLOCK_REPORT_CORNER=typical env $$bad $(OPENROAD) \
	            -log $(FLOW_DIR)/logs/clock_report_bad.log flow/clock_report.tcl > /dev/null; then \
	        echo "clock_report passed a run with the fault $$fault"; exit 1; \
	    fi; \
	    if ! grep -q "$$rule" $(FLOW_DIR)/logs/clock_report_bad.log; then \
	        echo "clock_report failed on the fault $$fault, but not on: $$rule"; exit 1; \
	    fi; \
	    echo "clock_report failed on the fault $$fault, as it must: $$(grep FAIL $(FLOW_DIR)/logs/clock_report_bad.log)"; \
	done
	for corner in slow typical fast; do \
	    if ! $(CLOCK_REPORT_ENV) CLOCK_REPORT_CORNER=$$corner $(OPENROAD) \
	            -log $(FLOW_DIR)/logs/clock_report_$$corner.log flow/clock_report.tcl > /dev/null; then \
	        grep FAIL $(FLOW_DIR)/logs/clock_report_$$corner.log || true; \
	        echo "clock_report failed at $$corner, see $(FLOW_DIR)/logs/clock_report_$$corner.log"; exit 1; \
	    fi; \
	    cat $(FLOW_DIR)/reports/clock_$(CLOCK_REPORT_STAGE).$$corner.rpt; \
	done

# HOLD BUFFERS BY ENDPOINT CLASS
HOLD_DATABASE ?= $(FLOW_DIR)/final.odb

# Hold-fix cells by the class of pin that they reach, with release 1.0's breakdown beside them, then the same count on
# the placed database, which has none and must fail.
.PHONY: hold-buffers
hold-buffers: $(HOLD_DATABASE)
	HOLD_DATABASE=$< $(OPENROAD) -log $(FLOW_DIR)/logs/hold_buffers.log scripts/hold_buffers.tcl \
	    | tee $(FLOW_DIR)/reports/hold_buffers.rpt
	if HOLD_DATABASE=$(FLOW_DIR)/6_dpl.odb $(OPENROAD) -log $(FLOW_DIR)/logs/hold_buffers_bad.log \
	        scripts/hold_buffers.tcl > $(FLOW_DIR)/logs/hold_buffers_bad.out 2>&1; then \
	    echo "hold_buffers passed a database without hold cells"; exit 1; \
	fi
	grep -m 1 "no hold cell" $(FLOW_DIR)/logs/hold_buffers_bad.out
	echo "hold_buffers failed on a database without hold cells, as it must"

# HOLD LOSS BY ENDPOINT CLASS
# Hold slack at FF of every endpoint on a global-routed database (HOLD_LOSS_ROUTED) against the same endpoints with
# extracted parasitics (HOLD_LOSS_DATABASE and its HOLD_LOSS_SPEF), by class.
HOLD_LOSS_ROUTED   ?= $(FLOW_DIR)/8_grt.odb
HOLD_LOSS_DATABASE ?= $(FLOW_DIR)/final.odb
HOLD_LOSS_SPEF     ?= $(SIGNOFF_OUT)/parasitics/FF.spef

.PHONY: hold-loss
hold-loss: $(HOLD_LOSS_ROUTED) $(HOLD_LOSS_DATABASE)
	SLACK_DATABASE=$(HOLD_LOSS_ROUTED) SLACK_PARASITICS=global_route SLACK_OUTPUT=$(FLOW_DIR)/reports/hold_slacks_grt.tsv \
	    $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/hold_slacks_grt.log scripts/hold_slacks.tcl > /dev/null
	SLACK_DATABASE=$(HOLD_LOSS_DATABASE) SLACK_PARASITICS=$(HOLD_LOSS_SPEF) \
	    SLACK_OUTPUT=$(FLOW_DIR)/reports/hold_slacks_extracted.tsv \
	    $(FLOW_ENV) $(OPENROAD) -log $(FLOW_DIR)/logs/hold_slacks_extracted.log scripts/hold_slacks.tcl > /dev/null
	python3 scripts/hold_slacks.py loss $(FLOW_DIR)/reports/hold_slacks_grt.tsv \
	    $(FLOW_DIR)/reports/hold_slacks_extracted.tsv | tee $(FLOW_DIR)/reports/hold_loss.rpt

# CLEAN
.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/rtl_snapshot $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/1_synth.* \
	    $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# VERIFICATION
# The bench, mutants and the model's expected files; the full 3840x2160 pair runs the bench binary that the bench
# check built, outside the check's own time budget.
SIGNOFF_CONFIG = signoff/horehound.toml

# An empty SIGNOFF_CORES leaves the cores to the command. Checks added to BENCH_CHECKS share the bench's run and its
# folder, where the targets below find the bench binary.
SIGNOFF_CORES ?=
SIGNOFF_RUN   = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
BENCH_CHECKS ?= lock,design,bench

.PHONY: model-check
model-check:
	python3 model/gen_expected.py --check

.PHONY: bench
bench:
	$(SIGNOFF_RUN) --only $(BENCH_CHECKS) --out build/signoff/bench

.PHONY: coverage
coverage:
	$(SIGNOFF_RUN) --only coverage --out build/signoff/coverage

.PHONY: mutants
mutants:
	$(SIGNOFF_RUN) --only mutants --out build/signoff/mutants

.PHONY: bench-uhd
bench-uhd: bench
	build/signoff/bench/bench/obj/bench +test=uhd +period_ns=0.943 > build/signoff/bench_uhd.log 2>&1 || true
	grep -x "BENCH PASS" build/signoff/bench_uhd.log
	! grep -q "BENCH FAIL" build/signoff/bench_uhd.log

# Core reset over seeds 1 to 16. The bench's own run takes the default seed only; other seeds give back-to-back
# rst_n pulses at other phases.
RESET_SEEDS = $(shell seq 1 16)

.PHONY: core-reset-seeds
core-reset-seeds: bench
	mkdir -p build/checks/core_reset_seeds
	failed=0; \
	for seed in $(RESET_SEEDS); do \
	    log=build/checks/core_reset_seeds/seed_$$seed.log; \
	    build/signoff/bench/bench/obj/bench +test=core_reset +seed=$$seed +period_ns=0.943 > $$log 2>&1 || true; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "seed $$seed: pass"; \
	    else \
	        echo "seed $$seed: FAIL"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "core_reset: $$failed of $(words $(RESET_SEEDS)) seeds fail"; \
	[ $$failed -eq 0 ]

# Core and AHB resets together over seeds 1 to 16. Each seed draws its own offsets between the two falls and its own
# access edges.
OVERLAP_SEEDS = $(shell seq 1 16)

.PHONY: reset-overlap-seeds
reset-overlap-seeds: bench
	mkdir -p build/checks/reset_overlap_seeds
	failed=0; \
	for seed in $(OVERLAP_SEEDS); do \
	    log=build/checks/reset_overlap_seeds/seed_$$seed.log; \
	    build/signoff/bench/bench/obj/bench +test=reset_overlap +seed=$$seed +period_ns=0.943 > $$log 2>&1 || true; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "seed $$seed: pass"; \
	    else \
	        echo "seed $$seed: FAIL, $$(grep -m 1 '^ERROR' $$log || echo 'no verdict')"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "reset_overlap: $$failed of $(words $(OVERLAP_SEEDS)) seeds fail"; \
	[ $$failed -eq 0 ]

.PHONY: fourstate
fourstate:
	scripts/fourstate.sh --out build/checks/fourstate

.PHONY: check-vt
check-vt: $(FLOW_DIR)/1_synth.v
	python3 scripts/check_vt.py $<

include flow/kit_eco.mk

# RELEASE 1.1 (horehound_rec)
# The recovery's flow runs in a make of its own with BUILD_VARIANT=rec (flow/rec.mk) in build/flow_rec, once the revised
# kit is built. make rec builds it to GDS; make signoff-rec also signs it off and runs its own checks.
REC_DIR  ?= build/flow_rec
REC_MAKE  = $(MAKE) --no-print-directory BUILD_VARIANT=rec FLOW_DIR=$(REC_DIR)

.PHONY: rec signoff-rec
rec: $(KIT_UPDATE_DIR)/kit_revision.tcl
	$(REC_MAKE) gds

signoff-rec: $(KIT_UPDATE_DIR)/kit_revision.tcl
	$(REC_MAKE) rec-checks

ifeq ($(BUILD_VARIANT),rec)
include flow/rec.mk
endif

# CONTINUOUS INTEGRATION
# The verification and the flow share only the RTL, so they run side by side, and coverage and mutants join the
# bench's sign-off run. Each sign-off run is held to 6 cores beside placement's 8, so that two such runs and the
# three checks after placement, which use about one core each, also fit in the machine's 15.
CI_CHECKS = model-check bench bench-uhd fourstate ci-flow early check-floorplan check-pin-order check-vt

.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j6 -k --output-sync=target NUM_CORES=8 SIGNOFF_CORES=6 \
	    BENCH_CHECKS=lock,design,bench,coverage,mutants $(CI_CHECKS)
include tb/mutants.mk
