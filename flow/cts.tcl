source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

load_design $::env(IN_DB) $::env(SDC)
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# each macro clock pin is driven alone by its own clock gate. The gates' clock pins are taken off for the build and
# joined to the register tree after it, so that the tree balances the macro pins and not the gate inputs
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "clock tree: [$inst getName]/$name is not driven by a clock gate"
        }
        if {[llength [[$iterm getNet] getITerms]] != 2} {
            error "clock tree: the gate of [$inst getName]/$name drives more than that pin"
        }
        set gate [$driver getInst]
        lappend macro_gates [list $gate $iterm]
        [$gate findITerm CLK] disconnect
    }
}
puts "clock tree: [llength $macro_gates] macro clock gates set aside"

# scan_en is freed so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# gates near the root sit on long trunk nets, whose slew the register limit alone leaves open
set_max_transition $clock_slew -clock_path [all_clocks]
set_cts_config -apply_ndr $clock_ndr -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
# limits that only the tree builder of the layout tool takes come from its hook
set clock_tree_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} { source $::env(CTS_HOOK) }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# each macro gate is fed from the net above an ungated leaf, so that its macro is clocked with the
# registers around it and its heavy pin loads no register leaf
proc leaf_drivers {root} {
    set drivers {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
                set has_sinks 1
            }
        }
        set driver [$net getFirstOutput]
        if {$has_sinks && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves [leaf_drivers [[$block findBTerm clk] getNet]]
puts "clock tree: [llength $leaves] ungated leaf buffers under clk"

set feeds {}
foreach entry $macro_gates {
    lassign $entry gate iterm
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found px py
    # the feed whose driver is nearest, since the wire from that driver, and a repeater on a long one, come ahead of
    # the gate's own delay
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        set feed [[$leaf findITerm A] getNet]
        lassign [[$feed getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]

    # the gate stands just outside the macro edge nearest to the pin
    set box [$inst getBBox]
    set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [expr {2 * $dbu}]
    set x [lindex [list [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}] [expr {[$box xMax] + $step}] $px $px] $side]
    set y [lindex [list $py $py [expr {[$box yMin] - $step - [[$gate getMaster] getHeight]}] [expr {[$box yMax] + $step}]] $side]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "clock tree: %s/%s gated by %s, fed from the net of leaf %s, whose driver is %.1f um away" [$inst getName] \
              [[$iterm getMTerm] getName] [$gate getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    dict set feeds [[[[$best findITerm A] getNet] getFirstOutput] getInst] 1
}

# the tree builder sized each feed's driver without the gates that join its net afterwards, and a BUFx4 with two
# gates and their wire gave 66 ps of slew at TT in run f10, so every feed's driver is raised to a least size
set floor [lsearch -exact $clock_buffer_strengths $macro_feed_floor]
foreach driver [dict keys $feeds] {
    set master [[$driver getMaster] getName]
    set strength [lsearch -exact $clock_buffer_strengths $master]
    if {$strength < 0} { error "clock tree: feed driver [$driver getName] is a $master, not a clock buffer" }
    if {$strength >= $floor} continue
    $driver swapMaster [[ord::get_db] findMaster $macro_feed_floor]
    puts "clock tree: feed driver [$driver getName] raised from $master to $macro_feed_floor"
}

# a gate or register far from its leaf buffer gets a repeater halfway along the L-shaped path that misses the
# keep-out, since the router takes such a wire round the keep-out and its slew then exceeds the limit. Every macro
# gate gets one, near or far: an ICGx8DC clock pin is about 6 fF against 0.9 fF for the repeater, and in run f16
# four gates without one took 25 of the 67 fF of a 179 um feed net and saw 69 ps of slew at TT
set die [$block getDieArea]
set keepout_cx [expr {[$die xMin] + $keepout_x * [$die dx]}]
set keepout_cy [expr {[$die yMin] + $keepout_y * [$die dy]}]
set half_size [expr {$keepout_size * $dbu / 2}]
set keepout [list [expr {$keepout_cx - $half_size}] [expr {$keepout_cy - $half_size}] \
                  [expr {$keepout_cx + $half_size}] [expr {$keepout_cy + $half_size}]]
proc crosses {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1}]
}
set gate_pins {}
foreach entry $macro_gates { dict set gate_pins [[lindex $entry 0] findITerm CLK] 1 }
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lassign [$iterm getAvgXY] found sx sy
        if {abs($sx - $dx) + abs($sy - $dy) > $clock_sink_reach * $dbu || [dict exists $gate_pins $iterm]} {
            lappend far_sinks [list $iterm $dx $dy $sx $sy]
        }
    }
}
foreach entry $far_sinks {
    lassign $entry iterm dx dy sx sy
    set across [expr {abs($sx - $dx)}]
    set along [expr {abs($sy - $dy)}]
    set middle [expr {($across + $along) / 2.0}]
    set step_x [expr {$sx >= $dx ? 1 : -1}]
    set step_y [expr {$sy >= $dy ? 1 : -1}]
    if {![crosses $keepout $dx $dy $dx $sy] && ![crosses $keepout $dx $sy $sx $sy]} {
        # upright first
        set x [expr {$middle <= $along ? $dx : $dx + $step_x * ($middle - $along)}]
        set y [expr {$middle <= $along ? $dy + $step_y * $middle : $sy}]
    } elseif {![crosses $keepout $dx $dy $sx $dy] && ![crosses $keepout $sx $dy $sx $sy]} {
        set x [expr {$middle <= $across ? $dx + $step_x * $middle : $sx}]
        set y [expr {$middle <= $across ? $dy : $dy + $step_y * ($middle - $across)}]
    } else {
        # both paths meet the keep-out: the repeater stands beside the side that the shortest detour passes
        lassign $keepout bx0 by0 bx1 by1
        set clear $dbu
        set mid_x [expr {min(max(($dx + $sx) / 2, $bx0), $bx1)}]
        set mid_y [expr {min(max(($dy + $sy) / 2, $by0), $by1)}]
        set sides [list [expr {$bx0 - $clear}] $mid_y [expr {$bx1 + $clear}] $mid_y]
        if {min($dy, $sy) < $by1 && max($dy, $sy) > $by0 && ($dx <= $bx0) != ($sx <= $bx0)} {
            set sides [list $mid_x [expr {$by0 - $clear}] $mid_x [expr {$by1 + $clear}]]
        }
        set best_length 1e18
        foreach {cx cy} $sides {
            set length [expr {abs($cx - $dx) + abs($cy - $dy) + abs($sx - $cx) + abs($sy - $cy)}]
            if {$length < $best_length} {
                set best_length $length
                set x $cx
                set y $cy
            }
        }
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $clock_repeater -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clock_repeater -net_name clock_repeater
    puts [format "clock tree: repeater for %s at %.1f %.1f, %.1f um from its leaf" $pin_name \
              [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {2 * $middle / $dbu}]]
}
detailed_placement

# spare flops are held from here on; held before the build, they would stop the tree builder. The macro gates are
# held too, so that repair neither moves them from their pins nor buffers their outputs
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach entry $macro_gates { [lindex $entry 0] setDoNotTouch 1 }

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew

unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
renew_bus_layers

estimate_parasitics -placement
report_stage $out $timing_paths
report_check_types -max_slew -max_capacitance -violators -corner slow > $out/electrical_slow.txt

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
write_sdc $out/cts.sdc
