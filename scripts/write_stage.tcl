# Netlist and DEF of a stage's database, for the own scripts. The netlist
# leaves out taps and end caps, as the final one does.
read_db $::env(TSE_ODB)
file mkdir [file dirname $::env(TSE_OUT)]
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(TSE_OUT).v
write_def $::env(TSE_OUT).def
