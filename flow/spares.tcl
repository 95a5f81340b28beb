source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set out $::env(OUT_DIR)
proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "spares: no master $name"
}

# row grid
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# free row segments and what already stands in them, by row number from the core's bottom edge
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] - $core_y0) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles [dict create]
proc block_out {x0 y0 x1 y1} {
    global obstacles core_y0 row_height
    set first [expr {max(0, ($y0 - $core_y0) / $row_height)}]
    set last [expr {($y1 - $core_y0 - 1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend obstacles $row [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the grid's M2 via pads on the rails, which no cell with its own M2 shapes may cover; wider M2 shapes
# are the macros' own, where no row runs
set obstacles_m2 [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            foreach shape [$box getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "M2" || [$shape getDX] > 4 * $site_width} continue
                set first [expr {max(0, ([$shape yMin] - $core_y0) / $row_height)}]
                set last [expr {([$shape yMax] - $core_y0 - 1) / $row_height}]
                for {set row $first} {$row <= $last} {incr row} {
                    dict lappend obstacles_m2 $row [list [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
}
proc uses_m2 {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
    }
    return 0
}

# one group's cells, each with its row in the group, widest first onto the emptiest row
set members {}
foreach {cell count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $cell $index]
    }
}
set low_inputs 0
set high_inputs 0
foreach member $members {
    set cell [lindex $member 0]
    set inputs 0
    foreach mterm [[find_master ${cell}_$spare_flavour] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE SI}} { incr inputs }
    }
    if {$cell in $spare_tied_high} { incr high_inputs $inputs } else { incr low_inputs $inputs }
}
for {set index 0} {$index < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend members [list TIELOx1 $index]
}
for {set index 0} {$index < ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend members [list TIEHIx1 $index]
}
set sized {}
foreach member $members {
    set master [find_master [lindex $member 0]_$spare_flavour]
    lappend sized [list {*}$member [$master getWidth] [uses_m2 $master]]
}
set fill [lrepeat $spare_group_rows 0]
set group_rows [lrepeat $spare_group_rows {}]
foreach member [lsort -integer -decreasing -index 2 $sized] {
    set emptiest [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
    lset group_rows $emptiest [concat [lindex $group_rows $emptiest] [list $member]]
    lset fill $emptiest [expr {[lindex $fill $emptiest] + [lindex $member 2]}]
}

# cells of one row left to right from start, stepping over whatever stands in the way
proc pack {cells start segment taken taken_m2} {
    global site_width
    lassign $segment x0 x1
    if {$start < $x0} { return {} }
    set places {}
    set x [expr {$x0 + (($start - $x0 + $site_width - 1) / $site_width) * $site_width}]
    foreach cell $cells {
        lassign $cell width m2
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {$m2 ? [concat $taken $taken_m2] : $taken}] {
                lassign $span a b
                if {$x < $b && $a < $x + $width} {
                    set x [expr {$x0 + (($b - $x0 + $site_width - 1) / $site_width) * $site_width}]
                    set moved 1
                }
            }
        }
        if {$x + $width > $x1} { return {} }
        lappend places $x
        set x [expr {$x + $width}]
    }
    return $places
}

# a group centred on (x, boundary between two rows), each of its rows within two sites of the centre, or nothing;
# a row's cells may stand in any rotation of their order, so that its M2 cells can fall between the via pads
proc try_group {cx boundary} {
    global group_rows spare_group_rows segments obstacles obstacles_m2 site_width
    set first [expr {$boundary - $spare_group_rows / 2}]
    set placed {}
    for {set offset 0} {$offset < $spare_group_rows} {incr offset} {
        set row [expr {$first + $offset}]
        if {![dict exists $segments $row]} { return {} }
        set members [lindex $group_rows $offset]
        set total [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]]
        set taken [expr {[dict exists $obstacles $row] ? [dict get $obstacles $row] : {}}]
        set taken_m2 [expr {[dict exists $obstacles_m2 $row] ? [dict get $obstacles_m2 $row] : {}}]
        set start0 [expr {(($cx - $total / 2) / $site_width) * $site_width}]
        set best {}
        set best_error 1e18
        for {set turn 0} {$turn < [llength $members] && $best_error > 0} {incr turn} {
            set order [concat [lrange $members $turn end] [lrange $members 0 [expr {$turn - 1}]]]
            set cells [lmap member $order { lrange $member 2 3 }]
            set last_width [lindex $order end 2]
            for {set step -4} {$step <= 4} {incr step} {
                set start [expr {$start0 + $step * $site_width}]
                foreach segment [dict get $segments $row] {
                    set places [pack $cells $start $segment $taken $taken_m2]
                    if {$places eq ""} continue
                    set centre [expr {([lindex $places 0] + [lindex $places end] + $last_width) / 2.0}]
                    if {abs($centre - $cx) < $best_error} {
                        set best_error [expr {abs($centre - $cx)}]
                        set best [list $row [lindex $segment 2] $places $order]
                    }
                }
            }
        }
        if {$best eq "" || $best_error > 2 * $site_width} { return {} }
        lappend placed $best
    }
    return $placed
}

# the group nearest a point inside a window, scanned in steps of ten sites and one row
proc find_group {cx boundary x0 x1 boundary0 boundary1} {
    global site_width core_y0 row_height
    set placed [try_group $cx $boundary]
    if {$placed ne ""} { return [list $cx $boundary $placed] }
    set candidates {}
    for {set x [expr {($x0 / $site_width + 1) * $site_width}]} {$x < $x1} {incr x [expr {10 * $site_width}]} {
        for {set b $boundary0} {$b <= $boundary1} {incr b} {
            lappend candidates [list [expr {abs($x - $cx) + abs($b - $boundary) * $row_height}] $x $b]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x b
        set placed [try_group $x $b]
        if {$placed ne ""} { return [list $x $b $placed] }
    }
    return {}
}

set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# the next tie net of a level with room for one more input
proc next_tie {ties_name cell} {
    upvar $ties_name ties
    global spare_tie_fanout
    set list [dict get $ties $cell]
    for {set index 0} {$index < [llength $list]} {incr index} {
        lassign [lindex $list $index] net used
        if {$used < $spare_tie_fanout} {
            lset list $index 1 [expr {$used + 1}]
            dict set ties $cell $list
            return $net
        }
    }
    error "spares: the $cell cells of a group are full"
}

# cells of one group, tied, clocked and held; gate outputs stay open
proc insert_group {prefix placed clock} {
    global block spare_flavour spare_tied_high spare_tie_fanout spare_flop clock_nets scan_enable obstacles row_height core_y0
    set created {}
    foreach entry $placed {
        lassign $entry row orient places members
        foreach member $members x $places {
            lassign $member cell index width m2
            set kind [string tolower [regsub {x[0-9]+$} $cell ""]]
            set inst [odb::dbInst_create $block [find_master ${cell}_$spare_flavour] ${prefix}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x [expr {$core_y0 + $row * $row_height}]
            $inst setPlacementStatus FIRM
            dict lappend obstacles $row [list $x [expr {$x + $width}]]
            lappend created $inst
        }
    }

    set ties [dict create TIELOx1 {} TIEHIx1 {}]
    foreach inst $created {
        set cell [regsub "_$spare_flavour\$" [[$inst getMaster] getName] ""]
        if {[dict exists $ties $cell]} {
            set net [odb::dbNet_create $block [$inst getName]_net]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            dict lappend ties $cell [list $net 0]
        }
    }
    foreach inst $created {
        set cell [regsub "_$spare_flavour\$" [[$inst getMaster] getName] ""]
        if {[string match TIE* $cell]} continue
        set level [expr {$cell in $spare_tied_high ? "TIEHIx1" : "TIELOx1"}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [dict get $clock_nets $clock] }
                SE { $iterm connect $scan_enable }
                SI {}
                default { $iterm connect [next_tie ties $level] }
            }
        }
        if {$cell eq $spare_flop} {
            set net [odb::dbNet_create $block [$inst getName]_qn]
            [$inst findITerm QN] connect $net
        } else {
            $inst setDoNotTouch 1
        }
    }
    dict for {cell list} $ties {
        foreach entry $list { [lindex $entry 0] setDoNotTouch 1 }
    }
    return $created
}

# groups on the grid, each as near its point as its own grid cell allows
set pitch_x [expr {$spare_pitch_sites * $site_width}]
set report [open $out/spares.tsv w]
puts $report "group\tpoint_x\tpoint_y\tcentre_x\tcentre_y\tmoved\tclock\tcells"
set groups 0
set spares 0
set dropped {}
set moved 0
proc centre_of {cells} {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc record {name px py cells clock} {
    global report dbu groups spares moved
    lassign [centre_of $cells] cx cy
    set distance [expr {(abs($cx - $px) + abs($cy - $py)) / $dbu}]
    puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%d" $name [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
                      [expr {$cx / $dbu}] [expr {$cy / $dbu}] $distance $clock [llength $cells]]
    incr groups
    incr spares [llength $cells]
    if {$distance > 0.5} { incr moved }
}
for {set column 0} {$core_x0 + $column * $pitch_x < $core_x1} {incr column} {
    for {set grid_row 0} {$core_y0 + $grid_row * $spare_pitch_rows * $row_height < $core_y1} {incr grid_row} {
        set name [format "spare_%02d_%02d" $column $grid_row]
        set cell_x0 [expr {$core_x0 + $column * $pitch_x}]
        set cell_x1 [expr {min($cell_x0 + $pitch_x, $core_x1)}]
        set boundary0 [expr {$grid_row * $spare_pitch_rows}]
        set px [expr {$cell_x0 + $pitch_x / 2}]
        set boundary [expr {$boundary0 + $spare_pitch_rows / 2}]
        set py [expr {$core_y0 + $boundary * $row_height}]
        set found [find_group $px $boundary $cell_x0 $cell_x1 [expr {$boundary0 + $spare_group_rows / 2}] \
                       [expr {$boundary0 + $spare_pitch_rows - $spare_group_rows / 2}]]
        if {$found eq ""} {
            lappend dropped $name
            continue
        }
        record $name $px $py [insert_group $name [lindex $found 2] clk] clk
    }
}

# the APB domain's own group, beside its pins on the south edge
set pin_x {}
foreach pattern $spare_apb_pins {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $pin_x] == 0} { error "spares: no APB pins" }
set apb_x [expr {(([tcl::mathop::+ {*}$pin_x] / [llength $pin_x]) / $site_width) * $site_width}]
set apb_boundary [expr {$spare_group_rows / 2}]
set found [find_group $apb_x $apb_boundary [expr {$apb_x - $pitch_x / 2}] [expr {$apb_x + $pitch_x / 2}] \
               $apb_boundary [expr {$spare_pitch_rows / 2}]]
if {$found eq ""} { error "spares: no room for the APB group beside its pins" }
record spare_apb $apb_x [expr {$core_y0 + $apb_boundary * $row_height}] [insert_group spare_apb [lindex $found 2] pclk] pclk
close $report

# supplies, then a count of what is left open
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { error "spares: $open_supplies supply pins left open" }

set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups (%d moved off their grid point), %d cells, %.1f um2" $groups $moved $spares $area]
puts "spares: [llength $dropped] grid points with no room in their grid cell"
foreach name $dropped { puts "spares: dropped $name" }

write_db $out/spares.odb
write_def $out/spares.def
