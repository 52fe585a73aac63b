set sources [lassign $argv out lanes threads sdc]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $threads

# LIBRARIES
# LVT comes first, so it gives the flops. The SRAM views come last because
# the first library sets the time unit. A build that names one threshold in
# TSE_LOGIC_VT maps its logic and ties in that threshold alone, and the
# layout moves cells to others by slack.
set logic_vt [expr {[info exists ::env(TSE_LOGIC_VT)] ? $::env(TSE_LOGIC_VT) : ""}]
set tie_vt [dict get {"" L RVT R LVT L SLVT SL} $logic_vt]
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    if {$logic_vt ne "" && $vt ne $logic_vt} continue
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
set libs [lsearch -all -inline -not $libs *_250407.lib.gz]
lappend libs $kit/fakeram7_128x64.lib $kit/fakeram7_64x256.lib
read_liberty {*}$libs
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# Every flop must have a scan twin (DFFHQN to SDFH), and only LVT flops are used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN* ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx6p67DC* ICGx2p67DC* ICGx5p33DC* ICGx4DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_R}
set_dont_use {DFFHQN*_R DFFHQN*_SL}
set_tie_cells -per_port -high [list TIEHIx1_ASAP7_75t_$tie_vt H] -low [list TIELOx1_ASAP7_75t_$tie_vt L]
set_design_rules -same_polarity -keep_tap_names

# REGISTERS AND CLOCK GATES
# Registers stay as written so that the sign-off equivalence pairs them by name.
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx4DC_ASAP7_75t_SL -max_bits 32

# DESIGN
read_rtl -top tse -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff $sdc
# Paths are built 5% longer than the constraints say, because placement
# loses about that much against the estimate. At 8 lanes this took placed
# WNS from -63 to -37 ps for 3% more cells.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/tse.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
