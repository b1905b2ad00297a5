# Quilotoa-RAB shift mode

set rab_mode shift
source sdc/rab_clocks.sdc

# Scan shift
# test_mode high puts scan_clk on every domain, and scan_en high selects the
# scan inputs of every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while the chains shift, so the
# asynchronous clears of the clock mux legs and the egress valid bits stay
# inactive and no reset reaches a chain through the test bypass.
set_case_analysis 1 [get_ports {fab_rst_n core_rst_n}]

source sdc/rab_boundary.sdc
source /opt/signoff/sdc.tcl
source sdc/rab_test.sdc
source sdc/rab_crossings.sdc
