set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# macros, the keep-out and the cell density, without wires or fill, so that the floorplan reads at a small size
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.4}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Heat Maps/Placement Density} true} \
    $::env(PNG)
