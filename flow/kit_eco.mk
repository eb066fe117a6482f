# KIT REVISION
# The revised kit is built from the installed platform and PDK under build/kit_update: the banned cells with their
# twins and checked replacements, the layer RC and the extraction rules with M2 to M7 capacitance raised 12%.
# KIT_DONT_USE repeats the flow's own dont_use patterns (set_cell_restrictions), which replacements must avoid.
KIT_UPDATE_DIR ?= build/kit_update
KIT_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
KIT_UPDATE      = python3 scripts/kit_update.py --pdk $(PDK_ROOT)/asap7 --dont-use $(foreach pattern,$(KIT_DONT_USE),'$(pattern)')

.PHONY: kit-update
kit-update: $(KIT_UPDATE_DIR)/kit_revision.tcl

$(KIT_UPDATE_DIR)/kit_revision.tcl: scripts/kit_update.py scripts/scale_rcx.py $(PLATFORM_DIR)/setRC.tcl \
        $(PLATFORM_DIR)/rcx_patterns.rules
	$(KIT_UPDATE) --platform $(PLATFORM_DIR) --out $(KIT_UPDATE_DIR)

# The same script on four broken copies of the platform, each of which must fail: a setRC.tcl line that does not
# parse, the M4 tables of the rules under another layer's number, no LVT or RVT register Liberty for the SLVT
# registers' twins, and no extraction rules at all.
KIT_BAD_DIR = build/kit_update_bad
KIT_FAULTS  = setrc_line rules_layer no_twin missing_rules

.PHONY: kit-update-bad
kit-update-bad:
	rm -rf $(KIT_BAD_DIR)
	for fault in $(KIT_FAULTS); do \
	    copy=$(KIT_BAD_DIR)/$$fault/platform; \
	    mkdir -p $$copy/lef $$copy/lib/NLDM; \
	    ln -s $(PLATFORM_DIR)/lef/* $$copy/lef/; \
	    ln -s $(PLATFORM_DIR)/lib/NLDM/* $$copy/lib/NLDM/; \
	    cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $$copy/; \
	done
	sed -i 's/-layer M5 -resistance/-layer M5 -res/' $(KIT_BAD_DIR)/setrc_line/platform/setRC.tcl
	sed -i 's/^Metal 4 /Metal 14 /' $(KIT_BAD_DIR)/rules_layer/platform/rcx_patterns.rules
	rm $(KIT_BAD_DIR)/no_twin/platform/lib/NLDM/*SEQ_LVT* $(KIT_BAD_DIR)/no_twin/platform/lib/NLDM/*SEQ_RVT*
	rm $(KIT_BAD_DIR)/missing_rules/platform/rcx_patterns.rules
	for fault in $(KIT_FAULTS); do \
	    if $(KIT_UPDATE) --platform $(KIT_BAD_DIR)/$$fault/platform --out $(KIT_BAD_DIR)/$$fault/out \
	            > $(KIT_BAD_DIR)/$$fault.log; then \
	        echo "kit_update passed the $$fault copy"; exit 1; \
	    fi; \
	    echo "$$fault: $$(grep '^kit_update:' $(KIT_BAD_DIR)/$$fault.log)"; \
	done
	echo "kit_update failed on every broken copy, as it must"

# KIT-UPDATE ECO
# The ECO starts from the frozen final database and works in a folder of its own. The frozen database is first
# extracted with the revised rules. KIT_ECO_STOP=repair stops after the repair and legalization, before routing.
KIT_ECO_DATABASE ?= $(FLOW_DIR)/final.odb
KIT_ECO_DIR      ?= build/flow_kiteco
KIT_ECO_STOP     ?=
KIT_ECO_ENV = FLOW_DIR=$(KIT_ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
    KIT_ECO_DATABASE=$(KIT_ECO_DATABASE) KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) KIT_ECO_STOP=$(KIT_ECO_STOP)
$(shell mkdir -p $(KIT_ECO_DIR)/logs $(KIT_ECO_DIR)/reports)

$(KIT_ECO_DIR)/frozen_revised.inputs: $(KIT_ECO_DATABASE) $(KIT_UPDATE_DIR)/kit_revision.tcl FORCE
	$(STAMP) $@ $< $(KIT_UPDATE_DIR)/rcx_patterns.rules flow/kit_extract.tcl $(TCL_COMMON)

$(KIT_ECO_DIR)/frozen_revised.spef: $(KIT_ECO_DIR)/frozen_revised.inputs
	$(KIT_ECO_ENV) $(OPENROAD) -log $(KIT_ECO_DIR)/logs/kit_extract.log flow/kit_extract.tcl

.PHONY: kit-eco
kit-eco: $(if $(KIT_ECO_STOP),$(KIT_ECO_DIR)/kit_eco_repaired.odb,$(KIT_ECO_FINAL)/final.odb)

# Swaps, replacements, repair and legalization, up to the global route of the touched nets (kit_eco_guided.odb),
# or up to the legalization with KIT_ECO_STOP=repair (kit_eco_repaired.odb).
KIT_ECO_REPAIR = $(if $(KIT_ECO_STOP),kit_eco_repaired,kit_eco_guided)

$(KIT_ECO_DIR)/$(KIT_ECO_REPAIR).inputs: $(KIT_ECO_DIR)/frozen_revised.spef FORCE
	$(STAMP) $@ $(KIT_ECO_DATABASE) $< $(KIT_UPDATE_DIR)/kit_revision.tcl $(KIT_UPDATE_DIR)/layer_rc.tcl \
	    flow/kit_eco.tcl flow/route_layers.tcl $(TCL_COMMON) $(SDC) $(CTS_SETTINGS) \
	    '=ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)' '=ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)' '=KIT_ECO_STOP=$(KIT_ECO_STOP)'

$(KIT_ECO_DIR)/$(KIT_ECO_REPAIR).odb: $(KIT_ECO_DIR)/$(KIT_ECO_REPAIR).inputs
	$(KIT_ECO_ENV) NUM_CORES=$(KIT_REPAIR_CORES) openroad -no_init -no_splash -threads $(KIT_REPAIR_CORES) -exit -log $(KIT_ECO_DIR)/logs/kit_eco$(if $(KIT_ECO_STOP),_$(KIT_ECO_STOP)).log \
	    flow/kit_eco.tcl

# Detailed route and fill of the guided database, in sessions of their own (scripts/eco_route.sh), so that the
# route can start again from the same database after a DRT-1231 stop, and can wait for memory apart from the repair.
# KIT_ECO_REWIRE=1 routes every net again from the ECO's guides (ECO_ROUTE_REWIRE in flow/eco_route.tcl), since
# the frozen ECO's incremental routes stopped with DRT-1231 on untouched pins; 0 routes only the touched nets.
KIT_ECO_REWIRE ?= 1

$(KIT_ECO_DIR)/final.inputs: $(KIT_ECO_DIR)/kit_eco_guided.odb FORCE
	$(STAMP) $@ $< flow/eco_route.tcl scripts/eco_route.sh $(TCL_COMMON) $(ROUTE_SETTINGS) \
	    '=KIT_ECO_REWIRE=$(KIT_ECO_REWIRE)'

$(KIT_ECO_DIR)/final.odb: $(KIT_ECO_DIR)/final.inputs
	$(KIT_ECO_ENV) NUM_CORES=$(ROUTE_CORES) ECO_ROUTE_FILL=1 ECO_ROUTE_VIEWS=1 ECO_ROUTE_REWIRE=$(KIT_ECO_REWIRE) scripts/eco_route.sh $(KIT_ECO_DIR)/kit_eco_guided.odb $@ \
	    kit_eco $(KIT_ECO_DIR)/logs/kit_eco

# TIMING OF THE ROUTED ECO
# The routed ECO is extracted with the revised rules in a session of its own, timed, and repaired by flavor swaps
# in place where it misses a margin, in KIT_ECO_FINAL. The extraction script names its SPEF after the frozen
# database that it was first written for.
KIT_ECO_FINAL ?= $(KIT_ECO_DIR)/swap
$(shell mkdir -p $(KIT_ECO_FINAL)/logs $(KIT_ECO_FINAL)/reports)
KIT_ECO_FINAL_ENV = FLOW_DIR=$(KIT_ECO_FINAL) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ROUTE_CORES) \
    KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) KIT_ECO_ROUTED=$(KIT_ECO_DIR)/final.odb KIT_ECO_DATABASE=$(KIT_ECO_DIR)/final.odb

$(KIT_ECO_FINAL)/frozen_revised.inputs: $(KIT_ECO_DIR)/final.odb $(KIT_UPDATE_DIR)/kit_revision.tcl FORCE
	$(STAMP) $@ $< $(KIT_UPDATE_DIR)/rcx_patterns.rules flow/kit_extract.tcl $(TCL_COMMON)

$(KIT_ECO_FINAL)/frozen_revised.spef: $(KIT_ECO_FINAL)/frozen_revised.inputs
	$(KIT_ECO_FINAL_ENV) $(OPENROAD) -log $(KIT_ECO_FINAL)/logs/kit_extract.log flow/kit_extract.tcl

$(KIT_ECO_FINAL)/final.inputs: $(KIT_ECO_FINAL)/frozen_revised.spef FORCE
	$(STAMP) $@ $(KIT_ECO_DIR)/final.odb $< $(KIT_UPDATE_DIR)/kit_revision.tcl $(KIT_UPDATE_DIR)/layer_rc.tcl \
	    flow/kit_eco_swap.tcl flow/flavor_swaps.tcl flow/route_layers.tcl $(TCL_COMMON) $(SDC) \
	    '=KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN)' '=ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)'

$(KIT_ECO_FINAL)/final.odb: $(KIT_ECO_FINAL)/final.inputs
	$(KIT_ECO_FINAL_ENV) $(ROUTE_OPENROAD) -log $(KIT_ECO_FINAL)/logs/kit_eco_swap.log flow/kit_eco_swap.tcl

# GDS OF THE ECO
# As the frozen design's GDS, from the ECO's DEF; the layer technology is written beside it.
.PHONY: kit-eco-gds
kit-eco-gds: $(KIT_ECO_FINAL)/final.gds

$(KIT_ECO_FINAL)/final.gds: $(KIT_ECO_FINAL)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(KIT_ECO_FINAL)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(abspath $(KIT_ECO_FINAL))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=horehound -rd in_def=$(KIT_ECO_FINAL)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) \
	    -rd tech_file=$(KIT_ECO_FINAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	    | tee $(KIT_ECO_FINAL)/logs/kit_eco_gds.log
	mv $(@:.gds=.partial.gds) $@

# ECO TARGETS
# What sign-off does not measure for the ECO: banned instances, macros, pins and outline against the frozen DEF, the
# share of frozen logic cells unmoved and the SLVT share. Then the same script on the frozen DEF as its own ECO,
# which still holds the banned cells, and on a copy of the ECO's DEF with LB0 moved one site, which must both fail.
KIT_FROZEN_DEF ?= $(dir $(KIT_ECO_DATABASE))final.def
KIT_ECO_DEF    ?= $(if $(KIT_ECO_STOP),$(KIT_ECO_DIR)/kit_eco_repaired.def,$(KIT_ECO_FINAL)/final.def)
ECO_TARGETS = python3 scripts/eco_targets.py --frozen $(KIT_FROZEN_DEF) --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
    --macro-masters $(MACRO_MASTERS)

.PHONY: eco-targets
eco-targets: $(KIT_UPDATE_DIR)/kit_revision.tcl
	$(ECO_TARGETS) --eco $(KIT_ECO_DEF)
	if $(ECO_TARGETS) --eco $(KIT_FROZEN_DEF) > $(KIT_ECO_DIR)/logs/eco_targets_frozen.log; then \
	    echo "eco_targets passed the frozen DEF"; exit 1; \
	fi
	grep FAIL $(KIT_ECO_DIR)/logs/eco_targets_frozen.log
	awk '$$2 == "LB0.ram" && $$5 == "FIXED" { $$7 += 54 } { print }' $(KIT_ECO_DEF) > $(KIT_ECO_DIR)/moved_macro.def
	if $(ECO_TARGETS) --eco $(KIT_ECO_DIR)/moved_macro.def > $(KIT_ECO_DIR)/logs/eco_targets_moved.log; then \
	    echo "eco_targets passed a DEF with LB0 moved"; exit 1; \
	fi
	grep FAIL $(KIT_ECO_DIR)/logs/eco_targets_moved.log
	echo "eco_targets failed on the frozen DEF and on LB0 moved, as it must"

# Grid gaps on the ECO's GDS (scripts/grid_gaps.py, described at grid-gaps in the Makefile).
.PHONY: grid-gaps-eco
grid-gaps-eco: $(KIT_ECO_FINAL)/final.gds
	$(PYTHON_EXE) scripts/grid_gaps.py $< $(KIT_ECO_FINAL)/reports/grid_gaps.txt

# Wire gaps on the ECO's GDS (scripts/wire_gaps.py, described at wire-gaps in the Makefile).
.PHONY: wire-gaps-eco
wire-gaps-eco: $(KIT_ECO_FINAL)/final.gds
	$(PYTHON_EXE) scripts/wire_gaps.py $< $(KIT_ECO_FINAL)/reports/wire_gaps.txt

# SCAN SHIFT OF THE ECO
# The frozen design's gate-level shift through every chain, on the ECO's database with the frozen chain listing,
# since the ECO keeps the chains. The broken copies of make scan-shift show the script failing.
.PHONY: scan-shift-eco
scan-shift-eco: $(KIT_ECO_FINAL)/final.odb
	scripts/scan_shift.sh $< --listing $(dir $(KIT_ECO_DATABASE))scan_chains.txt --out $(KIT_ECO_FINAL)/scan_shift

# SIGN-OFF OF THE ECO
# With the release bars, as make signoff runs it, unless SIGNOFF_RELEASE is set empty.
KIT_ECO_SIGNOFF ?= build/signoff/eco

.PHONY: kit-eco-signoff
kit-eco-signoff: $(KIT_ECO_FINAL)/final.gds
	signoff run signoff/horehound_eco.toml -D flow=$(patsubst %/,%,$(dir $(KIT_ECO_DATABASE))) -D eco=$(KIT_ECO_FINAL) \
	    --out $(KIT_ECO_SIGNOFF) $(SIGNOFF_RELEASE)

# HAND-OFF OF THE ECO
# The frozen design's hand-off on the ECO's database, GDS and sign-off folder, whose SPEF comes from the revised
# extraction rules.
KIT_ECO_HANDOFF ?= $(KIT_ECO_FINAL)/handoff

.PHONY: handoff-eco
handoff-eco: HANDOFF_DATABASE = $(KIT_ECO_FINAL)/final.odb
handoff-eco: HANDOFF_GDS = $(KIT_ECO_FINAL)/final.gds
handoff-eco: HANDOFF_DIR = $(KIT_ECO_HANDOFF)
handoff-eco: HANDOFF_SIGNOFF = $(KIT_ECO_SIGNOFF)
handoff-eco: HANDOFF_LOGS = $(KIT_ECO_FINAL)/logs
handoff-eco: HANDOFF_PLACED =
handoff-eco: $(KIT_ECO_FINAL)/final.odb $(KIT_ECO_FINAL)/final.gds
	$(HANDOFF_VIEWS)
