# Quilotoa-RAB fill and hand-off views

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open $build_dir/$::env(ROUTED).odb
flow_set_rc
set block [ord::get_db_block]

# Every signal net with two or more pins carries wires
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  error "final: [llength $unwired] nets of $::env(ROUTED) carry no wires: [lrange $unwired 0 4]"
}

# Fill the empty sites
# Each flavour needs its own fillers beside its cells' implant.
set fillers {}
foreach vt $kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Give each net a name of its own
# Verilog keeps nets and instances in one name space, and the clock stage
# names each delay buffer ahead of a clone and its output net alike, so the
# netlist would declare both names twice.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared the name of an instance"

# Write the database, DEF and netlist
flow_write $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $build_dir/6_final.v -remove_cells $physical

# Extract parasitics for the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
