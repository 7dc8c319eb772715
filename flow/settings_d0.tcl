# revision D0: C0 with clock gating, read after flow/settings_c0.tcl, whose floorplan, macro slots, pins,
# grid and clock trunk it keeps

# floorplan
# The band is one point either side of the trial placement of the gated netlist (62.64%), as C0 takes one
# point either side of its own. The gates replace the hold logic of about 2,500 flip-flops, so D0 places
# 2.7 points below C0 in the same core.
set utilization_min 0.616
set utilization_max 0.636

# spares
# The share is held on the routed cell area, and D0 takes the fraction of A0 and B0 for the dense groups
# and the grid alike, above C0's 0.022 (2.38% routed). In C0's core the shifted grid sets most of the
# count: the gated netlist took 124 groups at 0.025 and 123 at 0.023, 2.53% routed either way.
set spare_fraction 0.025
set spare_grid_fraction 0.025

# clock gates
# Each gate is placed at the centroid of its flip-flops before legalizing.
set clock_gate_centroids 1

# routing
# D0's layout is routed on the four threads that its other stages use, so that a rebuild repeats it.
set route_threads 4

# sizing recovery
# Cells are downsized only while every path keeps 0.40 ns of setup at the slow corner, above C0's worst class
# of +0.381 ns at sign-off and +0.338 ns on the flow's extraction.
set recover_setup_margin 0.40
