set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 930 "Port scan_en drives no net."
}

# FLOPS TO SCAN FLOPS
# DFFHQN and SDFH both drive QN, so D and QN keep their nets and the
# function is unchanged while SE is low.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 931 "No scan flop replaces $master."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        utl::error FLW 932 "Flop [$inst getName] ($master) has no scan twin."
    }
}

# CLOCK GATE TEST ENABLES
# Inferred gates come with SE tied low. They must open in shift.
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [[[$term getInst] getMaster] getName] }
    }
    if {![string match TIELO* $driver]} {
        utl::error FLW 933 "Clock gate [$inst getName] has SE on [$net getName], neither scan_en nor tied low."
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}

# Tie cells left with no load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set net [$term getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
utl::info FLW 934 "Swapped $swapped flops to scan flops and tied $retied clock gate test enables to scan_en."
