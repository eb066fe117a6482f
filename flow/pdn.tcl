source flow/common.tcl

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M9 straps run north to south, cross every rail and drop to it through a via
# stack, and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# MACRO GRID
# An upright macro's M4 supply stripes run west to east. Narrow M5 straps cross them, 2.5 um or more inside both
# side faces so that they stay clear of the pin edge, and a few M8 straps join the M5 straps to the M9 straps
# above. The M8 straps are kept sparse because each of their via stacks closes M6, the only layer on which
# west-to-east nets cross a macro wall. M8 stays over the macros, since pdngen takes an M8 over the rows for a
# layer that the rails must reach and reports those rails unconnected.
# The stacks' cuts stand 0.34 by 0.08 apart, since pdngen's default 34 nm between V6 cuts breaks the V6 rule,
# and the V8 cuts 0.114 apart, since its default array fails the GDS check.
define_pdn_grid -name sram -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} \
    -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 1.536 -pitch 7.008 -offset 2.496
add_pdn_stripe -grid sram -layer M8 -width 0.5 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.rpt

# ROW FEEDS
# The walls cut the rows into pocket-length pieces, and a piece's rails reach the grid only where an M9 strap of
# each net crosses it. A piece that no VDD or no VSS strap crosses would float, so it stops the flow.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set floating 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach net_name {VDD VSS} {
        set fed 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap low high
            if {min($high, [$box xMax]) - max($low, [$box xMin]) >= $units / 2} {
                set fed 1
                break
            }
        }
        if {!$fed} {
            puts [format "row %s (%.2f to %.2f um) has no %s strap" [$row getName] \
                [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}] $net_name]
            incr floating
        }
    }
}
if {$floating} {
    error "$floating row pieces without a VDD or VSS strap"
}

save_stage 3_pdn
