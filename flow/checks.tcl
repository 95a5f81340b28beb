source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints
# the first flop of a chain takes SI from a scan port, which has a bound but no clock in this mode
proc from_scan_port {block endpoint} {
    if {![regexp {^(.*)/SI$} $endpoint -> name]} { return 0 }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in*} [$bterm getName]]} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return 0
}

set report $::env(OUT_DIR)/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set handle [open $report]
set open_ends {}
set scan_ends 0
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    if {[from_scan_port $block $line]} {
        incr scan_ends
    } else {
        lappend open_ends $line
    }
}
close $handle
puts "flow check: $scan_ends chain inputs timed by their bound alone"
if {$scan_ends != $scan_chains} { lappend failures "$scan_ends chain inputs found among the open ends, not $scan_chains" }
if {[llength $open_ends]} {
    lappend failures "[llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0], listed in $report"
}

# macros: placed, fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net, and each net whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

# threshold mix: SLVT only where timing needs it
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "flow check: %d cells, %.1f%% RVT, %.1f%% LVT, %.1f%% SLVT" $cells \
          [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] $slvt_share]
if {$slvt_share > $slvt_limit} { lappend failures [format "SLVT is %.1f%% of the cells" $slvt_share] }

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "flow check: $failure" }
    error "flow check: [llength $failures] failures"
}
puts "flow check: passed"
