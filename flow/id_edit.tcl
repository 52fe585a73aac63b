set base $::env(TSE_EDIT_BASE)
set results $::env(TSE_METAL_RESULTS)
set reports $::env(TSE_METAL_REPORTS)
set number [expr {$::env(TSE_EDIT_NUMBER)}]

read_db $base/6_final.odb
set block [ord::get_db_block]
file mkdir $results $reports

# RELEASE BITS
# Each bit has its tie cell and a spare tie of the other value beside its
# load gate. One of the two drives the bit's net, and the other is open.
# Names keep the escapes of their brackets.
proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "ID EDIT: [$inst getName] has no output"
}

set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb\.u_release\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.} [$inst getName] -> bit]} {
        dict lappend cells $bit $inst
    }
    if {[regexp {^spare_id_(\d+)_(high|low)$} [$inst getName] -> bit]} { dict lappend cells $bit $inst }
}
if {[dict size $cells] != 16} { error "ID EDIT: [dict size $cells] release bits found, not 16" }

set bits {}
set old 0
dict for {bit pair} $cells {
    if {[llength $pair] != 2} { error "ID EDIT: bit $bit has [llength $pair] tie cells, not a tie and a spare" }
    set driver {}
    foreach inst $pair {
        set net [[output_term $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend driver $inst }
    }
    if {[llength $driver] != 1} { error "ID EDIT: bit $bit is driven by [llength $driver] tie cells" }
    set other [lindex $pair [expr {1 - [lsearch $pair $driver]}]]
    set value [string match TIEHI* [[$driver getMaster] getName]]
    dict set bits $bit [list $driver $other $value [[output_term $driver] getNet]]
    set old [expr {$old | ($value << $bit)}]
}
puts [format "ID EDIT: release number 0x%04X to 0x%04X" $old $number]

# NEW DRIVERS
# A changed bit's net keeps its loads and takes the other tie cell as its
# driver. Its wiring lies in one row on M1 and M2, and is routed again.
set layers {M1 V1 M2}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set changed {}
set log [open $reports/id_edits.rpt w]
dict for {bit entry} $bits {
    lassign $entry driver other value net
    if {(($number >> $bit) & 1) == $value} continue

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
                if {$layer ne "M1/M2"} { error "ID EDIT: [$net getName] of bit $bit has a via from $layer" }
            } elseif {[[$shape getTechLayer] getName] ni $layers} {
                error "ID EDIT: [$net getName] of bit $bit has wiring on [[$shape getTechLayer] getName]"
            }
        }
        odb::dbWire_destroy $wire
    }

    # The flow holds the ties and their nets, which also bars rewiring.
    foreach object [list $driver $other $net] { $object setDoNotTouch 0 }
    [output_term $driver] disconnect
    [output_term $other] connect $net
    foreach object [list $driver $other $net] { $object setDoNotTouch 1 }

    set line [format "bit %2d to %d: %s drives %s in place of %s" $bit [expr {1 - $value}] [$other getName] \
                  [$net getName] [$driver getName]]
    puts $log $line
    puts "ID EDIT: $line"
    lappend changed [$net getName]
}
close $log
if {[llength $changed] == 0} { error [format "ID EDIT: the release number is already 0x%04X" $number] }

set file [open $results/metal_nets.txt w]
puts $file [join $changed "\n"]
close $file
write_db $results/metal_edited.odb
write_def $results/metal_edited.def
puts "ID EDIT: [llength $changed] nets to route"
