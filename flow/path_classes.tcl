source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
read_db $::env(IN_DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
if {![info exists ::env(IDEAL_CLOCKS)] || !$::env(IDEAL_CLOCKS)} { set_propagated_clock [all_clocks] }
set block [ord::get_db_block]

# band regions and bus stations, by the first two levels of a cell's name
set regions {
    mouths {u_pstore.gen_mouth*}
    west {u_ingest.* u_ctrl.* u_pstore.*}
    centre {u_seg.* u_apb.*}
    east {u_cbbuf.* u_enc.* u_rm.*}
}
set station_cells {u_pstore.gen_mouth* u_pstore.head*}
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set limit [expr {[info exists ::env(SLACK_BELOW)] ? $::env(SLACK_BELOW) : 0.0}]
set detail_count [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : 4000}]

proc pin_cell {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_cells -of_objects $pin]
}

proc pin_master {pin} {
    set cell [pin_cell $pin]
    if {$cell eq ""} { return port }
    return [get_property $cell ref_name]
}

proc region_of {pin} {
    global regions
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        if {[string match out_* $name]} { return east }
        if {[string match apb_* $name] || [string match scan_* $name]} { return centre }
        return west
    }
    set name [get_full_name [pin_cell $pin]]
    foreach {region patterns} $regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $region }
        }
    }
    return other
}

proc in_station {pin} {
    global station_cells
    if {[get_property $pin is_port]} { return 0 }
    set name [get_full_name [pin_cell $pin]]
    foreach pattern $station_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc path_class {start end} {
    set end_master [pin_master $end]
    set start_master [pin_master $start]
    if {[string match ICG* $end_master]} { return "clock gate enable" }
    if {$start_master eq "port" || $end_master eq "port"} { return port }
    if {[string match fake* $start_master] || [string match fake* $end_master]} { return macro }
    if {[in_station $start] || [in_station $end]} { return "bus station" }
    return logic
}

# cell arcs, buffers among them, and the share of the data arrival spent on wires
proc path_shape {path} {
    set points [get_property $path points]
    set cells 0
    set buffers 0
    set wire 0.0
    set previous_cell ""
    set previous_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [pin_cell $pin]
        set name [expr {$cell eq "" ? [get_full_name $pin] : [get_full_name $cell]}]
        if {$previous_arrival ne ""} {
            if {$name eq $previous_cell} {
                incr cells
                if {[regexp {^(BUF|INV|HB)} [pin_master $pin]]} { incr buffers }
            } else {
                set wire [expr {$wire + $arrival - $previous_arrival}]
            }
        }
        set previous_cell $name
        set previous_arrival $arrival
    }
    set first [get_property [lindex $points 0] arrival]
    set total [expr {$previous_arrival - $first}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
    return [list $cells $buffers $share]
}

set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : ([get_property $a slack] > [get_property $b slack])}
}}} $paths]
puts [format "path classes: %s mode, %s corner, %s, %d endpoints below %.1f ps" $::env(MODE) $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths] $limit]

set table [dict create]
set index 0
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set key [list [region_of $end] [path_class $start $end]]
    if {![dict exists $table $key]} {
        lassign [path_shape $path] cells buffers share
        dict set table $key [list 0 0.0 $slack $cells $buffers $share [get_full_name $start] [get_full_name $end]]
    }
    lassign [dict get $table $key] count tns worst cells buffers share from to
    dict set table $key [list [incr count] [expr {$tns + $slack}] $worst $cells $buffers $share $from $to]
    if {$index < $detail_count && [info exists ::env(DETAIL_FILE)]} {
        lassign [path_shape $path] depth buffered wire
        lappend details [format "%.1f\t%s\t%s\t%d\t%d\t%.0f\t%s\t%s" $slack {*}$key $depth $buffered $wire \
                             [get_full_name $start] [get_full_name $end]]
    }
    incr index
}

puts "path classes: region | class | endpoints | worst ps | tns ps | cells (buffers) | wire % | worst path"
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::table $a] 2] < [lindex [dict get $::table $b] 2] ? -1 : 1}
}}} [dict keys $table]] {
    lassign [dict get $table $key] count tns worst cells buffers share from to
    puts [format "path classes: %-7s | %-17s | %5d | %7.1f | %9.1f | %3d (%d) | %3.0f | %s -> %s" \
              {*}$key $count $worst $tns $cells $buffers $share $from $to]
}
if {[info exists ::env(DETAIL_FILE)] && [info exists details]} {
    set handle [open $::env(DETAIL_FILE) w]
    puts $handle "slack\tregion\tclass\tcells\tbuffers\twire_pct\tstart\tend"
    puts $handle [join $details \n]
    close $handle
}
