source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

proc place_of {pin} {
    global block dbu
    if {[get_property $pin is_port]} {
        set term [$block findBTerm [get_full_name $pin]]
        lassign [$term getFirstPinLocation] found x y
        return [format "port (%.1f, %.1f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    return [format "%s (%.1f, %.1f)" [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# the worst paths to distinct endpoints, setup at the slow corner and hold at the fast one
set delay [expr {$corner eq "fast" ? "min" : "max"}]
puts "worst paths: $::env(MODE) mode, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
set paths [find_timing_paths -path_delay $delay -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
foreach path [lrange $paths 0 $::env(PATHS)-1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts [format "worst paths: %8.1f ps  %s  %s  ->  %s  %s" [expr {[get_property $path slack] * 1.0}] \
              [get_full_name $start] [place_of $start] [get_full_name $end] [place_of $end]]
}
