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
