set platform $::env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM

# LIBRARIES AT SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] {
            if {![string match *_250407* $lib]} { read_liberty $lib }
        }
    }
}
read_liberty $kit/fakeram7_128x64.lib
read_liberty $kit/fakeram7_64x256.lib

# DESIGN AND PARASITICS
read_def $::env(TSE_DEF)
read_sdc $::env(TSE_SDC)
if {[info exists ::env(TSE_SPEF)] && $::env(TSE_SPEF) ne ""} {
    read_spef $::env(TSE_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# CLOCK ROOT NETS
# Before the clock tree is built the clock ports drive flops and gates
# directly, and no cell carries the switching power of those nets.
report_units
foreach clock {clk hclk} {
    puts "CLOCK PERIOD $clock [get_property [get_clocks $clock] period]"
    puts "CLOCK NET $clock"
    report_net -digits 5 $clock
}

# POWER FOR EACH LOAD
foreach {load saif} $::env(TSE_ACTIVITY) {
    read_saif -scope tse $saif
    puts "LOAD $load"
    report_activity_annotation -report_unannotated
    report_power -digits 5
    # Each instance's power, for the breakdown by unit
    if {[info exists ::env(TSE_BREAKDOWN)] && $::env(TSE_BREAKDOWN) ne ""} {
        report_power -instances [get_cells *] -digits 8 > $::env(TSE_BREAKDOWN)/instances_$load.rpt
        puts "INSTANCES $load [llength [get_cells *]]"
    }
}
