set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(TSE_CORNER)] ? $::env(TSE_CORNER) : "SS"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *_250407.* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(TSE_DEF)
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(TSE_SPEF)

# SYNCHRONIZER RESOLUTION TIME
# The setup slack from the first to the second stage of each synchronizer.
# The mean time between failures is the estimate of the integration notes,
# MTBF = exp(t_r / tau) / (T0 x f_c x f_d), with tau = 17.5 ps and
# T0 = 50 ps, f_c the receiving clock from the constraints, and f_d the
# highest rate of data edges that the protocol allows: a handshake level
# toggles twice a round trip of four hclk and four clk periods, and a reset
# level twice a reset, at 1,000 resets a second.
set tau 17.5
set window 50.0
set clk_ps [get_property [get_clocks clk] period]
set hclk_ps [get_property [get_clocks hclk] period]
set handshake_hz [expr {2 / ((4 * $hclk_ps + 4 * $clk_ps) * 1e-12)}]
set reset_hz 2000.0
puts [format "MTBF assumptions: tau %.1f ps, T0 %.1f ps, clk %.1f ps, hclk %.1f ps, handshake edges %.1f MHz, reset edges %.0f Hz" \
    $tau $window $clk_ps $hclk_ps [expr {$handshake_hz / 1e6}] $reset_hz]
set requests_rate 0.0
foreach {sync into rate} [list u_hrst_sync clk $reset_hz u_crst_sync hclk $reset_hz \
                              u_cfg_cdc.u_req_sync clk $handshake_hz u_cfg_cdc.u_ack_sync hclk $handshake_hz \
                              u_read_cdc.u_req_sync clk $handshake_hz u_read_cdc.u_ack_sync hclk $handshake_hz] {
    puts "SYNC $sync"
    # The resolution time constant holds for the LVT flop alone, so a build
    # that names the master fails on a stage with another.
    if {[info exists ::env(TSE_SYNC_MASTER)] && $::env(TSE_SYNC_MASTER) ne ""} {
        foreach stage {stage1_q stage2_q} {
            set master [get_property [get_cells "$sync.$stage\$_DFF_P_"] ref_name]
            if {$master ne $::env(TSE_SYNC_MASTER)} {
                puts "$sync.$stage has master $master, not $::env(TSE_SYNC_MASTER)"
                exit 1
            }
        }
        puts "$sync stages are $::env(TSE_SYNC_MASTER)"
    }
    set from [get_pins "$sync.stage1_q\$_DFF_P_/QN"]
    set to [get_pins "$sync.stage2_q\$_DFF_P_/D"]
    report_checks -path_delay max -through $from -to $to -format full_clock_expanded -digits 1
    set paths [find_timing_paths -path_delay max -through $from -to $to]
    if {[llength $paths] != 1} {
        puts "no path was timed through $sync"
        exit 1
    }
    set resolution [get_property [lindex $paths 0] slack]
    set period [expr {$into eq "clk" ? $clk_ps : $hclk_ps}]
    set failures_per_s [expr {$window * 1e-12 * (1e12 / $period) * $rate / exp($resolution / $tau)}]
    if {[string match *req_sync $sync]} { set requests_rate [expr {$requests_rate + $failures_per_s}] }
    puts [format "MTBF %-22s into %-4s f_c %6.1f MHz f_d %9.3g Hz t_r %7.1f ps %9.2g years" \
        $sync $into [expr {1e6 / $period}] $rate $resolution [expr {1 / $failures_per_s / 3.156e7}]]
}
puts [format "MTBF both requests into clk together %.2g years" [expr {1 / $requests_rate / 3.156e7}]]

# SCAN ENABLE TREE
# The func constraints hold scan_en by case analysis, which is lifted here
# to time the enable from its pin to the latest SE pin.
unset_case_analysis [get_ports scan_en]
set worst 0
set worst_pin ""
set count 0
foreach pin [get_pins -hierarchical */SE] {
    incr count
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {$arrival ne "" && $arrival < 1e6 && $arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
    }
}
if {$count == 0 || $worst_pin eq ""} {
    puts "no SE pin was timed"
    exit 1
}
set first [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]
set start [get_property $first arrival_max_rise]
puts [format "SE pins %d, latest %.1f ps after the scan_en net itself (%s), at %s" \
    $count [expr {$worst - $start}] [get_full_name $first] $worst_pin]
