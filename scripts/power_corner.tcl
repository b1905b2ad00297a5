# Block power at one corner

source flow/lib/kit.tcl
source flow/quilotoa_rab/setup.tcl

set corner $::env(CORNER)
set activity $::env(ACTIVITY)
set sram_mw 5.0
puts "power_corner: corner $corner, activity from $activity"

# Read the corner and the final database
if {![file exists $activity]} {
  error "power_corner: no activity file $activity, so run signoff's power check first"
}
foreach lib [kit_cell_libs $corner] {
  read_liberty $lib
}

# Read the SRAM with a combinational clock-to-output arc
# The timer keeps no user activity on an output that has a rising_edge arc,
# so the read data would lose the workload's activity. The arc counts for
# timing only.
set input [open $kit_sram_lib r]
set text [read $input]
close $input
if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] != 1} {
  error "power_corner: expected one clock-to-output arc in $kit_sram_lib"
}
file mkdir $build_dir/power
set sram_lib $build_dir/power/[file tail $kit_sram_lib]
set output [open $sram_lib w]
puts -nonewline $output $text
close $output
read_liberty $sram_lib
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Annotate the workload's activity
# The file sets every pin's density and duty from the sign-off workload run,
# with the port loads of sign-off's power check (5 fF).
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load -pin_load 0.005 [all_outputs]
namespace eval ::so {}
source $activity

# Sum standard cells and SRAMs apart
set cells {0.0 0.0 0.0}
set srams 0
set unannotated 0
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set power [sta::instance_power $instance [sta::cmd_scene]]
  if {$cell eq "fakeram_256x128"} {
    incr srams
    continue
  }
  set cells [lmap total $cells value [lrange $power 0 2] {expr {$total + $value}}]
}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
    if {[incr unannotated] <= 5} {
      puts "power_corner: no activity on [get_full_name $pin]"
    }
  }
}
if {$unannotated} {
  error "power_corner: $unannotated pins have no annotated activity"
}

# Report in mW
lassign [lmap value $cells {expr {$value * 1e3}}] internal switching leakage
set standard [expr {$internal + $switching + $leakage}]
set block [expr {$standard + $srams * $sram_mw}]
puts [format "power_corner: %s standard cells %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" \
  $corner $standard $internal $switching $leakage]
puts [format "power_corner: %s block %.2f mW with %d SRAMs at %.1f mW" $corner $block $srams $sram_mw]
