source flow/common.tcl

set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE) {slow fast}
set block [ord::get_db_block]
set reports $flow_dir/reports

# GRID STACKS
# The M6 to M9 stacks that pdngen drops onto a macro grid's V8 array are removed (flow/grid_trim.tcl), and both
# supply nets are checked whole afterwards.
source flow/grid_trim.tcl
trim_grid_stacks $block

# FILL
# Fillers of every flavor, since the placer fills each gap with its neighbours' implant. No decap after routing,
# which could break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# CHECKS ON THE FINAL DATABASE
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
check_antennas -report_file $reports/final_antennas.rpt
report_design_area

write_db $flow_dir/final.odb.partial
file rename -force $flow_dir/final.odb.partial $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# PICTURE
# Supply nets are hidden so that the cells and signal wires show.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/final.png
