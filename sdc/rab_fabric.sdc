# Quilotoa-RAB fabric interface on clk_fab

set fabric [at_mean_arrival clk_fab]

# Planes
set plane_inputs [get_ports {plane?_valid plane?_sop plane?_eop plane?_ctx* plane?_seq* plane?_data*}]
set_input_delay {*}$fabric -max 500.0 $plane_inputs
set_input_delay {*}$fabric -min 0.0 $plane_inputs
set plane_outputs [get_ports {plane?_credit plane_release_*}]
set_output_delay {*}$fabric -max 550.0 $plane_outputs
set_output_delay {*}$fabric -min 0.0 $plane_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 550.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}$fabric -max 550.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs
