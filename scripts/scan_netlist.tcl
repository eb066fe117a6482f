source flow/common.tcl

set scan_dir $::env(SCAN_DIR)
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# NETLIST
# Taps, fillers and decaps have no signal pin and no model, so they are left out.
set used_masters [dict create]
foreach inst [$block getInsts] {
    dict set used_masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical_only {}
dict for {name master} $used_masters {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_only $name
    }
}

# Nets and instances share one name space in Verilog, and Verilator rejects a net named like an instance (the scan
# enable bins). Such nets are renamed in this session only.
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$inst getName]_net"
        incr renamed
    }
}
if {$renamed} {
    puts "netlist: $renamed nets renamed after the instance of the same name"
}
write_verilog -remove_cells $physical_only $scan_dir/netlist.v
puts "netlist: [dict size $used_masters] masters, left out: [lsort $physical_only]"

# TRACE
# Each chain is followed backwards from its scan_out port to the scan_in port. A net has one driver, so the walk
# cannot branch. Flops are counted through SI, latches through D, buffers and inverters through A.
proc net_driver {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    return $drivers
}

# Clock nets carry thousands of pins, so the port behind each net is looked up once.
proc clock_domain {iterm} {
    global clock_ports
    set net [$iterm getNet]
    if {![info exists clock_ports($net)]} {
        set clock_ports($net) [clock_port $iterm]
    }
    return $clock_ports($net)
}

set failures {}
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {!$chain_count} {
    error "no scan_out ports in [$block getName]"
}

set traced [dict create]
set results [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set input "scan_out\[$chain\]"
    set stages {}
    set inverting 0
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "$input is unconnected, [llength $stages] stages before scan_out\[$chain\]"
            break
        }
        set drivers [net_driver $net]
        if {[llength $drivers] != 1} {
            set problem "net [$net getName] has [llength $drivers] drivers"
            break
        }
        lassign [lindex $drivers 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_in\[$chain\]"} {
                set problem "scan_out\[$chain\] traces back to [$object getName] over [llength $stages] stages"
            }
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $traced $inst]} {
            set problem "[$inst getName] is reached twice"
            break
        }
        dict set traced $inst $chain
        if {[regexp {^SDF[HL]} $master]} {
            lappend stages [list flop $inst]
            incr inverting
            set next SI
        } elseif {[regexp {^D[HL]L} $master]} {
            lappend stages [list latch $inst]
            set next D
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverting
            set next A
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next A
        } else {
            set problem "the chain passes through [$inst getName] of $master"
            break
        }
        set input "[$inst getName]/$next"
        set net [[$inst findITerm $next] getNet]
    }
    if {$problem ne ""} {
        lappend failures "chain $chain: $problem"
        continue
    }
    set stages [lreverse $stages]

    # Clock domains along the chain. A change of domain needs a lockup latch on the launching clock.
    set runs {}
    set domain ""
    set count 0
    set latch_clock ""
    foreach stage $stages {
        lassign $stage kind inst
        set clock [clock_domain [$inst findITerm CLK]]
        if {$kind eq "latch"} {
            if {$clock ne $domain} {
                lappend failures "chain $chain: lockup latch [$inst getName] on $clock follows $domain registers"
            }
            set latch_clock $clock
            continue
        }
        if {$clock ne $domain} {
            if {$domain ne ""} {
                lappend runs "$domain $count"
                if {$latch_clock eq ""} {
                    lappend failures "chain $chain: no lockup latch between $domain and $clock at [$inst getName]"
                } else {
                    lappend runs lockup
                }
            }
            set domain $clock
            set count 0
        } elseif {$latch_clock ne ""} {
            lappend failures "chain $chain: lockup latch within $domain ahead of [$inst getName]"
        }
        set latch_clock ""
        incr count
    }
    lappend runs "$domain $count"

    set flops [llength [lsearch -all -index 0 $stages flop]]
    dict set results $chain [list $flops [expr {$inverting % 2}] $inverting [join $runs ", "] $stages]
}

# Every scan flop of the design sits on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![dict exists $traced $inst]} {
        incr scan_flops
    }
}
if {$scan_flops} {
    lappend failures "$scan_flops scan registers are on no chain"
}

# LISTING
# The stitcher's listing gives the register count of every chain.
set listed [dict create]
set listing [open $::env(SCAN_LISTING)]
gets $listing
while {[gets $listing line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        error "unparsed line in $::env(SCAN_LISTING): $line"
    }
    dict incr listed $chain
}
close $listing
if {[dict size $listed] != $chain_count} {
    lappend failures "the listing has [dict size $listed] chains, the netlist $chain_count"
}

# REPORT
set summary [open $scan_dir/chains.txt w]
set arguments [open $scan_dir/chains.args w]
puts $summary [format "%-5s %7s %7s %9s %9s  %s" chain length listed inversion inverting clocks]
puts -nonewline $arguments "+chains=$chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : 0}]
    if {![dict exists $results $chain]} {
        puts $summary [format "%-5d %7s %7d %9s %9s  %s" $chain - $expected - - "not traced"]
        continue
    }
    lassign [dict get $results $chain] flops inversion inverting runs
    puts $summary [format "%-5d %7d %7d %9d %9d  %s" $chain $flops $expected $inversion $inverting $runs]
    puts -nonewline $arguments " +length$chain=$flops +invert$chain=$inversion"
    if {$flops != $expected} {
        lappend failures "chain $chain: $flops registers in the netlist, $expected in the listing"
    }
}
puts $arguments ""
close $arguments
close $summary

set order [open $scan_dir/chain_order.txt w]
puts $order "chain position stage instance master"
dict for {chain result} $results {
    set position 0
    foreach stage [lindex $result 4] {
        lassign $stage kind inst
        puts $order "$chain $position $kind [$inst getName] [[$inst getMaster] getName]"
        if {$kind eq "flop"} {
            incr position
        }
    }
}
close $order

foreach failure $failures {
    puts "SCAN FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "scan trace: $chain_count chains, every scan register on a chain"
