source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

load_design $::env(IN_DB) $::env(SDC)
set block [ord::get_db_block]
set out $::env(OUT_DIR)

# the tree builder would put the macros on a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off for the build and joined to the register tree after it
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_pins] macro clock pins set aside"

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

# each macro clock pin gets a buffer of its own beside it, fed from the net above the nearest ungated leaf,
# so that the macro is clocked with the registers around it and its heavy pin loads no register leaf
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

foreach iterm $macro_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm A] getNet]

    # the buffer stands just outside the macro edge nearest to the pin
    set box [$inst getBBox]
    set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set step [expr {2 * $dbu}]
    set x [lindex [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}] $px $px] $side]
    set y [lindex [list $py $py [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]] $side]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    puts [format "clock tree: %s fed beside leaf %s, %.1f um away" $pin_name [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew

repair_design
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
