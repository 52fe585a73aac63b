# CLOCKS
# The clk period in ps is 941, or that of a grade given in TSE_CLK_PS (the
# 1,200 MHz grade: 833). Every budget that follows the period is written
# from it below.
if {[info exists ::env(TSE_CLK_PS)]} {
    set clk_period $::env(TSE_CLK_PS)
} else {
    set clk_period 941
}
# The specification's tap and link budgets at each period (40% and 50% of
# it, as the specification rounds them).
array set port_budgets {941 {376 470} 833 {333 417}}
if {![info exists port_budgets($clk_period)]} {
    error "func.sdc: no port budgets for a clk period of $clk_period ps"
}
lassign $port_budgets($clk_period) tap_max link_max
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held low so that no shift path is timed in this mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty is one typical view for every corner, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_io [at_mean_arrival clk]
set hclk_io [at_mean_arrival hclk]

# TAP (clk)
set tap_inputs [get_ports {tap_valid tap_sob tap_data[*]}]
set_input_delay {*}$clk_io -max $tap_max $tap_inputs
set_input_delay {*}$clk_io -min 0 $tap_inputs

# CORRECTION LINK (clk)
set_input_delay {*}$clk_io -max $link_max [get_ports cor_ready]
set_input_delay {*}$clk_io -min 0 [get_ports cor_ready]
set_output_delay {*}$clk_io -max $link_max [get_ports {cor_valid cor_data[*]}]
set_output_delay {*}$clk_io -min 0 [get_ports {cor_valid cor_data[*]}]

# COMPUTE RESET (clk)
set_input_delay {*}$clk_io -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_io -min 0 [get_ports rst_n]

# AHB-LITE AND FABRIC RESET (hclk)
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_io -max 1100 $ahb_inputs
set_input_delay {*}$hclk_io -min 0 $ahb_inputs
set_output_delay {*}$hclk_io -max 1100 $ahb_outputs
set_output_delay {*}$hclk_io -min 0 $ahb_outputs

# SCAN
# Chains 0 to 14 hold clk flops and chain 15 the hclk flops.
set clk_scan_in [get_ports scan_en]
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_io -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_io -min 0 $clk_scan_in
set_output_delay {*}$clk_io -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_io -min 0 $clk_scan_out
set_input_delay {*}$hclk_io -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_io -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_io -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_io -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_io -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_io -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Every clk to hclk path ends on a tse_sync first stage or a held bus.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Every hclk to clk path ends on a tse_sync first stage or a held bus.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Synchronizers and stable held buses need no hold check across clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Synchronizers and stable held buses need no hold check across clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
