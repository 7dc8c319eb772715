source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/7_place_detail.odb
read_sdc $sdc_file
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_estimate_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# setup at the slow corner, clocks still ideal
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100

# legalize the new buffers and resized cells
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
foreach clock {clk hclk} {
    report_checks -path_delay max -path_group $clock -fields {slew cap fanout} -digits 3
    report_checks -path_delay max -path_group $clock -format end -group_path_count 10
}
report_checks -path_delay max -path_group asynchronous -format end -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_spare_map $out/spares.csv
write_db $out/8_repair_place.odb
write_def $out/8_repair_place.def
write_verilog $out/8_repair_place.v
