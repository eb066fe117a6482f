source flow/common.tcl

# A session of its own, because extract_parasitics drops the router's patches from the database in memory, and the
# database that the stage saves must keep them.
set stage $::env(EXTRACT_STAGE)
read_db $flow_dir/$stage.odb
set rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_FLOW_DIR)]} {
    set rules $::env(KIT_FLOW_DIR)/rcx_patterns.rules
}
extract_parasitics -ext_model_file $rules
write_spef $flow_dir/$stage.spef.partial
file rename -force $flow_dir/$stage.spef.partial $flow_dir/$stage.spef
