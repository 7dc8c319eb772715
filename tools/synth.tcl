# arguments: output folder, defines as name=value,name=value or -, sources
set out [lindex $argv 0]
set defines [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

# libraries, the SRAM last because the first sets the units
# Release 1.0 maps with the kit's cell Liberty; B0 names the copy that its layout and sign-off read.
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_CELL_LIB)] && $::env(SYNTH_CELL_LIB) ne ""} {
    set cell_lib $::env(SYNTH_CELL_LIB)
}
read_liberty $cell_lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Scan flip-flops, latches and delay cells are left to the layout flow, which swaps flip-flops for scan ones
# after the floorplan and repairs hold. Clock gates come only from the RTL's wrapper. Three-state, fill,
# decap and pad cells have no place in the block.
set_dont_use -quiet {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn* sg13g2_einvn* sg13g2_fill* sg13g2_decap* sg13g2_antennanp sg13g2_sighold
    sg13g2_IOPad*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_thread_count 4

# Registers keep the names and polarity of the RTL, also where two are equal or one is constant after
# reset, so that the equivalence check of the layout pairs them and the A1 patch finds them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set read_options [list -top cwe -include rtl]
if {$defines ne "-"} {
    foreach pair [split $defines ,] { lappend read_options -define $pair }
}
read_rtl {*}$read_options $sources

set_reset_inputs {rst_n hresetn}
set sdc_file constraints/cwe_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# The clock gates are instantiated in cwe_clock_gate as u_cell. One whose enable is constant in some
# configuration would otherwise become a plain wire, and the capture register needs every gate in A1.
set clock_gates [get_cells -hierarchical *.u_cell]
if {![llength $clock_gates]} { error "no instantiated clock gate found" }
set_dont_touch $clock_gates

synthesize -effort medium -stages $out/stages

# nets that the metal-only respin connects to spare gates
foreach name {accept aligned_clip out_sat} {
    set found [get_nets -quiet -hierarchical *$name]
    if {![llength $found]} { error "net $name did not survive synthesis" }
    puts "kept net: [get_full_name [lindex $found 0]]"
}

write_netlist $out/cwe_synth.v
report_cell_usage > $out/cwe_synth.cells.txt
report_design_area > $out/cwe_synth.area.txt
report_estimate -path_count 4 > $out/cwe_synth.estimate.txt
report_results > $out/cwe_synth.results.txt
