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
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 2.0 -pitch $top_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 2.0 -pitch $top_pitch -offset 4.0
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
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -starts_with POWER \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(OUT_DIR)/pdn.odb
write_def $::env(OUT_DIR)/pdn.def
