set base $::env(TSE_ECO_RESULTS)
set results $::env(TSE_METAL_RESULTS)
set reports $::env(TSE_METAL_REPORTS)

read_db $base/6_final.odb
set block [ord::get_db_block]

# QUERIES
# Names are matched without the escapes that the database keeps.
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "METAL: $pattern matches [llength $found] registers" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "METAL: [$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
    return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# The net behind a port's input buffers
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    while {[llength [loads $net]] == 1 && [is_repeater [[lindex [loads $net] 0] getInst]]} {
        set net [output_net [[lindex [loads $net] 0] getInst]]
    }
    return $net
}

# Sequential pins that a gate's output reaches through logic, as inst/pin
proc endpoints {inst {depth 6}} {
    set found {}
    set net [output_net $inst]
    if {$net eq "NULL"} { return $found }
    foreach iterm [loads $net] {
        set load [$iterm getInst]
        if {[is_sequential $load]} {
            lappend found [$load getName]/[[$iterm getMTerm] getName]
        } elseif {$depth > 0} {
            lappend found {*}[endpoints $load [expr {$depth - 1}]]
        } else {
            lappend found "[$load getName]/deeper"
        }
    }
    return [lsort -unique $found]
}

# What a gate on the empty flag serves: the beat select, an enable of a
# clock gate only, or the buffer's own state
proc role {inst} {
    if {[drives_port $inst]} { return port }
    set ends [endpoints $inst]
    if {[llength $ends] == 0} { return state }
    if {[llength [lsearch -all -inline -not -glob $ends {u_result_buf.beat_q*/D}]] == 0} { return select }
    foreach end $ends {
        if {![string match */ENA $end]} { return state }
    }
    return enable
}

proc drives_port {inst} {
    set net [output_net $inst]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Pins below a repeater tree, with the repeaters passed. A port's buffer is
# a leaf.
proc tree_leaves {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst] && ![drives_port $inst]} {
            lappend found {*}[tree_leaves [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc describe {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# EDITS
# Every edit moves one pin from one net to another and is logged.
set touched {}
set edits 0
set log [open $reports/metal_edits.rpt w]

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    dict set ::touched [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {$changed ne "NULL"} { dict set ::changed_nets [$changed getName] 1 }
    }
    puts $::log [format "%-44s %-24s -> %s" [describe $iterm] [expr {$old eq "NULL" ? "(open)" : [$old getName]}] [$net getName]]
    incr ::edits
}

proc spare_pin {group cell pin} {
    set inst [$::block findInst spare_${group}_$cell]
    if {$inst eq "NULL"} { error "METAL: no spare_${group}_$cell" }
    return [$inst findITerm $pin]
}

# A spare's output gets a net of its own
proc spare_output {group cell name} {
    set net [odb::dbNet_create $::block $name]
    move_pin [spare_pin $group $cell Y] $net
    return $net
}

set changed_nets {}

# RESULT BUFFER
# Release 1.2 takes a set also when the last beat of the held set leaves in
# the same cycle. With s the solver's set_valid, v the buffer's valid, r the
# buffered cor_ready and z "no beat behind the one offered":
#   take   = s & (!v | r & z)      loads the fourth beat, sets valid
#   select = !v | s & z            beat select: the new set, not the next beat
#   drop   = s & v & !(r & z)      DROPPED_SETS and the STATUS unit gate
# The beat registers are clocked only on take or on a transfer, so their
# select need not read cor_ready, which arrives late: in a clocked cycle
# with v and z, s alone decides between the new set and the shift.
# The select reads "buffer empty" from the valid flop's output tree today,
# and those branches move to the new select.
set valid [find_register {u_result_buf.valid_q*}]
set empty [pin_net $valid QN]
set set_valid [find_register {u_solver.set_valid*}]
set no_set [pin_net $set_valid QN]
set ready [port_net cor_ready]

# The set flop's only inverter gives s, the one inverter of r gives !r, and
# the AND of the two count flops' outputs gives z.
proc inverted {net} {
    foreach iterm [loads $net] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { return [output_net [$iterm getInst]] }
    }
    error "METAL: [$net getName] has no inverter"
}
set finished [inverted $no_set]
set not_ready [inverted $ready]
set count0 [pin_net [find_register {u_result_buf.beats_left_q\[0\]*}] QN]
set count1 [pin_net [find_register {u_result_buf.beats_left_q\[1\]*}] QN]
set last NULL
foreach iterm [loads $count0] {
    set inst [$iterm getInst]
    if {[string match AND2* [[$inst getMaster] getName]] && [pin_net $inst A] eq $count0 && [pin_net $inst B] eq $count1} {
        set last [output_net $inst]
    }
}
if {$last eq "NULL"} { error "METAL: the last-beat term is not found" }

# The load net enables the clock gates of the fourth beat and the valid
# flop. The drop event enables the DROPPED_SETS gate.
foreach iterm [[pin_net [find_register {u_result_buf.beat_q\[3\]\[0\]*}] CLK] getITerms] {
    if {[$iterm isOutputSignal]} { set beat3_gate [$iterm getInst] }
}
set load [pin_net $beat3_gate ENA]
set load_gate [[$load getFirstOutput] getInst]
set counter_gate [[[pin_net [find_register {u_status.dropped_sets_q\[0\]*}] CLK] getFirstOutput] getInst]
set drop [pin_net $counter_gate ENA]
set drop_gate [[$drop getFirstOutput] getInst]
foreach {name net} [list s $finished !s $no_set !v $empty r $ready !r $not_ready z $last load $load drop $drop] {
    puts $log [format "%-5s %s" $name [$net getName]]
}
puts $log "load from [$load_gate getName] ([[$load_gate getMaster] getName]), drop from [$drop_gate getName] ([[$drop_gate getMaster] getName])"

# Spares of the result group
set not_last [spare_output result inv_0 metal_result_not_last]
move_pin [spare_pin result inv_0 A] $last
set ready_last [spare_output result nor2_1 metal_result_ready_last]
move_pin [spare_pin result nor2_1 A] $not_ready
move_pin [spare_pin result nor2_1 B] $not_last
set select [spare_output result ao21_0 metal_result_select]
move_pin [spare_pin result ao21_0 A1] $finished
move_pin [spare_pin result ao21_0 A2] $last
move_pin [spare_pin result ao21_0 B] $empty
set held [spare_output result nor2_0 metal_result_held]
move_pin [spare_pin result nor2_0 A] $empty
move_pin [spare_pin result nor2_0 B] $ready_last

# The fourth beat's clock gates take the new load from the OA21. The old
# load (s & !v) still enables the other beats and the count, since take or
# a transfer is the same as the old load or a transfer.
set take [spare_output result oa21_0 metal_result_take]
move_pin [spare_pin result oa21_0 A1] $empty
move_pin [spare_pin result oa21_0 A2] $ready_last
move_pin [spare_pin result oa21_0 B] $finished
foreach iterm [loads $load] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { move_pin $iterm $take }
}

# The valid flop's next state is !v = reset | !load & !v | !load & r & z.
# With take, the term with r reads !s in place of !load.
set no_load [inverted $load]
set valid_gate NULL
foreach iterm [loads $ready] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "AO331x1_ASAP7_75t_R" && [[$iterm getMTerm] getName] eq "B2"} { set valid_gate $inst }
}
if {$valid_gate eq "NULL" || [pin_net $valid_gate B1] ne $no_load || [pin_net $valid_gate B3] ne $last} {
    error "METAL: the valid flop's next-state gate is not found"
}
move_pin [$valid_gate findITerm B1] $no_set
set dead {}

# Loads of the empty flag that select beats, or only enable clock gates,
# move to the new select. Branches of the flag's tree whose leaves all do
# so move whole. A branch that also drives cor_valid moves whole too, and
# the port's buffer takes valid from a spare inverter of its own.
set valid_out NULL
foreach iterm [loads $empty] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} continue
    if {![is_repeater $inst]} { error "METAL: [describe $iterm] is not a repeater of the empty flag" }
    set leaves [tree_leaves [output_net $inst]]
    set roles [lsort -unique [lmap leaf $leaves {role [$leaf getInst]}]]
    if {"state" ni $roles} {
        puts $log "branch [$inst getName]: [join $roles {, }]"
        move_pin $iterm $select
        foreach leaf $leaves {
            if {[role [$leaf getInst]] ne "port"} continue
            if {![string match INV* [[$inst getMaster] getName]] || [$leaf getNet] ne [output_net $inst]} {
                error "METAL: [describe $leaf] is not right below an inverter of the empty flag"
            }
            if {$valid_out eq "NULL"} {
                set valid_out [spare_output result inv_1 metal_result_valid]
                move_pin [spare_pin result inv_1 A] $empty
            }
            move_pin $leaf $valid_out
        }
        continue
    }

    # The mixed branch keeps the control loads, and gives up beat selects.
    foreach leaf [loads [output_net $inst]] {
        set load_inst [$leaf getInst]
        if {[[$leaf getMTerm] getName] in {SI SE CLK}} continue
        if {[is_repeater $load_inst]} {
            set roles [lsort -unique [lmap deeper [tree_leaves [output_net $load_inst]] {role [$deeper getInst]}]]
        } else {
            set roles [role $load_inst]
        }
        if {$roles eq "select"} {
            move_pin $leaf $select
        } else {
            puts $log "kept [describe $leaf]: [join $roles {, }]"
        }
    }
}

# The drop gate (s & v | reset) read v below a moved branch, and now reads
# v & !(r & z).
set drop_pin NULL
foreach iterm [$drop_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ni [list $finished $no_set] && [string match A* [[$iterm getMTerm] getName]]} {
        set drop_pin $iterm
    }
}
if {$drop_pin eq "NULL" || [[$drop_gate getMaster] getName] ne "AO21x1_ASAP7_75t_R" || [pin_net $drop_gate A1] ne $finished} {
    error "METAL: the drop gate [$drop_gate getName] is not s & v | reset"
}
move_pin $drop_pin $held

# IDENTIFICATION REGISTER
# The release field goes from 0x0101 to 0x0102. The ID load term (a read of
# ID, no table response due, fabric out of reset) reaches the high ID bits
# inverted, as one net. Bit 0 is ANDed with it and bit 1 ORed with it.
set id_bit0 [find_register {u_ahb.hrdata_q\[0\]*}]
set id_bit1 [find_register {u_ahb.hrdata_q\[1\]*}]
set id_bit21 [find_register {u_ahb.hrdata_q\[21\]*}]
set bit21_gate [[[pin_net $id_bit21 D] getFirstOutput] getInst]
set no_id_load [pin_net $bit21_gate B]
puts $log "no ID load [$no_id_load getName] from [describe [$bit21_gate findITerm B]]"
# The ID load term's loads lie 35 um north of the AHB group, so the group
# takes it through the nearest spare buffer, of the read group.
set id_load_far $no_id_load
set no_id_load [spare_output read buf_0 metal_id_no_load]
move_pin [spare_pin read buf_0 A] $id_load_far
set bit0_next [pin_net $id_bit0 D]
set bit1_next [pin_net $id_bit1 D]

set bit0_new [spare_output ahb oa21_0 metal_id_bit0]
move_pin [spare_pin ahb oa21_0 A1] $bit0_next
move_pin [spare_pin ahb oa21_0 A2] $bit0_next
move_pin [spare_pin ahb oa21_0 B] $no_id_load
move_pin [$id_bit0 findITerm D] $bit0_new

set bit1_inverted [spare_output ahb inv_0 metal_id_bit1_n]
move_pin [spare_pin ahb inv_0 A] $bit1_next
set bit1_new [spare_output ahb nand2_0 metal_id_bit1]
move_pin [spare_pin ahb nand2_0 A] $bit1_inverted
move_pin [spare_pin ahb nand2_0 B] $no_id_load
move_pin [$id_bit1 findITerm D] $bit1_new

# DEAD GATES
# A design gate left without loads has its inputs tied to its group's tie
# net, so that it stops switching.
foreach inst $dead {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { move_pin $iterm [$block findNet spare_result_low] }
    }
    puts $log "dead gate [$inst getName] ([[$inst getMaster] getName]), inputs tied to spare_result_low"
}

# MARKS
# The rewired cells get their dont_touch mark back.
dict for {name mark} $touched {
    [$block findInst $name] setDoNotTouch $mark
}
puts $log "pins moved: $edits"
puts $log "nets changed: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] { puts $log "  $name" }
close $log
puts "METAL: $edits pins moved, [dict size $changed_nets] nets changed"

# CHANGED NETS LOSE THEIR WIRES
set out [open $results/metal_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $out $name
}
close $out
write_db $results/metal_edited.odb
write_def $results/metal_edited.def
write_verilog $results/metal_edited.v
