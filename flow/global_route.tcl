source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/9_cts.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/10_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the global routes
repair_limits
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# sram clocks again, on routed wires
# The placement estimate does not see the detours round the strips, which can take the lead back. A pin that
# moves makes its SRAM inputs need more hold, so hold is repaired once more.
if {[feed_sram_clocks $sram_clock_lead $sram_clock_reach -global_routing]} {
    estimate_parasitics -global_routing
    read_constraints
    repair_timing -hold -hold_margin $route_hold_margin
}

# routes of the repaired nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/10_congestion.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_design_area
report_clock_skew
foreach scene {func_slow func_fast} {
    report_sram_clocks $scene
}
report_scenes
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/10_global_route.odb
write_def $out/10_global_route.def
