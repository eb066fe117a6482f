source flow/common.tcl

# ECO ROUTING
# The routing of both ECOs, in a session of its own: ECO_ROUTE_DATABASE is a database whose edited nets have lost
# their wires and have new global-route guides. The nets of every instance that ECO_CLEAR_LIST names (one a line)
# lose their wires as well: scripts/eco_route.sh lists there the instance of each pin that an earlier attempt
# stopped on with DRT-1231 (a pin without an access point) and routes again. ECO_ROUTE_FILL=1 fills the routed
# database and ECO_ROUTE_VIEWS=1 writes its DEF and netlist beside it, as the kit-update ECO does. The result is
# written to ECO_ROUTE_OUTPUT. ECO_ROUTE_REWIRE=1 routes every net again (below).
foreach name {ECO_ROUTE_DATABASE ECO_ROUTE_OUTPUT ECO_ROUTE_REPORT ECO_CLEAR_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}
set database $::env(ECO_ROUTE_DATABASE)
set output $::env(ECO_ROUTE_OUTPUT)
set prefix $flow_dir/reports/$::env(ECO_ROUTE_REPORT)
set fill [expr {[info exists ::env(ECO_ROUTE_FILL)] && $::env(ECO_ROUTE_FILL) eq "1"}]
set views [expr {[info exists ::env(ECO_ROUTE_VIEWS)] && $::env(ECO_ROUTE_VIEWS) eq "1"}]

# The layer RC of the routing model needs Liberty units, which this session does not load, so only the routing
# layers are set.
read_db $database
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set cleared 0
set listed 0
if {[file exists $::env(ECO_CLEAR_LIST)]} {
    set stream [open $::env(ECO_CLEAR_LIST)]
    foreach name [split [read $stream] "\n"] {
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: no instance $name, which ECO_CLEAR_LIST names"
        }
        incr listed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    close $stream
}
puts "eco_route: $listed listed instances, $cleared more nets to route again"

# ECO_ROUTE_REWIRE=1 takes the wires of every signal net and keeps the guides, so that the router finds each pin's
# access points with no old wire in the way and routes the whole design along the ECO's global route. The
# incremental route of the frozen ECO stopped with DRT-1231 on pins of untouched registers in three sessions, after
# 18 and 82 minutes (runs/closure_rebuild.rst); a full route from the guides took about two hours at 12 threads.
set rewire [expr {[info exists ::env(ECO_ROUTE_REWIRE)] && $::env(ECO_ROUTE_REWIRE) eq "1"}]
if {$rewire} {
    set rewired 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rewired
        }
    }
    puts "eco_route: every signal net loses its wires ($rewired nets), guides kept"
}

# A database that the repair kept as it was has every net routed, and is not routed again.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco_route: $unrouted nets without wires"
if {$unrouted > 0 && ![grt::have_routes]} {
    error "eco_route: $database holds no global route"
}

if {$unrouted > 0} {
    detailed_route -output_drc ${prefix}_violations.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -verbose 1
    set round 0
    while {[check_antennas] && $round < 3} {
        repair_antennas
        detailed_route -output_drc ${prefix}_violations.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
            -verbose 1
        incr round
    }
}
check_antennas -report_file ${prefix}_antennas.rpt

if {$fill} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose
}
global_connect
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
if {$views} {
    write_def [file rootname $output].def
    write_verilog [file rootname $output].v
}
write_db $output.partial
file rename -force $output.partial $output
