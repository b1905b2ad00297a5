# Quilotoa-RAB hand-off views of one corner and mode

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

# Load one corner only
# With both corners loaded the fast view takes the slow clock-to-output,
# which would hide hold misses at the chip level.
set corner $::env(CORNER)
define_corners $corner
foreach lib [kit_cell_libs [dict get $kit_corners $corner]] {
  read_liberty $lib
}
read_liberty $kit_sram_lib
read_db $build_dir/6_final.odb
flow_set_rc
set ::clock_tree_built 1
set handoff $build_dir/handoff
file mkdir $handoff

# Write the abstract once
set mode $::env(MODE)
if {$corner eq "slow" && $mode eq "full"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}

# Write the timing model
read_spef $build_dir/6_final.spef
flow_read_sdc $mode
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $handoff/${design}_${mode}_$corner.lib
puts "handoff: wrote ${design}_${mode}_$corner.lib"
