# Quilotoa-RAB reduced mode

set rab_mode reduced
source sdc/rab_clocks.sdc

# Functional operation at 750 MHz
# test_mode low keeps scan_clk out of both domains, and scan_en low keeps the
# chains off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/rab_boundary.sdc
source /opt/signoff/sdc.tcl
source sdc/rab_fabric.sdc
source sdc/rab_egress.sdc
source sdc/rab_test.sdc
source sdc/rab_crossings.sdc
