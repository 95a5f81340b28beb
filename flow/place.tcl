source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# planned bus layers, set by a tool hook because OpenROAD has no per-net layer range
source [file dirname [info script]]/bus_nets.tcl
if {![info exists ::env(PLACE_HOOK)] || $::env(PLACE_HOOK) eq ""} { error "placement: no bus layer hook in PLACE_HOOK" }
source $::env(PLACE_HOOK)

set block [ord::get_db_block]
set out $::env(OUT_DIR)

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops [list $x $y $inst] }
        pclk { lappend apb_flops [list $x $y $inst] }
        default { error "scan: [$inst getName] is on no clock port" }
    }
}

# order a group along its stripe: up the left half, down the right half
proc snake {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set left [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set right [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    return [lmap entry [concat $left $right] { lindex $entry 2 }]
}

# a chain starts at a function flop, because a spare's tied D would give the scan input's timing arcs in the
# views a flop that the block's own timing never reaches
proc function_head {flops} {
    set index [lsearch -not -glob [lmap inst $flops { $inst getName }] spare_*]
    if {$index < 0} { error "scan: a chain holds spare flops only" }
    return [linsert [lreplace $flops $index $index] 0 [lindex $flops $index]]
}

set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 0 $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [function_head [snake [lrange $core_flops $first $last]]]
}
dict set chains $apb_chain [function_head [snake $apb_flops]]

set report [open $out/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain\t$position\t[$inst getName]"
        incr position
    }
    foreach pattern $synchronizer_first {
        if {[string match $pattern [[lindex $flops end] getName]]} { error "scan: chain $chain ends on a synchronizer" }
    }

    # the chain end takes the scan output from its tie cell
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
    }
    $port disconnect
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    $port connect $previous
    puts [format "scan: chain %2d on %s, %d flops, %s" $chain \
              [expr {$chain == $apb_chain ? "pclk" : "clk"}] [llength $flops] \
              [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]]
}
close $report

# port buffers and repair; scan_en is freed for the repair so that it gets a buffer tree
estimate_parasitics -placement
buffer_ports
# the port buffers stay through repair, which removed the one on event_tready in run f01
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk pclk}} { lappend data_inputs $port }
}
foreach net [get_nets -of_objects $data_inputs] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}
foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set_dont_touch [get_cells -of_objects $pin]
    }
}
# scan_mode reaches every clock gate's test enable and the reset bypasses across the block, so it is freed too,
# since a net under case analysis gets no buffer tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# setup repair, then a second electrical repair for the cells that legalization moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose
optimize_mirroring

# reports at the slow corner, with derates and uncertainty from the constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $timing_paths -format full_clock_expanded -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
