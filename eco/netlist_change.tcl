# the netlist change of release 1.2 on the open 1.1 database: spare gates joined to the function's nets, and
# the scan chains that start at a spare flop given a function flop at their head

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_master_suffix _ASAP7_75t_L
set touched_nets [dict create]
set used_spares {}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# registers by their RTL name and bit
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [plain_name [$inst getName]]
    if {[regexp {^(.*\])(\$.*)?$} $name -> bit_name]} { dict set registers $bit_name $inst }
    if {[regexp {^([^$\[]*)(\$.*)?$} $name -> whole_name]} { dict set registers $whole_name $inst }
}

proc register_bit {register bit} {
    global registers
    set key "$register\[$bit\]"
    if {![dict exists $registers $key]} { error "change: no register $key in the netlist" }
    return [dict get $registers $key]
}

proc base_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "change: no net $name in the netlist" }
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# a pin moved from its net to another; both nets are routed again, and held cells are released for it
proc move_pin {iterm net} {
    global touched_nets
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        dict set touched_nets [$old getName] $old
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

# free spares: every input on a tie net and the output open
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set free 1
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} { set free 0 }
        }
    }
    if {$free && $inputs > 0} { dict lappend free_spares [[$inst getMaster] getName] $inst }
}

# the free spare of a cell nearest the pins that it joins, by Manhattan distance
proc take_spare {cell points} {
    global free_spares spare_master_suffix
    set master $cell$spare_master_suffix
    if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        error "change: no free $cell spare left"
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best ""
    foreach inst [dict get $free_spares $master] {
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    return $best
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chosen spare joined: inputs as pin and net pairs, its output on a new net that takes the load pins given
proc join_spare {inst inputs output_name loads purpose} {
    global block dbu used_spares
    set output [odb::dbNet_create $block $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { move_pin $iterm $output }
    }
    foreach {pin net} $inputs { move_pin [$inst findITerm $pin] $net }
    foreach load $loads { move_pin $load $output }

    set box [$inst getBBox]
    set joined {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend joined "[[$iterm getMTerm] getName]=[plain_name [[$iterm getNet] getName]]"
        }
    }
    lappend used_spares [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
        $purpose [join $joined " "]]
    return $output
}

# the scarce OAI22 is taken first, nearest the register and its old next state, and its inverter then beside it
proc or_into_register {flop term_a term_b name purpose} {
    set d [$flop findITerm D]
    set old [$d getNet]
    set old_xy [pin_xy [driver_pin $old]]
    set gate [take_spare OAI22x1 [list [pin_xy $d] $old_xy]]
    set inverter [take_spare INVx1 [list $old_xy [inst_xy $gate]]]
    set old_n [join_spare $inverter [list A $old] ${name}_next_n {} "$purpose: old next state, inverted"]
    join_spare $gate [list A1 $term_a A2 $term_b B1 $old_n B2 $old_n] ${name}_next [list $d] \
        "$purpose: old next state or the new term"
}

# counter clear keeps its cycle's increment: next state OR (clear AND rst_n AND increment bit).
# settle bit 0 loads 1 out of reset, so its D is the core's synchronized reset. The last column is a base net
# read off each counter's cone in the frozen netlist: the clear decode itself (counter 1), or a net that is high
# while the counter is cleared or reset. NAND2 with the reset gives the same term from either
set reset_net [[[register_bit u_apb.core_settle_q 0] findITerm D] getNet]
set counters {
    0 {0 1 2 3} u_apb.corr_increment_q {0 1 2 3} _036147_
    1 {0} u_apb.event_increment_q {0} _048980_
    2 {0} u_apb.event_increment_q {1} _061206_
    3 {0} u_apb.event_increment_q {2} net5841
    4 {0} u_apb.event_increment_q {3} _036141_
}
foreach {counter bits increment_register increment_bits cleared_name} $counters {
    set register "u_apb.g_counter\[$counter\].count_q"
    set flops [lmap bit $bits { register_bit $register $bit }]
    set points [lmap flop $flops { pin_xy [$flop findITerm D] }]
    set load_n [join_spare [take_spare NAND2x1 $points] [list A $reset_net B [base_net $cleared_name]] \
                    eco1_count${counter}_load_n {} "counter $counter: low when a write clears it out of reset"]
    foreach bit $bits flop $flops increment_bit $increment_bits {
        set increment_n [[[register_bit $increment_register $increment_bit] findITerm QN] getNet]
        or_into_register $flop $load_n $increment_n eco1_count${counter}_$bit "counter $counter bit $bit"
    }
}

# CAPABILITY's version reads 2: read data bit 8 loses and bit 9 gains the term of address 0x000.
# net5494 is low while the core takes an accepted access, and _022297_ is low while the held address is 0x000
set not_accept [base_net net5494]
set not_capability [base_net _022297_]
set flop8 [register_bit u_apb.core_rdata_q 8]
set flop9 [register_bit u_apb.core_rdata_q 9]
or_into_register $flop9 $not_accept $not_capability eco1_rdata_9 "read data bit 9"

set d8 [$flop8 findITerm D]
set old8 [$d8 getNet]
set old8_xy [pin_xy [driver_pin $old8]]
set gate8 [take_spare NOR2x1 [list [pin_xy $d8] $old8_xy]]
set capability_read [join_spare [take_spare NOR2x1 [list [inst_xy $gate8] [pin_xy [driver_pin $not_capability]]]] \
                         [list A $not_accept B $not_capability] eco1_capability_read {} "read data: an accepted read of CAPABILITY"]
set old8_n [join_spare [take_spare INVx1 [list $old8_xy [inst_xy $gate8]]] [list A $old8] eco1_rdata_8_next_n {} \
                "read data bit 8: old next state, inverted"]
join_spare $gate8 [list A $old8_n B $capability_read] eco1_rdata_8_next [list $d8] \
    "read data bit 8: old next state but for an accepted read of CAPABILITY"

# scan chains in their order, from each scan input along scan-in pins; the repair's buffers on the way are
# passed through, so each move below takes the net at a scan-in pin with whatever buffers feed it
proc next_scan_pin {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                if {[[$inst getMaster] isSequential]} continue
                set inputs 0
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { incr inputs }
                    if {[$pin isOutputSignal]} { set output [$pin getNet] }
                }
                if {$inputs == 1 && $output ne "" && $output ne "NULL"} { lappend further $output }
            }
        }
        set nets $further
    }
    return ""
}

proc chain_flops {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set pin [next_scan_pin $net]
        if {$pin eq ""} break
        set flop [$pin getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] == 0} { error "change: scan_in\[$chain\] reaches no scan-in pin" }
    return $flops
}

# a chain that starts at spare flops takes its first function flop to the head; the spares then follow it
set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
set moved_heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $chain]
    set first [lsearch -not -glob [lmap flop $flops { $flop getName }] spare_*]
    if {$first <= 0} continue
    set function_flop [lindex $flops $first]
    set head [lindex $flops 0]
    set head_input [[$head findITerm SI] getNet]
    set function_input [[$function_flop findITerm SI] getNet]
    if {$first + 1 >= [llength $flops]} { error "change: chain $chain holds no flop after its first function flop" }
    set after [lindex $flops [expr {$first + 1}]]
    set after_input [[$after findITerm SI] getNet]
    move_pin [$after findITerm SI] $function_input
    move_pin [$function_flop findITerm SI] $head_input
    move_pin [$head findITerm SI] $after_input
    lappend moved_heads $chain [$function_flop getName] $first
}
