source flow/common.tcl

load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M9 straps run north to south, cross every rail and drop to it through a via
# stack, and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.2 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# MACRO GRIDS
# A flat macro's M4 supply stripes run north to south. M8 straps run west to east over each flat macro, drop to
# those stripes through M5, M6 and M7, and join the M9 straps above. The M8 straps stay over the macros,
# because pdngen takes M8 over the channel for a layer the rails must reach and reports them unconnected.
# An upright TA macro keeps its stripes west to east, and the M9 straps cross them directly.
# The stacks' cuts stand 0.34 by 0.08 apart, since pdngen's default 34 nm between V6 cuts breaks the V6 rule,
# and the V8 cuts 0.114 apart, since its default array fails the GDS check.
define_pdn_grid -name sram_flat -macro -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0} \
    -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_stripe -grid sram_flat -layer M8 -width 1.2 -spacing 1.2 -pitch 4.8 -offset 1.0
add_pdn_connect -grid sram_flat -layers {M4 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram_flat -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram_upright -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} \
    -cells {fakeram7_64x28} -voltage_domains CORE
add_pdn_connect -grid sram_upright -layers {M4 M9} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $flow_dir/reports/pdn_failed_vias.rpt

save_stage 3_pdn
