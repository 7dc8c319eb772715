# clk and hclk are asynchronous. Every signal between them passes a two-flop synchronizer or is held until
# a synchronized request, so each crossing is bounded by one period of the receiving clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $hclk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
