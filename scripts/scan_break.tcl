read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# REGISTERS BY POSITION
set members [dict create]
set listing [open $::env(SCAN_LISTING)]
gets $listing
while {[gets $listing line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        error "unparsed line in $::env(SCAN_LISTING): $line"
    }
    dict set members $chain $position $name
}
close $listing

proc chain_member {chain position} {
    global block members
    if {![dict exists $members $chain $position]} {
        error "the listing has no chain $chain position $position"
    }
    set inst [$block findInst [dict get $members $chain $position]]
    if {$inst eq "NULL"} {
        error "no instance [dict get $members $chain $position] in the database"
    }
    return $inst
}

# FAULT
switch $::env(SCAN_BREAK) {
    swap {
        set first [[chain_member 2 300] findITerm SI]
        set second [[chain_member 5 1200] findITerm SI]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "scan break: SI of chain 2 position 300 and chain 5 position 1200 swapped"
    }
    cut {
        [[chain_member 6 900] findITerm SI] disconnect
        puts "scan break: SI of chain 6 position 900 disconnected"
    }
    enable {
        set scan_enable [[chain_member 4 500] findITerm SE]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_break_tie]
        set low [odb::dbNet_create $block scan_break_low]
        [$tie findITerm L] connect $low
        $scan_enable disconnect
        $scan_enable connect $low
        puts "scan break: SE of chain 4 position 500 tied low"
    }
    default {
        error "unknown break $::env(SCAN_BREAK)"
    }
}

write_db $::env(SCAN_COPY)
