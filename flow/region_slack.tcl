source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# band regions of the floorplan, by the registers that end their paths
set regions {
    "west: ingest, tables, scheduler, commands and events" {u_ingest.* u_ctrl.* u_pstore.head_*}
    "centre: segmenter and APB" {u_seg.* u_apb.*}
    "east: code-block buffer, encoder and rate matcher" {u_cbbuf.* u_enc.* u_rm.*}
    "channel mouths" {u_pstore.gen_mouth*}
}

set delay [expr {$corner eq "fast" ? "min" : "max"}]
dict for {region patterns} $regions {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        set inside 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set inside 1 }
        }
        if {!$inside} continue
        foreach pin {D SI} {
            if {[$inst findITerm $pin] ne "NULL"} { lappend pins [get_pins -quiet "$name/$pin"] }
        }
    }
    if {[llength [concat {*}$pins]] == 0} { error "region slack: no register in $region" }
    set paths [find_timing_paths -path_delay $delay -to [concat {*}$pins] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "region slack: no timed path ends in $region" }
    set path [lindex $paths 0]
    puts [format "region slack: %s mode, %s corner, %s: %.1f ps at %s (%d endpoints)" $::env(MODE) $corner $region \
              [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength [concat {*}$pins]]]
}
