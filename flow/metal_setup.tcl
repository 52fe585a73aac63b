# KIT VIEWS FOR A SESSION FROM DEF
proc read_kit_lefs {} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                  fakeram7_128x64 fakeram7_64x256} {
        read_lef $lef/$name.lef
    }
}
