# Sourced after global placement. scan_en reaches every scan flop and clock gate, over 12,000 pins, and
# repair_design spends most of an hour on a net that size. The pins are therefore split first into bins of about
# 12.5 um square by location, each bin driven by its own buffer at the centre of its pins, and repair_design then
# sizes a net of a few hundred bins. Bins of 25 um left ten scan-enable pins 8 ps over the slew limit at FF once
# routed.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bin_size [expr {round(12.5 * $units)}]
set scan_enable [[$block findBTerm scan_en] getNet]

# The port buffer, when there is one, drives the pins.
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set scan_enable [[$inst findITerm Y] getNet]
    }
}

set bins [dict create]
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $iterm
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {bin iterms} $bins {
    lassign $bin column row
    set net [odb::dbNet_create $block scan_en_bin_${column}_${row}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_en_bin_${column}_$row]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
}
puts "scan enable tree: [dict size $bins] bins"
