# options of the router beyond OpenROAD's own, for the layout stages in flow/

# the tree builder bounds skew, its reserve for routing included
set cts_options [list -max_skew $cts_max_skew]

# the detailed route stops with its violations left once the time is spent, rather than running on
set route_options [list -droute_time_limit $route_time_limit]

# The timer takes the extraction at once, with every net priced exactly, at the slow corner.
proc extract_for_timing {} {
    global corner_rules
    extract_parasitics -for_timing -exact -ext_model_file [dict get $corner_rules slow]
}

# Repair of limits, setup and hold on the extracted layout. Each round routes the changed nets, extracts
# them again and is undone if it made timing worse. The repair extracts one corner for every scene, so it
# runs twice: setup and limits on the slow corner's extraction, then hold on the fast corner's, where the
# fast corner's hold is read with its own capacitance.
proc repair_extracted {setup_margin hold_margin rounds route_args} {
    global corner_rules repair_slew_margin repair_cap_margin
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold \
        -extract_args [list -exact -ext_model_file [dict get $corner_rules slow]] \
        -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
        -route_args $route_args
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args [list -exact -ext_model_file [dict get $corner_rules fast]] \
        -route_args $route_args
}

# The hold round above limits its hold repair by slow-corner setup read on the fast corner's wires. This
# order lets the hold repair on the fast corner's extraction break setup as read there, and then repairs
# setup again on the slow corner's, so that the last setup repair reads slow-corner wires.
proc repair_extracted_by_corner {setup_margin hold_margin rounds route_args} {
    global corner_rules repair_slew_margin repair_cap_margin
    set slow [list -exact -ext_model_file [dict get $corner_rules slow]]
    set fast [list -exact -ext_model_file [dict get $corner_rules fast]]
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold -extract_args $slow \
        -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] \
        -route_args $route_args
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -skip_design -extract_args $fast \
        -hold_args {-allow_setup_violations} -route_args $route_args
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -skip_hold -skip_design -extract_args $slow \
        -route_args $route_args
}
