# timing models of B0 at 160 MHz
set clk_period 6.25
set hclk_period 10.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# The board side, clock uncertainty and on-chip variation of cwe_clocks.sdc are left out. A timing model would
# count the driving cell into every arc, and the chip applies its own margins to the model's arcs.

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port budgets
set constraints [file join [file dirname [info script]] ..]
source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

source [file join $constraints cwe_resets.sdc]
source [file join $constraints cwe_sample_ports.sdc]
source [file join $constraints cwe_ahb_ports.sdc]
source [file join $constraints cwe_scan_ports.sdc]
source [file join $constraints cwe_crossings.sdc]
