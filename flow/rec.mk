# RELEASE 1.1: AREA AND POWER RECOVERY ON THE REVISED KIT (horehound_rec)
# Read by the Makefile when BUILD_VARIANT=rec, after flow/config.mk, so that the settings below replace release 1.0's.
# The same RTL and floorplan as release 1.0, built again from synthesis in a folder of its own with the revised kit of
# make kit-update: its banned cells are never used, and its layer RC, with M2 to M7 capacitance 12% higher, is the
# estimate of every stage. make rec builds it to GDS, make signoff-rec signs it off (both from the Makefile).

ifeq ($(FLOW_DIR),build/flow)
  $(error BUILD_VARIANT=rec needs a FLOW_DIR of its own, not release 1.0's build/flow)
endif

KIT_UPDATE_DIR ?= build/kit_update
KIT_BANNED_FILE = $(KIT_UPDATE_DIR)/banned_cells.txt
ifeq ($(wildcard $(KIT_BANNED_FILE)),)
  $(error the revised kit is not built: run make kit-update first)
endif
KIT_BANNED_CELLS := $(shell cut -d ' ' -f 1 $(KIT_BANNED_FILE))
ifneq ($(words $(KIT_BANNED_CELLS)),126)
  $(error $(KIT_BANNED_FILE) lists $(words $(KIT_BANNED_CELLS)) banned cells, not the revised kit's 126)
endif

# Synthesis never maps to a banned cell, and every OpenROAD stage reads the kit's dont-use list and layer RC
# (flow/common.tcl), whose files join each stage's inputs.
SYNTH_DONT_USE += $(KIT_BANNED_CELLS)
FLOW_ENV  += KIT_FLOW_DIR=$(KIT_UPDATE_DIR)
ROUTE_ENV += KIT_FLOW_DIR=$(KIT_UPDATE_DIR)
TCL_COMMON += $(KIT_UPDATE_DIR)/kit_revision.tcl $(KIT_UPDATE_DIR)/layer_rc.tcl

# Sign-off of this configuration, with the revised extraction rules.
SIGNOFF_CONFIG = signoff/horehound_rec.toml
SIGNOFF_OUT    = build/signoff/rec

# CLOCK TREE
# No BUFx16f: BUFx12f at the root and along the tree, BUFx8 leaves of up to 30 registers within 30 um, buffers 100 um
# apart on the tree's wires. Leaves wider than 30 um are split as before. Leaves whose register clock pins read over
# 60 ps at SS on the global route get a BUFx12f, and on the final global route the early gated branches are balanced
# once more.
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_TREE_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_SINK_BUFFER      = BUFx8_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 30
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUFFER_DISTANCE  = 100
export CTS_LEAF_SPAN        = 30
export CTS_LEAF_SLEW        = 60
export CTS_ROUTED_BALANCE   = 1

# TIMING REPAIR
# Setup is repaired to the 15 ps goal before routing, since the estimates already carry the revised kit.
export SETUP_SLACK_MARGIN = 15

# HOLD
# The HB delay cells join hold repair in LVT and RVT from the start of each repair stage. Each class of endpoint keeps
# a margin (ps) against its hold loss from global route to extraction on release 1.0's kit-update ECO, among the
# endpoints within 25 ps of the limit: functional data 12 (0.6% lost more), scan inputs 10 (0.3% lost more), SRAM
# inputs 12 with 15 of guard (worst loss 30.3). The few endpoints that lose more are left to the swaps after routing.
export HOLD_DELAY_CELLS  = $(foreach size,1 2 3 4,$(foreach flavor,L R,HB$(size)xp67_ASAP7_75t_$(flavor)))
export HOLD_SLACK_MARGIN = 12
export HOLD_SCAN_MARGIN  = 10
export SRAM_HOLD_GUARD   = 15

CTS_SETTINGS += $(foreach name,CTS_BUFFERS CTS_ROOT_BUFFER CTS_TREE_BUFFER CTS_SINK_BUFFER CTS_LEAF_SLEW CTS_ROUTED_BALANCE \
    HOLD_DELAY_CELLS HOLD_SCAN_MARGIN,'=$(name)=$($(name))')

# ECO ON THE ROUTED DATABASE
# The route is extracted with the revised rules, and the ECO keeps setup 5 ps over the 15 ps goal. Flavor swaps alone
# (ECO_SWAP_ONLY=1, with SLVT cells taken to LVT for leakage by ECO_POWER_SWAPS) left hold at -8.1 ps on a scan input
# and three pins over the slew limit on the first recovery route, so the ECO repairs slew, setup and hold with new
# and resized cells, and every net is routed again along the guides, as the kit-update ECO routes. The power swaps
# run with swaps alone only.
export ECO_SETUP_MARGIN = 20
export ECO_POWER_SWAPS  = 1
export ECO_SWAP_ONLY    = 0
ECO_ROUTE_REWIRE        = 1

# FLAVOR SWAPS ON THE ROUTE
# The ECO's route moves wires after its repair, and sign-off read hold +0.1 ps at FF on that route (rec-b0961d8), so
# the routed ECO is extracted with the revised rules and repaired by flavor swaps in place, as the kit-update ECO's
# route is, before the fill (FINAL_SOURCE, set in the Makefile for BUILD_VARIANT=rec). The swaps keep 20 ps of setup and
# take hold to 8 ps on the session's extraction: with 4 ps, sign-off still read +0.1 ps on the input port path of
# input_stage.beat_data[49], because it counts the port budgets from its own mean clock arrival.
REC_SWAP_DIR = $(FLOW_DIR)/swap
$(shell mkdir -p $(REC_SWAP_DIR)/logs $(REC_SWAP_DIR)/reports)

$(FLOW_DIR)/10_swap.inputs: $(FLOW_DIR)/10_eco.odb FORCE
	$(STAMP) $@ $< $(KIT_UPDATE_DIR)/rcx_patterns.rules flow/kit_extract.tcl flow/kit_eco_swap.tcl flow/flavor_swaps.tcl \
	    flow/route_layers.tcl $(TCL_COMMON) $(SDC) '=REC_SWAP_SETUP_MARGIN=20' '=REC_SWAP_HOLD_MARGIN=8'

$(FLOW_DIR)/10_swap.odb: $(FLOW_DIR)/10_swap.inputs
	$(ROUTE_ENV) FLOW_DIR=$(REC_SWAP_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) KIT_ECO_DATABASE=$(FLOW_DIR)/10_eco.odb \
	    $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/10_swap_extract.log flow/kit_extract.tcl
	$(ROUTE_ENV) FLOW_DIR=$(REC_SWAP_DIR) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) KIT_ECO_ROUTED=$(FLOW_DIR)/10_eco.odb \
	    KIT_ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=8 $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/10_swap.log flow/kit_eco_swap.tcl
	mv $(REC_SWAP_DIR)/final.odb $@

# OWN CHECKS
# The final netlist's flavors, banned instances (none may stand), hold cells by class against the 8,500 limit, the
# clock report on sign-off's parasitics with every gated branch within 30 ps at SS, and the boundary.
.PHONY: check-vt-final
check-vt-final: $(FLOW_DIR)/final.odb
	python3 scripts/check_vt.py $(FLOW_DIR)/final.v

# The script on the final DEF, then on a copy in which one AO21 instance takes the banned AOI211's master, which must
# fail.
BANNED_CHECK = python3 scripts/eco_targets.py --banned $(KIT_BANNED_FILE) --macro-masters $(MACRO_MASTERS)

.PHONY: banned-cells
banned-cells: $(FLOW_DIR)/final.odb
	$(BANNED_CHECK) --eco $(FLOW_DIR)/final.def
	sed '0,/ AO21x1_ASAP7_75t_R /s// AOI211x1_ASAP7_75t_R /' $(FLOW_DIR)/final.def > $(FLOW_DIR)/reports/banned_copy.def
	if $(BANNED_CHECK) --eco $(FLOW_DIR)/reports/banned_copy.def > $(FLOW_DIR)/logs/banned_copy.log; then \
	    echo "eco_targets passed a DEF with a banned instance"; exit 1; \
	fi
	grep FAIL $(FLOW_DIR)/logs/banned_copy.log
	echo "eco_targets failed on a DEF with a banned instance, as it must"

# The hand-off's LEF and pin order must equal release 1.0's byte for byte: the same die, pins and pin order to the
# neighbours and the top. flow/rec_boundary.sha256 holds release 1.0's checksums (make rec-boundary-reference), and
# a pin-order copy with two lines swapped must fail.
REC_BOUNDARY_FILES = horehound.lef pin_order_north.txt pin_order_south.txt pin_order_west.txt pin_order_east.txt

.PHONY: rec-boundary
rec-boundary: $(HANDOFF_DIR)/MANIFEST.txt
	grep -v '^#' flow/rec_boundary.sha256 | (cd $(HANDOFF_DIR) && sha256sum --check --strict -)
	rm -rf $(FLOW_DIR)/reports/boundary_copy
	mkdir -p $(FLOW_DIR)/reports/boundary_copy
	cp $(addprefix $(HANDOFF_DIR)/,$(REC_BOUNDARY_FILES)) $(FLOW_DIR)/reports/boundary_copy/
	sed -i '5{h;d};6{G}' $(FLOW_DIR)/reports/boundary_copy/pin_order_north.txt
	if grep -v '^#' flow/rec_boundary.sha256 | (cd $(FLOW_DIR)/reports/boundary_copy && sha256sum --check --strict -); then \
	    echo "the boundary check passed a pin order with two pins swapped"; exit 1; \
	fi
	echo "the boundary check failed on a pin order with two pins swapped, as it must"

REC_CHECKS = "signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_RELEASE)" \
    "$(MAKE) scan-shift" "$(MAKE) fourstate" "$(MAKE) check-floorplan" "$(MAKE) check-pin-order" \
    "$(MAKE) check-vt-final" "$(MAKE) banned-cells" "$(MAKE) hold-buffers HOLD_CELL_LIMIT=8500" \
    "$(MAKE) clock-report CLOCK_REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_REPORT_OFFSET_LIMIT=30" \
    "$(MAKE) handoff" "$(MAKE) rec-boundary"

.PHONY: rec-checks
rec-checks: $(FLOW_DIR)/final.gds
	$(call run_checks,$(REC_CHECKS),rec)

# Release 1.0's checksums, written from the hand-off folder of its kit-update ECO (REC_REFERENCE_HANDOFF).
REC_REFERENCE_HANDOFF ?= build/flow_kiteco/swap/handoff

.PHONY: rec-boundary-reference
rec-boundary-reference:
	{ \
	    echo "# Generated by make rec-boundary-reference from release 1.0's hand-off (run release-a0f117d-eco)."; \
	    cd $(REC_REFERENCE_HANDOFF) && sha256sum $(REC_BOUNDARY_FILES); \
	} > flow/rec_boundary.sha256
