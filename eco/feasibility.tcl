source flow/settings.tcl
source flow/corners.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# the registers whose next state changes, as the derivation found them, and the scan-in pins that the chain
# moves give new neighbours
set endpoints {}
set registers [open $::env(REGISTERS)]
foreach name [split [string trim [read $registers]] "\n"] {
    set found ""
    foreach inst [$block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} { set found $inst; break }
    }
    if {$found eq ""} { error "feasibility: no register $name in the layout" }
    lappend endpoints [$found getName] D
}
close $registers

proc pin_slack {inst pin delay corner} {
    set paths [find_timing_paths -to [get_pins "$inst/$pin"] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return "-" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc slacks {} {
    global endpoints
    set result {}
    foreach {inst pin} $endpoints {
        dict set result "$inst/$pin" [list [pin_slack $inst $pin max slow] [pin_slack $inst $pin min fast]]
    }
    return $result
}

# extracted wires of the base, then placement estimates before and after the trial connection; the change's
# cost is the difference of the two estimates, added to the extracted slack
set extracted [slacks]
estimate_parasitics -placement
set estimated [slacks]
source eco/netlist_change.tcl
foreach {chain name position} $moved_heads {
    foreach flop [lrange [chain_flops $chain] 0 1] { lappend endpoints [$flop getName] SI }
}
estimate_parasitics -placement
set trial [slacks]

set report [open $out/feasibility_$mode.tsv w]
puts $report "mode\tendpoint\tsetup_ss_base\tsetup_ss_trial_cost\tsetup_ss_expected\thold_ff_base\thold_ff_trial_cost\thold_ff_expected"
foreach {inst pin} $endpoints {
    set key "$inst/$pin"
    set row [list $mode [string map {\\ ""} $key]]
    foreach index {0 1} {
        if {![dict exists $extracted $key]} {
            lappend row - - [lindex [dict get $trial $key] $index]
            continue
        }
        set base [lindex [dict get $extracted $key] $index]
        set cost [expr {[lindex [dict get $estimated $key] $index] - [lindex [dict get $trial $key] $index]}]
        lappend row $base [format %.1f $cost] [format %.1f [expr {$base - $cost}]]
    }
    puts $report [join $row "\t"]
}
close $report
puts "feasibility: $mode, [expr {[llength $endpoints] / 2}] endpoints, worst expected setup [format %.1f [worst_slack -max]] ps over the whole block with estimates"
