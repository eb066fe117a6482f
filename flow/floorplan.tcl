source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $flow_dir/1_synth.v
link_design horehound
set block [ord::get_db_block]
set_cell_restrictions

# OUTLINE
# The core is a strip CORE_ASPECT times as long as it is tall, at CORE_UTILIZATION percent of standard cells with
# scan plus macros. Until RTL freeze the cell area is this netlist's, with every flop that scan will replace
# counted at its scan twin's area. CORE_HEIGHT fixes the height from freeze on.
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set scan_exclude $::env(SCAN_EXCLUDE)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_} [$master getName] -> drive]
            && ![string match $scan_exclude [$inst getName]]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_height 0.27
set site_width 0.054
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
if {$::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / ($aspect * $utilization))}]
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width - 1e-6) * $site_width}]
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Every macro stands upright, because the router finds no access point on the pins of a quarter-turned fakeram.
# Three walls run down from the north core edge: the LB pair, the TS pair, and the CL column back to back with
# the GG column. A pair stands back to back with its pins on both outer faces, and each column faces the unit
# that owns it (CL the engine to the west, GG the interpolator to the east). In a column the upper macro is
# mirrored, so that the two macros' facing M4 supply stripes are both VDD, since VDD beside VSS there would be
# 0.048 um apart and break the M4 spacing to wide metal. The flip also keeps each macro's lowest pin, 0.048 um
# above its own edge, away from the partner's M4 obstruction. TA1 under TA0 stands at the north edge of the west
# pocket, pins east, with MIN_GAP of rows between its halo and LB0's. Below the walls a channel runs the length
# of the strip for the pixel path.
set macros [find_sram_macros]
set halo $::env(MACRO_HALO)
set row_gap $::env(MACRO_ROW_GAP)
set m5_offset 0.012
set m5_pitch 0.048
set m4_offset 0.012
set m4_pitch 0.048

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_width {name} {
    return [microns [[[dict get $::macros $name] getMaster] getWidth]]
}

proc macro_height {name} {
    return [microns [[[dict get $::macros $name] getMaster] getHeight]]
}

# Places a macro with its lower left corner at or right of x and at or below y, so that its pins' centres sit on
# an M4 track and an M5 track. The M4 and M5 tracks are right-way only, and a pin is one M4 wire wide.
proc place_on_track {name x y orient} {
    global m5_offset m5_pitch m4_offset m4_pitch
    set inst [dict get $::macros $name]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    set pin [lindex [lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? [$iterm getBBox] : [continue]}
    }] 0]
    set pitch_x [expr {round($m5_pitch * $units)}]
    set pitch_y [expr {round($m4_pitch * $units)}]
    set off_x [expr {(([$pin xMin] + [$pin xMax]) / 2 - round($m5_offset * $units)) % $pitch_x}]
    set off_y [expr {(([$pin yMin] + [$pin yMax]) / 2 - round($m4_offset * $units)) % $pitch_y}]
    $inst setLocation [expr {$x + ($pitch_x - $off_x) % $pitch_x}] [expr {$y - $off_y}]
    $inst setPlacementStatus FIRM
    return [$inst getBBox]
}

# POCKETS
# The logic between the walls is sized by the cell count of the units that live there, from the hierarchical
# count in runs/unit_cells.txt (make unit-cells). The flat netlist cannot give it, because only its registers keep
# their unit's name. Units not named here (the delay line and the top level) spread along the strip.
set pocket_units {
    west {ahb_slave reg_bridge core_regs reset_sync video_in luma_log}
    statistics {tile_stats}
    engine {gain_engine power_tables}
    east {gain_interp gain_apply}
}
set counts [dict create]
set listing [open runs/unit_cells.txt]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^(\w+)\s+\d+\s+(\d+)$} $line -> unit count]} {
        dict set counts $unit $count
    }
}
close $listing
set pocket_cells [dict create]
dict for {pocket names} $pocket_units {
    set sum 0
    foreach name $names {
        if {![dict exists $counts $name]} {
            error "runs/unit_cells.txt has no count for $name"
        }
        incr sum [dict get $counts $name]
    }
    dict set pocket_cells $pocket $sum
}

# Every pocket is at least MIN_POCKET wide. The west pocket also holds the TA stack, with MIN_GAP of rows on
# either side of it.
set min_pocket $::env(MIN_POCKET)
set min_gap $::env(MIN_GAP)
set ta_gap [expr {$min_gap + 2 * $halo}]
set minimum [dict create west [expr {$min_gap + [macro_width TA0] + $ta_gap + 2 * $m5_pitch}] \
    statistics $min_pocket engine $min_pocket east $min_pocket]
set wall_width [expr {[macro_width LB0] + [macro_width LB1] + [macro_width TS0] + [macro_width TS1] \
    + [macro_width CL0] + [macro_width GG0]}]
set free_width [expr {$core_width - $wall_width - 6 * $m5_pitch}]
set total_cells [tcl::mathop::+ {*}[dict values $pocket_cells]]
set pocket_width [dict create]
set fixed 0.0
set scaled_cells 0.0
dict for {pocket cells} $pocket_cells {
    set width [expr {$free_width * $cells / $total_cells}]
    if {$width < [dict get $minimum $pocket]} {
        dict set pocket_width $pocket [dict get $minimum $pocket]
        set fixed [expr {$fixed + [dict get $minimum $pocket]}]
    } else {
        set scaled_cells [expr {$scaled_cells + $cells}]
    }
}
dict for {pocket cells} $pocket_cells {
    if {![dict exists $pocket_width $pocket]} {
        dict set pocket_width $pocket [expr {($free_width - $fixed) * $cells / $scaled_cells}]
    }
}
dict for {pocket width} $pocket_width {
    puts [format "pocket %-10s %6.1f um for %d cells" $pocket $width [dict get $pocket_cells $pocket]]
}

# WALLS
set x [expr {$core_left + [dict get $pocket_width west]}]
foreach {pair} {{LB0 LB1} {TS0 TS1}} {
    lassign $pair first second
    set box [place_on_track $first $x [expr {$core_top - [macro_height $first]}] R0]
    set box [place_on_track $second [microns [$box xMax]] [expr {$core_top - [macro_height $second]}] MY]
    set x [microns [$box xMax]]
    if {$first eq "LB0"} {
        set x [expr {$x + [dict get $pocket_width statistics]}]
    } else {
        set x [expr {$x + [dict get $pocket_width engine]}]
    }
}

set box [place_on_track CL0 $x [expr {$core_top - [macro_height CL0]}] MX]
place_on_track CL1 [microns [$box xMin]] [expr {[microns [$box yMin]] - [macro_height CL1]}] R0
set box [place_on_track GG0 [microns [$box xMax]] [expr {$core_top - [macro_height GG0]}] R180]
place_on_track GG1 [microns [$box xMin]] [expr {[microns [$box yMin]] - [macro_height GG1]}] MY

set ta_left [expr {[microns [[[dict get $macros LB0] getBBox] xMin]] - $ta_gap - [macro_width TA0]}]
set box [place_on_track TA0 $ta_left [expr {$core_top - [macro_height TA0]}] R180]
place_on_track TA1 [microns [$box xMin]] [expr {[microns [$box yMin]] - [macro_height TA1]}] MY

set channel [expr {[microns [tcl::mathfunc::min {*}[lmap inst [dict values $macros] {[$inst getBBox] yMin}]]] - $core_bottom}]
puts [format "channel under the macros: %.2f um" $channel]
if {$channel < $::env(MIN_CHANNEL)} {
    error [format "the channel under the macros is %.2f um, less than MIN_CHANNEL" $channel]
}

# NARROW GAPS
# Two macros that neither abut nor stand MIN_GAP apart leave a slot whose rows would get no tap, so the slot is
# blocked before the rows are cut. The back-to-back pairs stand up to one M5 pitch apart, to keep both on
# track, and their slot is blocked too.
set boxes {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked 0
foreach first $boxes {
    foreach second $boxes {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {$bx0 - $ax1}]
        if {$overlap_y > 0 && $gap_x > 0 && [microns $gap_x] < $min_gap} {
            odb::dbBlockage_create $block $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
            puts [format "blocked %.3f um between %s and %s" [microns $gap_x] $name_a $name_b]
            incr blocked
        }
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set gap_y [expr {$by0 - $ay1}]
        if {$overlap_x > 0 && $gap_y > 0 && [microns $gap_y] < $min_gap} {
            odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
            puts [format "blocked %.3f um between %s and %s" [microns $gap_y] $name_a $name_b]
            incr blocked
        }
    }
}
puts "narrow gaps blocked: $blocked"

# ROWS, HALOS AND TAPS
# Rows stop MACRO_HALO short of the macros' pin faces (all of them west or east) and MACRO_ROW_GAP short of
# their north and south faces, which gives the channel its height back.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $row_gap
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
                && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            error "tap [$inst getName] lies in the blockage of a narrow gap"
        }
    }
}

# PINS
# Video enters on the west edge and leaves on the east edge, spread over the height of the end pockets, which
# hold no macro. clk and rst_n sit mid-west. hclk, hresetn, AHB-Lite and scan use the north edge west of the TA
# stack.
# The south edge carries no pin.
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
set pin_length 0.24

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc place_edge {names edge low high} {
    global m4_offset m4_pitch m5_offset m5_pitch die_right die_top pin_length
    set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
    set position $low
    foreach name $names {
        if {$edge in {west east}} {
            set y [expr {$m4_offset + round(($position - $m4_offset) / $m4_pitch) * $m4_pitch}]
            set x [expr {$edge eq "west" ? 0 : $die_right}]
            place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $pin_length 0.024] \
                -force_to_die_boundary
        } else {
            set x [expr {$m5_offset + round(($position - $m5_offset) / $m5_pitch) * $m5_pitch}]
            place_pin -pin_name $name -layer M5 -location [list $x $die_top] -pin_size [list 0.024 $pin_length] \
                -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

set edge_bottom [expr {$core_bottom + 2}]
set edge_top [expr {$core_top - 2}]
set middle [expr {($core_bottom + $core_top) / 2}]

set video_in [port_names {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata[*]}]
set half [expr {[llength $video_in] / 2}]
place_edge [lrange $video_in 0 [expr {$half - 1}]] west $edge_top [expr {$middle + 1}]
place_edge [port_names {clk rst_n}] west [expr {$middle + 0.25}] [expr {$middle - 0.25}]
place_edge [lrange $video_in $half end] west [expr {$middle - 1}] $edge_bottom
place_edge [port_names {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata[*]}] east $edge_top $edge_bottom

set north_end [expr {[microns [[[dict get $macros TA0] getBBox] xMin]] - $halo - 1}]
place_edge [port_names {hclk hresetn ahb_* scan_en scan_in[*] scan_out[*]}] north [expr {$core_left + 0.5}] $north_end

save_stage 2_floorplan
