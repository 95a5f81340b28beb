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
# spare groups drawn as M5 obstructions of the picture alone, grown to 8 um so that they show at this size
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(?:apb|\d+_\d+))_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
# each macro's clock gate, found as the driver of the macro's clock pin, drawn as a 14 um square on M4 to M7, so that it shows above the density map
set half [expr {7 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set box [[$driver getInst] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach layer {M4 M5 M6 M7} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        }
        incr gates
    }
}
puts "picture: $gates macro clock gates marked"
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.4}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Heat Maps/Placement Density} true} \
    $::env(PNG)
