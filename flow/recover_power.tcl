source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/12_eco.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

# the margin is the revision's own, so a revision without one stops here
if {![info exists recover_setup_margin]} {
    error "recover_power: the settings give no recover_setup_margin"
}
if {![info exists recover_power_percent]} {
    set recover_power_percent 100
}

remove_fillers

# cells that keep their size
# The clock cells, the clock gates and the read flip-flops of the SRAMs hold the clock latencies and the
# read timing that the tree and its balance were built for, and the spares keep the sizes that the change
# scripts count on. Cells that are dont_touch already stay so, and the rest are released again at the end.
set block [ord::get_db_block]
set kept {}
foreach sram [sram_instances] {
    foreach pin [read_flop_clocks $sram] {
        lappend kept [$block findInst [regsub {/CLK$} $pin {}]]
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend kept $inst
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend kept $inst
            break
        }
    }
}
set released {}
foreach inst [lsort -unique $kept] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend released $inst
    }
}
puts "recover_power: [llength [lsort -unique $kept]] cells keep their size, [llength $released] of them held here"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}

# smaller cells where setup keeps the margin, on the slow corner's extraction
global_route -start_incremental
extract_for_timing
puts [format "recover_power: before, worst setup func slow %.4f ns" [scene_slack func_slow max]]
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
puts [format "recover_power: after, worst setup func slow %.4f ns" [scene_slack func_slow max]]
detailed_placement
global_route -end_incremental

# resized cells and the nets that touch them, routed again
set resized {}
set nets {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] eq [[$inst getMaster] getName]} {
        continue
    }
    lappend resized [list [$inst getName] [dict get $masters $inst] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend nets [$iterm getNet]
        }
    }
}
set nets [lsort -unique $nets]
puts "recover_power: [llength $resized] cells resized, [llength $nets] nets routed again"
set record [open $out/13_recover.csv w]
puts $record "instance,cell_before,cell_after"
foreach row $resized {
    puts $record [join $row ,]
}
close $record

# The wires of the resized cells' nets are taken out, since the new pins seldom lie where the old ones were.
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set recover_route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $out/13_recover_drc.rpt {*}$route_options]
detailed_route {*}$recover_route_args

# limits, then hold at the fast corner and setup again, as the repair of the routed layout does them
if {$eco_setup_after_hold} {
    repair_extracted_by_corner $eco_setup_margin $eco_hold_margin $eco_rounds $recover_route_args
} else {
    repair_extracted $eco_setup_margin $eco_hold_margin $eco_rounds $recover_route_args
}

foreach inst $released {
    $inst setDoNotTouch 0
}

# fill again
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/13_antenna.rpt

write_spare_map $out/spares.csv
write_db $out/13_recover.odb
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# final timing on each corner's own extraction, as sign-off reads it
extract_corners $out/parasitics
read_constraints
report_design_area
report_clock_skew
report_scenes
write_scene_slack $out/final_slack.csv
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
