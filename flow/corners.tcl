set platform $::env(PLATFORM_DIR)
set extraction_rules $platform/rcx_patterns.rules

# the corners named in CORNERS, else the repair pair; macros have one typical view for all
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} { set corner_names $::env(CORNERS) }
define_corners {*}$corner_names
foreach corner $corner_names {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${tag}_nldm_${date}
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
set_dont_use $dont_use

proc load_design {db sdc} {
    global platform signal_layers clock_layers clock_wire_layer
    read_db $db
    read_sdc $sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# repairs split bus nets with new buffers, so the planned layer ranges are given again to every net of a bus
proc renew_bus_layers {} {
    uplevel #0 {
        source [file join [file dirname [info script]] bus_nets.tcl]
        source $::env(PLACE_HOOK)
    }
}

# timing reads the extracted wires through a SPEF file
proc extract_for_timing {spef} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}

proc report_stage {out {paths 20}} {
    report_checks -path_delay max -group_path_count $paths -format full_clock_expanded -fields {slew cap fanout} > $out/setup_paths.txt
    report_checks -path_delay min -group_path_count $paths -format full_clock_expanded -fields {slew cap} > $out/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
    foreach corner [lmap corner [sta::corners] { $corner name }] {
        puts [format "%s: setup %.1f ps, hold %.1f ps" $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_clock_skew
    report_design_area
}
