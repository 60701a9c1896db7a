if {$plan_builder eq "whole"} {
  clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell {*}$clock_tree_options \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  report_cts
  unset_dont_touch [get_nets $plan_nets]
} else {
  # The builder makes the subtrees behind every gate first, then those below the taps,
  # which it balances against the time behind the gates. The hclk tree is built whole
  # and stays among its registers in the bus-pin gap.
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
      lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set bus_clock_net [[[$block findBTerm $bus_clock_port] getNet] getName]
  set_dont_use $subtree_dont_use
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $subtree_cells -root_buf $subtree_root_cell \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  if {$plan_builder eq "subtrees"} {
    clock_tree_synthesis -clk_nets [concat $tap_nets $bus_clock_net] -buf_list $subtree_cells \
      -root_buf $subtree_root_cell -sink_clustering_size $clock_cluster_size \
      -sink_clustering_max_diameter $clock_cluster_diameter
  } else {
    # the gate taps apart, with no insertion delay to balance against the registers
    set register_taps [lsearch -all -inline -not -glob $tap_nets *_gates_net]
    clock_tree_synthesis -clk_nets [concat $register_taps $bus_clock_net] -buf_list $subtree_cells \
      -root_buf $subtree_root_cell -sink_clustering_size $clock_cluster_size \
      -sink_clustering_max_diameter $clock_cluster_diameter
    clock_tree_synthesis -clk_nets [lsearch -all -inline -glob $tap_nets *_gates_net] -no_insertion_delay \
      -buf_list $subtree_cells -root_buf $subtree_root_cell \
      -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  }
  report_cts
  unset_dont_use $subtree_dont_use
}

# taps evened out by chains at their inputs, on placement estimates
if {$plan_balance ne "none"} {
  set clock_parasitics_update {estimate_parasitics -placement}
  estimate_parasitics -placement
  balance_taps [expr {$plan_balance eq "gates"}] $plan_delay_cells
}
