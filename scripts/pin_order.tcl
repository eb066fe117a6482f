set database $::env(HANDOFF_DATABASE)
set handoff_dir $::env(HANDOFF_DIR)
set breaking [expr {[info exists ::env(CHECK_PIN_ORDER_BREAK)] && $::env(CHECK_PIN_ORDER_BREAK) eq "1"}]

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

# BAD INPUT
# CHECK_PIN_ORDER_BREAK=1 swaps the places of ahb_haddr[4] and ahb_haddr[5] in memory, for the run that must fail.
proc swap_pins {first second} {
    set block [ord::get_db_block]
    set shapes {}
    foreach name [list $first $second] {
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
    }
    foreach name [list $second $first] shape $shapes {
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $bpin {*}$shape
        $bpin setPlacementStatus FIRM
    }
}
if {$breaking} {
    swap_pins {ahb_haddr[4]} {ahb_haddr[5]}
    puts "pin_order: ahb_haddr\[4\] and ahb_haddr\[5\] swapped for the failing run"
}

# PINS BY EDGE
# North and south run west to east, west and east run north to south, which puts bit 0 of every bus first.
set edges [dict create north {} south {} west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        fail "port [$bterm getName] has [llength $bpins] pins, not one pin of one shape"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set entry [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    if {[$box yMax] == [$die yMax]} {
        dict lappend edges north $entry
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend edges south $entry
    } elseif {[$box xMin] == [$die xMin]} {
        dict lappend edges west $entry
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend edges east $entry
    } else {
        fail "port [$bterm getName] does not touch the die edge"
    }
}
dict set edges north [lsort -integer -index 3 [dict get $edges north]]
dict set edges south [lsort -integer -index 3 [dict get $edges south]]
dict set edges west [lsort -integer -decreasing -index 4 [dict get $edges west]]
dict set edges east [lsort -integer -decreasing -index 4 [dict get $edges east]]

# ORDER
# Groups follow each other in the order given here, names within a group sort as lsort -dictionary sorts them, and
# each bus runs from bit 0. clk and rst_n stand together in the middle of the west edge, which check_floorplan
# holds, so they are taken out of the west sequence and only their own order is checked.
set groups {
    north {hclk hresetn ahb_* scan_en scan_in* scan_out*}
    south {}
    west {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata*}
    east {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata*}
}
set port_names [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
dict for {edge patterns} $groups {
    set expected {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $port_names $pattern]
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        lappend expected {*}[lsort -dictionary $matched]
    }
    set actual [lmap entry [dict get $edges $edge] {lindex $entry 0}]
    if {$edge eq "west"} {
        set clocks [lsearch -all -inline -regexp $actual {^(clk|rst_n)$}]
        if {$clocks ne {clk rst_n}} {
            fail "west edge: clk and rst_n stand as '$clocks', not 'clk rst_n'"
        }
        set actual [lsearch -all -inline -regexp -not $actual {^(clk|rst_n)$}]
    }
    for {set index 0} {$index < max([llength $expected], [llength $actual])} {incr index} {
        set wanted [lindex $expected $index]
        set found [lindex $actual $index]
        if {$wanted ne $found} {
            fail "$edge edge: position [expr {$index + 1}] holds '$found', '$wanted' expected"
            break
        }
    }
}

# TRACKS
# Each pin is centred on a routing track of its layer, on a track of its own, so that a neighbour meets it straight
# on.
dict for {edge entries} $edges {
    set used [dict create]
    foreach entry $entries {
        lassign $entry name io layer_name x y
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
        if {$edge in {north south}} {
            set position $x
            set tracks [expr {$grid eq "NULL" ? "" : [$grid getGridX]}]
        } else {
            set position $y
            set tracks [expr {$grid eq "NULL" ? "" : [$grid getGridY]}]
        }
        if {[lsearch -exact -integer $tracks $position] < 0} {
            fail "$edge edge: $name on $layer_name at [microns $position] um lies off the layer's tracks"
        }
        if {[dict exists $used $layer_name,$position]} {
            fail "$edge edge: $name shares its $layer_name track with [dict get $used $layer_name,$position]"
        }
        dict set used $layer_name,$position $name
    }
}

# PIN ORDER FILES
# Written only when every check passes, and never for the broken copy.
if {!$breaking} {
    file delete {*}[glob -nocomplain $handoff_dir/pin_order_*.txt]
}
if {![llength $failures] && !$breaking} {
    file mkdir $handoff_dir
    dict for {edge entries} $edges {
        set direction [expr {$edge in {north south} ? "west to east" : "north to south"}]
        set listing [open $handoff_dir/pin_order_$edge.txt w]
        puts $listing "# Generated by scripts/pin_order.tcl from [file tail $database]"
        puts $listing "# $edge edge, $direction, pin centres in um"
        puts $listing [format "%-6s %-22s %-6s %-5s %9s %9s" "#order" pin dir layer x y]
        set order 0
        foreach entry $entries {
            lassign $entry name io layer_name x y
            puts $listing [format "%-6d %-22s %-6s %-5s %9s %9s" [incr order] $name $io $layer_name \
                [microns $x] [microns $y]]
        }
        close $listing
    }
}

# VERDICT
dict for {edge entries} $edges {
    puts "pin_order: $edge edge, [llength $entries] pins"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "pin order check passed"
