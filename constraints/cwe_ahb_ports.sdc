set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fabric_edge -max 4.5 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_edge -max 4.5 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs
