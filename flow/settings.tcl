# kit
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_R
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set bank_master fakeram7_2048x39
set table_masters {fakeram_256x64 fakeram7_256x32}
set buffer_master fakeregfile_64x64

# floorplan
# release 2.0's compact outline, in whole sites and rows (6,873 x 0.054 um, 910 x 0.27 um): the width from the bank
# row with the east bank at least 8 um from the keep-out, the height a little under 3:2, about 60% utilization
set core_width 371.142
set core_height 245.700
set utilization 0.60
set utilization_tolerance 0.01
set die_margin 2.16
set channel_width 12.0
set keepout_size 36.0
set keepout_x 0.45
set keepout_y 0.5
set keepout_least_gap 8.0
set narrow_region 14.0
set macro_halo 2.0
set tap_distance 25.0
set table_offset 20.0
set small_macro_gap 16.0
set buffer_start 0.55
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m3_width 0.09
set m3_pitch 10.8
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 8.1
set buffer_m5_width 0.312
set buffer_m5_spacing 0.36
set buffer_m5_pitch 1.344
set top_width 1.6
set m8_pitch 6.25
set m8_spacing 1.525
set m8_offset 2.0
set grid_clearance 0.1
set grid_clearance_layers {M3 M4 M5 M6 M7 M8 M9}
set bump_pitch 50.0
set bump_sites {VDD 12.5 VSS 37.5}
set bump_straps {-6.0 -2.0 2.0 6.0}

# scan
set scan_chains 16
set apb_chain 15
set synchronizer_flops {*.stage1_q* *.stage2_q* *.stage1_reg* *.stage2_reg*}
set synchronizer_first {*.stage1_q* *.stage1_reg*}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
                DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}
set inverter_master INVx2_ASAP7_75t_R

# spare cells
# pitch: 30 um less room for a group to step round a tap, in whole sites and rows (550 x 0.054, 110 x 0.27)
set spare_pitch_sites 550
set spare_pitch_rows 110
set spare_flavour ASAP7_75t_L
set spare_cells {INVx1 4 NAND2x1 4 NOR2x1 4 AOI22x1 2 OAI22x1 2 XOR2x1 1 XNOR2x1 1 BUFx4 2 SDFHx1 4}
set spare_tied_high {NAND2x1}
set spare_tie_fanout 40
set spare_group_rows 4
set spare_flop SDFHx1
set spare_apb_pins {apb_* pclk presetn}
set spare_reach 30.0

# placement
set slvt_limit 25.0
set place_density 0.62
set timing_paths 20

# clock tree
set corner_names {slow fast}
set corner_tags {slow SS fast FF typical TT}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_slew 55
set clock_skew 40
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_ndr root_only
set macro_clock_pins {clk wclk rclk}
set macro_clock_gate ICGx8DC_ASAP7_75t_L
set macro_feed_floor BUFx12f_ASAP7_75t_L
# no mean insertion delay is held since release 2.0, because the SoC balances to the new views; the trim stage
# then reports the mean and changes nothing
set clock_insertion_target {}
set clock_trim_tolerance 3.0
set clock_root_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_leaf_floors {BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_buffer_strengths {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_sink_reach 40.0
set clock_repeater BUFx8_ASAP7_75t_L
set setup_margin 5
set hold_margin 10
set eco_hold_margin 5

# routing
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set route_end_iteration 64
set worst_slack_to_route -44

# finishing
set filler_masters {}
foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${size}_ASAP7_75t_$vt
    }
}
set gds_allow_empty {fake.*}
set clock_pin_slew 60
