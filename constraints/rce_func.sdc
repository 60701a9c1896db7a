# core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# bus clock
create_clock -name hclk -period 12.5 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_mode is static and low in the mission mode
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in the mission mode
set_case_analysis 0 [get_ports scan_en]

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

# adc stream
set core [at_mean_arrival clk]
set adc_inputs [get_ports {adc_valid adc_data[*] adc_channel[*] adc_chirp_start adc_frame_start}]
set_input_delay {*}$core -max 4.5 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# map stream
set_input_delay {*}$core -max 5.0 [get_ports map_ready]
set_input_delay {*}$core -min 0.0 [get_ports map_ready]
set map_outputs [get_ports {map_valid map_data[*] map_last}]
set_output_delay {*}$core -max 5.0 $map_outputs
set_output_delay {*}$core -min 0.0 $map_outputs

# ahb-lite slave and interrupt
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$bus -max 5.5 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$bus -max 6.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# scan inputs
# the scan inputs reach only scan data pins, which the mission mode never selects; the kit's setup
# arcs on those pins carry no condition on the scan enable, so the inputs are held instead
set_case_analysis 0 [get_ports {scan_in[*]}]

# core reset
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n is asserted asynchronously and released through the reset synchronizer, and it also sets the
# core-reset flag on the bus side at once; its paths are bounded by one clk period instead of a budget
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, whose release is synchronized in each domain
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# clk to hclk carries the core-running flag, the acknowledge, the event toggles and the response that the
# acknowledge qualifies; one hclk period lets a response word launched no later than its acknowledge settle
# before the first hclk edge that can see the acknowledge
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk carries the request and the held fields that it qualifies, bounded by one clk period alike
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
