# output folder, thread count, design file and NAME=VALUE defines, from tools.mk
set out [lindex $argv 0]
set_thread_count [lindex $argv 1]
set design_file [lindex $argv 2]
set defines [lrange $argv 3 end]

# slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# wires from the process, not the library's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells left to the layout: scan flops for the scan swap, delay cells for hold repair, clock gates other
# than the instantiated test-enable gate, the bus holder, three-state drivers, latches and the wide flop
# that the platform bars
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2}
# pads are never read here, but must not be picked up as buffers if their library ever is
set_dont_use -quiet {sg13g2_IOPad*}

# sources in the order of the design file
set handle [open $design_file]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "$design_file has no file list"
}
set files [lmap quoted [regexp -all -inline {"[^"]*"} $listed] { string trim $quoted {"} }]
set options {}
foreach define $defines {
    lappend options -define $define
}
read_rtl -top rce {*}$options {*}$files

# registers keep their names and values, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# instantiated clock gates stay, also where a gate is always open
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [get_name $master] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    error "no sg13g2_slgcp_1 instance found"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff constraints/rce_func.sdc

synthesize -stages $out/stages
write_netlist $out/rce.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
