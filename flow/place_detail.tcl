source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/6_scan_stitch.odb
read_sdc $sdc_file
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_estimate_rc

# clock gates at the centroid of their flip-flops
# A revision that sets clock_gate_centroids moves each gate there before legalizing, so that its gated clock
# stays short and the tree below it starts among its sinks.
if {[info exists clock_gate_centroids] && $clock_gate_centroids} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match *slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set x 0.0
        set y 0.0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
        if {$sinks == 0} {
            error "place_detail: clock gate [$inst getName] drives no sink"
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {round($x / $sinks - $width / 2.0)}] [expr {round($y / $sinks - $height / 2.0)}]
        incr moved
    }
    puts "place_detail: $moved clock gates moved to the centroid of their flip-flops"
}

# lookup flip-flops among four spare groups
# A revision that sets lookup_spare_centre moves the lookup flip-flops of lanes 0 and 8 to the centre of the
# four spare multiplexers nearest them before legalizing. The metal change for a clip bit one cycle late
# (C1) puts one multiplexer ahead of each of them, and where the placer leaves them near one corner of the
# square of spare groups around them, the farthest group lies beyond the spares' reach.
if {[info exists lookup_spare_centre] && $lookup_spare_centre} {
    set block [ord::get_db_block]
    set flops {}
    foreach register {u_delay_line.clip_a u_delay_line.clip_b u_delay_line.valid_a[0] u_delay_line.valid_b[0]} {
        set found {}
        foreach inst [$block getInsts] {
            if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "place_detail: [llength $found] cells for the register $register"
        }
        lappend flops [lindex $found 0]
    }
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set x [expr {$x + $fx / 4.0}]
        set y [expr {$y + $fy / 4.0}]
    }
    set ranked {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
            lassign [$inst getLocation] mx my
            lappend ranked [list $inst [expr {abs($mx - $x) + abs($my - $y)}]]
        }
    }
    if {[llength $ranked] < 4} {
        error "place_detail: [llength $ranked] spare multiplexers, four needed"
    }
    set muxes [lmap pick [lrange [lsort -real -index 1 $ranked] 0 3] {lindex $pick 0}]
    set cx 0.0
    set cy 0.0
    foreach mux $muxes {
        lassign [$mux getLocation] mx my
        set cx [expr {$cx + $mx / 4.0}]
        set cy [expr {$cy + $my / 4.0}]
    }
    set far 0.0
    foreach mux $muxes {
        lassign [$mux getLocation] mx my
        set far [expr {max($far, abs($mx - $cx) + abs($my - $cy))}]
    }
    foreach flop $flops {
        $flop setLocation [expr {round($cx)}] [expr {round($cy)}]
    }
    set dbu [$block getDefUnits]
    puts [format "place_detail: 4 lookup flip-flops moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um from the farthest of %s" \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$far / $dbu}] \
        [join [lmap mux $muxes {$mux getName}] ", "]]
}

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# utilization before repair and the clock tree
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "place_detail: cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"
puts "place_detail: utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
report_design_area

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -path_group $clock -format end -group_path_count 5
    report_checks -path_delay min -path_group $clock -format end -group_path_count 5
}
report_checks -path_delay max -path_group asynchronous -format end -group_path_count 3

write_spare_map $out/spares.csv
write_db $out/7_place_detail.odb
write_def $out/7_place_detail.def
write_verilog $out/7_place_detail.v
