source [file join [file dirname [info script]] settings.tcl]

read_db $out/2_scan_swap.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails climb straight to topmetal1, because a metal5 strap layer in this grid blocks their stacks (PDN-0179)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 4.0}] -spacing [expr {$strap_tm1_pitch / 2.0 - $strap_tm1_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grid
# metal5 pairs every 16 um land on VDD! and VDDARRAY! in either orientation, and on VSS! everywhere
define_pdn_grid -name sram -macro -cells $sram_cell -halo $macro_keepout -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset $sram_m5_offset -spacing $sram_m5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
write_def $out/3_pdn.def
