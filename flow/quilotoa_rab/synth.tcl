# Quilotoa-RAB synthesis

source flow/lib/kit.tcl
source flow/quilotoa_rab/setup.tcl

set rtl_files $::env(RTL_FILES)
set netlist $::env(NETLIST)
set report_dir [file dirname $netlist]/reports
file mkdir $report_dir

# Read the kit cells and the SRAM as black boxes
set cell_libs [kit_cell_libs SS]
foreach lib $cell_libs {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}
yosys read_liberty -overwrite -setattr liberty_cell -lib $kit_sram_lib

# Elaborate the RTL
yosys read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
yosys hierarchy -check -top $design

# Synthesize flat, leaving the mapping to ABC below
yosys synth -flatten -top $design -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys chformal -remove
yosys opt -purge

# Name each flop after its register
yosys splitnets
yosys rename -wire t:*DFF*

# Map flops to the first flavour, keeping DFFHQx4 out
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
yosys dfflibmap -liberty [kit_seq_lib SS [lindex $kit_vts 0]] {*}$dont_use
yosys opt
yosys setundef -zero

# Map logic over every flavour with the kit flow's area script
# Its map step is ABC's delay-oriented mapper with area recovery, and the
# script takes no delay target, so none is given.
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set constraints [file dirname $netlist]/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use \
  -constr $constraints

# Clean up and tie constants
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
yosys tee -o $report_dir/synth_check.txt check -assert -mapped
yosys tee -o $report_dir/synth_stat.txt stat {*}$lib_args -liberty $kit_sram_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
