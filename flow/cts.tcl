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
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets \
    -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -dont_use_dummy_load

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each pin gets a buffer of its own beside the leaf buffer nearest to the pin, on the same input net, so that it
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
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$name]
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


# LEGALIZATION
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
tee -file $flow_dir/reports/tree.rpt [list report_worst_slack -max -digits 1]
tee -append -file $flow_dir/reports/tree.rpt [list report_worst_slack -min -digits 1]

global_connect
save_stage 7_tree
