# rst_n is asserted without a clock and released through the two-flop reset synchronizer, so only its wire to
# the synchronizer (and to the bypass in test mode) is bounded, by one period of clk, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# hresetn is released on an hclk edge by the fabric and clears the slave's flip-flops directly, so it is
# budgeted like the bus inputs and its recovery and removal are timed.
set_input_delay {*}$fabric_edge -max 4.5 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]
