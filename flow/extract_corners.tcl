# Sign-off extracts once with the kit's rules and times the slow corner with that
# capacitance times 1.12 (max RC), the fast corner times 0.88 (min RC) and the typical
# corner as extracted, resistance unchanged. The rules hold one model, so a process
# corner cannot choose them. The router has no adjust_rc, and its own extraction read
# 1.6% more capacitance than sign-off's on the same layout (run views-1.4), so this
# session runs in OpenROAD on the final DEF, as sign-off's extraction does.
source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

read_def $::env(LAYOUT_DEF)
use_kit_cut_resistances
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# adjust_rc scales the extraction by the new factor over the last one given, so each
# corner passes its own factor. Factors given as steps left the typical SPEF at 1/1.12.
set rc_corners {slow {max 1.12} typ {nom 1.0} fast {min 0.88}}
dict for {corner setting} $rc_corners {
  lassign $setting rc factor
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $results/${design_name}_$corner.spef
  puts "extract_corners: $corner, $rc RC, capacitance x $factor"
}
