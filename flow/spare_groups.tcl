# SPARE CELLS
# Groups of spare gates and a scan flop sit by the control logic that a
# later fix is likely to reach. Each group is placed at the mean place of
# its unit's control registers, and its inputs are tied low.
set ::spare_kit {
    nand2_0 NAND2x1_ASAP7_75t_R  nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R   nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R    inv_1   INVx1_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R    ao21_0  AO21x1_ASAP7_75t_R
    oa21_0  OA21x2_ASAP7_75t_R   ao22_0  AO22x1_ASAP7_75t_R
    xor2_0  XOR2x1_ASAP7_75t_R
}
set ::spare_groups {
    ahb      {u_ahb.*}                 1
    read     {u_read_cdc.*}            0
    status   {u_status.* u_cfg_cdc.*}  0
    capture  {u_capture.*}             1
    reader   {u_reader.*}              0
    window   {u_window.*}              1
    port     {g_pol*.u_port.*}         0
    solver_s {u_solver.*}              1
    solver_n {u_solver.*}              0
    result   {u_result_buf.*}          1
}

proc place_spare_groups {block label} {
    # The tap data register is datapath, spread along the west edge.
    set control {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *tap_data_q* [$inst getName]]} {
            lappend control $inst
        }
    }

    foreach {group patterns has_flop} $::spare_groups {
        set xs {}
        set ys {}
        foreach inst $control {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    lappend xs $x
                    lappend ys $y
                    break
                }
            }
        }
        if {[llength $xs] == 0} { error "$label: no control registers for the spare group $group" }

        # The solver is tall, so its two groups take its south and north halves.
        set order [lsort -integer -indices $ys]
        set half [expr {[llength $order] / 2}]
        if {$group eq "solver_s"} { set order [lrange $order 0 [expr {$half - 1}]] }
        if {$group eq "solver_n"} { set order [lrange $order $half end] }
        set x 0
        set y 0
        foreach index $order {
            incr x [lindex $xs $index]
            incr y [lindex $ys $index]
        }
        set x [expr {double($x) / [llength $order] / 1000.0}]
        set y [expr {double($y) / [llength $order] / 1000.0}]

        set tie spare_${group}_tie
        place_inst -name $tie -cell TIELOx1_ASAP7_75t_L -location [list $x $y]
        make_net spare_${group}_low
        connect_pin spare_${group}_low $tie/L
        set cells $::spare_kit
        if {$has_flop} { lappend cells flop_0 SDFHx1_ASAP7_75t_L }
        foreach {name master} $cells {
            set inst spare_${group}_$name
            place_inst -name $inst -cell $master -location [list $x $y]
            foreach mterm [[[$block findInst $inst] getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    connect_pin spare_${group}_low $inst/[$mterm getName]
                }
            }
        }
        puts [format "%s: spare group %-8s at (%.1f, %.1f) um, %d cells" $label $group $x $y \
                  [expr {[llength $cells] / 2 + 1}]]
    }
}
