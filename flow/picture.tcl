set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(TSE_DEF)

# Cells show as a density map in 3 um bins, which stays legible in a small
# picture. The viewer saves it from inside its own event loop.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_heatmap Placement GridX 3
    gui::set_heatmap Placement GridY 3
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::fit
    save_image -width 640 $::env(TSE_PICTURE)
}
gui::show $view false
