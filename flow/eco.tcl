source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/11_route.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

# fill cells out, so that the repair has room
remove_fillers

# limits on extracted wires
# The estimates of the earlier stages miss some long nets whose detours only the routed layout shows, so
# slew and capacitance are repaired again on the slow corner's extraction.
global_route -start_incremental
extract_for_timing
repair_limits
detailed_placement
global_route -end_incremental

# setup and hold on extracted wires, the changed nets routed again
set eco_route_args [list -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -output_drc $out/12_eco_drc.rpt {*}$route_options]
if {$eco_setup_after_hold} {
    repair_extracted_by_corner $eco_setup_margin $eco_hold_margin $eco_rounds $eco_route_args
} else {
    repair_extracted $eco_setup_margin $eco_hold_margin $eco_rounds $eco_route_args
}

# fill again
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/12_antenna.rpt

write_spare_map $out/spares.csv
write_db $out/12_eco.odb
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
