source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "scan swap: no master $name"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    set cell [$master getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $cell -> kind flavour]} continue

    set synchronizer 0
    foreach pattern $synchronizer_flops {
        if {[string match $pattern $name]} { set synchronizer 1 }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }
    if {[string match ICG* $kind]} continue
    if {![dict exists $scan_twins $kind]} {
        error "scan swap: $name is a $cell, which has no scan twin"
    }

    # ASAP7's scan flops have only QN, so a flop with Q gets an inverter behind the swap
    set output_net ""
    set q [$inst findITerm Q]
    if {$q ne "NULL"} {
        set output_net [$q getNet]
        $q disconnect
    }
    # the scan twin has two more pins, so the flop is made anew under the same name
    set new_master [find_master [dict get $scan_twins $kind]_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    if {$output_net ne "NULL" && $output_net ne ""} {
        set qn_net [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm QN] connect $qn_net
        set inverter [odb::dbInst_create $block [find_master $inverter_master] ${name}_qn_inv]
        [$inverter findITerm A] connect $qn_net
        [$inverter findITerm Y] connect $output_net
        incr inverted
    }
    incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted with an output inverter, [llength $kept] synchronizer flops kept"
foreach name $kept { puts "scan swap: kept $name" }

write_db $::env(OUT_DIR)/scan.odb
write_def $::env(OUT_DIR)/scan.def
