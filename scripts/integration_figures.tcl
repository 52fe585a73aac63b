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
foreach sync {u_hrst_sync u_crst_sync u_cfg_cdc.u_req_sync u_cfg_cdc.u_ack_sync u_read_cdc.u_req_sync u_read_cdc.u_ack_sync} {
    puts "SYNC $sync"
    report_checks -path_delay max -through [get_pins "$sync.stage1_q\$_DFF_P_/QN"] \
        -to [get_pins "$sync.stage2_q\$_DFF_P_/D"] -format full_clock_expanded -digits 1
}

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
