# Sourced once the clock tree is built, before hold repair. Each chain keeps its registers and its slice, and its clk
# registers are put in order of falling clock arrival: the registers are sorted into windows of SCAN_ORDER_WINDOW
# ps, the latest window first, and the chain snakes through each window in turn. A shift path then never captures
# more than one window later than it launches, which the stitch by location alone did across gated branches that
# arrive up to 100 ps apart, at the cost of some longer scan wires. The first and last registers are the
# exception, taken about the median arrival for the port skew limit. The buffers at the chain's ends stay in place,
# and a scan output left on a net with logic gets a buffer of its own.
set block [ord::get_db_block]
set window $::env(SCAN_ORDER_WINDOW)

proc scan_location {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The register whose QN reaches this net, through repair buffers.
proc scan_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
}

# The net behind the scan_in buffers that reaches a scan input.
proc scan_head {net} {
    while {1} {
        set next ""
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            error "no scan input behind [$net getName]"
        }
        set net $next
    }
}

# Repair buffers left without a load once a scan input moves away.
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

# Strips of even count across the members' span, alternately west to east and east to west, starting from the
# north. Their number grows with the square root of the count, which keeps hops and strip ends alike in length.
proc window_snake {members} {
    if {[llength $members] < 2} {
        return $members
    }
    set placed {}
    foreach inst $members {
        lassign [scan_location $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -real -decreasing -index 2 $placed]
    set height [expr {max(1.0, [lindex $placed 0 2] - [lindex $placed end 2])}]
    set xs [lsort -real [lmap member $placed {lindex $member 1}]]
    set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
    set strips [expr {max(2, 2 * round(sqrt([llength $placed] * $height / (3.0 * $width)) / 2))}]
    set per_strip [expr {int(ceil([llength $placed] / double($strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set slice [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        set slice [lsort -real [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 1 $slice]
        foreach member $slice {
            lappend ordered [lindex $member 0]
        }
    }
    return $ordered
}

proc distance {first second} {
    return [distance_to [scan_location $first] $second]
}

proc distance_to {location inst} {
    lassign $location x1 y1
    lassign [scan_location $inst] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The driver that reaches a net through repair buffers, as instance and pin, or the input port.
proc signal_source {net} {
    global source_of
    set start $net
    while {1} {
        if {[info exists source_of($net)]} {
            set source $source_of($net)
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            set source [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set source "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set source_of($start) $source
    return $source
}

# Every load of the logic with its source, leaving out scan inputs and scan outputs, which the order may change.
proc functional_sources {} {
    global source_of
    array unset source_of
    set sources [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            continue
        }
        set scan_register [string match SDF* [$master getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
                continue
            }
            if {$scan_register && [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [signal_source $net]
        }
    }
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && ![string match scan_out* [$port getName]]} {
            dict set sources "port [$port getName]" [signal_source [$port getNet]]
        }
    }
    return $sources
}

proc port_location {port} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Whether a register's clock passes a clock gate. A gated branch's arrival moves more than the rest between the
# placement estimate and extraction, so chain ends are taken from ungated registers where the chain has one.
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Of the ungated registers whose arrival lies within half a window of the median clk arrival, the one nearest the
# location, else the same among gated registers, else the register nearest the median in arrival.
proc mean_window_register {arrivals location} {
    global median_arrival window
    set best ""
    foreach entry $arrivals {
        lassign $entry inst arrival
        set offset [expr {abs($arrival - $median_arrival)}]
        set inside [expr {$offset <= $window / 2.0}]
        set tier [expr {$inside ? [behind_gate $inst] : 2}]
        set key [list $tier [expr {$inside ? [distance_to $location $inst] : $offset}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $inst
            set best_key $key
        }
    }
    return $best
}

set sources_before [functional_sources]

# CHAINS AS STITCHED
set listing_name $flow_dir/scan_chains.txt
set listing [open $listing_name]
gets $listing
set chains [dict create]
while {[gets $listing line] >= 0} {
    lassign [split [string trim $line]] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan register $name of chain $chain is not in the design"
    }
    dict lappend chains $chain $inst
}
close $listing

# ORDER AND STITCHING
set hclk_registers [dict create]
foreach pin [all_registers -clock hclk -clock_pins] {
    dict set hclk_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
set clock_arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    dict set clock_arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [get_property $pin arrival_min_rise]
}
set median_arrival [lindex [lsort -real [dict values $clock_arrivals]] [expr {[dict size $clock_arrivals] / 2}]]
puts [format "median clk arrival %.1f ps" $median_arrival]
set listing [open $listing_name.partial w]
puts $listing "chain position instance"
set moved 0
dict for {chain members} $chains {
    set fixed {}
    set arrivals {}
    foreach inst $members {
        if {[dict exists $hclk_registers [$inst getName]]} {
            lappend fixed $inst
            continue
        }
        set arrival ""
        if {[dict exists $clock_arrivals [$inst getName]]} {
            set arrival [dict get $clock_arrivals [$inst getName]]
        }
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [$inst getName]/CLK"
        }
        lappend arrivals [list $inst $arrival [$inst getName]]
    }

    # By name first, so that a listing already in this order gives the same result.
    set arrivals [lsort -index 2 $arrivals]
    if {[llength $arrivals] < 3} {
        error "chain $chain has fewer than three clk registers"
    }

    # The chain's head is the net on its first register's scan input, behind the scan_in buffers that placement
    # repair put in.
    set head_net [scan_head [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set head_driver [net_driver $head_net]
    if {$head_driver ne ""} {
        set head_location [scan_location [$head_driver getInst]]
    } else {
        set head_location [port_location [lindex [$head_net getBTerms] 0]]
    }

    # PORT REGISTERS
    # The registers on scan_in and scan_out are port registers, held to the port skew limit about the mean
    # arrival. Each is taken from the window about the median arrival, the one nearest its port, and the rest of
    # the chain runs between them. Ordered by arrival alone, a chain started on its latest register and ended on
    # its earliest.
    set ends {}
    if {![llength $fixed]} {
        set head [mean_window_register $arrivals $head_location]
        lappend ends $head
        set arrivals [lsearch -all -inline -not -exact -index 0 $arrivals $head]
    }
    set tail [mean_window_register $arrivals [port_location [$block findBTerm "scan_out\[$chain\]"]]]
    set arrivals [lsearch -all -inline -not -exact -index 0 $arrivals $tail]

    set latest [lindex [lsort -real -decreasing -index 1 $arrivals] 0 1]
    set windows [dict create]
    foreach entry $arrivals {
        lassign $entry inst arrival
        dict lappend windows [expr {int(($latest - $arrival) / $window)}] $inst
    }
    set ordered [concat $fixed $ends]
    foreach index [lsort -integer [dict keys $windows]] {
        set snake [window_snake [dict get $windows $index]]
        if {[distance [lindex $ordered end] [lindex $snake end]] < [distance [lindex $ordered end] [lindex $snake 0]]} {
            set snake [lreverse $snake]
        }
        lappend ordered {*}$snake
    }
    lappend ordered $tail

    # The first clk register of chain 0 follows the lockup latch, every other one its predecessor's QN.
    set previous ""
    set position 0
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        if {$previous eq ""} {
            set new_net $head_net
        } elseif {[dict exists $hclk_registers [$inst getName]] ||
                ![dict exists $hclk_registers [$previous getName]]} {
            set new_net [[$previous findITerm QN] getNet]
        } else {
            set lockup [$block findInst scan_lockup]
            if {$lockup eq "NULL" || [scan_source [[$lockup findITerm D] getNet]] ne $previous} {
                error "chain $chain crosses from hclk to clk without its lockup latch"
            }
            set new_net [[$lockup findITerm Q] getNet]
        }
        if {$old_net ne $new_net} {
            $scan_input disconnect
            $scan_input connect $new_net
            remove_unloaded $old_net
            incr moved
        }
        puts $listing "$chain $position [$inst getName]"
        set previous $inst
        incr position
    }

    # The scan output follows the new last register, behind the buffers that serve it alone. Placement repair can
    # hang logic loads on a buffer of the scan output's path, and those stay where they are.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$out_port getNet]
    set tail ""
    while {![llength [net_loads $net]]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
    }
    set last_net [[$previous findITerm QN] getNet]
    if {$net ne $last_net} {
        if {$tail eq ""} {
            # The port leaves logic loads on its old net, which keeps the port's name unless renamed, and a
            # netlist written from the database then drives the port from both nets.
            $out_port disconnect
            if {[llength [net_loads $net]]} {
                $net rename "scan_out_${chain}_logic"
            }
            $out_port connect $last_net
        } else {
            $tail disconnect
            $tail connect $last_net
        }
        remove_unloaded $net
    }
    puts [format "scan chain %s: %d registers, %d windows of %s ps" $chain $position [dict size $windows] $window]
}
close $listing

# FUNCTION UNCHANGED
# Only scan inputs and scan outputs may change their source. The first version of this script moved a buffer of
# the scan output's path that also drove logic, and so fed that logic from another register.
set changed 0
set sources_after [functional_sources]
dict for {load source} $sources_before {
    if {![dict exists $sources_after $load] || [dict get $sources_after $load] ne $source} {
        if {$changed < 20} {
            puts "scan order changed the source of $load from $source to [expr {[dict exists $sources_after $load] ? [dict get $sources_after $load] : "nothing"}]"
        }
        incr changed
    }
}
if {$changed} {
    error "scan order changed the source of $changed logic loads"
}

file rename -force $listing_name.partial $listing_name
puts "scan inputs moved: $moved"

# PORT BUFFERS
# The chains were stitched in the database, so the estimate is made again before the buffers go in (EST-0104).
estimate_parasitics -placement
buffer_output_ports
foreach port [$block getBTerms] {
    set namesake [$block findNet [$port getName]]
    if {$namesake ne "NULL" && $namesake ne [$port getNet]} {
        error "net [$port getName] is not the net of the port of that name"
    }
}
