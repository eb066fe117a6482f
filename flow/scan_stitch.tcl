# Sourced after global placement. Chains are stitched by location: chain 0 starts on the hclk registers at the
# north-west, crosses to clk through a lockup latch and continues with the westmost clk registers. The other
# clk registers are cut into west-to-east slices, one chain each, and every chain snakes through its slice in
# horizontal strips from the north, so that it starts and ends near the scan pins.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set strip_height 6.0

proc location {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# Strips of about strip_height, an even number of them, run alternately west to east and east to west.
proc snake_order {insts} {
    global strip_height
    if {![llength $insts]} {
        return {}
    }
    set placed {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -real -decreasing -index 2 $placed]
    set span [expr {[lindex $placed 0 2] - [lindex $placed end 2]}]
    set strips [expr {max(2, 2 * round($span / $strip_height / 2))}]
    set per_strip [expr {int(ceil([llength $placed] / double($strips)))}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
        if {$strip % 2 == 0} {
            set members [lsort -real -increasing -index 1 $members]
        } else {
            set members [lsort -real -decreasing -index 1 $members]
        }
        foreach member $members {
            lappend ordered [lindex $member 0]
        }
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# REGISTERS BY CLOCK
set by_clock [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $by_clock $port]} {
        error "[$inst getName] is clocked from $port"
    }
    dict lappend by_clock $port $inst
}
set ahb_registers [dict get $by_clock hclk]
set core_registers [dict get $by_clock clk]
set total [expr {[llength $ahb_registers] + [llength $core_registers]}]

# CHAIN LENGTHS
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
if {[llength $ahb_registers] > [lindex $lengths 0]} {
    error "[llength $ahb_registers] hclk registers do not fit one chain of [lindex $lengths 0]"
}

# SLICES
set by_x {}
foreach inst $core_registers {
    lappend by_x [list $inst [lindex [location $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set core_length [expr {[lindex $lengths $chain] - ($chain == 0 ? [llength $ahb_registers] : 0)}]
    set slice {}
    foreach member [lrange $by_x $start [expr {$start + $core_length - 1}]] {
        lappend slice [lindex $member 0]
    }
    set start [expr {$start + $core_length}]
    lappend chains [snake_order $slice]
}

# LOCKUP LATCH
# The latch is clocked by hclk and open while hclk is low, so the last hclk register's data waits half a shift
# cycle for the first clk register.
set ahb_order [snake_order $ahb_registers]
set lockup ""
if {[llength $ahb_order]} {
    set last_ahb [lindex $ahb_order end]
    set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
    [$lockup findITerm D] connect [output_net $last_ahb QN]
    [$lockup findITerm CLK] connect [[$last_ahb findITerm CLK] getNet]
    $lockup setLocation {*}[$last_ahb getLocation]
    $lockup setPlacementStatus PLACED
}

# STITCHING
set listing [open $flow_dir/scan_chains.txt w]
puts $listing "chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {$chain == 0 && $lockup ne ""} {
        set members [concat $ahb_order [list $lockup] $members]
    }
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        if {$inst eq $lockup} {
            set previous [output_net $lockup Q]
            continue
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set previous [output_net $inst QN]
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    # The RTL ties scan_out low. Its tie net goes once no port or pin reads it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        set readers [expr {[llength [$tie_net getBTerms]] + [llength [$tie_net getITerms]] - 1}]
        if {$readers <= 0} {
            foreach iterm [$tie_net getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $previous
    puts [format "scan chain %d: %d registers" $chain $position]
}
close $listing
