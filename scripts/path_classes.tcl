# worst func-mode setup slack of each path class of the budget table, at the slow corner on a sign-off
# extraction, or on the placement estimate of the flow where no SPEF is given
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set database $::env(CLASS_DB)
set spef $::env(CLASS_SPEF)
foreach path [concat $database [expr {$spef eq "" ? {} : $spef}] $sdc_file] {
    if {![file exists $path]} {
        puts "path_classes: cannot read $path"
        exit 2
    }
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $database
if {$spef eq ""} {
    set_estimate_rc
    estimate_parasitics -placement
} else {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

set srams [get_cells -hierarchical *u_macro]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# class, then the options of report_checks that select it
set classes [list \
    "SRAM read to read flip-flop" [list -from $sram_outputs] \
    "SRAM inputs" [list -to $sram_inputs] \
    "power iteration" [list -to [get_pins -hierarchical u_power_iter.*/D]] \
    "correlator accumulate" [list -to [get_pins -hierarchical u_correlator.bank_din*/D]] \
    "combiner" [list -to [get_pins -hierarchical u_combiner.*/D]] \
    "capture and operand registers" [list -to [get_pins -hierarchical u_capture.*/D]] \
    "snapshot inputs" [list -from [get_ports {snap_data[*] snap_valid snap_clip}]] \
    "combined outputs" [list -to [get_ports {out_valid out_i[*] out_q[*]}]] \
    "AHB slave and register file" [list -to [get_pins -hierarchical u_ahb_regs.*/D]]]

puts [format "path_classes: %-32s %9s  %s" class slack endpoint]
set failed 0
foreach {class options} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {![llength $paths]} {
        puts "path_classes: no path in class $class"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    puts [format "path_classes: %-32s %9.3f  %s -> %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit $failed
