source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_design $::env(IN_DB) $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(OUT_DIR)

check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
puts "final: $fillers fillers"
drt::check_drc -output_file $out/drc.txt

write_db $out/belay_harq.odb
write_def $out/belay_harq.def
write_verilog $out/belay_harq.v
write_abstract_lef -bloat_occupied_layers $out/belay_harq.lef

extract_for_timing $out/belay_harq.spef
# port budgets on the extracted wires, as in the ECO stage
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/belay_harq.sdc

report_stage $out $timing_paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out/electrical_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner fast > $out/electrical_fast.txt
report_design_area
