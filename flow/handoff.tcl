source flow/common.tcl

set database $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)
set placed_only [expr {[info exists ::env(HANDOFF_PLACED)] && $::env(HANDOFF_PLACED) eq "1"}]
file mkdir $handoff_dir

read_db $database

# ROUTING STATE
# SPEF needs a routed database. An unrouted one stops here unless HANDOFF_PLACED=1, which writes the other views
# from a placed database for trials and leaves the SPEF out.
if {$placed_only} {
    puts "handoff: SPEF skipped, because HANDOFF_PLACED=1 marks $database as a placed database"
} elseif {![design_is_routed]} {
    error "handoff: $database has unrouted nets, so no SPEF can be extracted; set HANDOFF_PLACED=1 to write the\
        other views from a placed database"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/horehound.lef

# NETLISTS
# The plain netlist leaves out cells without signal pins (taps, fill, decaps), which have no Liberty view. The one
# with supply pins keeps every instance for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $handoff_dir/horehound.v
write_verilog -include_pwr_gnd $handoff_dir/horehound_pg.v

# PARASITICS
# ASAP7's extraction rules hold a single RC model, so the three corners' SPEF files carry the same values. Each is
# still written under its corner's name, for read_spef -corner at the top.
if {!$placed_only} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/horehound_slow.spef
    file copy -force $handoff_dir/horehound_slow.spef $handoff_dir/horehound_typical.spef
    file copy -force $handoff_dir/horehound_slow.spef $handoff_dir/horehound_fast.spef
}
