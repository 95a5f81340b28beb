set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_DIR)
set macros {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, rvt first since the first library sets the units
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}

# the platform's congestion list, flops without a scan twin, and cells that only layout may add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* ICG*}
set_tie_cells -per_port

# sources
set sources {}
set handle [open $::env(RTL_LIST)]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $handle

# the SRAM models stand in for macros that come from Liberty
set boxes {}
foreach source $sources {
    set handle [open $source]
    set text [read $handle]
    close $handle
    foreach macro $macros {
        if {[regexp "module\\s+$macro\\M" $text]} { lappend boxes -blackbox $macro }
    }
}
set includes {}
foreach dir [split [string trim $::env(RTL_INCLUDE)]] {
    if {$dir ne ""} { lappend includes -include $dir }
}
# the reset synchronizers stay whole, so that their scan bypass is not folded into the logic they
# reset, where the raw reset would reach flops past the case analysis of scan_mode
set_keep_hierarchy -ports reset_sync
read_rtl -top belay_harq {*}$includes {*}$boxes $sources

# registers pair by name with the RTL for the sign-off proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n presetn}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates stay even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
file copy -force $::env(SYNTH_SDC) $out/synth.sdc
