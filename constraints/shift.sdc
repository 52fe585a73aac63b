# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held high so that every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held inactive while the chains shift, so the compute reset's
# path into the hclk synchronizer carries nothing in this mode.
set_case_analysis 1 [get_ports {rst_n hresetn}]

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

# CLK PORTS
set clk_inputs [get_ports {rst_n tap_valid tap_sob tap_data[*] cor_ready scan_en}]
set clk_outputs [get_ports {cor_valid cor_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_io -max 1500 $clk_inputs
set_input_delay {*}$clk_io -min 0 $clk_inputs
set_output_delay {*}$clk_io -max 1500 $clk_outputs
set_output_delay {*}$clk_io -min 0 $clk_outputs

# HCLK PORTS
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] scan_in[15]}]
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$hclk_io -max 1500 $hclk_inputs
set_input_delay {*}$hclk_io -min 0 $hclk_inputs
set_input_delay {*}$hclk_io -max 1500 -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_io -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$hclk_io -max 1500 $hclk_outputs
set_output_delay {*}$hclk_io -min 0 $hclk_outputs
