source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/10_global_route.odb
define_scenes
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
set_thread_count $route_threads

# fill
# plain fill cells only, because the decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/11_route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -verbose 1 {*}$route_options
check_antennas -report_file $out/11_antenna.rpt

write_db $out/11_route.odb

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_scenes
report_tns
