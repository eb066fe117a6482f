source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $::env(HANDOFF_DATABASE)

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
