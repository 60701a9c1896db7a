source $::env(FLOW_DIR)/config.tcl
set corner $::env(VIEW_CORNER)
set index [lsearch -exact $timing_corners $corner]
if {$index < 0 || $index % 3} {
  error "no timing corner $corner"
}
lassign [lrange $timing_corners $index+1 $index+2] corner_name macro_corner_name

# this corner's views alone, so that no other corner's delays reach the model
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set results $::env(RESULTS_DIR)

# The model leaves out the port drivers, which the next level adds itself. It is timed
# on its own corner's parasitics (max RC at slow, min RC at fast). The SPEF is read again
# after the constraints, whose port loads would otherwise be timed wrongly.
set ::clock_tree_built 1
set ::skip_driving_cells 1
set spef $results/${design_name}_$corner.spef
read_spef $spef
read_sdc $::env(SDC_FILE)
read_spef $spef
report_checks -path_delay min_max -format end -group_path_count 3

# In the one-lane revisions outputs are limited to 0.1 pF. The hold logic of most output
# registers reads the port net behind its port buffer, and the model writer times every
# input arc with the outputs at their largest load (1.2 pF unlimited, 0.13 ns on haddr[2]
# at slow), which no arc of an input can carry back to the load that the chip really puts
# on an output. The two-lane revisions read the register side and need no such limit.
if {$model_output_max_capacitance ne ""} {
  set_max_capacitance $model_output_max_capacitance [current_design]
}
write_timing_model -library_name ${design_name}_$corner $results/${design_name}_$corner.lib
