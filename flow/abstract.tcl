source $::env(FLOW_DIR)/config.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set results $::env(RESULTS_DIR)

write_verilog -remove_cells $filler_cells $results/$design_name.v
write_abstract_lef $results/$design_name.lef

# Constraints of each mode behind the tree. Port budgets count from the mean clock
# arrival at the slow corner, which is only timed once the scenes exist, on the slow
# corner's parasitics (max RC), which flow/extract_corners.tcl wrote before this session.
set spef $results/${design_name}_slow.spef
read_spef $spef
set ::clock_tree_built 1
set mode_constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)]
dict for {mode file} $mode_constraints {
  read_sdc -mode $mode $file
  define_scene ${mode}_slow -mode $mode -liberty [dict get $corner_libraries slow]
}
read_spef $spef
dict for {mode file} $mode_constraints {
  read_sdc -mode $mode $file
  write_sdc -mode $mode $results/${design_name}_$mode.sdc
}
