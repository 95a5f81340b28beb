source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/load.tcl

read_db $::env(IN_DB)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, then straps up to the bump layer
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -pitch $m3_pitch -offset [expr {$m3_pitch / 4}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.16 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
# M9 straps stand in groups under the bump pads of their own net, one group a 50 um column of the bump grid,
# since a pad feeds only the straps of its net that it covers; one more strap of each net in the gap before
# its group carries current down to the rows that lie between the pads
foreach {net site} $bump_sites {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $top_width -pitch $bump_pitch \
        -offset [expr {fmod($site - $bump_pitch / 4 - $die_margin + $bump_pitch, $bump_pitch)}]
    foreach shift $bump_straps {
        add_pdn_stripe -grid core -layer M9 -nets $net -width $top_width -pitch $bump_pitch \
            -offset [expr {$site + $shift - $die_margin}]
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays put V6 cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default V8 array breaks the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over the M4 supply rails of each SRAM
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_masters $buffer_master] \
    -voltage_domains CORE -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# the register files draw about 6 mW each in a row on the south edge, and single-cut vias from narrow M5
# straps to M6 took most of their drop, so they get wide M5 straps at half the pitch
define_pdn_grid -name buffers -macro -cells $buffer_master -voltage_domains CORE -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid buffers -layer M5 -width $buffer_m5_width -spacing $buffer_m5_spacing -pitch $buffer_m5_pitch -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# pdngen trims straps at the keep-out's obstructions but leaves their ends 67 nm from it, under the 72 nm that
# M5 straps need, so the straps are built against obstructions grown by a clearance, which are removed after
# it; the rails stay as they are, since the rows beside the keep-out hold cells
set block [ord::get_db_block]
set clearance [expr {round($grid_clearance * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set grown {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $grid_clearance_layers} continue
    lappend grown [odb::dbObstruction_create $block [$box getTechLayer] \
        [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
pdngen
foreach obstruction $grown { odb::dbObstruction_destroy $obstruction }

write_db $::env(OUT_DIR)/pdn.odb
write_def $::env(OUT_DIR)/pdn.def
