source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_ROUTER_OPTIONS)
source [file join [file dirname [info script]] timing.tcl]

foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $out/8_repair_place.odb
define_scenes
read_constraints
set_estimate_rc [scene_corners]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

# clk trunk up the spine
build_clock_trunk
detailed_placement
report_clock_trunk

# clock trees below the taps and on hclk
# The trunk cells are dont_touch, so the builder keeps them. Leaf clusters stop at 8 sinks, because the
# Liberty fanout limit of 8 binds the clock tree too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options
estimate_parasitics -placement
balance_clock_taps
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
report_clock_skew

# sram clocks ahead of their read flip-flops
# The read data leaves an SRAM 5.15 to 5.35 ns after its clock, so no SRAM clock may arrive after the clock of
# its read flip-flops.
feed_sram_clocks $sram_clock_lead $sram_clock_reach -placement
estimate_parasitics -placement
read_constraints
foreach scene {func_slow func_fast} {
    report_sram_clocks $scene
}

# setup, then hold at both corners and in both modes
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_clock_skew
foreach scene {func_slow func_fast} {
    report_sram_clocks $scene
}
report_scenes
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out/9_cts.odb
write_def $out/9_cts.def
