# Quilotoa-RAB parasitics of a routed database, in a session of its own
#
# Writes INPUT's SPEF beside it. The extractor writes each net's wire again
# as an ordered path without the router's patches, so this session writes
# no database.

source flow/lib/kit.tcl
source flow/lib/flow.tcl
source flow/quilotoa_rab/setup.tcl
set_thread_count $::env(THREADS)

flow_open_corner $build_dir/$::env(INPUT).odb slow
flow_set_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$::env(INPUT).spef
