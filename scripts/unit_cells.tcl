yosys -import

# The design with its hierarchy kept, mapped to the SS cells of every flavor as the flow's synthesis maps it,
# so that each unit's cell count can be read apart.
set platform_dir $::env(PLATFORM_DIR)
set units_dir $::env(UNITS_DIR)
set libraries {}
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
set liberty_args {}
foreach library $libraries {
    read_liberty -lib -overwrite $library
    lappend liberty_args -liberty $library
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
    lappend dont_use -dont_use $pattern
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top horehound {*}$::env(VERILOG_FILES)
hierarchy -check -top horehound
synth -top horehound -noabc
dfflibmap {*}$liberty_args {*}$dont_use
abc -D 943 {*}$liberty_args {*}$dont_use
opt_clean -purge
tee -o $units_dir/stat.json stat -json {*}$liberty_args -top horehound
