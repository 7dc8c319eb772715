# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_cell.lef

# The layout times with the cell Liberty that sign-off reads, the open flow platform's copy of the kit's
# cells (revision 0.1.3), and with the kit's SRAM views. The kit's own cell Liberty (revision 0.1.4) read
# the worst setup path 0.15 ns slower than sign-off on the same parasitics.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
    $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libs [list \
    $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set site CoreSite

# parasitics at sign-off's corners
# Sign-off extracts with the kit's nominal rules and gives the slow corner 12% more capacitance and the fast
# corner 12% less. The routed stages extract from copies of the rules scaled the same way. The estimated
# stages take layer values fitted to sign-off's slow-corner extraction of a routed layout (layer_rc.tcl),
# with the fast corner's capacitance scaled down by 0.88 / 1.12.
set corner_rules [dict create \
    slow $::env(PNR_RULES_DIR)/slow_1p08V_125C.rules \
    fast $::env(PNR_RULES_DIR)/fast_1p32V_m40C.rules]
source [file join [file dirname [info script]] layer_rc.tcl]
set ocv_derate 0.05

# stage inputs and outputs
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set out $::env(PNR_OUT)
set top cwe

# floorplan
# The core is frozen with the RTL at 280 rows, the size that the specification derives for 48% placed
# utilization. The floorplan stops if the netlist would leave the band around it.
set core_rows 280
set utilization_min 0.475
set utilization_max 0.495
# Spare groups are counted on the placed cell area, which repair and the clock tree grow by about 13% before
# closure. A share of 2.5% placed keeps the routed share above 2%.
set spare_fraction 0.025
set die_margin_y 7.56
set die_margin_x 15.36
set south_band_fraction 0.200
set north_band_fraction 0.0905
set macro_keepout 5.0
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# macro slots: column, pair position, orientation
set macro_slots {
    dl0 {west south_low R0}
    dl1 {west south_high MX}
    dl2 {east south_low R0}
    dl3 {east south_high MX}
    cv0 {west north_low R0}
    cv1 {west north_high MX}
    cv2 {east north_low R0}
    cv3 {east north_high MX}
}

# tracks and layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layer_min Metal2
set signal_layer_max Metal5

# pins, west to east on the south edge
set pin_layer Metal2
set pin_size {0.20 0.80}
set snapshot_end_fraction 0.786
set centre_pin_pitch 4.8
set centre_pin_fraction 0.5
set pin_group_gap 9.6
set pin_groups {
    lanes_low {snap_data[0:127]}
    centre {snap_valid snap_clip clk rst_n}
    lanes_high {snap_data[128:255]}
    tail {
        out_valid out_i[0:15] out_q[0:15]
        hclk hresetn ahb_hsel ahb_haddr[0:7] ahb_htrans[0:1] ahb_hwrite ahb_hsize[0:2] ahb_hready
        ahb_hwdata[0:31] ahb_hrdata[0:31] ahb_hreadyout ahb_hresp
        scan_en test_mode scan_in[0:7] scan_out[0:7]
    }
}

# power grid
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set sram_m5_width 2.0
set sram_m5_pitch 16.0
set sram_m5_spacing 6.0
set sram_m5_offset 3.0

# scan
set scan_chain_count 8
set scan_sync_patterns {*_sync.*}
set scan_tail_budget 500

# spares
set spare_flop sg13g2_sdfrbp_1
set spare_gates {sg13g2_and2_1 sg13g2_or2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set spare_dense_units {u_capture u_ctrl u_combiner u_ahb_regs}
# The dense groups and the grid take the share of release 1.2, so that their places stay as they were. The
# groups beyond it go to the emptiest open sites over the dense units, where they move the fewest cells.
set spare_grid_fraction 0.022
set spare_hclk_units {u_ahb_regs u_cdc}
set spare_grid_shift 0

# placement
set read_flop_band 20.0
set read_flop_bits 4
set place_density 0.60
set repair_slew_margin 60
set repair_cap_margin 20
set repair_setup_margin 0.03
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# clock trunk, taps and the trees below them
set clock_trunk_buffer sg13g2_buf_16
set clock_root_rise 10.0
set clock_tap_span 300.0
set clock_row_gap 20.0
set clock_tap_min_band 0.0
set clock_tap_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_tap_delay_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_tap_sample 300

# clock tree and timing repair behind it
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_setup_margin 0.03
set cts_hold_margin 0.03
set route_setup_margin 0.06
set route_hold_margin 0.03
set sram_clock_lead 0.05
set sram_clock_reach 150
set sram_clock_buffer sg13g2_buf_8

# routing
set route_threads 8
set route_time_limit 5400
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# repair of the routed layout
set eco_rounds 3
set eco_setup_margin 0.32
set eco_hold_margin 0.02
set eco_setup_after_hold 0

# settings of another revision, which replace those above, in the order given
if {[info exists ::env(PNR_REVISION_SETTINGS)]} {
    foreach file $::env(PNR_REVISION_SETTINGS) {
        source $file
    }
}
