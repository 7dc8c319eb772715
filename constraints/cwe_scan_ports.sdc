# Chains 0 to 6 hold clk flip-flops and chain 7 the hclk ones, so each scan port is timed against the
# clock of its own chain. Every mode gives the ports a quarter of the period, which is 10 ns in shift.
set scan_budget_clk [expr {0.25 * $clk_period}]
set scan_budget_hclk [expr {0.25 * $hclk_period}]

set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sample_edge -max $scan_budget_clk $sample_scan_in
set_input_delay {*}$sample_edge -min 0.0 $sample_scan_in
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sample_edge -max $scan_budget_clk $sample_scan_out
set_output_delay {*}$sample_edge -min 0.0 $sample_scan_out

set_input_delay {*}$fabric_edge -max $scan_budget_hclk [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $scan_budget_hclk [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]
