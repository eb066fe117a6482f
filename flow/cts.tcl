source flow/common.tcl

load_stage 6_dpl {slow fast}
set block [ord::get_db_block]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macro clock pins on a tree of their own, which arrives well before the register tree. The
# ten SRAM clock pins are taken off before the tree is built and hung on the register tree's leaves afterwards.
set sram_clock_pins {}
foreach {name inst} [find_sram_macros] {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $name $pin [$pin getNet]
    $pin disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's single value. The buffers
# are LVT, the flavor of the flops.
set_wire_rc -clock -layer M5
# Dummy loads are left out: with two corners loaded, the builder finds no physical master for any inverter that
# it picks as one (CTS-0118), LVT, RVT or SLVT.
# CTS_BUFFERS, CTS_ROOT_BUFFER, CTS_TREE_BUFFER and CTS_SINK_BUFFER, where set, replace the frozen design's choice.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set buffer_options {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    set clock_buffers $::env(CTS_BUFFERS)
    set root_buffer $::env(CTS_ROOT_BUFFER)
    lappend buffer_options -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers {*}$buffer_options -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets \
    -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -dont_use_dummy_load

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin gets a BUFx12f of its own beside the leaf buffer nearest to the pin, on the same input net, so that it
# arrives with the flops of that leaf. A fakeram clock pin loads 25 fF, and hung on a leaf net it slowed that
# leaf by some 90 ps. A leaf here drives flop clock pins directly, so that delay nets in front of clock gates are
# never taken.
proc leaf_nets_below {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL" && [$output getNet] ne $net} {
                lappend below [$output getNet]
            }
        }
        if {[llength $below]} {
            lappend pending {*}$below
        } elseif {[drives_flops $net]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_location {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq ""} {
        return {}
    }
    return [[$iterm getInst] getLocation]
}

# SRAM CLOCK BUFFERS
foreach {name pin root} $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e12
    foreach leaf [leaf_nets_below $root] {
        set location [driver_location $leaf]
        if {$location eq ""} {
            continue
        }
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] found for $name"
    }
    set leaf_buffer [[driver_iterm $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$name]
    set net [odb::dbNet_create $block sram_clock_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clock pin on its own buffer beside %s, %.1f um from the pin" $name [$leaf_buffer getName] \
        [expr {$best_distance / 1000.0}]]
}


# WIDE LEAVES
# The tree builder splits a gated branch's sinks by halving their bounding box, and a gated branch whose registers
# lie far apart got leaves up to 74 by 65 um across, and leaf buffers 70 um from their registers, whose thin wires
# gave 192 ps of slew at TT. The sinks of such a leaf are cut by halving them along the longer side until every part
# fits in CTS_LEAF_SPAN, and each part gets a buffer of its own below the leaf buffer, at the point of the part's
# bounding box nearest to the leaf buffer. The leaf then drives only those buffers, and the nets above keep the loads
# that the tree builder sized them for. Hung on the leaf buffer's input instead, the part buffers and moved leaf
# buffers loaded one net with 26 buffers over 90 by 55 um, and the SRAM clocks on it arrived 115 ps late at FF.
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_sinks {iterms limit} {
    lassign [sink_span $iterms] width height
    if {max($width, $height) <= $limit || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]
    set keyed [lsort -integer -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
    return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

# The point of a part's bounding box nearest to a location, so that a buffer placed there drives a wire no longer
# than the part's span and lengthens the wire above it as little as it can.
proc nearest_in_box {iterms x y} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {min(max($x, [lindex $xs 0]), [lindex $xs end])}] \
        [expr {min(max($y, [lindex $ys 0]), [lindex $ys end])}]]
}

proc leaf_master {count} {
    if {$count <= 6} {
        return BUFx4_ASAP7_75t_L
    } elseif {$count <= 14} {
        return BUFx8_ASAP7_75t_L
    }
    return BUFx12f_ASAP7_75t_L
}

set units [$block getDbUnitsPerMicron]
set leaf_limit [expr {round($::env(CTS_LEAF_SPAN) * $units)}]
set part_count 0
set split_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || ![drives_flops $net]} {
        continue
    }
    set parts [split_sinks $sinks $leaf_limit]
    lassign [[$driver getInst] getLocation] buffer_x buffer_y
    if {[llength $parts] == 1} {
        lassign [nearest_in_box $sinks $buffer_x $buffer_y] near_x near_y
        if {abs($near_x - $buffer_x) + abs($near_y - $buffer_y) <= $leaf_limit / 2} {
            continue
        }
    }
    incr split_leaves
    foreach part $parts {
        set name clkleaf_part_$part_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [leaf_master [llength $part]]] $name]
        set part_net [odb::dbNet_create $block ${name}_net]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $part_net
        }
        $buffer setLocation {*}[nearest_in_box $part $buffer_x $buffer_y]
        $buffer setPlacementStatus PLACED
        incr part_count
    }
}
puts "wide or distant leaves: $split_leaves given $part_count part buffers"


# LEGALIZATION
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# GATED BRANCH BALANCE
# The tree builder treats a clock gate as a sink and does not add the latency of the branch below it, so the
# engine's branch of 5,300 registers arrived 65 ps before the ungated registers, and hold repair padded every path
# from it. Buffers go in front of the gate of each branch that arrives more than CTS_BALANCE_TOLERANCE early, one
# round at a time, until none does. A branch that arrives late has its gate moved once to an earlier net of the
# tree: the net nearest the gate whose driver switches at least as much earlier as the branch is late.
source flow/gated_balance.tcl
lassign [gated_branches] gates ungated

set tolerance $::env(CTS_BALANCE_TOLERANCE)
retap_late_branches $gates $ungated $tolerance
estimate_parasitics -placement

delay_early_branches $gates $ungated $tolerance placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
tee -file $flow_dir/reports/tree.rpt [list report_worst_slack -max -digits 1]
tee -append -file $flow_dir/reports/tree.rpt [list report_worst_slack -min -digits 1]

global_connect
save_stage 7_tree
