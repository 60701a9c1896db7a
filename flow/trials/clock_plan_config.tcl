# recorded forms
set plan_forms [dict create \
  c {zones 9 taps split builder subtrees balance taps delay_cells 1 eco_balance 1 hold_nets 0} \
  d {zones 3 taps shared builder subtrees balance taps delay_cells 0 eco_balance 1 hold_nets 0} \
  e {zones 9 taps split builder apart balance gates delay_cells 1 eco_balance 1 hold_nets 0} \
  f {zones 3 taps split builder subtrees balance taps delay_cells 1 eco_balance 1 hold_nets 0} \
  j {zones 9 taps shared builder whole balance taps delay_cells 1 eco_balance 0 hold_nets 1} \
  k {zones 9 taps shared builder whole balance none delay_cells 0 eco_balance 0 hold_nets 0}]
if {![dict exists $plan_forms $plan_form]} {
  error "no planned-tree form $plan_form, only [dict keys $plan_forms]"
}
foreach key {zones taps builder balance delay_cells eco_balance hold_nets} {
  set plan_$key [dict get $plan_forms $plan_form $key]
}

set bus_clock_port hclk
set clock_gate_cells {sg13g2_slgcp_1}
set clock_hub_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set clock_trunk_spacing 400.0

# the builder below the taps keeps to small cells
set subtree_cells {sg13g2_buf_2 sg13g2_buf_4}
set subtree_root_cell sg13g2_buf_4
set subtree_dont_use {sg13g2_buf_16 sg13g2_buf_8}

# chains and tap sizes
set clock_balance_cell sg13g2_buf_1
set clock_balance_step 0.13
set clock_delay_cell sg13g2_dlygate4sd3_1
set clock_delay_step 0.62
set clock_balance_rounds 8
set clock_tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tap_net_pattern {^clk_tap_[a-z]+(_[0-9])?(_gates)?_net$}
