# core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# bus clock
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode: reset synchronizers bypassed, as in shift
set_case_analysis 1 [get_ports scan_mode]

# loads and drivers
set_load 0.010 [all_outputs]

# timing views are written without the drivers, which would count twice at the next level
if {!([info exists ::skip_driving_cells] && $::skip_driving_cells)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# ports on clk, a quarter of the capture period
set core [at_mean_arrival clk]
set core_inputs [get_ports {adc_valid adc_data[*] adc_channel[*] adc_chirp_start adc_frame_start map_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {map_valid map_data[*] map_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ports on hclk, a quarter of the capture period
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set_input_delay {*}$bus -max 10.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[7]}]
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# scan enable, on both clocks
# scan_en is not held here. It falls within a quarter period after an edge and rises again after
# the capture pulse, which may be of either clock, so it is timed against both. The launch of one
# clock into the other's flops and gates falls under the crossing bounds below.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 10.0 $scan_enable
set_input_delay {*}$core -min 0.0 $scan_enable
set_input_delay {*}$bus -max 10.0 -add_delay $scan_enable
set_input_delay {*}$bus -min 0.0 -add_delay $scan_enable

# core reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n stays asynchronous in test mode, where it reaches every clk register past the bypassed
# synchronizers; its paths are bounded by one capture period instead of a budget
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, which the test program releases with both clocks stopped
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# clk and hclk stay unrelated in test mode, so the crossings keep their bound, one capture period as
# one destination period in the mission mode
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk, bounded in the same way
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
