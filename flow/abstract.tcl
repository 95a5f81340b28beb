source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

read_db $::env(IN_DB)

# netlists
write_verilog $out/belay_harq.v
write_verilog -include_pwr_gnd $out/belay_harq_pg.v

# the block routes on M7 and below, so the abstract is closed there over the whole die; on M8 and M9 it keeps
# the grid's straps and the monitor's keep-out as they are drawn, and the top may route between them
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set region [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set closed_layers {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7}
foreach layer $closed_layers {
    create_obstruction -region $region -layer $layer
}
write_abstract_lef $out/belay_harq.lef
puts [format "views: abstract %.3f x %.3f um, closed on %s" [lindex $region 2] [lindex $region 3] [join $closed_layers ,]]
