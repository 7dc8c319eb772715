# revision B0: the A1 function at 160 MHz in the A0 outline

# floorplan
# The outline is A0's, so placed utilization follows from the netlist. The trial synthesis for 6.25 ns
# placed at 48.86%, and the band is one point either side of it.
set utilization_min 0.479
set utilization_max 0.499

# repair of the routed layout
set eco_setup_after_hold 1
