# revision C0: the A1 function at A0's clocks in a 2:1 outline at 65% utilization

# floorplan
# The specification derives 242 rows from the trial netlist's sized area, the row count nearest 65%.
# The band is one point either side of the trial placement (65.12%), within 64% to 66%.
set core_rows 242
set utilization_min 0.641
set utilization_max 0.660

# macro slots: one column of four back-to-back pairs, 260 um from the west core edge, delay lines lowest
# Every band opens at both ends, because a band open at one end could not carry the nets of its strips'
# pins in the trial. Each pair stands above a band of the given rows, and the rows left above the last pair
# form the north band.
set pair_bands {16 23 23 23}
set macro_slots {
    dl0 {260 pair0_low R0}
    dl1 {260 pair0_high MX}
    dl2 {260 pair1_low R0}
    dl3 {260 pair1_high MX}
    cv0 {260 pair2_low R0}
    cv1 {260 pair2_high MX}
    cv2 {260 pair3_low R0}
    cv3 {260 pair3_high MX}
}

# pins
# clk enters just east of the column, at the foot of the clock trunk
set centre_pin_fraction 0.585

# placement
# The average standard-cell density outside the strips and keep-outs is about 57%.
set place_density 0.66

# spares
# C0 keeps the spare count that it was first built with.
set spare_fraction 0.022
# The bands between the pairs are lower than the grid pitch, so grid points that fall on a strip move into
# the nearest band.
set spare_grid_shift 1
set lookup_spare_centre 1

# clock trunk
# The root may drive eight taps, the fanout limit of the cell Liberty, so the 49 um north band takes the tap
# of the row of strips below it.
set clock_tap_min_band 55.0

# repair of the routed layout
set eco_setup_after_hold 1
