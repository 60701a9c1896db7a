# Keep this file plain Tcl, because the floorplan check reads it outside the layout tool.

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-9) * $step}]]
}

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}

# paths
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set design_name rce

# kit
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set track_pitch_x 0.48
set track_pitch_y 0.42
set corner_name slow_1p08V_125C
set macro_corner_name slow_1p08V_125C
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# macros
set bank_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set bank_index_pattern {bank\\?[\[_]([0-9]+)}
set bank_width 685.49
set bank_height 385.37
set param_master RM_IHPSG13_1P_64x64_c2_bm_bist
set param_width 784.48
set param_height 64.36
set window_master RM_IHPSG13_1P_256x32_c2_bm_bist
set window_width 416.64
set window_height 118.78
set macro_halo 20.0

# floorplan
# The outline was sized from the routed cell area of the first full pass, so
# the floorplan check now holds the utilization target. The south pin gap is
# the free width between the halos of the south banks.
set dual [string match dual-* $::env(VARIANT)]
set outline_frozen 1
set utilization_target 0.515
set utilization_cap 0.56
set utilization_tolerance 0.005
set channel_height 153.37
set south_pin_gap 37.20

# The two-lane outline keeps the plan's channels, which hold rows more than wiring, and
# takes its width from the routed base area of the first full pass at the target.
if {$dual} {
  set channel_height 195.0
  set south_pin_gap 76.0
}
set core_margin_x [expr {10 * $site_width}]
set core_margin_y $row_height

# Core height is three bank strips and two channels, core width three banks and two
# south pin gaps with a halo on each side. Both are whole rows and sites, so banks
# on the north and east edges stop short of the core edge by less than a row or a site.
set core_height [snap_up [expr {3 * $bank_height + 2 * $channel_height}] $row_height]
set bank_gap [expr {$south_pin_gap + 2 * $macro_halo}]
set core_width [snap_up [expr {3 * $bank_width + 2 * $bank_gap}] $site_width]

set die_width [format %.3f [expr {$core_width + 2 * $core_margin_x}]]
set die_height [format %.3f [expr {$core_height + 2 * $core_margin_y}]]

# strips and columns, in core coordinates
set strip_south_y 0.0
set strip_north_y [snap_down [expr {$core_height - $bank_height}] $row_height]
set strip_middle_y [snap_down [expr {$strip_north_y / 2}] $row_height]
set column_west_x 0.0
set column_middle_x [snap_down [expr {($core_width - $bank_width) / 2}] $site_width]
set column_east_x [snap_down [expr {$core_width - $bank_width}] $site_width]
set channel_south_bottom [format %.3f [expr {$strip_south_y + $bank_height}]]
set channel_south_top $strip_middle_y
set channel_north_bottom [format %.3f [expr {$strip_middle_y + $bank_height}]]
set channel_north_top $strip_north_y

# bank places by column, strip and orientation, pins towards their channel
set bank_places [dict create \
  0 [list $column_west_x $strip_north_y R0] \
  1 [list $column_middle_x $strip_north_y R0] \
  2 [list $column_east_x $strip_north_y R0] \
  3 [list $column_west_x $strip_middle_y MX] \
  4 [list $column_east_x $strip_middle_y R0] \
  5 [list $column_west_x $strip_south_y MX] \
  6 [list $column_middle_x $strip_south_y MX] \
  7 [list $column_east_x $strip_south_y MX]]

# window memory turned against the east side of bank 3, pins east
# The window memory is longer than a bank. Centred on bank 3 it stood 18.9 um into channel S,
# where channel S's nets to the logic core, the bridge's nets from the bus-pin gap and the
# window memory's own nets turn north, and the global route overflowed there with two lanes
# (run overflow-window) and with one (run layout-2.2). Level with bank 3's south face, it
# stands in channel N instead (run gap-a).
set window_orient R90
set window_x [snap_up [expr {$column_west_x + $bank_width + $macro_halo}] $site_width]
set window_y $strip_middle_y

# parameter memory in channel N on the north face of bank 4, pins north
# Both faces are pinless, so one row between them is enough, and the height
# saved goes to the mouth of the pocket above, which carries every wire of bank 2
# and the parameter memory.
set param_orient MX
set param_gap $row_height
set param_x [snap_down [expr {$core_width - $param_width}] $site_width]
set param_y [snap_up [expr {$channel_north_bottom + $param_gap}] $row_height]

# pins
# The bus and scan pins take the whole gap between the south banks, halos
# included, because the gap between the halos is narrower than their pitch needs.
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set pin_groups [dict create \
  adc {left {adc_*}} \
  map {right {map_*}} \
  bus {bottom {h* irq clk rst_n}} \
  scan {bottom {scan_*}}]
# The two-lane channel is taller than the floorplan check's reach from a pin to its
# register, so the ADC and map pins and their register strips keep to its middle 100 um.
set stream_span [list [expr {$channel_south_bottom + $macro_halo}] [expr {$channel_south_top - $macro_halo}]]
if {$dual} {
  set stream_middle [expr {($channel_south_bottom + $channel_south_top) / 2}]
  set stream_span [list [expr {$stream_middle - 50.0}] [expr {$stream_middle + 50.0}]]
}
set pin_spans [dict create \
  adc $stream_span \
  map $stream_span \
  bus [list [expr {$column_west_x + $bank_width}] $column_middle_x] \
  scan [list [expr {$column_middle_x + $bank_width}] $column_east_x]]

# signal pin positions of both revisions of a product, written by make pin-positions
set pin_positions_file $flow_dir/pin_positions[expr {$dual ? "-dual" : ""}].tcl

# the AHB slave's registers, in the lower part of the gap of the bus pins
# With two lanes every register on hclk joins them, the bridge's synchronizers too. With one
# lane the logic that feeds the slave's registers joins them instead. That group takes about
# 5,400 um2 at placement, half the rows of the lower three quarters of the gap, which leaves
# room for the hclk tree, the output ports' buffers and the repairs (57% after routing, run
# gap-d).
set bus_slave_pattern {u_ahb.*}
set bus_region_gap gap_south_west
set bus_region_share [expr {$dual ? 0.5 : 0.75}]
set bus_region_clock [expr {$dual ? "hclk" : ""}]
set bus_slave_logic [expr {!$dual}]

# strips at the ADC and map pins that hold the port registers
set port_register_depth 40.0
set port_register_regions [dict create \
  adc_registers [list adc_* 0 [lindex [dict get $pin_spans adc] 0] $port_register_depth [lindex [dict get $pin_spans adc] 1]] \
  map_registers [list map_* [expr {$core_width - $port_register_depth}] [lindex [dict get $pin_spans map] 0] $core_width [lindex [dict get $pin_spans map] 1]]]

# power grid
set power_net VDD
set ground_net VSS
set rail_layer Metal1
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set bank_strap_pitch 60.0
set bank_strap_offset 10.0
set param_strap_pitch 40.0
set param_strap_offset 8.0
set metal5_free_min 0.85

# routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.2 Metal5 0.2}

# placement
set place_density 0.65
set region_density_max 0.80

# Channel N above the parameter memory is a dead end that only bank 2's own pin
# logic needs. A soft blockage keeps other logic out of it and off its mouth.
set soft_blockages [dict create \
  param_pocket [list $param_x [expr {$param_y + $param_height}] $core_width $strip_north_y]]

# The north gaps between the banks hold no pins and end at the die edge, so every
# wire of a cell placed in them leaves by the gap's mouth on the channel. Filled like
# the channels, their wires overflowed the mouths. Global placement holds them to half
# the density, which leaves the channel beside them under the region limit.
set dead_end_regions {gap_north_west gap_north_east}
set dead_end_density_max 50
# The north-east gap's mouth lies over the parameter memory's west end, round which all the
# memory's nets reach the core. With two lanes the gap's cells at 50% overflowed that corner
# by a track (run overflow-gap).
set dead_end_density [dict create gap_north_west $dead_end_density_max \
  gap_north_east [expr {$dual ? 30 : $dead_end_density_max}]]

# Every wire between the AHB slave and the core climbs the bus pins' gap above the slave's
# region. With one lane the gap is only 37 um wide, and its cells there, filled like the
# channels, overflowed the halos beside them by up to three tracks. Global placement holds
# them to half the density.
set bus_gap_density [expr {$dual ? 0 : 50}]

# regions for the density reports
set logic_core_west [expr {$window_x + $window_height + $macro_halo}]
set logic_core_east [expr {$column_east_x - $macro_halo}]
set regions [dict create \
  logic_core [list $logic_core_west $strip_middle_y $logic_core_east $channel_north_bottom] \
  channel_south_west [list 0 $channel_south_bottom $logic_core_west $channel_south_top] \
  channel_south_centre [list $logic_core_west $channel_south_bottom $logic_core_east $channel_south_top] \
  channel_south_east [list $logic_core_east $channel_south_bottom $core_width $channel_south_top] \
  channel_north_west [list 0 $channel_north_bottom $logic_core_west $channel_north_top] \
  channel_north_centre [list $logic_core_west $channel_north_bottom $logic_core_east $channel_north_top] \
  channel_north_east [list $logic_core_east $channel_north_bottom $core_width $channel_north_top] \
  gap_north_west [list $bank_width $strip_north_y $column_middle_x $core_height] \
  gap_north_east [list [expr {$column_middle_x + $bank_width}] $strip_north_y $column_east_x $core_height] \
  gap_south_west [list $bank_width 0 $column_middle_x $bank_height] \
  gap_south_east [list [expr {$column_middle_x + $bank_width}] 0 $column_east_x $bank_height]]

# Unit regions of the two-lane engine, held for global placement alone. The ingest, with
# the mitigation unit where there is one, keeps the west end of channel S at the ADC pins,
# in as much of it as holds them at the given density. Apart, the running mean missed
# setup by 1.9 ns at placement. The lane and seam regions of the plan are kept for trials
# only. With the lanes in the two halves of the logic core, the wires between the west
# banks and the centre had only channel N past the window memory's north end, and the
# global route overflowed there by 10 to 62 gcell edges in the dual base and up to 1,261
# in the dual mitigation revision, against 1 to 5 with the lanes placed freely (runs
# dual-placement).
set unit_regions {}
set cone_stop_masters {^sg13g2_(s?df|dl|s?lgcp|tie)}
# For trials in build folders of their own, UNIT_REGIONS in the environment names the
# regions to make (none for a free placement), and UNIT_REGIONS_KEEP=1 keeps them
# after global placement.
set unit_regions_keep [expr {[info exists ::env(UNIT_REGIONS_KEEP)] ? $::env(UNIT_REGIONS_KEEP) : 0}]
if {$dual} {
  set seam_height 180.0
  set unit_pin_strip 40.0
  set ingest_density 0.65
  set seam_bottom [expr {$strip_middle_y + ($bank_height - $seam_height) / 2}]
  set seam_top [expr {$seam_bottom + $seam_height}]
  set param_halo_west [expr {$param_x - $macro_halo}]
  set param_halo_bottom [expr {$param_y - $macro_halo}]
  set unit_regions [dict create \
    lane_north [list {^g_lane\\?\[0\\?\]\.} {} \
      [list $logic_core_west $seam_top $param_halo_west [expr {$channel_north_top - $macro_halo - $unit_pin_strip}]] \
      [list $param_halo_west $seam_top $logic_core_east $param_halo_bottom]] \
    lane_south [list {^g_lane\\?\[1\\?\]\.} {} \
      [list $logic_core_west [expr {$channel_south_bottom + $macro_halo + $unit_pin_strip}] $logic_core_east $seam_bottom]] \
    seam [list {^(u_issue|u_xbar)\.} {} \
      [list $logic_core_west $seam_bottom $logic_core_east $seam_top]] \
    ingest [list {^(u_ingest|g_mitigation)\.} $ingest_density \
      [list $port_register_depth [expr {$channel_south_bottom + $macro_halo + $unit_pin_strip}] \
        $logic_core_west [expr {$channel_south_top - $macro_halo}]]]]
  set unit_region_names [expr {[info exists ::env(UNIT_REGIONS)] ? $::env(UNIT_REGIONS) : {ingest}}]
  set unit_regions [dict filter $unit_regions script {name setting} {expr {$name in $unit_region_names}}]
}

# spare cells
# Groups of spare cells for metal-only changes, placed fixed at the end of the floorplan.
# Every logic cell but those in the parameter memory's pocket lies within spare_reach
# (Manhattan) of a group's centre. A group may move by up to spare_shift to stand between
# two TopMetal1 straps, so the grids are laid out for the reach less that shift.
set spare_prefix spare_
set spare_reach 250.0
set spare_shift [expr {$strap_pitch / 4}]
set spare_masters [dict create \
  flop sg13g2_sdfrbpq_1 \
  mux2 sg13g2_mux2_1 \
  a21oi sg13g2_a21oi_1 \
  o21ai sg13g2_o21ai_1 \
  buf sg13g2_buf_2 \
  nand2 sg13g2_nand2_1 \
  nor2 sg13g2_nor2_1 \
  inv sg13g2_inv_1 \
  tielo sg13g2_tielo]
set spare_rows {{flop} {mux2 a21oi o21ai buf tielo tielo} {nand2 nand2 nor2 nor2 inv inv tielo}}
set spare_tie_fanout 8

# areas by group code: boxes in core coordinates, each with the clock of its flops. The
# channels are their rows between the halos, channel N up to the pocket. The port groups
# stand in strips as deep as the port-register strips, on their inner side. The south-west
# gap holds the bus pins and the AHB slave, so its flop is on hclk.
lassign [list [expr {$channel_south_bottom + $macro_halo}] [expr {$channel_south_top - $macro_halo}]] \
  south_rows_bottom south_rows_top
lassign [list [expr {$channel_north_bottom + $macro_halo}] [expr {$channel_north_top - $macro_halo}]] \
  north_rows_bottom north_rows_top
proc gap_rows {name clock} {
  lassign [dict get $::regions $name] x0 y0 x1 y1
  return [list [expr {$x0 + $::macro_halo}] $y0 [expr {$x1 - $::macro_halo}] $y1 $clock]
}
set spare_areas [dict create \
  ad [list [list $port_register_depth $south_rows_bottom [expr {2 * $port_register_depth}] $south_rows_top clk]] \
  cs [list [list 0 $south_rows_bottom $core_width $south_rows_top clk]] \
  lc [list [list {*}[dict get $regions logic_core] clk]] \
  cn [list [list 0 $north_rows_bottom $param_x $north_rows_top clk]] \
  gs [list [gap_rows gap_south_west hclk] [gap_rows gap_south_east clk]] \
  gn [list [gap_rows gap_north_west clk] [gap_rows gap_north_east clk]] \
  mp [list [list [expr {$core_width - 2 * $port_register_depth}] $south_rows_bottom \
    [expr {$core_width - $port_register_depth}] $south_rows_top clk]]]

# Each box gets the fewest groups on an even grid whose cells reach no farther than the
# reach, and of those the grid with the shortest reach.
proc spare_grid {x0 y0 x1 y1 reach} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set rows 1} {$rows <= 8} {incr rows} {
    set across [expr {$reach - $height / (2.0 * $rows)}]
    if {$across <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2 * $across) - 1e-9)))}]
    set count [expr {$rows * $columns}]
    set spread [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
    if {![llength $best] || $count < [lindex $best 0] || ($count == [lindex $best 0] && $spread < [lindex $best 1])} {
      set best [list $count $spread $columns $rows]
    }
  }
  lassign $best count spread columns rows
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $centres
}

# groups by name: code, target centre, area box and clock
set spare_groups [dict create]
dict for {code boxes} $spare_areas {
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 clock
    foreach centre [spare_grid $x0 $y0 $x1 $y1 [expr {$spare_reach - $spare_shift}]] {
      dict set spare_groups [format %s%02d $code [incr index]] [list $code {*}$centre $x0 $y0 $x1 $y1 $clock]
    }
  }
}

# scan
set scan_masters [dict create \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_clocks {clk clk clk clk clk clk clk hclk}
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_row_band 60.0
set sync_first_stage {\.(clocked_)?stage1([^0-9A-Za-z_]|$)}

# timing corners: name, corner of the cell views, corner of the macro views
set timing_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
}
# Clock-pin slew is judged at the typical corner only, so shift mode leaves it out.
set mode_corners {func {slow fast typ} shift {slow fast}}
set capture_corners {slow fast}

# port buffers and clock tree
set port_buffer_cell sg13g2_buf_4
set port_loads_on_register_side $dual
set port_buffers_in_regions $dual
set model_output_max_capacitance [expr {$dual ? "" : 0.1}]
set reset_branch_ports {rst_n scan_mode}
set reset_branch_cell sg13g2_buf_4
set reset_branch_spacing 150.0
set reset_branch_group 60.0
# core reset tree; cell loads and repeater spacing keep its slew to 0.15 ns at the slow corner
set reset_sync_output u_reset_sync.stage2
set reset_tree_fanout 7
set reset_tree_leaf_cells {sg13g2_buf_4 sg13g2_buf_8}
set reset_tree_cells {sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_cell_loads {sg13g2_buf_4 0.082 sg13g2_buf_8 0.170 sg13g2_buf_16 0.338}
set reset_tree_repeater_cell sg13g2_buf_8
set reset_tree_spacing 500.0
set core_clock_port clk
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell sg13g2_buf_16
set clock_cluster_size 8
set clock_fanout_max 8
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_buffers $dual
set clock_gate_buffer_cell sg13g2_buf_4
# A leaf cluster once took in registers on both sides of a bank, and its buffer drove
# 450 um of wire across it, which set the skew of release 1.1.
set clock_cluster_diameter 100.0
# The macros block Metal1 to Metal4, so trunks kept below Metal5 never cross one.
# On Metal5 the router ran trunks up to 1.2 um inside a bank's edge (run clock-crossings).
set clock_trunk_layers Metal3-Metal4
# Left to the router, two nets of the dual base that drive only clock gates took Metal5 for
# 480 and 840 um (run clock-c4), though over no macro.
set clock_gate_net_layers 1
set memory_clock_cell sg13g2_buf_16
set memory_leaf_cell sg13g2_buf_4
# PLAN_FORM names a form of the planned tree that release 1.4 tried (flow/trials), whose
# script places the upper levels of the clk tree. The shipped flow leaves it empty.
set plan_form [expr {[info exists ::env(PLAN_FORM)] ? $::env(PLAN_FORM) : ""}]

# timing repair
# The lane's twiddle path came out of the tree 0.07 ns from the clock in the mitigation
# revision, under the setup repair's aim of 0.05 ns, so the repair left it alone.
set setup_margin 0.25
# The ECO round repairs hold on the routed wires and then routes the touched nets
# again, which moved the fast corner's hold by up to 20 ps (runs clock-tree-1.4).
set hold_margin 0.12
set route_setup_limit -0.5
set hold_buffer_pattern {^hold[0-9]+$}
# Hold is repaired where the wires are known well enough. After the clock tree the misses
# are mostly port budgets, which no skew cures. Global-route estimates made tree branches
# 0.04 to 0.09 ns later than extraction did, so the routing stage repairs setup alone and
# leaves hold to the extracted ECO round.
set hold_repair_stages {cts eco}
set macro_pin_buffer_cell sg13g2_buf_4

# Options of the hold repair and the tree builder that only the place-and-route tool
# has. Its hook file, named by the make include, sets them; with another tool the lists
# stay empty.
set hold_repair_options {}
set clock_tree_options {}
set net_layers_command {}

# routing after the clock tree
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the place-and-route tool's own settings
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
