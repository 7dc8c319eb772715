set clk_period 6.25
set hclk_period 10.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

source [file join [file dirname [info script]] .. cwe_clocks.sdc]

# functional mode: no shift, reset synchronizers and SRAMs in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port budgets count from the mean clock arrival at the registers, once the tree is built
source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

source [file join [file dirname [info script]] .. cwe_resets.sdc]
source [file join [file dirname [info script]] .. cwe_sample_ports.sdc]
source [file join [file dirname [info script]] .. cwe_ahb_ports.sdc]
source [file join [file dirname [info script]] .. cwe_scan_ports.sdc]
source [file join [file dirname [info script]] .. cwe_crossings.sdc]
