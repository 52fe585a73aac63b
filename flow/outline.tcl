set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_verilog $::env(TSE_NETLIST)
link_design tse

# AREA OF THE NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
        incr cell_count
    }
}

# OUTLINE
# The core is 3:2 at 54% of cells and macros, on whole sites and rows.
# The die adds four rows all round.
set utilization 0.54
set core_area [expr {($cells + $macros) / $utilization}]
set site 0.054
set row 0.27
set margin [expr {4 * $row}]
set core_width [expr {round(sqrt(1.5 * $core_area) / $site) * $site}]
set core_height [expr {ceil($core_width / 1.5 / $row) * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cell_count $cells $macros]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height [expr {100 * ($cells + $macros) / ($core_width * $core_height)}]]
puts [format "DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
