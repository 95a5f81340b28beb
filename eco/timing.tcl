source flow/settings.tcl
set ::env(CORNERS) {slow typical fast}
source flow/corners.tcl
set out $::env(OUT_DIR)
set mode $::env(MODE)

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap} > $out/${mode}_hold_paths.txt

# the paths through the change's own nets
set change_pins [get_pins -quiet -of_objects [get_nets -quiet eco1_*]]
if {[llength $change_pins] == 0} { error "timing: the layout holds no net of the change" }
report_checks -path_delay max -through [get_nets eco1_*] -group_path_count 5 -format full_clock_expanded > $out/${mode}_change_setup.txt
report_checks -path_delay min -through [get_nets eco1_*] -group_path_count 5 -format full_clock_expanded > $out/${mode}_change_hold.txt
foreach corner {slow typical fast} {
    set change_setup [get_property [lindex [find_timing_paths -through [get_nets eco1_*] -path_delay max -corner $corner] 0] slack]
    set change_hold [get_property [lindex [find_timing_paths -through [get_nets eco1_*] -path_delay min -corner $corner] 0] slack]
    puts [format "timing: %s mode, %s: setup %.1f ps, hold %.1f ps; through the change setup %.1f ps, hold %.1f ps" $mode $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $change_setup $change_hold]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_electrical.txt
puts "timing: $mode mode, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
