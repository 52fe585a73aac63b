source $::env(TSE_ROOT)/flow/eco_timing.tcl
set report $::env(TSE_TIMING_REPORT)

# ENDPOINTS THAT READ COR_READY
# The beat registers' load (their select and the fourth beat's clock gate)
# and the STATUS unit gate's enable read cor_ready in the cycle of the last
# transfer.
set beats [get_pins u_result_buf.beat_q*/D]
set status_enable [get_pins u_status_gate.g_x8.u_cell/ENA]
set out [open $report a]
foreach {corner check} {slow max fast min} {
    set paths [find_timing_paths -path_delay $check -corner $corner -through [get_nets metal_result_select] -to $beats]
    puts $out [format "load select    %-4s %-3s %8.1f ps" $corner $check [get_property [lindex $paths 0] slack]]
    set paths [find_timing_paths -path_delay $check -corner $corner -through [get_nets metal_result_take]]
    puts $out [format "fourth beat    %-4s %-3s %8.1f ps" $corner $check [get_property [lindex $paths 0] slack]]
    set paths [find_timing_paths -path_delay $check -corner $corner -to $status_enable]
    puts $out [format "status enable  %-4s %-3s %8.1f ps" $corner $check [get_property [lindex $paths 0] slack]]
}
close $out
foreach {corner check} {slow max fast min} {
    report_checks -path_delay $check -corner $corner -through [get_nets metal_result_select] -to $beats -digits 1 >> $report
    report_checks -path_delay $check -corner $corner -to $status_enable -digits 1 >> $report
}
