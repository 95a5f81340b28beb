source flow/settings.tcl
source flow/corners.tcl
set out $::env(OUT_DIR)

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]

# the same change as the connect stage, made inside the incremental window so that only its nets get new guides
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
source eco/netlist_change.tcl
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "route: [dict size $touched_nets] nets routed again"

# no cell is placed, moved or resized here; the router reuses every wire that still stands
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out/antenna.txt

set report [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] { puts $report $name }
close $report

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
