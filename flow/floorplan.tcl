source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design belay_harq
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# sizes from the netlist
set site_width 0
set row_height 0
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_width 0.0
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $tap_master]
    if {$found ne "NULL"} { set tap_width [um [$found getWidth]] }
}

# fixed outline; a netlist that no longer fits it at the planned utilization goes back to review
set core_area [expr {$core_width * $core_height}]
set tap_area [expr {2.0 * $tap_width * ($core_area - $macro_area) / $tap_distance}]
set used [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
if {abs($used - $utilization) > $utilization_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed outline, not %.0f%% within %.0f points" \
               [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $die_margin}]
set die_height [expr {$core_y1 + $die_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $tap_area $core_width $core_height [expr {100 * $used}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform/openRoad/make_tracks.tcl

# keep-out for the process and temperature monitor
set keepout_cx [expr {$keepout_x * $die_width}]
set keepout_cy [expr {$keepout_y * $die_height}]
set keepout [list [expr {$keepout_cx - $keepout_size / 2}] [expr {$keepout_cy - $keepout_size / 2}] \
                  [expr {$keepout_cx + $keepout_size / 2}] [expr {$keepout_cy + $keepout_size / 2}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    create_obstruction -region $keepout -layer $layer
}

# banks in lane order, by the numbers in their instance names
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [list [regexp -all -inline {\d+} [$inst getName]] [$inst getName]]
    }
}
if {[llength $banks] != 12} { error "floorplan: found [llength $banks] $bank_master instances, expected 12" }
set banks [lmap entry [lsort -command {apply {{a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return 0
}}} $banks] { lindex $entry 1 }]

set bank_master_db [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [um [$bank_master_db getWidth]]
set bank_height [um [$bank_master_db getHeight]]
set bank_y [expr {$core_y1 - $bank_height}]

# bank field: five banks west of the keep-out and seven east, in face-to-face pairs around channels
# MX keeps the pins on the west edge and R180 moves them east, and both bring the clock pin down to the band
set x $core_x0
set placed {}
foreach name [lrange $banks 0 4] {orient gap} [list R180 $channel_width MX 0 R180 $channel_width MX 0 R180 {}] {
    lappend placed [list $name $x $orient]
    set x [expr {$x + $bank_width + ($gap eq "" ? 0 : $gap)}]
}
set x [expr {$core_x1 - $bank_width}]
foreach name [lreverse [lrange $banks 5 11]] {orient gap} [list MX $channel_width R180 0 MX $channel_width R180 0 MX $channel_width R180 0 MX {}] {
    lappend placed [list $name $x $orient]
    set x [expr {$x - $bank_width - ($gap eq "" ? 0 : $gap)}]
}
# placement puts the pins on their tracks, which can lift a bank past the core's top edge
foreach entry $placed {
    lassign $entry name x orient
    set y $bank_y
    while 1 {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set inst [$block findInst $name]
        if {[um [[$inst getBBox] yMax]] <= $core_y1 + 1e-6} break
        $inst setPlacementStatus PLACED
        set y [expr {$y - 0.048}]
    }
}

set west_gap [expr {[lindex $keepout 0] - [um [[[$block findInst [lindex $banks 4]] getBBox] xMax]]}]
set east_gap [expr {[um [[[$block findInst [lindex $banks 5]] getBBox] xMin]] - [lindex $keepout 2]}]
puts [format "floorplan: keep-out gaps %.2f um west, %.2f um east" $west_gap $east_gap]
if {$west_gap < $keepout_least_gap || $east_gap < $keepout_least_gap} {
    error "floorplan: the banks beside the keep-out are closer than $keepout_least_gap um"
}

# process and link tables on the south edge of the west band
set x [expr {$core_x0 + $table_offset}]
foreach master $table_masters {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
        set x [expr {$x + [um [[$inst getMaster] getWidth]] + $small_macro_gap}]
    }
}
set table_end $x

# code-block buffer in a row on the south edge of the east band
set buffers {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $buffer_master} { lappend buffers [$inst getName] }
}
set x [snap [expr {$buffer_start * $die_width}] $site_width]
set buffer_begin $x
foreach name [lsort -dictionary $buffers] {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation R0
    set x [expr {$x + [um [[[$block findInst $name] getMaster] getWidth]] + $small_macro_gap}]
}

foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus FIRM }
}

# open regions under the least width beside a macro take no cells; slivers under a site hold none anyway
set solids [list $keepout]
foreach inst $macros {
    set box [$inst getBBox]
    lappend solids [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set edges [list [list -1e6 -1e6 $core_x0 1e6] [list $core_x1 -1e6 1e6 1e6] \
               [list -1e6 -1e6 1e6 $core_y0] [list -1e6 $core_y1 1e6 1e6]]
set narrow {}
foreach a $solids {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [concat $solids $edges] {
        lassign $b bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$gap_x >= $site_width && $gap_x < $narrow_region && $high > $low} {
            lappend narrow [list $ax1 $low $bx0 $high]
        }
        set gap_y [expr {$by0 - $ay1}]
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$gap_y >= $row_height && $gap_y < $narrow_region && $high > $low} {
            lappend narrow [list $low $ay1 $high $by0]
        }
        set gap_x [expr {$ax0 - $bx1}]
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$b in $edges && $gap_x >= $site_width && $gap_x < $narrow_region && $high > $low} {
            lappend narrow [list $bx1 $low $ax0 $high]
        }
        set gap_y [expr {$ay0 - $by1}]
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$b in $edges && $gap_y >= $row_height && $gap_y < $narrow_region && $high > $low} {
            lappend narrow [list $low $by1 $high $ay0]
        }
    }
}
foreach region $narrow {
    create_blockage -region $region
    puts [format "floorplan: narrow region closed %.2f %.2f %.2f %.2f" {*}$region]
}

# rows leave the keep-out and the closed regions, and are cut around the macros
proc cut_rows_at {block region} {
    set dbu [[[$block getDb] getTech] getDbUnitsPerMicron]
    lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set left_x [$box xMin]
        set right_x [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $left_x) / $spacing}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_left $site $left_x $y $orient HORIZONTAL $left_sites $spacing
        }
        set start [expr {$left_x + int(ceil(double($x1 - $left_x) / $spacing)) * $spacing}]
        set right_sites [expr {($right_x - $start) / $spacing}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_right $site $start $y $orient HORIZONTAL $right_sites $spacing
        }
    }
}
cut_rows_at $block $keepout
foreach region $narrow { cut_rows_at $block $region }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_region

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins stand where every release since 1.0 has had them, from the committed table, so that an SoC takes this
# layout's abstract unchanged. The pin placer would follow the netlist and move them
set handle [open $::env(PIN_PLACES)]
set placed 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer x0 y0 x1 y1
    if {$name eq "UNITS"} {
        set table_dbu $x0
        continue
    }
    if {$name eq "DIEAREA"} {
        set table_die [list $x0 $y0 $x1 $y1]
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: the pin table names $name, which is no port" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
}
close $handle
set die [$block getDieArea]
if {$table_dbu != [[ord::get_db_tech] getDbUnitsPerMicron] || \
    $table_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "floorplan: the pin table's die $table_die is not this outline's"
}
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "floorplan: pins without a place in the table: $unplaced" }
puts "floorplan: $placed pins placed from the table"

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
