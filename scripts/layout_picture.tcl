# ============================================================================
# layout_picture.tcl  Picture of the routed block
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Display
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
