source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the bus stages of the page store, from their launching to their capturing cells
set stages {
    "port register to ingest head" {u_ingest.port_*_q*} {u_pstore.head_q* u_pstore.head_valid_q*}
    "ingest head to mouth" {u_pstore.head_q* u_pstore.head_valid_q*} {u_pstore.gen_mouth*.u_mouth.mouth_wr_*}
    "segmenter to mouth, read address" {u_seg.*} {u_pstore.gen_mouth*.u_mouth.mouth_rd_*}
    "mouth to bank" {u_pstore.gen_mouth*.u_mouth.mouth_*} {u_pstore.gen_bank*.u_bank.u_macro}
    "bank to mouth capture" {u_pstore.gen_bank*.u_bank.u_macro} {u_pstore.gen_mouth*.u_mouth.capture_*}
    "capture to decode register" {u_pstore.gen_mouth*.u_mouth.capture_*} {u_pstore.gen_mouth*.u_mouth.decode_*}
    "decode register to segmenter" {u_pstore.gen_mouth*.u_mouth.decode_*} {u_seg.*}
}

set delay [expr {$corner eq "fast" ? "min" : "max"}]
foreach {stage from to} $stages {
    set starts [get_cells $from]
    set ends [get_cells $to]
    if {[llength $starts] == 0 || [llength $ends] == 0} { error "stage slack: no cells for $stage" }
    set paths [find_timing_paths -path_delay $delay -from $starts -to $ends -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "stage slack: no timed path for $stage" }
    set path [lindex $paths 0]
    puts [format "stage slack: %s mode, %s corner, %s: %.1f ps, %s -> %s" $::env(MODE) $corner $stage \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
}
