source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl
set out $::env(OUT_DIR)

# the driving cells of the constraints name the slow library, and would be counted into every arc of the model
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set sdc $out/views_$corner.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell*}] \n]
close $handle

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name belay_harq_$corner $out/belay_harq_$corner.lib

# clock pin slew, macros and clock gates included
set pins [get_pins -hierarchical -filter "is_register_clock == true"]
foreach pattern [concat CLK $macro_clock_pins] {
    set pins [concat $pins [get_pins -hierarchical -quiet */$pattern]]
}
set seen {}
set over 0
set worst 0.0
foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew > $clock_pin_slew} { incr over }
}
puts [format "views: %s, %d clock pins, worst slew %.1f ps, %d over %.0f ps" $corner [dict size $seen] $worst $over $clock_pin_slew]
report_worst_slack -max
report_worst_slack -min
if {$corner eq "typical" && $over} { error "views: $over clock pins over $clock_pin_slew ps at the typical corner" }
