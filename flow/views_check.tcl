source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file dirname [info script]]/corners.tcl
set mode $::env(MODE)
set tolerance $::env(TOLERANCE)

# ports of each interface, the scan ports in the mode that shifts
set ports [dict create \
    func {ingest_tdata[0] ingest_tdata[127] cmd_data[12] cmd_data[63] event_tdata[0] event_tdata[31] event_tready
          out_tdata[0] out_tdata[127] out_tready apb_pwdata[0] apb_pwdata[31] apb_prdata[0] apb_prdata[31]} \
    shift {scan_in[0] scan_in[15] scan_out[0] scan_out[15]}]

# liberty model
set handle [open $::env(LIBERTY)]
set liberty [read $handle]
close $handle

set templates {}
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
    set axes {}
    foreach number {1 2} {
        if {[regexp "variable_$number : (\\w+);" $body -> variable] &&
            [regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> index]} {
            lappend axes $variable [split $index ,]
        }
    }
    dict set templates $name $axes
}

proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set at $open
    while {[regexp -start $at -indices {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} { incr depth } else { incr depth -1 }
        if {$depth == 0} { return [string range $text $open+1 $at-1] }
        incr at
    }
    error "views check: unbalanced group at $start"
}

proc segment {index x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index $i+1]} {incr i} {}
    set low [lindex $index $i]
    set high [lindex $index $i+1]
    return [list $i [expr {($x - $low) / ($high - $low)}]]
}

# values inside and beyond the table's range are interpolated linearly, as the timer does
proc table_value {axes rows point} {
    set grid [lmap row $rows { split $row , }]
    lassign $axes variable_x index_x variable_y index_y
    lassign [segment $index_x [dict get $point $variable_x]] i u
    if {$variable_y eq ""} {
        set row [lindex $grid 0]
        return [expr {(1 - $u) * [lindex $row $i] + $u * [lindex $row $i+1]}]
    }
    lassign [segment $index_y [dict get $point $variable_y]] j v
    set a [lindex $grid $i $j]
    set b [lindex $grid $i $j+1]
    set c [lindex $grid $i+1 $j]
    set d [lindex $grid $i+1 $j+1]
    return [expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}]
}

# the worst of a quantity over both edges: setup, hold and late output delay the larger, early output delay the smaller
proc model_value {port quantity point} {
    global liberty templates
    set at [string first "pin(\"$port\")" $liberty]
    if {$at < 0} { return "" }
    set pin [group_body $liberty $at]
    lassign [dict get {setup {setup_rising 0 {rise_constraint fall_constraint} max}
                       hold {hold_rising 0 {rise_constraint fall_constraint} max}
                       late {rising_edge 0 {cell_rise cell_fall} max}
                       early {rising_edge 1 {cell_rise cell_fall} min}} $quantity] type early tables pick
    set values {}
    foreach timing [regexp -all -inline -indices {timing\(\)\s*\{} $pin] {
        set group [group_body $pin [lindex $timing 0]]
        if {![regexp {timing_type : (\w+);} $group -> found] || $found ne $type} continue
        if {[string match "*sdf_cond*" $group] != $early} continue
        foreach table $tables {
            if {[regexp [string cat $table {\((\w+)\) *\{\s*values\(([^)]*)\)}] $group -> template body]} {
                set rows [lmap {quoted row} [regexp -all -inline {"([^"]*)"} $body] { set row }]
                lappend values [table_value [dict get $templates $template] $rows $point]
            }
        }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$pick {*}$values]
}

proc model_pin_capacitance {port} {
    global liberty
    set at [string first "pin(\"$port\")" $liberty]
    if {$at < 0 || ![regexp {capacitance : ([0-9.eE+-]+);} [group_body $liberty $at] -> capacitance]} { return 0.0 }
    return $capacitance
}

# routed block at the same corner, with the mode's constraints less the driving cells, as the models are written
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set sdc $::env(OUT_DIR)/views_check_${corner}_$mode.sdc
set handle [open $sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell*}] \n]
close $handle

set ::clock_tree_built 1
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc worst_end {port args} {
    set object [get_ports $port]
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    return [lindex [find_timing_paths $side $object {*}$args -group_path_count 1 -sort_by_slack] 0]
}

# the model's arcs count from an ideal edge at the clock port and from the data port itself
proc block_value {port quantity clock} {
    set delay [expr {$quantity in {setup late} ? "max" : "min"}]
    if {$quantity in {late early}} {
        set end [worst_end $port -path_delay $delay]
        if {$end eq ""} { return "" }
        return [expr {[ps [$end data_arrival_time]] - [ps [lindex [[get_property $end startpoint_clock] waveform] 0]]}]
    }
    set end [worst_end $port -to $clock -path_delay $delay]
    if {$end eq ""} { return "" }
    set arrival [ps [$end data_arrival_time]]
    set data [expr {$arrival - [get_property [lindex [$end points] 0] arrival]}]
    set latency [ps [$end target_clk_delay]]
    set check [ps [$end margin]]
    return [expr {$quantity eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
}

set table {}
set failed 0
set unmodelled 0
proc compare {port quantity} {
    global table failed unmodelled tolerance mode
    set object [get_ports $port]
    set end [worst_end $port -path_delay max]
    if {$end eq ""} return
    set clock [get_property $end startpoint_clock]
    set clock_port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
    set point [dict create related_pin_transition [get_property $clock_port slew_max] \
                   input_net_transition [get_property $clock_port slew_max] \
                   constrained_pin_transition [get_property $object slew_max] \
                   total_output_net_capacitance [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $object max]] \
                                                           + [model_pin_capacitance $port]}]]
    set model [model_value $port $quantity $point]
    set block [block_value $port $quantity $clock]
    if {$block eq ""} return
    if {$model eq ""} {
        lappend table [list $port $quantity - [format %.1f $block] - [expr {$mode eq "func" ? "MISSING" : "not modelled"}]]
        if {$mode eq "func"} { incr failed } else { incr unmodelled }
        return
    }
    set difference [expr {$model - $block}]
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} { incr failed }
    lappend table [list $port $quantity [format %.1f $model] [format %.1f $block] [format %+.1f $difference] $verdict]
}

set inputs [lmap port [dict get $ports $mode] { if {[get_property [get_ports $port] direction] ne "input"} continue; set port }]
set outputs [lmap port [dict get $ports $mode] { if {$port in $inputs} continue; set port }]
foreach port $inputs {
    compare $port setup
    compare $port hold
}

# the models' output arcs are written without the on-chip variation derates, which the top applies to them as to any cell
unset_timing_derate
foreach port $outputs {
    compare $port late
    compare $port early
}

set handle [open $::env(OUT_DIR)/views_check_${corner}_$mode.txt w]
foreach line [concat [list [list port arc liberty block difference verdict]] $table] {
    set text [format "%-18s %-6s %9s %9s %10s  %s" {*}$line]
    puts $handle $text
    puts "views check: $corner $mode $text"
}
close $handle
puts [format "views check: %s %s, %d arcs, %d over %.1f ps, %d not modelled" $corner $mode [llength $table] $failed $tolerance $unmodelled]
if {$failed} { error "views check: the $corner model differs from the block by more than $tolerance ps on $failed arcs" }
