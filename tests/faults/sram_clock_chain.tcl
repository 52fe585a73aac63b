set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(TSE_DEF)

# BUFFER CHAIN
# Four buffers go in front of the clock pin of one capture SRAM, as a hold
# fix on the wrong pin would put them. They are placed at that pin.
set block [ord::get_db_block]
set macro [$block findInst {g_capture_sram\[2\].u_sram.u_macro}]
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$clock_pin getAvgXY] found x y
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set inst [odb::dbInst_create $block $buffer "sram_clock_delay_$stage"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "sram_clock_delay_net_$stage"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "[$macro getName] clk behind $stage buffers"

write_def $::env(TSE_DEF)
