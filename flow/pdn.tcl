source flow/common.tcl

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. Narrow M5 straps drop to the rails, an M6 mesh crosses them, and the M9 straps,
# which are the block's supply pins, reach down to the M6 mesh only. A stack from a 1.2 um M9 strap straight down
# to each rail is as wide as the strap, and such stacks closed a fifth of the M3 tracks to the router. The M5 and M6
# pitch of 5.4 um holds the static drop, and the M6 mesh starts 2.5 um up so that VDD also has a strap along the
# north edge. The M6 to M9 stacks are four columns wide, since a full-width M7 pad breaks the 0.64 um limit on M7
# width, and their V7 and V8 cuts are spread to 0.114 um for the V7 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4

# MACRO GRID
# An upright macro's M4 supply stripes run west to east. Narrow M5 straps cross them, 2.5 um or more inside both
# side faces so that they stay clear of the pin edge, and a few M8 straps join the M5 straps to the M9 straps
# above. The M8 straps are kept sparse because each of their via stacks closes M6, the only layer on which
# west-to-east nets cross a macro wall. M8 stays over the macros, since pdngen takes an M8 over the rows for a
# layer that the rails must reach and reports those rails unconnected.
# The stacks' cuts stand 0.34 by 0.08 apart, since pdngen's default 34 nm between V6 cuts breaks the V6 rule,
# and the V8 cuts 0.114 apart, since its default array fails the GDS check.
define_pdn_grid -name sram -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} \
    -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 1.536 -pitch 7.008 -offset 2.496
add_pdn_stripe -grid sram -layer M8 -width 0.5 -spacing 1.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

# TA MACRO GRID
# The TA macros are 14.6 by 6 um and draw 4 mW each, which the sparse grid above fed through one M8 strap and two
# M5 straps a net, 3.3% of drop at the macro's centre. Three M5 straps a net across the width between the pin
# keep-outs, and two M8 straps a net in each macro's height, shorten the thin M4 pin stripes and multiply the via
# stacks.
define_pdn_grid -name ta -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} -cells {fakeram7_64x28} \
    -voltage_domains CORE
add_pdn_stripe -grid ta -layer M5 -width 0.408 -spacing 1.344 -pitch 3.504 -offset 2.496 -number_of_straps 3
add_pdn_stripe -grid ta -layer M8 -width 0.5 -spacing 1.0 -pitch 3.0 -offset 0.5
add_pdn_connect -grid ta -layers {M4 M5}
add_pdn_connect -grid ta -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid ta -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.rpt

# ROW FEEDS
# The walls cut the rows into pocket-length pieces, and a piece's rails reach the grid only where M5 straps cross
# it. The drop holds only if each net's straps stand at most one strap pitch apart along every piece, and from
# either end of it, so a wider gap stops the flow.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                dict lappend straps $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set gap_limit [expr {round($strap_pitch * $units)}]
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach net_name {VDD VSS} {
        set centres {}
        foreach strap [dict get $straps $net_name] {
            lassign $strap low high bottom top
            if {$low >= [$box xMin] && $high <= [$box xMax] && $bottom <= [$box yMax] && $top >= [$box yMin]} {
                lappend centres [expr {($low + $high) / 2}]
            }
        }
        set previous [$box xMin]
        foreach centre [concat [lsort -integer -unique $centres] [$box xMax]] {
            if {$centre - $previous > $gap_limit} {
                puts [format "row %s: no %s strap from %.2f to %.2f um" [$row getName] $net_name \
                    [expr {$previous / double($units)}] [expr {$centre / double($units)}]]
                incr gaps
            }
            set previous $centre
        }
    }
}
if {$gaps} {
    error "$gaps gaps wider than the strap pitch between M5 straps along the rows"
}

save_stage 3_pdn
