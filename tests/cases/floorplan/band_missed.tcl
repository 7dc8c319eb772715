set utilization_min 0.500
set utilization_max 0.520
