source flow/common.tcl

# The flow's own replacement, because scan_replace and execute_dft_plan do not handle ASAP7's QN-only scan flops.
load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# REPLACEMENT
# Every rising-edge flop becomes SDFH and every falling-edge flop SDFL, of the same drive and in LVT, keeping
# CLK, D and QN. Synchronizer flops stay as they are, and so do clock gates. Any other register is an error,
# since it would be left out of the chains unseen.
set exclude $::env(SCAN_EXCLUDE)
set replaced 0
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavor]} {
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[[$inst getMaster] isSequential] && ![string match $exclude [$inst getName]]} {
            error "register [$inst getName] of $master has no scan replacement"
        }
        continue
    }
    if {[string match $exclude [$inst getName]]} {
        incr excluded
        continue
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr replaced
}
puts "scan replacement: $replaced flops replaced, $excluded synchronizer flops left out"

global_connect
save_stage 4_scan
