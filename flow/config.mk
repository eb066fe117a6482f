export DESIGN_NAME     = horehound
export DESIGN_NICKNAME = horehound
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
# Synthesis reads the design.json and RTL of RTL_COMMIT, exported by the Makefile under RTL_ROOT, so that edits in
# the work tree never reach a run unseen.
RTL_COMMIT ?= HEAD
RTL_ROOT   ?= $(PROJECT_DIR)
RTL_FILES  ?= $(shell git -C $(PROJECT_DIR) show $(RTL_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
ifeq ($(strip $(RTL_FILES)),)
  $(error no RTL files in design.json of $(RTL_COMMIT))
endif
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(RTL_ROOT)/$(file))))
export SDC_FILE      = $(PROJECT_DIR)/constraints/horehound.sdc
export MODE         ?= merged

# MACROS
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# Synthesis sets the clock here, so it runs at the slow corner with the stock adder map left out (its FAx1 and
# HAxp5 chains are slow at SS). ABC_AREA = 1 selects the platform's area script, which maps for delay and placed
# 170 ps better than the speed script (runs/synthesis_abc_script.rst). ABC_CLOCK_PERIOD_IN_PS does not change
# the speed script's netlist. The first threshold voltage named gives the flops and clock buffers.
export SYNTH_HDL_FRONTEND    = slang
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA              = 1
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_HIERARCHICAL    = 0
# Register arrays stay registers with their own names, which the sign-off's RTL match needs. With the default
# memory inference, arrays such as s8_low were merged into one wide word named after element 0.
export SYNTH_SLANG_ARGS      = --no-implicit-memories
# The sign-off's read keeps those arrays as memories, so their bits are renamed to its memory word names.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl
# Passed on make's command line as well, because the platform assigns it after this file.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# The outline was set at RTL freeze (d2800cb) from the netlist's cells with scan and the macros at 52%: 12,283 plus
# 8,602 um2 over 0.52 with a 4:1 core gives a height of 100.2 um, 372 rows. The floorplan still derives and prints
# the figure, and the fixed height keeps the outline when the netlist moves.
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 4
export CORE_HEIGHT      ?= 100.44
export CORE_MARGIN      = 1.08
export MACRO_HALO       = 2
export MACRO_ROW_GAP    = 1
export MIN_POCKET       = 20
export MIN_GAP          = 14
export MIN_CHANNEL      = 10

# SCAN
export SCAN_CHAINS  = 8
export SCAN_EXCLUDE = *sync*

# PLACEMENT
export PLACE_DENSITY       = 0.62
export PLACE_TIMING_DRIVEN = 1
export PLACE_KEEP_RESIZE   = 0.3
export SETUP_SLACK_MARGIN = 0
export REPAIR_MAX_SLVT    = 28

# CLOCK TREE
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUFFER_DISTANCE  = 60
# Leaves wider than this are split after the tree is built, and gated branches that arrive earlier than the
# ungated registers by more than the tolerance get delay in front of their gate (ps).
export CTS_LEAF_SPAN         = 20
export CTS_BALANCE_TOLERANCE = 10
# Hold margin for the repairs before detailed routing. Of the endpoints within 30 ps of the hold limit at global
# route, extraction read 99% at most 10 ps worse than the global route's estimate, and SRAM inputs up to 24 ps
# worse (current-06d211e-grt2 against current-06d211e-route). The margin covers the first, and the ECO the rest.
export HOLD_SLACK_MARGIN    = 15
export SRAM_HOLD_GUARD      = 10
# Slew margin of every repair_design before detailed routing, in percent of the limit. Sign-off found 12 pins up
# to 8 ps (2.5%) over the limit on a route whose repairs had no margin.
export SLEW_MARGIN          = 10
# Hold repair may add this share of the cell count in buffers. At 20% the first tree ran out with 84 ps to go.
export HOLD_BUFFER_PERCENT  = 40

# Scan chains are put in order of falling clock arrival in windows of this width once the tree is built. The
# stitch by location alone needed 16,333 hold buffers and left hold 96 ps short; in 10 ps windows, 13,334 met it.
export SCAN_ORDER_WINDOW    = 10

# ROUTING
# The router stops after 20 passes, so that a route ends within a few hours (the first pass alone took 40 to 50
# minutes). Violations left at that point stay in the database and in the sign-off report.
export DETAILED_ROUTE_END_ITERATION = 20

# ECO
# Slew margin of the repair on the routed database, in percent of the limit, and its hold margin in ps. The routed
# database is repaired on extracted wires, so the margins stay small.
export ECO_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN = 3
# Setup margin of the repair on the routed database (ps). The kit revision's 12% more M2 to M7 capacitance cost
# 30.4 ps of setup at SS on the closure rebuild (make kit-margin, -46.0 ps to -76.4 ps), and the kit-update margin
# asks for +15 ps under it, so the frozen design is repaired to 50 ps, with 4.6 ps for the rerouted nets, which the
# repair knows only by estimate.
export ECO_SETUP_MARGIN = 50
# The ECO repairs by flavor swaps in place only, which keep every wire, so the routed database needs no detailed
# route: three incremental routes of the ECO stopped with DRT-1231 on untouched pins (runs/closure_rebuild.rst).
# On the rebuild's route, 9 swaps to faster and 38 to slower flavors met both margins (closure-06d211e-r4-swap).
export ECO_SWAP_ONLY = 1
# Setup margin of the flavor swaps on the routed kit-update ECO (ps), for the wires that its full route moved. The
# frozen design kept +21.0 ps under the revised RC (make kit-margin), so hold swaps may take setup down to 10 ps.
export KIT_ECO_SETUP_MARGIN = 10
