source flow/common.tcl

load_stage 5_gpl
set block [ord::get_db_block]
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SLVT SHARE
proc slvt_percent {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

# Once the cells reach REPAIR_MAX_SLVT percent SLVT, timing repair may not add more.
if {[slvt_percent] >= $::env(REPAIR_MAX_SLVT)} {
    set_dont_use *_ASAP7_75t_SL
}

# TIMING REPAIR
# Clocks are still ideal here.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
puts [format "SLVT share after repair: %.1f%% of cells" [slvt_percent]]

global_connect
save_stage 6_dpl
