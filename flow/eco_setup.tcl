# LIBRARIES
# Slow and fast corners, each with the three flavours and the SRAM views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            if {![string match *_250407.* $lib]} { read_liberty -corner $corner $lib }
        }
    }
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
}
source $::env(PNR_ECO_TCL)

# WIRE VALUES
# M8 and M9 get the extraction rules' resistance, as in the final report.
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    return $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# WORST SLACK OF ONE MODE AT BOTH CORNERS
proc report_corners {mode file} {
    set out [open $file w]
    foreach {corner check} {slow max fast max slow min fast min} {
        puts $out [format "%-5s %-4s %-3s %8.1f ps" $mode $corner $check [worst_slack -$check -corner $corner]]
    }
    close $out
}
