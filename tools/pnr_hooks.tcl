# laypnr's hold repair keeps slack in hand at ends that already meet the hold margin
# unless -hold_missed_only is given, which padded 223 of 226 ECO buffers in release 1.0
set hold_repair_options {-hold_missed_only}
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. A bound of
# 0.08 ns (0.15 ns gave the same tree) took the base revision's sign-off register skew
# from 0.181 to 0.155 ns, but sized the tree up: clock power rose from 4.40 to 4.70 mW
# and the workload power to 21.157 mW, over release 1.4's limit of 21.15 mW (runs
# trial-1.4-h, trial-1.4-l, trial-1.4-o). The tree is built without a bound.
set clock_tree_options {}
# The planned-tree trials j and k ran while the builder was bounded at 0.08 ns. make
# clock-plan-trial PLAN_SKEW_BOUND=0.08 bounds it again for a rebuild of theirs.
if {[info exists ::env(PLAN_SKEW_BOUND)] && $::env(PLAN_SKEW_BOUND) ne ""} {
  set clock_tree_options [list -max_skew $::env(PLAN_SKEW_BOUND)]
}
# laypnr holds a net to a range of layers with set_net_routing (flow/clock_gate_nets.tcl)
set net_layers_command {set_net_routing -layers}
