source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set out $::env(OUT_DIR)

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage $out 5

# repair on the global routes, then route the touched nets again
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
renew_bus_layers
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_stage $out $timing_paths
check_antennas -report_file $out/antenna.txt

write_db $out/groute.odb
write_def $out/groute.def
write_verilog $out/groute.v
write_guides $out/groute.guide

# detailed routing starts only from a placement that nearly meets timing
set worst [worst_slack -max]
puts [format "global route: worst setup slack %.1f ps, hold %.1f ps" $worst [worst_slack -min]]
if {$worst < $worst_slack_to_route} {
    error "global route: setup misses by more than [expr {-$worst_slack_to_route}] ps, too far for detailed routing"
}
