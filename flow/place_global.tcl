source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/3_pdn.odb
read_sdc $sdc_file
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# global placement
# the placer buffers and sizes while it times, which is kept out so the utilization stays that of the netlist
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# congestion
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/4_congestion.rpt

write_db $out/4_place_global.odb
write_def $out/4_place_global.def
