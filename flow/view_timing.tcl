source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# parasitics from the corner's own copy of the rules, whose capacitance is scaled as sign-off scales it
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PNR_RULES_DIR)/$corner.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# constraints of the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# timing that the model is taken from
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_checks -from [get_clocks clk] -to [get_ports out_valid] -path_delay max

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
