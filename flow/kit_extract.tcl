source flow/common.tcl

# The frozen database with the revised extraction rules, in a session of its own, because extract_parasitics drops
# the router's patches from the database in memory.
set database $::env(KIT_ECO_DATABASE)
set rules $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
set spef $flow_dir/frozen_revised.spef
foreach path [list $database $rules] {
    if {![file isfile $path]} {
        error "kit_extract: missing $path"
    }
}
read_db $database
extract_parasitics -ext_model_file $rules
write_spef $spef.partial
if {[catch {exec grep -c {^\*D_NET} $spef.partial} nets] || $nets == 0} {
    error "kit_extract: no net extracted from $database"
}
file rename -force $spef.partial $spef
puts "kit_extract: $nets nets of $database extracted with $rules"
