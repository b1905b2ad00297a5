# Quilotoa-RAB egress interface on clk_core

set egress_budget [dict get {full 400.0 reduced 600.0} $rab_mode]
set egress_outputs [get_ports {egress_valid egress_data* egress_ctx* egress_seq* egress_pair egress_beat* egress_eop*}]
set egress_inputs [get_ports egress_ready]

# Budgets from the core registers
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max $egress_budget $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs
set_input_delay {*}$core -max $egress_budget $egress_inputs
set_input_delay {*}$core -min 0.0 $egress_inputs

# Budgets at the receiver, which captures with egress_clk as it leaves the pin
set_output_delay -clock egress_clk -max $egress_budget -add_delay $egress_outputs
set_output_delay -clock egress_clk -min 0.0 -add_delay $egress_outputs
set_input_delay -clock egress_clk -max $egress_budget -add_delay $egress_inputs
set_input_delay -clock egress_clk -min 0.0 -add_delay $egress_inputs
