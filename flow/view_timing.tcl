source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_OUT)

# The SRAM's fast view is characterized at -55 C, against -40 C for the cells.
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_cell}_[dict get $sram_corners $corner].lib
read_db $::env(VIEW_DB)

# parasitics
# The kit's rules hold a single model, so every corner gets the same wires and differs in its cells alone.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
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
