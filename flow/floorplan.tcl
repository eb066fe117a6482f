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
# The 256-word macros lie flat in a north row (R90) and a south row (R270), abutting from west to east, so that
# their pin edges face the middle channel. Each is shifted onto the M5 track grid that reaches its M4 pins.
# TA0 and TA1 stand upright against the west ends of the rows, with their pins facing west.
set macros [find_sram_macros]
set m5_offset 0.012
set m5_pitch 0.048

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

proc set_macro {inst x y orient} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}

# The x of the first signal pin's centre, for the macro as it now stands.
proc first_pin_x {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
}

set west_zone $::env(WEST_ZONE)
foreach {row orient} {0 R90 1 R270} {
    set x [expr {$core_left + $west_zone}]
    set row_start $x
    foreach unit {LB TS CL GG} {
        set inst [dict get $macros $unit$row]
        lassign [macro_size $inst $orient] width height
        set y [expr {$row == 0 ? $core_top - $height : $core_bottom}]
        set_macro $inst $x $y $orient
        set off_track [expr {fmod([first_pin_x $inst] - $m5_offset, $m5_pitch)}]
        if {$off_track > 1e-6} {
            set shift [expr {$m5_pitch - $off_track}]
            if {$unit eq "LB"} {
                set row_start [expr {$row_start + $shift}]
            }
            set x [expr {$x + $shift}]
            set_macro $inst $x $y $orient
        }
        set x [expr {$x + $width}]
    }

    set inst [dict get $macros TA$row]
    set orient_ta [expr {$row == 0 ? "R0" : "MX"}]
    lassign [macro_size $inst $orient_ta] width height
    set y [expr {$row == 0 ? $core_top - $height : $core_bottom}]
    set_macro $inst [expr {$row_start - $width}] $y $orient_ta
}

# ROWS, HALOS AND TAPS
# Rows stop MACRO_HALO short of every macro side. That is the pin edge's keep-out for the flat rows (north and
# south faces) and for TA0 and TA1 (west faces), and costs little on the other sides.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Video enters on the west edge and leaves on the east edge, spread over the channel between the macro rows.
# clk and rst_n sit mid-west. hclk, hresetn, AHB-Lite and scan use the west end of the north edge, west of LB0.
# The south edge carries no pin.
set m4_offset 0.012
set m4_pitch 0.048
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

set channel_bottom [expr {$core_bottom + 20}]
set channel_top [expr {$core_top - 20}]
set middle [expr {($core_bottom + $core_top) / 2}]

set video_in [port_names {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata[*]}]
set half [expr {[llength $video_in] / 2}]
place_edge [lrange $video_in 0 [expr {$half - 1}]] west $channel_top [expr {$middle + 1}]
place_edge [port_names {clk rst_n}] west [expr {$middle + 0.25}] [expr {$middle - 0.25}]
place_edge [lrange $video_in $half end] west [expr {$middle - 1}] $channel_bottom
place_edge [port_names {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata[*]}] east $channel_top $channel_bottom

set north_end [expr {[[[dict get $macros LB0] getBBox] xMin] / double($units) - 1}]
place_edge [port_names {hclk hresetn ahb_* scan_en scan_in[*] scan_out[*]}] north [expr {$core_left + 0.5}] $north_end

save_stage 2_floorplan
