source [file dirname [info script]]/settings.tcl
set ::env(CORNERS) slow
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT_DIR)
extract_for_timing $out/trim_before.spef

# the core clock's registers, gates and macros left out, as the port budgets' mean takes them
set registers {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == true"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} continue
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] core_clk] < 0} continue
    lappend registers $pin
}

# midway between the early and the late arrival, as the clock report and the constraints take it
proc register_mean {} {
    global registers
    set total 0.0
    foreach pin $registers {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    return [expr {$total / [llength $registers]}]
}

# the root buffer, and the leaf buffers of the core clock
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$root getMaster] getName]]} { error "clock trim: the clock port drives [$root getName], no buffer" }
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} { lappend leaves $inst }
}

set before [register_mean]
puts [format "clock trim: %d registers of core_clk, mean insertion %.1f ps at SS, root %s, %d leaf buffers" \
          [llength $registers] $before [[$root getMaster] getName] [llength $leaves]]

# with no target held the tree stays as built
set changed 0
if {$clock_insertion_target eq ""} {
    puts [format "clock trim: no mean is held, tree kept as built, mean %.1f ps at SS" $before]
} else {
    # leaves as built or raised to a least size, then each root size; the nearest mean wins, the fewest changes on a tie.
    # The root's input loads the port's driver, so a smaller root can be the earlier
    set built [lmap inst $leaves { [$inst getMaster] getName }]
    set root_built [[$root getMaster] getName]
    proc raise_leaves {least} {
        global leaves built clock_buffer_strengths
        set floor [lsearch -exact $clock_buffer_strengths $least]
        foreach inst $leaves master $built {
            set size $master
            if {$floor >= 0 && [lsearch -exact $clock_buffer_strengths $master] < $floor} { set size $least }
            $inst swapMaster [[ord::get_db] findMaster $size]
        }
    }
    set best {}
    foreach least [concat [list as_built] $clock_leaf_floors] {
        raise_leaves $least
        foreach size $clock_root_sizes {
            $root swapMaster [[ord::get_db] findMaster $size]
            set mean [register_mean]
            puts [format "clock trim: leaves %s, root %s, mean %.1f ps" $least $size $mean]
            set miss [expr {abs($mean - $clock_insertion_target)}]
            if {![llength $best] || $miss < [lindex $best 0] - 0.5} { set best [list $miss $least $size $mean] }
        }
    }
    lassign $best miss least size mean
    if {abs($before - $clock_insertion_target) <= $clock_trim_tolerance} {
        lassign [list [expr {abs($before - $clock_insertion_target)}] as_built $root_built $before] miss least size mean
    }
    raise_leaves $least
    $root swapMaster [[ord::get_db] findMaster $size]
    puts [format "clock trim: chosen leaves %s, root %s, mean %.1f ps at SS (%+.1f)" $least $size $mean \
              [expr {$mean - $clock_insertion_target}]]
    set changed [expr {$size ne $root_built || $least ne "as_built"}]
}

# resized cells are legalized, and the nets of every cell that moved or changed are routed again
if {$changed} {
    set before_place {}
    foreach inst [$block getInsts] { dict set before_place [$inst getName] [$inst getLocation] }
    remove_fillers
    detailed_placement
    set touched {}
    foreach inst [concat [list $root] [expr {$least ne "as_built" ? $leaves : {}}]] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach inst [$block getInsts] {
        if {[dict get $before_place [$inst getName]] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "clock trim: [dict size $touched] nets routed again"
    foreach {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    filler_placement $filler_masters
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/trim_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
    extract_for_timing $out/trim.spef
    puts [format "clock trim: routed, mean %.1f ps at SS" [register_mean]]
}

write_db $out/trim.odb
write_def $out/trim.def
write_verilog $out/trim.v
