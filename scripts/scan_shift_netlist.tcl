# Netlist of a database for the scan shift simulation

source flow/lib/kit.tcl
source flow/lib/flow.tcl

# Read the database with both corners' Liberty, as the flow does
flow_open $::env(DATABASE)
set netlist $::env(NETLIST)
file mkdir [file dirname $netlist]

# Write the logic only
# Fillers, decaps and taps have no function. Tie cells stay.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $netlist
puts "scan_shift: wrote $netlist from $::env(DATABASE), without [llength [lsort -unique $physical]] kinds of physical cell"
