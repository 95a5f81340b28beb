source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set out $::env(OUT_DIR)

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 5 > $out/setup_before.txt
report_checks -path_delay min -group_path_count 5 > $out/hold_before.txt
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, %d slew or load violations" $setup $hold $electrical]

# a clean route passes through unchanged, since the extraction above has dropped the router's patches
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: nothing to repair"
    file copy -force $::env(IN_DB) $out/eco.odb
    file copy -force [file rootname $::env(IN_DB)].def $out/eco.def
    file copy -force [file rootname $::env(IN_DB)].v $out/eco.v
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
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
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
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage $out $timing_paths
