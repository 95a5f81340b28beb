
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source [file join [file dirname [info script]] .. flow corners.tcl]

# name, clock, ports (input and output); the clock's ports are no part of an interface
set interfaces {
    ingest          core_clk {ingest_tdata[*] ingest_tkeep[*] ingest_tuser ingest_tlast ingest_tvalid ingest_tready}
    commands        core_clk {cmd_data[*] cmd_valid cmd_ready}
    events          core_clk {event_tdata[*] event_tvalid event_tready}
    {output stream} core_clk {out_tdata[*] out_tkeep[*] out_tuser[*] out_tlast out_tvalid out_tready}
    APB             apb_clk  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready
                              apb_pslverr}
}
if {[info exists ::env(INTERFACES)] && $::env(INTERFACES) ne ""} { set interfaces $::env(INTERFACES) }

# loaded as flow/views.tcl loads a corner: the routed database, its SPEF, then the constraints behind the tree
set ::clock_tree_built 1
read_db $::env(IN_DB)
if {$::env(SPEF) eq "none"} {
    # a placed database has no SPEF; its wires are estimated, which serves the self-test and no figure
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "clock report: FAIL $message"
    exit 1
}

proc register_of {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] ||
        ![get_property $cell is_sequential]} {
        return ""
    }
    return $cell
}

# {register clock pin name} of an interface's port registers
proc port_registers {ports} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                if {[get_property $pin is_port] || [get_property $pin name] ne "D"} continue
                set cell [register_of $pin]
                if {$cell eq ""} continue
                foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
                    dict set found [get_full_name $clock_pin] $clock_pin
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
                if {[register_of $pin] eq ""} continue
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return $found
}

# the rising edge's arrival at a clock pin, midway between early and late, in ps
proc insertion {pin clock} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
        fail "[get_full_name $pin] hangs on a clock port's net with no tree between: this is no clock-tree database"
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of the rising edge of $clock at [get_full_name $pin]: [string trim $text]"
    }
    return [expr {($early + $late) / 2.0}]
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "[get_name $clock] is not propagated" }
}

set rows {}
foreach {interface clock ports} $interfaces {
    set objects [get_ports -quiet $ports]
    if {![llength $objects]} { fail "$interface: no port matches $ports" }
    set registers [port_registers $objects]
    # the registers of each clock; another clock's are reported beside the interface's own
    set by_clock {}
    dict for {name pin} $registers {
        set clocks [lmap item [get_property $pin clocks] { get_name $item }]
        if {[llength $clocks] != 1} { fail "$interface: $name is clocked by [llength $clocks] clocks ($clocks)" }
        dict lappend by_clock [lindex $clocks 0] $pin
    }
    if {![dict exists $by_clock $clock]} {
        fail "$interface: no port registers of $clock ([dict size $registers] registers of [dict keys $by_clock])"
    }
    foreach group [concat [list $clock] [lsearch -all -inline -not -exact [lsort [dict keys $by_clock]] $clock]] {
        set times {}
        foreach pin [dict get $by_clock $group] { lappend times [list [insertion $pin $group] [get_full_name $pin]] }
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] low low_pin
        lassign [lindex $times end] high high_pin
        set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
        if {$low <= 0.0} { fail "$interface: $group arrives at $low ps at $low_pin, which no clock tree gives" }
        lappend rows [list $interface $group $corner [llength $times] $low $mean $high [expr {$high - $low}] \
                          $low_pin $high_pin]
    }
}

# every sink of each clock as the SDC's at_mean_arrival takes them (registers, and the SRAM clock pins, which the timer
# does not call macros): the port budgets count from their mean
foreach clock [lsort -unique [lmap {interface clock ports} $interfaces { set clock }]] {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} { fail "$clock: the SDC's at_mean_arrival finds no register at $corner" }
    set times [lsort -real -index 0 [lmap {pin time} [dict get $sinks $corner] { list $time [get_full_name $pin] }]]
    lassign [lindex $times 0] low low_pin
    lassign [lindex $times end] high high_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
    lappend rows [list "all sinks" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] \
                      $low_pin $high_pin]
}

# the registers alone, and each macro clock pin, whose gate the tree does not balance
set registers {}
foreach {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $time }
}
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
        if {[llength $pin]} { lappend macros $pin }
    }
}
if {[llength $macros] != 26} { fail "core_clk: [llength $macros] macro clock pins, not 26" }
set registers [lsort -real $registers]
lappend rows [list registers core_clk $corner [llength $registers] [lindex $registers 0] \
                  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [lindex $registers end] \
                  [expr {[lindex $registers end] - [lindex $registers 0]}] - -]
set slews {}
foreach pin $macros {
    set name [get_full_name $pin]
    set time [insertion $pin core_clk]
    dict set slews $name [get_property $pin slew_max]
    lappend rows [list "macro $name" core_clk $corner 1 $time $time $time 0.0 $name $name]
}

set handle [open $::env(OUT) w]
puts $handle [join {interface clock corner registers min_ps mean_ps max_ps skew_ps earliest latest slew_ps} \t]
foreach row $rows {
    lassign $row interface group at count low mean high skew low_pin high_pin
    set slew [expr {[dict exists $slews $low_pin] ? [format %.1f [dict get $slews $low_pin]] : "-"}]
    puts $handle [join [list $interface $group $at $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
                            [format %.1f $skew] $low_pin $high_pin $slew] \t]
    puts [format "clock report: %-14s %-8s %-5s %5d %s, insertion %6.1f to %6.1f ps (mean %6.1f), skew %5.1f ps" \
              $interface $group $at $count [expr {$interface eq "all sinks" ? "sinks" : "port registers"}] \
              $low $high $mean $skew]
}
close $handle
