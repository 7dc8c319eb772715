# snapshot bus
set snapshot_inputs [get_ports {snap_data[*] snap_valid snap_clip}]
set_input_delay {*}$sample_edge -max 3.3 $snapshot_inputs
set_input_delay {*}$sample_edge -min 0.0 $snapshot_inputs

# combined output
set combined_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$sample_edge -max 3.7 $combined_outputs
set_output_delay {*}$sample_edge -min 0.0 $combined_outputs
