# REGISTER ARRAY NAMES
# Synthesis reads the RTL with --no-implicit-memories, so a register array comes in as one flat vector
# (absolute_across[58]). The sign-off's RTL read keeps it as a memory, names that bit absolute_across[0][10] and pairs
# registers by name, so every array bit is renamed here, before any pass derives a cell name from it.
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(DESIGN_NAME)]
foreach argument $::env(SYNTH_SLANG_ARGS) {
    if {$argument ne "--no-implicit-memories"} {
        lappend slang_args $argument
    }
}
set liberty_args {}
foreach path $::env(LIB_FILES) {
    lappend liberty_args --liberty $path
}
set array_names [file dirname [info script]]/../scripts/array_names.py
set split_script $::env(OBJECTS_DIR)/array_split.ys
set names_table $::env(REPORTS_DIR)/array_names.tsv
puts [exec python3 $array_names plan --yosys $::env(YOSYS_EXE) --top $::env(DESIGN_NAME) --script $split_script \
    --table $names_table {*}$liberty_args -- {*}$slang_args {*}$::env(VERILOG_FILES)]

script $split_script
write_rtlil $::env(OBJECTS_DIR)/array_split.rtlil
puts [exec python3 $array_names apply --table $names_table $::env(OBJECTS_DIR)/array_split.rtlil \
    $::env(OBJECTS_DIR)/array_named.rtlil]
design -reset
read_rtlil $::env(OBJECTS_DIR)/array_named.rtlil
