source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set results $::env(RESULTS_DIR)

check_spares
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog -remove_cells $filler_cells $results/$design_name.v
