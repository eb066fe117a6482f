source flow/common.tcl

load_stage 4_scan

# NETLIST CLEAN-UP
# Synthesis buffers go before timing-driven placement, every port gets its own buffer, and each tie cell drives
# one pin.
remove_buffers
buffer_ports
foreach tie_master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set tie_port [expr {[string match TIELO* $tie_master] ? "L" : "H"}]
    set lib_cell [lindex [get_lib_cells */$tie_master] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$tie_master/$tie_port
}

# GLOBAL PLACEMENT
# The timing-driven passes buffer the netlist virtually. PLACE_KEEP_RESIZE is the overflow below which a pass
# keeps its buffers and sizes, and 0 keeps none (runs/gpl_kept_buffers.rst).
# scan_en reaches over 12,000 SE pins, and every flop that the virtual repair resizes makes it rebuild that net's
# Steiner tree, which stalls it (dont_touch on the net does not stop the rebuild). The SE pins are therefore taken
# off scan_en for the placement and put back before its tree is built. scan_en is held by case analysis in
# sign-off and carries a ten-cycle multicycle in the merged mode, so the placement loses no timing weight by it.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
set enable_pins {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_pins $iterm
        $iterm disconnect
    }
}
puts "scan_en: [llength $enable_pins] pins taken off for global placement"

set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)
}
global_placement {*}$placement_options

foreach iterm $enable_pins {
    $iterm connect $scan_enable
}

# SCAN CHAINS AND SCAN ENABLE TREE
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl

global_connect
save_stage 5_gpl
