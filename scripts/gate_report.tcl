source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set database $::env(GATE_DB)
set spef $::env(GATE_SPEF)
set corner $::env(GATE_CORNER)
foreach path [list $database $spef $sdc_file] {
    if {![file exists $path]} {
        puts "gate_report: cannot read $path"
        exit 2
    }
}
if {$corner eq "slow"} {
    set libs $slow_libs
    set delay max
} elseif {$corner eq "fast"} {
    set libs $fast_libs
    set delay min
} else {
    puts "gate_report: corner $corner is neither slow nor fast"
    exit 2
}

foreach lib $libs {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# each gate against the flip-flops below it
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set gates 0
set worst_offset 0.0
set worst_spread 0.0
set failed 0
foreach inst [$block getInsts] {
    if {![string match *slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set pins [tree_flop_clocks [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} {
        puts "gate_report: [$inst getName] clocks no flip-flop"
        set failed 1
        continue
    }
    set points {}
    foreach pin $pins {
        set flop [$block findInst [regsub {/CLK$} $pin {}]]
        set box [$flop getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x 0.0
    set y 0.0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set offset [expr {hypot($gate_x - $x, $gate_y - $y)}]
    set spread 0.0
    foreach {px py} $points {
        set spread [expr {max($spread, hypot($px - $gate_x, $py - $gate_y))}]
    }
    puts [format "gate_report: gate %-58s %4d flip-flops, %7.1f um from their centroid, farthest %7.1f um" \
        [$inst getName] $count $offset $spread]
    set worst_offset [expr {max($worst_offset, $offset)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    incr gates
}
puts [format "gate_report: %d gates, at most %.1f um from the centroid of their flip-flops, flip-flops at most %.1f um away" \
    $gates $worst_offset $worst_spread]

# classes of the gated design at this corner
set enables [get_pins -hierarchical *u_cell/GATE]
set srams [get_cells -hierarchical *u_macro]
set bank_inputs [get_pins -of_objects [get_cells -hierarchical u_correlator.u_cv*.u_macro] -filter "direction == input"]
set classes [list \
    "whole design" {} \
    "clock gate enables" [list -to $enables] \
    "covariance bank inputs" [list -to $bank_inputs] \
    "correlator write data" [list -to [get_pins -hierarchical u_correlator.bank_din*/D]] \
    "SRAM read registers" [list -from [get_pins -of_objects $srams -filter "direction == output"]]]
foreach {class options} $classes {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options]
    if {![llength $paths]} {
        puts "gate_report: no path in class $class"
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    puts [format "gate_report: %s %s %-26s %8.3f ns  %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $class \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit $failed
