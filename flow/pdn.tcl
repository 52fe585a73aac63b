# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 both run horizontally, so the M7 straps are what joins them.
# The supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
# M8 and M9 spread the current from the bumps, so they get as much metal as
# the spacing rules allow. Straps under 0.5 um may stand 0.04 um apart, where
# wider ones need 0.5 or 1.0 um along their length, so narrow straps cover
# more of the layer.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.04 -pitch 1.04 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays are spread out, because the default cut pitch breaks
# their spacing rules at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# M5 straps cross the M4 supply pins of every SRAM, which keeps R0 or MY.
# Extra M7 straps over the macros feed M6 there from M8, where the core
# straps alone left the west SRAMs short. Few signals run north over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
    -cells {fakeram7_128x64 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
