source flow/common.tcl

# One corner a session: setup at slow, hold at fast. KIT_PARASITICS=estimate times a placed database with the
# implementation RC in place of extraction, for use before a routed database exists.
set corner $::env(KIT_CORNER)
if {$corner ni {slow fast}} {
    error "kit_margin: KIT_CORNER must be slow or fast, not '$corner'"
}
set database build/flow/final.odb
if {[info exists ::env(KIT_DATABASE)]} {
    set database $::env(KIT_DATABASE)
}
set parasitics extract
if {[info exists ::env(KIT_PARASITICS)]} {
    set parasitics $::env(KIT_PARASITICS)
}
if {$parasitics ni {extract estimate}} {
    error "kit_margin: KIT_PARASITICS must be extract or estimate, not '$parasitics'"
}
if {![file isfile $database]} {
    error "kit_margin: no database at $database"
}
set kit_dir build/kit
file mkdir $kit_dir

# KIT REVISION
set capacitance_factor 1.12

# RAISED EXTRACTION RULES
# The copy is made from the installed rules on every run. Each capacitance in a table of an M2 to M7 wire is raised,
# coupling included, so that a wire on M7 under an M8 strap gains the 12% and the strap's own table keeps its value.
set platform_rules $platform_dir/rcx_patterns.rules
set raised_rules $kit_dir/rcx_raised.rules
exec python3 scripts/scale_rcx.py $platform_rules $raised_rules --layers 2-7 --factor $capacitance_factor >@ stdout

set channel [open $platform_rules]
set platform_lines [split [read $channel] "\n"]
close $channel
set channel [open $raised_rules]
set raised_lines [split [read $channel] "\n"]
close $channel
set changed_lines 0
foreach before $platform_lines after $raised_lines {
    if {[string match "Metal *" $before]} {
        set heading $before
    }
    if {$before ne $after} {
        if {!$changed_lines} {
            set rules_example [list $heading $before $after]
        }
        incr changed_lines
    }
}
if {!$changed_lines} {
    error "kit_margin: $raised_rules shows no change against $platform_rules"
}
puts "kit_margin: $changed_lines of [llength $platform_lines] lines of the rules differ"

# DESIGN
read_db $database
read_timing_views $corner
set_routing_model
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set metal_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Capacitance in fF/um of each metal layer and of the average signal and clock wire, as the estimator holds it.
proc routing_capacitance {} {
    global tech scene metal_layers
    set values {}
    foreach name $metal_layers {
        dict set values $name [expr {[est::layer_capacitance [$tech findLayer $name] $scene] * 1e9}]
    }
    dict set values signal [expr {[est::wire_signal_capacitance $scene] * 1e9}]
    dict set values clock [expr {[est::wire_clk_capacitance $scene] * 1e9}]
    return $values
}
set platform_rc [routing_capacitance]

# RAISED IMPLEMENTATION RC
# Each M2 to M7 line of the platform's setRC.tcl is applied again with its capacitance raised. The file's average
# signal and clock wires blend the signal layers, which are M2 to M7 in this flow, so they take the same factor.
set channel [open $platform_dir/setRC.tcl]
set raised {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[2-7])\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
            -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_factor}]
        lappend raised $layer
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
            -> use resistance capacitance]} {
        set_wire_rc -$use -resistance $resistance -capacitance [expr {$capacitance * $capacitance_factor}]
        lappend raised $use
    }
}
close $channel
if {[lsort $raised] ne {M2 M3 M4 M5 M6 M7 clock signal}} {
    error "kit_margin: setRC.tcl gave [lsort $raised], not M2 to M7 with the signal and clock wires"
}
set raised_rc [routing_capacitance]
dict for {name value} $platform_rc {
    puts [format "kit_margin: %-6s %.5f -> %.5f fF/um" $name $value [dict get $raised_rc $name]]
}

# PARASITICS
# Extraction writes one SPEF for each set of rules. ASAP7's rules hold one model, so both corners extract alike.
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    foreach {rules path} [list raised $raised_rules platform $platform_rules] {
        set spef $kit_dir/$corner.$rules.spef
        file delete $spef
        extract_parasitics -ext_model_file $path
        write_spef $spef
        if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
            error "kit_margin: extraction with the $rules rules annotated no nets of $database"
        }
        puts "kit_margin: $nets nets extracted with the $rules rules"
    }
    set parasitic_source extracted
} elseif {[grt::have_routes]} {
    set parasitic_source "global route estimate"
} else {
    set parasitic_source "placement estimate"
}
puts "kit_margin: parasitics of $database: $parasitic_source"

# Loads the parasitics of one set of rules. The estimates follow the flow's own, with clock wires on M5.
proc load_parasitics {rules} {
    global parasitics kit_dir corner platform_dir parasitic_source
    if {$parasitics eq "extract"} {
        read_spef $kit_dir/$corner.$rules.spef
        return
    }
    if {$rules eq "platform"} {
        source $platform_dir/setRC.tcl
    }
    set_wire_rc -clock -layer M5
    if {$parasitic_source eq "global route estimate"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# CONSTRAINTS
# The SDC is read once, on the raised parasitics, and its port budgets keep the reference pins that it finds then.
# The parasitics are read again after it, as sign-off does, so that no net keeps a model reduced before set_load.
load_parasitics raised
set ::MODE func
set ::clock_tree_built 1
read_sdc constraints/horehound.sdc
set_operating_conditions -analysis_type on_chip_variation
load_parasitics raised
foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference_pin [lindex [split $key ,] 1]
}
if {![info exists reference_pin]} {
    error "kit_margin: the SDC found no clk reference pin, so the clocks were not propagated"
}

# TIMING
# Setup at slow, hold at fast, first with the raised parasitics and then with the platform's.
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set rows {}
foreach rules {raised platform} {
    if {$rules eq "platform"} {
        load_parasitics platform
    }
    set unannotated ""
    if {$parasitics eq "extract"} {
        tee -variable annotation {report_parasitic_annotation}
        regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    }
    set pin [get_pins $reference_pin]
    set reference_arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set reference_offset [expr {$reference_arrival - [mean_clock_arrival clk]}]

    set worst [sta::worst_slack -$path_delay]
    set total [sta::total_negative_slack -$path_delay]
    set failing [sta::endpoint_violation_count $path_delay]
    lappend rows [format "%-6s %-6s %-9s %-22s %9.1f %10.1f %8d" \
        $corner $check $rules $parasitic_source $worst $total $failing]
    puts "kit_margin: $corner $check $rules: worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps,\
        $failing failing endpoints, clk reference pin [format %.1f $reference_offset] ps from the mean arrival"
    if {$unannotated ne ""} {
        puts "kit_margin: $unannotated unannotated drivers with the $rules rules"
    }

    set paths $kit_dir/${check}_${corner}_$rules.rpt
    set listing [open $paths w]
    puts $listing "$check at $corner, $rules rules, $parasitic_source parasitics, $database"
    puts $listing "clk reference pin $reference_pin, [format %.1f $reference_offset] ps from the mean arrival"
    if {$unannotated ne ""} {
        puts $listing "$unannotated drivers without parasitics"
    }
    close $listing
    report_checks -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 >> $paths
}

# MARGIN TABLE
# Each session keeps its rows beside the table, under the database and its time, and the table takes the other
# corner's rows only when they came from the same database.
set database_key "$database, written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
set channel [open $kit_dir/margin.$corner.rows w]
puts $channel $database_key
puts $channel [join $rows "\n"]
close $channel

set table [open $kit_dir/margin.rpt w]
puts $table "Kit revision margin: M2 to M7 capacitance times $capacitance_factor, implementation RC and extraction"
puts $table "Database $database_key"
puts $table ""
puts $table "Extraction rules: $changed_lines lines of $platform_rules raised in $raised_rules, for example"
puts $table "  table     [lindex $rules_example 0]"
puts $table "  platform  [lindex $rules_example 1]"
puts $table "  raised    [lindex $rules_example 2]"
puts $table "  (columns: distance, coupling capacitance, fringe capacitance, resistance)"
puts $table ""
puts $table [format "%-8s %12s %12s" "wire" "platform" "raised"]
dict for {name value} $platform_rc {
    puts $table [format "%-8s %12.5f %12.5f" $name $value [dict get $raised_rc $name]]
}
puts $table "(capacitance in fF/um, as set_layer_rc and set_wire_rc give it to the estimator)"
if {$parasitics eq "estimate"} {
    puts $table "Clock wires are estimated with the M5 values, as in the flow."
}
puts $table ""
puts $table [format "%-6s %-6s %-9s %-22s %9s %10s %8s" corner check rules parasitics "WNS (ps)" "TNS (ps)" failing]
foreach other {slow fast} {
    set rows_file $kit_dir/margin.$other.rows
    set other_rows {}
    if {[file exists $rows_file]} {
        set channel [open $rows_file]
        set other_rows [split [string trim [read $channel]] "\n"]
        close $channel
    }
    if {[lindex $other_rows 0] eq $database_key} {
        puts $table [join [lrange $other_rows 1 end] "\n"]
    } else {
        puts $table "$other: not run on this database"
    }
}
close $table
puts [exec cat $kit_dir/margin.rpt]
