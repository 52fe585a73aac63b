set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(TSE_DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# TSE_SPARE_FAULT takes the CLK pin of one spare flop (TSE_SPARE_FLOP,
# spare_flop_0 by default) off the tie net, to make a design-like flop that
# only carries a spare name. "data" puts it on the D net of a design flop,
# "clock" on that flop's clock net.
set fault ""
if {[info exists ::env(TSE_SPARE_FAULT)]} { set fault $::env(TSE_SPARE_FAULT) }
if {$fault ni {"" data clock}} {
    error "TSE_SPARE_FAULT is $fault, not data or clock"
}
set faulty_flop spare_flop_0
if {[info exists ::env(TSE_SPARE_FLOP)]} { set faulty_flop $::env(TSE_SPARE_FLOP) }

# ROWS
# Spares go 24 sites into rows spread over the core height, past the taps.
# Rows stop at the macros, so no spare lands on one.
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] }]]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set spares {
    spare_nand_0 NAND2xp33_ASAP7_75t_L
    spare_nand_1 NAND2xp33_ASAP7_75t_L
    spare_nand_2 NAND2xp33_ASAP7_75t_L
    spare_nand_3 NAND2xp33_ASAP7_75t_L
    spare_flop_0 SDFHx1_ASAP7_75t_L
    spare_flop_1 SDFHx1_ASAP7_75t_L
    spare_flop_2 SDFHx1_ASAP7_75t_L
    spare_dff_0  DFFHQNx1_ASAP7_75t_L
    spare_tie_0  TIELOx1_ASAP7_75t_L
}
set count [expr {[llength $spares] / 2}]
set index 0
foreach {name cell} $spares {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    if {[$block findInst $name] ne "NULL"} { error "[file tail $::env(TSE_DEF)] already holds $name" }
    set inst [odb::dbInst_create $block $master $name]
    lassign [lindex $rows [expr {($index + 1) * [llength $rows] / ($count + 1)}]] row y x
    $inst setLocation [expr {$x + 24 * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr index
}

# TIES
# The supply pins are joined as special connections, so that the writer
# keeps the ( * VDD ) form of the flow's DEF.
set tie [odb::dbNet_create $block spare_tie_lo]
[[$block findInst spare_tie_0] findITerm L] connect $tie
foreach {name cell} $spares {
    foreach term [[$block findInst $name] getITerms] {
        switch [[$term getMTerm] getSigType] {
            POWER { $term connect [$block findNet VDD]; $term setSpecial }
            GROUND { $term connect [$block findNet VSS]; $term setSpecial }
            default { if {[$term isInputSignal]} { $term connect $tie } }
        }
    }
}

# DESIGN-LIKE SPARE
if {$fault ne ""} {
    set design_flop NULL
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set design_flop $inst
            break
        }
    }
    set pin [expr {$fault eq "data" ? "D" : "CLK"}]
    set net [[$design_flop findITerm $pin] getNet]
    set clock_pin [[$block findInst $faulty_flop] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts "$faulty_flop CLK on [$net getName], the $pin net of [$design_flop getName]"
}

puts "added $count spare cells, inputs on spare_tie_lo"
write_def $::env(TSE_SPARE_DEF)

if {[info exists ::env(TSE_SPARE_NETLIST)] && $::env(TSE_SPARE_NETLIST) ne ""} {
    # Taps, fillers and decaps stay out of the netlist, as in the flow's own.
    set physical {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
            }
            if {!$signal} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(TSE_SPARE_NETLIST)
}
