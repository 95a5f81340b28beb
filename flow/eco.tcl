source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set out $::env(OUT_DIR)
set stage $::env(OUT_NAME)

extract_for_timing $out/${stage}_before.spef
# the port budgets take their reference register when the constraints are read, so they are read again on the
# extracted wires; read at load, on the estimate, they took a register 12 ps earlier than sign-off's in run f17,
# and two port paths that sign-off found 3 ps short looked 4 ps clear
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 > $out/${stage}_setup_before.txt
report_checks -path_delay min -group_path_count 5 > $out/${stage}_hold_before.txt
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts [format "eco: %s, routed setup %.1f ps, hold %.1f ps, %d slew or load violations" [file tail $::env(SDC)] $setup $hold $electrical]

# a clean route passes through unchanged, since the extraction above has dropped the router's patches
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: [file tail $::env(SDC)], nothing to repair"
    foreach kind {odb def v} {
        file copy -force [file rootname $::env(IN_DB)].$kind $out/$stage.$kind
    }
    report_stage $out $timing_paths
    exit
}

# cells as they stand, to find those that the repair adds, moves or resizes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires; global routing is left until after it, since it would put estimates in their place
remove_fillers
# scan_mode is freed for the electrical repair, so that its net keeps a buffer tree, and then takes the mode's value
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis [expr {$stage eq "shift" ? 1 : 0}] [get_ports scan_mode]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell] &&
        [dict get $before $cell] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
renew_bus_layers

# new guides for every net; the router keeps the wires that still stand
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
filler_placement $filler_masters
global_connect
check_placement -verbose
detailed_route -output_drc $out/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v

extract_for_timing $out/$stage.spef
report_stage $out $timing_paths
