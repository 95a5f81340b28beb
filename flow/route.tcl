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
global_route -allow_congestion

# fillers and decaps go in ahead of the router, which then sees the decaps' own metal
filler_placement $filler_masters
global_connect
check_placement -verbose

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out/antenna.txt

# extraction drops the router's patches, so the database is written first
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

extract_for_timing $out/route.spef
report_stage $out $timing_paths
