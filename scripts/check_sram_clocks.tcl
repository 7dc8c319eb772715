# exit 1 on an SRAM clock later than its earliest read flip-flop, 2 when an input is missing
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set database $::env(CHECK_DB)
set spef_dir $::env(CHECK_SPEF_DIR)
set spefs [dict create slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]
foreach path [concat $database [dict values $spefs]] {
    if {![file exists $path]} {
        puts "check_sram_clocks: cannot read $path"
        exit 2
    }
}

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $database
dict for {corner path} $spefs {
    read_spef -name $corner $path
}
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}
set ::clock_tree_built 1
read_constraints

if {[llength [sram_instances]] != 8} {
    puts "check_sram_clocks: found [llength [sram_instances]] SRAMs, expected 8"
    exit 2
}
set late 0
foreach scene {func_slow func_fast} {
    incr late [report_sram_clocks $scene]
}
if {$late} {
    puts "check_sram_clocks: FAIL, $late late SRAM clocks over the two corners"
    exit 1
}
puts "check_sram_clocks: PASS"
