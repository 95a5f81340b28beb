include = "signoff/belay_harq.limits.toml"
design = "eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco1/synth/synth.v"
def = "$build/eco1/final/belay_harq.def"
gds = "$build/eco1/final/belay_harq.gds"

# a metal-only change of the rebuilt 1.1 layout
[frozen]
start = "$build/final/belay_harq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.2 joins spare cells to the function's nets and routes those nets again, and changes nothing else"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]",
         "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]"]
reason = "bits 11 to 0 of every command are reserved and ignored, as the interface specification states"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q*", "u_apb.ack_q*", "u_apb.core_ready_q*"]
reason = "request and acknowledge toggles of the APB bridge, and the core-ready level"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write_q*", "u_apb.apb_addr_q*", "u_apb.apb_wdata_q*", "u_apb.core_rdata_q*", "u_apb.core_slverr_q*"]
reason = "held from before the toggle that qualifies it is sent until it is acknowledged"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer of each domain"

# project checks
# make is given -o for the placed database, because a copy holds only the large built files listed under
# needs, and make would otherwise run the flow again in it
[[fault]]
patch = "tests/faults/reset_sync_no_clear.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "netlist_reset_sync_no_clear"
build = '''sed -i -E "s/[.]RESETN[(][^)]*[)]/.RESETN(1'b1)/" build/place/place.v && grep -c "RESETN(1'b1)" build/place/place.v'''
command = "make -o build/place/place.odb xcheck-netlist"
says = "XCHECK FAIL"
needs = ["build/place/place.v"]

[[fault]]
name = "scan_chain_short"
build = '''awk -F'\t' 'NR == 1 || $1 != 0 { print; next } { held = $0; if (length(previous)) print previous; previous = held }' build/place/scan_chains.tsv > build/place/short.tsv && mv build/place/short.tsv build/place/scan_chains.tsv'''
command = "make -o build/place/place.odb scan-flush"
says = "SCAN FLUSH FAIL"
needs = ["build/place/place.v", "build/place/scan_chains.tsv"]

[[fault]]
name = "all_slvt"
build = '''sed -i -E 's/_ASAP7_75t_(R|L)([^A-Za-z0-9_]|$)/_ASAP7_75t_SL\2/g' build/place/place.def'''
command = "make -o build/place/place.odb check-slvt"
says = "(limit 25%) FAIL"
needs = ["build/place/place.def"]

[[fault]]
name = "no_codeword_bus"
build = "python3 scripts/bus_layers.py build/final/belay_harq.def --drop codeword --out build/final/no_codeword.def && mv build/final/no_codeword.def build/final/belay_harq.def"
command = "make bus-layers"
says = "codeword: 0 nets"
needs = ["build/final/belay_harq.def"]

[[fault]]
patch = "tests/faults/read_gather_plan.patch"
command = "make bus-latency"
says = "FAIL  latency read gather: plan 6"

# a floorplan without its memories, as from a netlist that lost them
[[fault]]
name = "floorplan_without_macros"
build = '''grep -c ' fakeram7_2048x39 + FIXED' build/floorplan/floorplan.def && sed -i -E '/^ *- \S+ fake\w+ \+ (FIXED|PLACED)/d' build/floorplan/floorplan.def'''
command = "make -o build/place/place.odb check-floorplan"
says = "FAIL utilization"
needs = ["build/floorplan/floorplan.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "bank_r0"
build = "python3 scripts/check_floorplan.py --turn-bank build/place/place.def build/place/bank_r0.def && mv build/place/bank_r0.def build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "has orientation N,"
needs = ["build/floorplan/floorplan.def", "build/place/place.def", "build/place/scan_chains.tsv"]

# spare groups: each rule of the placed-design check against a layout that breaks it
[[fault]]
name = "spare_group_dropped"
build = "python3 scripts/check_floorplan.py --spoil drop build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "grid cell 03_01 has room for a group but holds none"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_corner_group_dropped"
build = "python3 scripts/check_floorplan.py --spoil drop_corner build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "um from every group centre"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_group_wrong_cell"
build = "python3 scripts/check_floorplan.py --spoil master build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "group spare_03_01 holds 26 cells, differing from the plan"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_input_untied"
build = "python3 scripts/check_floorplan.py --spoil untie build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "input spare_03_01_nand2_0/A is not tied"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_output_used"
build = "python3 scripts/check_floorplan.py --spoil drive build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "output spare_03_01_inv_0/Y of a spare gate drives net"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_misnamed"
build = "python3 scripts/check_floorplan.py --spoil rename build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "spare spare_3_1_inv_0 is not named"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_flop_on_gated_clock"
build = "python3 scripts/check_floorplan.py --spoil clock build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "spare flop spare_03_01_sdfh_0 is clocked from"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_flop_off_chain"
build = "python3 scripts/check_floorplan.py --spoil chain build/place/scan_chains.tsv build/place/spoiled && mv build/place/spoiled build/place/scan_chains.tsv"
command = "make -o build/place/place.odb check-floorplan"
says = "spare flop spare_03_01_sdfh_0 is on no scan chain"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_apb_group_far"
build = "python3 scripts/check_floorplan.py --spoil apb build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "APB-domain cells lie more than 30 um from the APB group"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]

[[fault]]
name = "spare_moved"
build = "python3 scripts/check_floorplan.py --spoil move build/place/place.def build/place/spoiled && mv build/place/spoiled build/place/place.def"
command = "make -o build/place/place.odb check-floorplan"
says = "spare cells were added, removed, resized or moved since insertion"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/place/place.def", "build/place/scan_chains.tsv"]


# the metal-only change: the rebuilt base against its digests, and the used spares against their list
[[fault]]
name = "base_altered"
build = "printf '*D_NET altered 0\\n' >> build/final/belay_harq.spef"
command = "make eco1-base-check"
says = "the rebuilt base differs from release 1.1"
needs = ["build/synth/synth.v", "build/final/belay_harq.def", "build/final/belay_harq.v", "build/final/belay_harq.spef"]

[[fault]]
name = "used_spare_unlisted"
build = "grep -c spare_04_00_nand2_3 build/eco1/final/used_spares.tsv && sed -i '/^spare_04_00_nand2_3\\t/d' build/eco1/final/used_spares.tsv"
command = "make eco1-check-floorplan"
says = "input spare_04_00_nand2_3/A is not tied"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/eco1/final/belay_harq.def", "build/eco1/final/scan_chains.tsv", "build/eco1/final/used_spares.tsv"]

[[fault]]
name = "listed_spare_unconnected"
build = "printf 'spare_10_01_inv_0\\tINVx1_ASAP7_75t_L\\t0\\t0\\tnone\\tnone\\n' >> build/eco1/final/used_spares.tsv"
command = "make eco1-check-floorplan"
says = "used spare spare_10_01_inv_0 has input A on no function net"
needs = ["build/floorplan/floorplan.def", "build/spares/spares.def", "build/eco1/final/belay_harq.def", "build/eco1/final/scan_chains.tsv", "build/eco1/final/used_spares.tsv"]

# bump map of the specification (Clock, power and test), written by scripts/power_sources.py
# from the straps of M9; do not edit
[power]
sources.VDD = [
    ["M9", 6.500, 6.500], ["M9", 6.500, 10.500], ["M9", 6.500, 14.500],
    ["M9", 6.500, 18.500], ["M9", 10.500, 6.500], ["M9", 10.500, 10.500],
    ["M9", 10.500, 14.500], ["M9", 10.500, 18.500], ["M9", 14.500, 6.500],
    ["M9", 14.500, 10.500], ["M9", 14.500, 14.500], ["M9", 14.500, 18.500],
    ["M9", 18.500, 6.500], ["M9", 18.500, 10.500], ["M9", 18.500, 14.500],
    ["M9", 18.500, 18.500], ["M9", 56.500, 6.500], ["M9", 56.500, 10.500],
    ["M9", 56.500, 14.500], ["M9", 56.500, 18.500], ["M9", 60.500, 6.500],
    ["M9", 60.500, 10.500], ["M9", 60.500, 14.500], ["M9", 60.500, 18.500],
    ["M9", 64.500, 6.500], ["M9", 64.500, 10.500], ["M9", 64.500, 14.500],
    ["M9", 64.500, 18.500], ["M9", 68.500, 6.500], ["M9", 68.500, 10.500],
    ["M9", 68.500, 14.500], ["M9", 68.500, 18.500], ["M9", 106.500, 6.500],
    ["M9", 106.500, 10.500], ["M9", 106.500, 14.500], ["M9", 106.500, 18.500],
    ["M9", 110.500, 6.500], ["M9", 110.500, 10.500], ["M9", 110.500, 14.500],
    ["M9", 110.500, 18.500], ["M9", 114.500, 6.500], ["M9", 114.500, 10.500],
    ["M9", 114.500, 14.500], ["M9", 114.500, 18.500], ["M9", 118.500, 6.500],
    ["M9", 118.500, 10.500], ["M9", 118.500, 14.500], ["M9", 118.500, 18.500],
    ["M9", 156.500, 6.500], ["M9", 156.500, 10.500], ["M9", 156.500, 14.500],
    ["M9", 156.500, 18.500], ["M9", 160.500, 6.500], ["M9", 160.500, 10.500],
    ["M9", 160.500, 14.500], ["M9", 160.500, 18.500], ["M9", 164.500, 6.500],
    ["M9", 164.500, 10.500], ["M9", 164.500, 14.500], ["M9", 164.500, 18.500],
    ["M9", 168.500, 6.500], ["M9", 168.500, 10.500], ["M9", 168.500, 14.500],
    ["M9", 168.500, 18.500], ["M9", 206.500, 6.500], ["M9", 206.500, 10.500],
    ["M9", 206.500, 14.500], ["M9", 206.500, 18.500], ["M9", 210.500, 6.500],
    ["M9", 210.500, 10.500], ["M9", 210.500, 14.500], ["M9", 210.500, 18.500],
    ["M9", 214.500, 6.500], ["M9", 214.500, 10.500], ["M9", 214.500, 14.500],
    ["M9", 214.500, 18.500], ["M9", 218.500, 6.500], ["M9", 218.500, 10.500],
    ["M9", 218.500, 14.500], ["M9", 218.500, 18.500], ["M9", 256.500, 6.500],
    ["M9", 256.500, 10.500], ["M9", 256.500, 14.500], ["M9", 256.500, 18.500],
    ["M9", 260.500, 6.500], ["M9", 260.500, 10.500], ["M9", 260.500, 14.500],
    ["M9", 260.500, 18.500], ["M9", 264.500, 6.500], ["M9", 264.500, 10.500],
    ["M9", 264.500, 14.500], ["M9", 264.500, 18.500], ["M9", 268.500, 6.500],
    ["M9", 268.500, 10.500], ["M9", 268.500, 14.500], ["M9", 268.500, 18.500],
    ["M9", 306.500, 6.500], ["M9", 306.500, 10.500], ["M9", 306.500, 14.500],
    ["M9", 306.500, 18.500], ["M9", 310.500, 6.500], ["M9", 310.500, 10.500],
    ["M9", 310.500, 14.500], ["M9", 310.500, 18.500], ["M9", 314.500, 6.500],
    ["M9", 314.500, 10.500], ["M9", 314.500, 14.500], ["M9", 314.500, 18.500],
    ["M9", 318.500, 6.500], ["M9", 318.500, 10.500], ["M9", 318.500, 14.500],
    ["M9", 318.500, 18.500], ["M9", 356.500, 6.500], ["M9", 356.500, 10.500],
    ["M9", 356.500, 14.500], ["M9", 356.500, 18.500], ["M9", 360.500, 6.500],
    ["M9", 360.500, 10.500], ["M9", 360.500, 14.500], ["M9", 360.500, 18.500],
    ["M9", 364.500, 6.500], ["M9", 364.500, 10.500], ["M9", 364.500, 14.500],
    ["M9", 364.500, 18.500], ["M9", 368.500, 6.500], ["M9", 368.500, 10.500],
    ["M9", 368.500, 14.500], ["M9", 368.500, 18.500], ["M9", 406.500, 6.500],
    ["M9", 406.500, 10.500], ["M9", 406.500, 14.500], ["M9", 406.500, 18.500],
    ["M9", 410.500, 6.500], ["M9", 410.500, 10.500], ["M9", 410.500, 14.500],
    ["M9", 410.500, 18.500], ["M9", 414.500, 6.500], ["M9", 414.500, 10.500],
    ["M9", 414.500, 14.500], ["M9", 414.500, 18.500], ["M9", 6.500, 56.500],
    ["M9", 6.500, 60.500], ["M9", 6.500, 64.500], ["M9", 6.500, 68.500],
    ["M9", 10.500, 56.500], ["M9", 10.500, 60.500], ["M9", 10.500, 64.500],
    ["M9", 10.500, 68.500], ["M9", 14.500, 56.500], ["M9", 14.500, 60.500],
    ["M9", 14.500, 64.500], ["M9", 14.500, 68.500], ["M9", 18.500, 56.500],
    ["M9", 18.500, 60.500], ["M9", 18.500, 64.500], ["M9", 18.500, 68.500],
    ["M9", 56.500, 56.500], ["M9", 56.500, 60.500], ["M9", 56.500, 64.500],
    ["M9", 56.500, 68.500], ["M9", 60.500, 56.500], ["M9", 60.500, 60.500],
    ["M9", 60.500, 64.500], ["M9", 60.500, 68.500], ["M9", 64.500, 56.500],
    ["M9", 64.500, 60.500], ["M9", 64.500, 64.500], ["M9", 64.500, 68.500],
    ["M9", 68.500, 56.500], ["M9", 68.500, 60.500], ["M9", 68.500, 64.500],
    ["M9", 68.500, 68.500], ["M9", 106.500, 56.500], ["M9", 106.500, 60.500],
    ["M9", 106.500, 64.500], ["M9", 106.500, 68.500], ["M9", 110.500, 56.500],
    ["M9", 110.500, 60.500], ["M9", 110.500, 64.500], ["M9", 110.500, 68.500],
    ["M9", 114.500, 56.500], ["M9", 114.500, 60.500], ["M9", 114.500, 64.500],
    ["M9", 114.500, 68.500], ["M9", 118.500, 56.500], ["M9", 118.500, 60.500],
    ["M9", 118.500, 64.500], ["M9", 118.500, 68.500], ["M9", 156.500, 56.500],
    ["M9", 156.500, 60.500], ["M9", 156.500, 64.500], ["M9", 156.500, 68.500],
    ["M9", 160.500, 56.500], ["M9", 160.500, 60.500], ["M9", 160.500, 64.500],
    ["M9", 160.500, 68.500], ["M9", 164.500, 56.500], ["M9", 164.500, 60.500],
    ["M9", 164.500, 64.500], ["M9", 164.500, 68.500], ["M9", 168.500, 56.500],
    ["M9", 168.500, 60.500], ["M9", 168.500, 64.500], ["M9", 168.500, 68.500],
    ["M9", 206.500, 56.500], ["M9", 206.500, 60.500], ["M9", 206.500, 64.500],
    ["M9", 206.500, 68.500], ["M9", 210.500, 56.500], ["M9", 210.500, 60.500],
    ["M9", 210.500, 64.500], ["M9", 210.500, 68.500], ["M9", 214.500, 56.500],
    ["M9", 214.500, 60.500], ["M9", 214.500, 64.500], ["M9", 214.500, 68.500],
    ["M9", 218.500, 56.500], ["M9", 218.500, 60.500], ["M9", 218.500, 64.500],
    ["M9", 218.500, 68.500], ["M9", 256.500, 56.500], ["M9", 256.500, 60.500],
    ["M9", 256.500, 64.500], ["M9", 256.500, 68.500], ["M9", 260.500, 56.500],
    ["M9", 260.500, 60.500], ["M9", 260.500, 64.500], ["M9", 260.500, 68.500],
    ["M9", 264.500, 56.500], ["M9", 264.500, 60.500], ["M9", 264.500, 64.500],
    ["M9", 264.500, 68.500], ["M9", 268.500, 56.500], ["M9", 268.500, 60.500],
    ["M9", 268.500, 64.500], ["M9", 268.500, 68.500], ["M9", 306.500, 56.500],
    ["M9", 306.500, 60.500], ["M9", 306.500, 64.500], ["M9", 306.500, 68.500],
    ["M9", 310.500, 56.500], ["M9", 310.500, 60.500], ["M9", 310.500, 64.500],
    ["M9", 310.500, 68.500], ["M9", 314.500, 56.500], ["M9", 314.500, 60.500],
    ["M9", 314.500, 64.500], ["M9", 314.500, 68.500], ["M9", 318.500, 56.500],
    ["M9", 318.500, 60.500], ["M9", 318.500, 64.500], ["M9", 318.500, 68.500],
    ["M9", 356.500, 56.500], ["M9", 356.500, 60.500], ["M9", 356.500, 64.500],
    ["M9", 356.500, 68.500], ["M9", 360.500, 56.500], ["M9", 360.500, 60.500],
    ["M9", 360.500, 64.500], ["M9", 360.500, 68.500], ["M9", 364.500, 56.500],
    ["M9", 364.500, 60.500], ["M9", 364.500, 64.500], ["M9", 364.500, 68.500],
    ["M9", 368.500, 56.500], ["M9", 368.500, 60.500], ["M9", 368.500, 64.500],
    ["M9", 368.500, 68.500], ["M9", 406.500, 56.500], ["M9", 406.500, 60.500],
    ["M9", 406.500, 64.500], ["M9", 406.500, 68.500], ["M9", 410.500, 56.500],
    ["M9", 410.500, 60.500], ["M9", 410.500, 64.500], ["M9", 410.500, 68.500],
    ["M9", 414.500, 56.500], ["M9", 414.500, 60.500], ["M9", 414.500, 64.500],
    ["M9", 414.500, 68.500], ["M9", 6.500, 106.500], ["M9", 6.500, 110.500],
    ["M9", 6.500, 114.500], ["M9", 6.500, 118.500], ["M9", 10.500, 106.500],
    ["M9", 10.500, 110.500], ["M9", 10.500, 114.500], ["M9", 10.500, 118.500],
    ["M9", 14.500, 106.500], ["M9", 14.500, 110.500], ["M9", 14.500, 114.500],
    ["M9", 14.500, 118.500], ["M9", 18.500, 106.500], ["M9", 18.500, 110.500],
    ["M9", 18.500, 114.500], ["M9", 18.500, 118.500], ["M9", 56.500, 106.500],
    ["M9", 56.500, 110.500], ["M9", 56.500, 114.500], ["M9", 56.500, 118.500],
    ["M9", 60.500, 106.500], ["M9", 60.500, 110.500], ["M9", 60.500, 114.500],
    ["M9", 60.500, 118.500], ["M9", 64.500, 106.500], ["M9", 64.500, 110.500],
    ["M9", 64.500, 114.500], ["M9", 64.500, 118.500], ["M9", 68.500, 106.500],
    ["M9", 68.500, 110.500], ["M9", 68.500, 114.500], ["M9", 68.500, 118.500],
    ["M9", 106.500, 106.500], ["M9", 106.500, 110.500], ["M9", 106.500, 114.500],
    ["M9", 106.500, 118.500], ["M9", 110.500, 106.500], ["M9", 110.500, 110.500],
    ["M9", 110.500, 114.500], ["M9", 110.500, 118.500], ["M9", 114.500, 106.500],
    ["M9", 114.500, 110.500], ["M9", 114.500, 114.500], ["M9", 114.500, 118.500],
    ["M9", 118.500, 106.500], ["M9", 118.500, 110.500], ["M9", 118.500, 114.500],
    ["M9", 118.500, 118.500], ["M9", 256.500, 106.500], ["M9", 256.500, 110.500],
    ["M9", 256.500, 114.500], ["M9", 256.500, 118.500], ["M9", 260.500, 106.500],
    ["M9", 260.500, 110.500], ["M9", 260.500, 114.500], ["M9", 260.500, 118.500],
    ["M9", 264.500, 106.500], ["M9", 264.500, 110.500], ["M9", 264.500, 114.500],
    ["M9", 264.500, 118.500], ["M9", 268.500, 106.500], ["M9", 268.500, 110.500],
    ["M9", 268.500, 114.500], ["M9", 268.500, 118.500], ["M9", 306.500, 106.500],
    ["M9", 306.500, 110.500], ["M9", 306.500, 114.500], ["M9", 306.500, 118.500],
    ["M9", 310.500, 106.500], ["M9", 310.500, 110.500], ["M9", 310.500, 114.500],
    ["M9", 310.500, 118.500], ["M9", 314.500, 106.500], ["M9", 314.500, 110.500],
    ["M9", 314.500, 114.500], ["M9", 314.500, 118.500], ["M9", 318.500, 106.500],
    ["M9", 318.500, 110.500], ["M9", 318.500, 114.500], ["M9", 318.500, 118.500],
    ["M9", 356.500, 106.500], ["M9", 356.500, 110.500], ["M9", 356.500, 114.500],
    ["M9", 356.500, 118.500], ["M9", 360.500, 106.500], ["M9", 360.500, 110.500],
    ["M9", 360.500, 114.500], ["M9", 360.500, 118.500], ["M9", 364.500, 106.500],
    ["M9", 364.500, 110.500], ["M9", 364.500, 114.500], ["M9", 364.500, 118.500],
    ["M9", 368.500, 106.500], ["M9", 368.500, 110.500], ["M9", 368.500, 114.500],
    ["M9", 368.500, 118.500], ["M9", 406.500, 106.500], ["M9", 406.500, 110.500],
    ["M9", 406.500, 114.500], ["M9", 406.500, 118.500], ["M9", 410.500, 106.500],
    ["M9", 410.500, 110.500], ["M9", 410.500, 114.500], ["M9", 410.500, 118.500],
    ["M9", 414.500, 106.500], ["M9", 414.500, 110.500], ["M9", 414.500, 114.500],
    ["M9", 414.500, 118.500], ["M9", 6.500, 156.500], ["M9", 6.500, 160.500],
    ["M9", 6.500, 164.500], ["M9", 6.500, 168.500], ["M9", 10.500, 156.500],
    ["M9", 10.500, 160.500], ["M9", 10.500, 164.500], ["M9", 10.500, 168.500],
    ["M9", 14.500, 156.500], ["M9", 14.500, 160.500], ["M9", 14.500, 164.500],
    ["M9", 14.500, 168.500], ["M9", 18.500, 156.500], ["M9", 18.500, 160.500],
    ["M9", 18.500, 164.500], ["M9", 18.500, 168.500], ["M9", 56.500, 156.500],
    ["M9", 56.500, 160.500], ["M9", 56.500, 164.500], ["M9", 56.500, 168.500],
    ["M9", 60.500, 156.500], ["M9", 60.500, 160.500], ["M9", 60.500, 164.500],
    ["M9", 60.500, 168.500], ["M9", 64.500, 156.500], ["M9", 64.500, 160.500],
    ["M9", 64.500, 164.500], ["M9", 64.500, 168.500], ["M9", 68.500, 156.500],
    ["M9", 68.500, 160.500], ["M9", 68.500, 164.500], ["M9", 68.500, 168.500],
    ["M9", 106.500, 156.500], ["M9", 106.500, 160.500], ["M9", 106.500, 164.500],
    ["M9", 106.500, 168.500], ["M9", 110.500, 156.500], ["M9", 110.500, 160.500],
    ["M9", 110.500, 164.500], ["M9", 110.500, 168.500], ["M9", 114.500, 156.500],
    ["M9", 114.500, 160.500], ["M9", 114.500, 164.500], ["M9", 114.500, 168.500],
    ["M9", 118.500, 156.500], ["M9", 118.500, 160.500], ["M9", 118.500, 164.500],
    ["M9", 118.500, 168.500], ["M9", 256.500, 156.500], ["M9", 256.500, 160.500],
    ["M9", 256.500, 164.500], ["M9", 256.500, 168.500], ["M9", 260.500, 156.500],
    ["M9", 260.500, 160.500], ["M9", 260.500, 164.500], ["M9", 260.500, 168.500],
    ["M9", 264.500, 156.500], ["M9", 264.500, 160.500], ["M9", 264.500, 164.500],
    ["M9", 264.500, 168.500], ["M9", 268.500, 156.500], ["M9", 268.500, 160.500],
    ["M9", 268.500, 164.500], ["M9", 268.500, 168.500], ["M9", 306.500, 156.500],
    ["M9", 306.500, 160.500], ["M9", 306.500, 164.500], ["M9", 306.500, 168.500],
    ["M9", 310.500, 156.500], ["M9", 310.500, 160.500], ["M9", 310.500, 164.500],
    ["M9", 310.500, 168.500], ["M9", 314.500, 156.500], ["M9", 314.500, 160.500],
    ["M9", 314.500, 164.500], ["M9", 314.500, 168.500], ["M9", 318.500, 156.500],
    ["M9", 318.500, 160.500], ["M9", 318.500, 164.500], ["M9", 318.500, 168.500],
    ["M9", 356.500, 156.500], ["M9", 356.500, 160.500], ["M9", 356.500, 164.500],
    ["M9", 356.500, 168.500], ["M9", 360.500, 156.500], ["M9", 360.500, 160.500],
    ["M9", 360.500, 164.500], ["M9", 360.500, 168.500], ["M9", 364.500, 156.500],
    ["M9", 364.500, 160.500], ["M9", 364.500, 164.500], ["M9", 364.500, 168.500],
    ["M9", 368.500, 156.500], ["M9", 368.500, 160.500], ["M9", 368.500, 164.500],
    ["M9", 368.500, 168.500], ["M9", 406.500, 156.500], ["M9", 406.500, 160.500],
    ["M9", 406.500, 164.500], ["M9", 406.500, 168.500], ["M9", 410.500, 156.500],
    ["M9", 410.500, 160.500], ["M9", 410.500, 164.500], ["M9", 410.500, 168.500],
    ["M9", 414.500, 156.500], ["M9", 414.500, 160.500], ["M9", 414.500, 164.500],
    ["M9", 414.500, 168.500], ["M9", 6.500, 206.500], ["M9", 6.500, 210.500],
    ["M9", 6.500, 214.500], ["M9", 6.500, 218.500], ["M9", 10.500, 206.500],
    ["M9", 10.500, 210.500], ["M9", 10.500, 214.500], ["M9", 10.500, 218.500],
    ["M9", 14.500, 206.500], ["M9", 14.500, 210.500], ["M9", 14.500, 214.500],
    ["M9", 14.500, 218.500], ["M9", 18.500, 206.500], ["M9", 18.500, 210.500],
    ["M9", 18.500, 214.500], ["M9", 18.500, 218.500], ["M9", 56.500, 206.500],
    ["M9", 56.500, 210.500], ["M9", 56.500, 214.500], ["M9", 56.500, 218.500],
    ["M9", 60.500, 206.500], ["M9", 60.500, 210.500], ["M9", 60.500, 214.500],
    ["M9", 60.500, 218.500], ["M9", 64.500, 206.500], ["M9", 64.500, 210.500],
    ["M9", 64.500, 214.500], ["M9", 64.500, 218.500], ["M9", 68.500, 206.500],
    ["M9", 68.500, 210.500], ["M9", 68.500, 214.500], ["M9", 68.500, 218.500],
    ["M9", 106.500, 206.500], ["M9", 106.500, 210.500], ["M9", 106.500, 214.500],
    ["M9", 106.500, 218.500], ["M9", 110.500, 206.500], ["M9", 110.500, 210.500],
    ["M9", 110.500, 214.500], ["M9", 110.500, 218.500], ["M9", 114.500, 206.500],
    ["M9", 114.500, 210.500], ["M9", 114.500, 214.500], ["M9", 114.500, 218.500],
    ["M9", 118.500, 206.500], ["M9", 118.500, 210.500], ["M9", 118.500, 214.500],
    ["M9", 118.500, 218.500], ["M9", 156.500, 206.500], ["M9", 156.500, 210.500],
    ["M9", 156.500, 214.500], ["M9", 156.500, 218.500], ["M9", 160.500, 206.500],
    ["M9", 160.500, 210.500], ["M9", 160.500, 214.500], ["M9", 160.500, 218.500],
    ["M9", 164.500, 206.500], ["M9", 164.500, 210.500], ["M9", 164.500, 214.500],
    ["M9", 164.500, 218.500], ["M9", 168.500, 206.500], ["M9", 168.500, 210.500],
    ["M9", 168.500, 214.500], ["M9", 168.500, 218.500], ["M9", 206.500, 206.500],
    ["M9", 206.500, 210.500], ["M9", 206.500, 214.500], ["M9", 206.500, 218.500],
    ["M9", 210.500, 206.500], ["M9", 210.500, 210.500], ["M9", 210.500, 214.500],
    ["M9", 210.500, 218.500], ["M9", 214.500, 206.500], ["M9", 214.500, 210.500],
    ["M9", 214.500, 214.500], ["M9", 214.500, 218.500], ["M9", 218.500, 206.500],
    ["M9", 218.500, 210.500], ["M9", 218.500, 214.500], ["M9", 218.500, 218.500],
    ["M9", 256.500, 206.500], ["M9", 256.500, 210.500], ["M9", 256.500, 214.500],
    ["M9", 256.500, 218.500], ["M9", 260.500, 206.500], ["M9", 260.500, 210.500],
    ["M9", 260.500, 214.500], ["M9", 260.500, 218.500], ["M9", 264.500, 206.500],
    ["M9", 264.500, 210.500], ["M9", 264.500, 214.500], ["M9", 264.500, 218.500],
    ["M9", 268.500, 206.500], ["M9", 268.500, 210.500], ["M9", 268.500, 214.500],
    ["M9", 268.500, 218.500], ["M9", 306.500, 206.500], ["M9", 306.500, 210.500],
    ["M9", 306.500, 214.500], ["M9", 306.500, 218.500], ["M9", 310.500, 206.500],
    ["M9", 310.500, 210.500], ["M9", 310.500, 214.500], ["M9", 310.500, 218.500],
    ["M9", 314.500, 206.500], ["M9", 314.500, 210.500], ["M9", 314.500, 214.500],
    ["M9", 314.500, 218.500], ["M9", 318.500, 206.500], ["M9", 318.500, 210.500],
    ["M9", 318.500, 214.500], ["M9", 318.500, 218.500], ["M9", 356.500, 206.500],
    ["M9", 356.500, 210.500], ["M9", 356.500, 214.500], ["M9", 356.500, 218.500],
    ["M9", 360.500, 206.500], ["M9", 360.500, 210.500], ["M9", 360.500, 214.500],
    ["M9", 360.500, 218.500], ["M9", 364.500, 206.500], ["M9", 364.500, 210.500],
    ["M9", 364.500, 214.500], ["M9", 364.500, 218.500], ["M9", 368.500, 206.500],
    ["M9", 368.500, 210.500], ["M9", 368.500, 214.500], ["M9", 368.500, 218.500],
    ["M9", 406.500, 206.500], ["M9", 406.500, 210.500], ["M9", 406.500, 214.500],
    ["M9", 406.500, 218.500], ["M9", 410.500, 206.500], ["M9", 410.500, 210.500],
    ["M9", 410.500, 214.500], ["M9", 410.500, 218.500], ["M9", 414.500, 206.500],
    ["M9", 414.500, 210.500], ["M9", 414.500, 214.500], ["M9", 414.500, 218.500],
    ["M9", 6.500, 256.500], ["M9", 6.500, 260.500], ["M9", 6.500, 264.500],
    ["M9", 6.500, 268.500], ["M9", 10.500, 256.500], ["M9", 10.500, 260.500],
    ["M9", 10.500, 264.500], ["M9", 10.500, 268.500], ["M9", 14.500, 256.500],
    ["M9", 14.500, 260.500], ["M9", 14.500, 264.500], ["M9", 14.500, 268.500],
    ["M9", 18.500, 256.500], ["M9", 18.500, 260.500], ["M9", 18.500, 264.500],
    ["M9", 18.500, 268.500], ["M9", 56.500, 256.500], ["M9", 56.500, 260.500],
    ["M9", 56.500, 264.500], ["M9", 56.500, 268.500], ["M9", 60.500, 256.500],
    ["M9", 60.500, 260.500], ["M9", 60.500, 264.500], ["M9", 60.500, 268.500],
    ["M9", 64.500, 256.500], ["M9", 64.500, 260.500], ["M9", 64.500, 264.500],
    ["M9", 64.500, 268.500], ["M9", 68.500, 256.500], ["M9", 68.500, 260.500],
    ["M9", 68.500, 264.500], ["M9", 68.500, 268.500], ["M9", 106.500, 256.500],
    ["M9", 106.500, 260.500], ["M9", 106.500, 264.500], ["M9", 106.500, 268.500],
    ["M9", 110.500, 256.500], ["M9", 110.500, 260.500], ["M9", 110.500, 264.500],
    ["M9", 110.500, 268.500], ["M9", 114.500, 256.500], ["M9", 114.500, 260.500],
    ["M9", 114.500, 264.500], ["M9", 114.500, 268.500], ["M9", 118.500, 256.500],
    ["M9", 118.500, 260.500], ["M9", 118.500, 264.500], ["M9", 118.500, 268.500],
    ["M9", 156.500, 256.500], ["M9", 156.500, 260.500], ["M9", 156.500, 264.500],
    ["M9", 156.500, 268.500], ["M9", 160.500, 256.500], ["M9", 160.500, 260.500],
    ["M9", 160.500, 264.500], ["M9", 160.500, 268.500], ["M9", 164.500, 256.500],
    ["M9", 164.500, 260.500], ["M9", 164.500, 264.500], ["M9", 164.500, 268.500],
    ["M9", 168.500, 256.500], ["M9", 168.500, 260.500], ["M9", 168.500, 264.500],
    ["M9", 168.500, 268.500], ["M9", 206.500, 256.500], ["M9", 206.500, 260.500],
    ["M9", 206.500, 264.500], ["M9", 206.500, 268.500], ["M9", 210.500, 256.500],
    ["M9", 210.500, 260.500], ["M9", 210.500, 264.500], ["M9", 210.500, 268.500],
    ["M9", 214.500, 256.500], ["M9", 214.500, 260.500], ["M9", 214.500, 264.500],
    ["M9", 214.500, 268.500], ["M9", 218.500, 256.500], ["M9", 218.500, 260.500],
    ["M9", 218.500, 264.500], ["M9", 218.500, 268.500], ["M9", 256.500, 256.500],
    ["M9", 256.500, 260.500], ["M9", 256.500, 264.500], ["M9", 256.500, 268.500],
    ["M9", 260.500, 256.500], ["M9", 260.500, 260.500], ["M9", 260.500, 264.500],
    ["M9", 260.500, 268.500], ["M9", 264.500, 256.500], ["M9", 264.500, 260.500],
    ["M9", 264.500, 264.500], ["M9", 264.500, 268.500], ["M9", 268.500, 256.500],
    ["M9", 268.500, 260.500], ["M9", 268.500, 264.500], ["M9", 268.500, 268.500],
    ["M9", 306.500, 256.500], ["M9", 306.500, 260.500], ["M9", 306.500, 264.500],
    ["M9", 306.500, 268.500], ["M9", 310.500, 256.500], ["M9", 310.500, 260.500],
    ["M9", 310.500, 264.500], ["M9", 310.500, 268.500], ["M9", 314.500, 256.500],
    ["M9", 314.500, 260.500], ["M9", 314.500, 264.500], ["M9", 314.500, 268.500],
    ["M9", 318.500, 256.500], ["M9", 318.500, 260.500], ["M9", 318.500, 264.500],
    ["M9", 318.500, 268.500], ["M9", 356.500, 256.500], ["M9", 356.500, 260.500],
    ["M9", 356.500, 264.500], ["M9", 356.500, 268.500], ["M9", 360.500, 256.500],
    ["M9", 360.500, 260.500], ["M9", 360.500, 264.500], ["M9", 360.500, 268.500],
    ["M9", 364.500, 256.500], ["M9", 364.500, 260.500], ["M9", 364.500, 264.500],
    ["M9", 364.500, 268.500], ["M9", 368.500, 256.500], ["M9", 368.500, 260.500],
    ["M9", 368.500, 264.500], ["M9", 368.500, 268.500], ["M9", 406.500, 256.500],
    ["M9", 406.500, 260.500], ["M9", 406.500, 264.500], ["M9", 406.500, 268.500],
    ["M9", 410.500, 256.500], ["M9", 410.500, 260.500], ["M9", 410.500, 264.500],
    ["M9", 410.500, 268.500], ["M9", 414.500, 256.500], ["M9", 414.500, 260.500],
    ["M9", 414.500, 264.500], ["M9", 414.500, 268.500],
]
sources.VSS = [
    ["M9", 31.500, 31.500], ["M9", 31.500, 35.500], ["M9", 31.500, 39.500],
    ["M9", 31.500, 43.500], ["M9", 35.500, 31.500], ["M9", 35.500, 35.500],
    ["M9", 35.500, 39.500], ["M9", 35.500, 43.500], ["M9", 39.500, 31.500],
    ["M9", 39.500, 35.500], ["M9", 39.500, 39.500], ["M9", 39.500, 43.500],
    ["M9", 43.500, 31.500], ["M9", 43.500, 35.500], ["M9", 43.500, 39.500],
    ["M9", 43.500, 43.500], ["M9", 81.500, 31.500], ["M9", 81.500, 35.500],
    ["M9", 81.500, 39.500], ["M9", 81.500, 43.500], ["M9", 85.500, 31.500],
    ["M9", 85.500, 35.500], ["M9", 85.500, 39.500], ["M9", 85.500, 43.500],
    ["M9", 89.500, 31.500], ["M9", 89.500, 35.500], ["M9", 89.500, 39.500],
    ["M9", 89.500, 43.500], ["M9", 93.500, 31.500], ["M9", 93.500, 35.500],
    ["M9", 93.500, 39.500], ["M9", 93.500, 43.500], ["M9", 131.500, 31.500],
    ["M9", 131.500, 35.500], ["M9", 131.500, 39.500], ["M9", 131.500, 43.500],
    ["M9", 135.500, 31.500], ["M9", 135.500, 35.500], ["M9", 135.500, 39.500],
    ["M9", 135.500, 43.500], ["M9", 139.500, 31.500], ["M9", 139.500, 35.500],
    ["M9", 139.500, 39.500], ["M9", 139.500, 43.500], ["M9", 143.500, 31.500],
    ["M9", 143.500, 35.500], ["M9", 143.500, 39.500], ["M9", 143.500, 43.500],
    ["M9", 181.500, 31.500], ["M9", 181.500, 35.500], ["M9", 181.500, 39.500],
    ["M9", 181.500, 43.500], ["M9", 185.500, 31.500], ["M9", 185.500, 35.500],
    ["M9", 185.500, 39.500], ["M9", 185.500, 43.500], ["M9", 189.500, 31.500],
    ["M9", 189.500, 35.500], ["M9", 189.500, 39.500], ["M9", 189.500, 43.500],
    ["M9", 193.500, 31.500], ["M9", 193.500, 35.500], ["M9", 193.500, 39.500],
    ["M9", 193.500, 43.500], ["M9", 231.500, 31.500], ["M9", 231.500, 35.500],
    ["M9", 231.500, 39.500], ["M9", 231.500, 43.500], ["M9", 235.500, 31.500],
    ["M9", 235.500, 35.500], ["M9", 235.500, 39.500], ["M9", 235.500, 43.500],
    ["M9", 239.500, 31.500], ["M9", 239.500, 35.500], ["M9", 239.500, 39.500],
    ["M9", 239.500, 43.500], ["M9", 243.500, 31.500], ["M9", 243.500, 35.500],
    ["M9", 243.500, 39.500], ["M9", 243.500, 43.500], ["M9", 281.500, 31.500],
    ["M9", 281.500, 35.500], ["M9", 281.500, 39.500], ["M9", 281.500, 43.500],
    ["M9", 285.500, 31.500], ["M9", 285.500, 35.500], ["M9", 285.500, 39.500],
    ["M9", 285.500, 43.500], ["M9", 289.500, 31.500], ["M9", 289.500, 35.500],
    ["M9", 289.500, 39.500], ["M9", 289.500, 43.500], ["M9", 293.500, 31.500],
    ["M9", 293.500, 35.500], ["M9", 293.500, 39.500], ["M9", 293.500, 43.500],
    ["M9", 331.500, 31.500], ["M9", 331.500, 35.500], ["M9", 331.500, 39.500],
    ["M9", 331.500, 43.500], ["M9", 335.500, 31.500], ["M9", 335.500, 35.500],
    ["M9", 335.500, 39.500], ["M9", 335.500, 43.500], ["M9", 339.500, 31.500],
    ["M9", 339.500, 35.500], ["M9", 339.500, 39.500], ["M9", 339.500, 43.500],
    ["M9", 343.500, 31.500], ["M9", 343.500, 35.500], ["M9", 343.500, 39.500],
    ["M9", 343.500, 43.500], ["M9", 381.500, 31.500], ["M9", 381.500, 35.500],
    ["M9", 381.500, 39.500], ["M9", 381.500, 43.500], ["M9", 385.500, 31.500],
    ["M9", 385.500, 35.500], ["M9", 385.500, 39.500], ["M9", 385.500, 43.500],
    ["M9", 389.500, 31.500], ["M9", 389.500, 35.500], ["M9", 389.500, 39.500],
    ["M9", 389.500, 43.500], ["M9", 393.500, 31.500], ["M9", 393.500, 35.500],
    ["M9", 393.500, 39.500], ["M9", 393.500, 43.500], ["M9", 31.500, 81.500],
    ["M9", 31.500, 85.500], ["M9", 31.500, 89.500], ["M9", 31.500, 93.500],
    ["M9", 35.500, 81.500], ["M9", 35.500, 85.500], ["M9", 35.500, 89.500],
    ["M9", 35.500, 93.500], ["M9", 39.500, 81.500], ["M9", 39.500, 85.500],
    ["M9", 39.500, 89.500], ["M9", 39.500, 93.500], ["M9", 43.500, 81.500],
    ["M9", 43.500, 85.500], ["M9", 43.500, 89.500], ["M9", 43.500, 93.500],
    ["M9", 81.500, 81.500], ["M9", 81.500, 85.500], ["M9", 81.500, 89.500],
    ["M9", 81.500, 93.500], ["M9", 85.500, 81.500], ["M9", 85.500, 85.500],
    ["M9", 85.500, 89.500], ["M9", 85.500, 93.500], ["M9", 89.500, 81.500],
    ["M9", 89.500, 85.500], ["M9", 89.500, 89.500], ["M9", 89.500, 93.500],
    ["M9", 93.500, 81.500], ["M9", 93.500, 85.500], ["M9", 93.500, 89.500],
    ["M9", 93.500, 93.500], ["M9", 131.500, 81.500], ["M9", 131.500, 85.500],
    ["M9", 131.500, 89.500], ["M9", 131.500, 93.500], ["M9", 135.500, 81.500],
    ["M9", 135.500, 85.500], ["M9", 135.500, 89.500], ["M9", 135.500, 93.500],
    ["M9", 139.500, 81.500], ["M9", 139.500, 85.500], ["M9", 139.500, 89.500],
    ["M9", 139.500, 93.500], ["M9", 143.500, 81.500], ["M9", 143.500, 85.500],
    ["M9", 143.500, 89.500], ["M9", 143.500, 93.500], ["M9", 181.500, 81.500],
    ["M9", 181.500, 85.500], ["M9", 181.500, 89.500], ["M9", 181.500, 93.500],
    ["M9", 185.500, 81.500], ["M9", 185.500, 85.500], ["M9", 185.500, 89.500],
    ["M9", 185.500, 93.500], ["M9", 189.500, 81.500], ["M9", 189.500, 85.500],
    ["M9", 189.500, 89.500], ["M9", 189.500, 93.500], ["M9", 193.500, 81.500],
    ["M9", 193.500, 85.500], ["M9", 193.500, 89.500], ["M9", 193.500, 93.500],
    ["M9", 231.500, 81.500], ["M9", 231.500, 85.500], ["M9", 231.500, 89.500],
    ["M9", 231.500, 93.500], ["M9", 235.500, 81.500], ["M9", 235.500, 85.500],
    ["M9", 235.500, 89.500], ["M9", 235.500, 93.500], ["M9", 239.500, 81.500],
    ["M9", 239.500, 85.500], ["M9", 239.500, 89.500], ["M9", 239.500, 93.500],
    ["M9", 243.500, 81.500], ["M9", 243.500, 85.500], ["M9", 243.500, 89.500],
    ["M9", 243.500, 93.500], ["M9", 281.500, 81.500], ["M9", 281.500, 85.500],
    ["M9", 281.500, 89.500], ["M9", 281.500, 93.500], ["M9", 285.500, 81.500],
    ["M9", 285.500, 85.500], ["M9", 285.500, 89.500], ["M9", 285.500, 93.500],
    ["M9", 289.500, 81.500], ["M9", 289.500, 85.500], ["M9", 289.500, 89.500],
    ["M9", 289.500, 93.500], ["M9", 293.500, 81.500], ["M9", 293.500, 85.500],
    ["M9", 293.500, 89.500], ["M9", 293.500, 93.500], ["M9", 331.500, 81.500],
    ["M9", 331.500, 85.500], ["M9", 331.500, 89.500], ["M9", 331.500, 93.500],
    ["M9", 335.500, 81.500], ["M9", 335.500, 85.500], ["M9", 335.500, 89.500],
    ["M9", 335.500, 93.500], ["M9", 339.500, 81.500], ["M9", 339.500, 85.500],
    ["M9", 339.500, 89.500], ["M9", 339.500, 93.500], ["M9", 343.500, 81.500],
    ["M9", 343.500, 85.500], ["M9", 343.500, 89.500], ["M9", 343.500, 93.500],
    ["M9", 381.500, 81.500], ["M9", 381.500, 85.500], ["M9", 381.500, 89.500],
    ["M9", 381.500, 93.500], ["M9", 385.500, 81.500], ["M9", 385.500, 85.500],
    ["M9", 385.500, 89.500], ["M9", 385.500, 93.500], ["M9", 389.500, 81.500],
    ["M9", 389.500, 85.500], ["M9", 389.500, 89.500], ["M9", 389.500, 93.500],
    ["M9", 393.500, 81.500], ["M9", 393.500, 85.500], ["M9", 393.500, 89.500],
    ["M9", 393.500, 93.500], ["M9", 31.500, 131.500], ["M9", 31.500, 135.500],
    ["M9", 31.500, 139.500], ["M9", 31.500, 143.500], ["M9", 35.500, 131.500],
    ["M9", 35.500, 135.500], ["M9", 35.500, 139.500], ["M9", 35.500, 143.500],
    ["M9", 39.500, 131.500], ["M9", 39.500, 135.500], ["M9", 39.500, 139.500],
    ["M9", 39.500, 143.500], ["M9", 43.500, 131.500], ["M9", 43.500, 135.500],
    ["M9", 43.500, 139.500], ["M9", 43.500, 143.500], ["M9", 81.500, 131.500],
    ["M9", 81.500, 135.500], ["M9", 81.500, 139.500], ["M9", 81.500, 143.500],
    ["M9", 85.500, 131.500], ["M9", 85.500, 135.500], ["M9", 85.500, 139.500],
    ["M9", 85.500, 143.500], ["M9", 89.500, 131.500], ["M9", 89.500, 135.500],
    ["M9", 89.500, 139.500], ["M9", 89.500, 143.500], ["M9", 93.500, 131.500],
    ["M9", 93.500, 135.500], ["M9", 93.500, 139.500], ["M9", 93.500, 143.500],
    ["M9", 131.500, 131.500], ["M9", 131.500, 135.500], ["M9", 131.500, 139.500],
    ["M9", 131.500, 143.500], ["M9", 135.500, 131.500], ["M9", 135.500, 135.500],
    ["M9", 135.500, 139.500], ["M9", 135.500, 143.500], ["M9", 139.500, 131.500],
    ["M9", 139.500, 135.500], ["M9", 139.500, 139.500], ["M9", 139.500, 143.500],
    ["M9", 143.500, 131.500], ["M9", 143.500, 135.500], ["M9", 143.500, 139.500],
    ["M9", 143.500, 143.500], ["M9", 231.500, 131.500], ["M9", 231.500, 135.500],
    ["M9", 231.500, 139.500], ["M9", 231.500, 143.500], ["M9", 235.500, 131.500],
    ["M9", 235.500, 135.500], ["M9", 235.500, 139.500], ["M9", 235.500, 143.500],
    ["M9", 239.500, 131.500], ["M9", 239.500, 135.500], ["M9", 239.500, 139.500],
    ["M9", 239.500, 143.500], ["M9", 243.500, 131.500], ["M9", 243.500, 135.500],
    ["M9", 243.500, 139.500], ["M9", 243.500, 143.500], ["M9", 281.500, 131.500],
    ["M9", 281.500, 135.500], ["M9", 281.500, 139.500], ["M9", 281.500, 143.500],
    ["M9", 285.500, 131.500], ["M9", 285.500, 135.500], ["M9", 285.500, 139.500],
    ["M9", 285.500, 143.500], ["M9", 289.500, 131.500], ["M9", 289.500, 135.500],
    ["M9", 289.500, 139.500], ["M9", 289.500, 143.500], ["M9", 293.500, 131.500],
    ["M9", 293.500, 135.500], ["M9", 293.500, 139.500], ["M9", 293.500, 143.500],
    ["M9", 331.500, 131.500], ["M9", 331.500, 135.500], ["M9", 331.500, 139.500],
    ["M9", 331.500, 143.500], ["M9", 335.500, 131.500], ["M9", 335.500, 135.500],
    ["M9", 335.500, 139.500], ["M9", 335.500, 143.500], ["M9", 339.500, 131.500],
    ["M9", 339.500, 135.500], ["M9", 339.500, 139.500], ["M9", 339.500, 143.500],
    ["M9", 343.500, 131.500], ["M9", 343.500, 135.500], ["M9", 343.500, 139.500],
    ["M9", 343.500, 143.500], ["M9", 381.500, 131.500], ["M9", 381.500, 135.500],
    ["M9", 381.500, 139.500], ["M9", 381.500, 143.500], ["M9", 385.500, 131.500],
    ["M9", 385.500, 135.500], ["M9", 385.500, 139.500], ["M9", 385.500, 143.500],
    ["M9", 389.500, 131.500], ["M9", 389.500, 135.500], ["M9", 389.500, 139.500],
    ["M9", 389.500, 143.500], ["M9", 393.500, 131.500], ["M9", 393.500, 135.500],
    ["M9", 393.500, 139.500], ["M9", 393.500, 143.500], ["M9", 31.500, 181.500],
    ["M9", 31.500, 185.500], ["M9", 31.500, 189.500], ["M9", 31.500, 193.500],
    ["M9", 35.500, 181.500], ["M9", 35.500, 185.500], ["M9", 35.500, 189.500],
    ["M9", 35.500, 193.500], ["M9", 39.500, 181.500], ["M9", 39.500, 185.500],
    ["M9", 39.500, 189.500], ["M9", 39.500, 193.500], ["M9", 43.500, 181.500],
    ["M9", 43.500, 185.500], ["M9", 43.500, 189.500], ["M9", 43.500, 193.500],
    ["M9", 81.500, 181.500], ["M9", 81.500, 185.500], ["M9", 81.500, 189.500],
    ["M9", 81.500, 193.500], ["M9", 85.500, 181.500], ["M9", 85.500, 185.500],
    ["M9", 85.500, 189.500], ["M9", 85.500, 193.500], ["M9", 89.500, 181.500],
    ["M9", 89.500, 185.500], ["M9", 89.500, 189.500], ["M9", 89.500, 193.500],
    ["M9", 93.500, 181.500], ["M9", 93.500, 185.500], ["M9", 93.500, 189.500],
    ["M9", 93.500, 193.500], ["M9", 131.500, 181.500], ["M9", 131.500, 185.500],
    ["M9", 131.500, 189.500], ["M9", 131.500, 193.500], ["M9", 135.500, 181.500],
    ["M9", 135.500, 185.500], ["M9", 135.500, 189.500], ["M9", 135.500, 193.500],
    ["M9", 139.500, 181.500], ["M9", 139.500, 185.500], ["M9", 139.500, 189.500],
    ["M9", 139.500, 193.500], ["M9", 143.500, 181.500], ["M9", 143.500, 185.500],
    ["M9", 143.500, 189.500], ["M9", 143.500, 193.500], ["M9", 181.500, 181.500],
    ["M9", 181.500, 185.500], ["M9", 181.500, 189.500], ["M9", 181.500, 193.500],
    ["M9", 185.500, 181.500], ["M9", 185.500, 185.500], ["M9", 185.500, 189.500],
    ["M9", 185.500, 193.500], ["M9", 189.500, 181.500], ["M9", 189.500, 185.500],
    ["M9", 189.500, 189.500], ["M9", 189.500, 193.500], ["M9", 193.500, 181.500],
    ["M9", 193.500, 185.500], ["M9", 193.500, 189.500], ["M9", 193.500, 193.500],
    ["M9", 231.500, 181.500], ["M9", 231.500, 185.500], ["M9", 231.500, 189.500],
    ["M9", 231.500, 193.500], ["M9", 235.500, 181.500], ["M9", 235.500, 185.500],
    ["M9", 235.500, 189.500], ["M9", 235.500, 193.500], ["M9", 239.500, 181.500],
    ["M9", 239.500, 185.500], ["M9", 239.500, 189.500], ["M9", 239.500, 193.500],
    ["M9", 243.500, 181.500], ["M9", 243.500, 185.500], ["M9", 243.500, 189.500],
    ["M9", 243.500, 193.500], ["M9", 281.500, 181.500], ["M9", 281.500, 185.500],
    ["M9", 281.500, 189.500], ["M9", 281.500, 193.500], ["M9", 285.500, 181.500],
    ["M9", 285.500, 185.500], ["M9", 285.500, 189.500], ["M9", 285.500, 193.500],
    ["M9", 289.500, 181.500], ["M9", 289.500, 185.500], ["M9", 289.500, 189.500],
    ["M9", 289.500, 193.500], ["M9", 293.500, 181.500], ["M9", 293.500, 185.500],
    ["M9", 293.500, 189.500], ["M9", 293.500, 193.500], ["M9", 331.500, 181.500],
    ["M9", 331.500, 185.500], ["M9", 331.500, 189.500], ["M9", 331.500, 193.500],
    ["M9", 335.500, 181.500], ["M9", 335.500, 185.500], ["M9", 335.500, 189.500],
    ["M9", 335.500, 193.500], ["M9", 339.500, 181.500], ["M9", 339.500, 185.500],
    ["M9", 339.500, 189.500], ["M9", 339.500, 193.500], ["M9", 343.500, 181.500],
    ["M9", 343.500, 185.500], ["M9", 343.500, 189.500], ["M9", 343.500, 193.500],
    ["M9", 381.500, 181.500], ["M9", 381.500, 185.500], ["M9", 381.500, 189.500],
    ["M9", 381.500, 193.500], ["M9", 385.500, 181.500], ["M9", 385.500, 185.500],
    ["M9", 385.500, 189.500], ["M9", 385.500, 193.500], ["M9", 389.500, 181.500],
    ["M9", 389.500, 185.500], ["M9", 389.500, 189.500], ["M9", 389.500, 193.500],
    ["M9", 393.500, 181.500], ["M9", 393.500, 185.500], ["M9", 393.500, 189.500],
    ["M9", 393.500, 193.500], ["M9", 31.500, 231.500], ["M9", 31.500, 235.500],
    ["M9", 31.500, 239.500], ["M9", 31.500, 243.500], ["M9", 35.500, 231.500],
    ["M9", 35.500, 235.500], ["M9", 35.500, 239.500], ["M9", 35.500, 243.500],
    ["M9", 39.500, 231.500], ["M9", 39.500, 235.500], ["M9", 39.500, 239.500],
    ["M9", 39.500, 243.500], ["M9", 43.500, 231.500], ["M9", 43.500, 235.500],
    ["M9", 43.500, 239.500], ["M9", 43.500, 243.500], ["M9", 81.500, 231.500],
    ["M9", 81.500, 235.500], ["M9", 81.500, 239.500], ["M9", 81.500, 243.500],
    ["M9", 85.500, 231.500], ["M9", 85.500, 235.500], ["M9", 85.500, 239.500],
    ["M9", 85.500, 243.500], ["M9", 89.500, 231.500], ["M9", 89.500, 235.500],
    ["M9", 89.500, 239.500], ["M9", 89.500, 243.500], ["M9", 93.500, 231.500],
    ["M9", 93.500, 235.500], ["M9", 93.500, 239.500], ["M9", 93.500, 243.500],
    ["M9", 131.500, 231.500], ["M9", 131.500, 235.500], ["M9", 131.500, 239.500],
    ["M9", 131.500, 243.500], ["M9", 135.500, 231.500], ["M9", 135.500, 235.500],
    ["M9", 135.500, 239.500], ["M9", 135.500, 243.500], ["M9", 139.500, 231.500],
    ["M9", 139.500, 235.500], ["M9", 139.500, 239.500], ["M9", 139.500, 243.500],
    ["M9", 143.500, 231.500], ["M9", 143.500, 235.500], ["M9", 143.500, 239.500],
    ["M9", 143.500, 243.500], ["M9", 181.500, 231.500], ["M9", 181.500, 235.500],
    ["M9", 181.500, 239.500], ["M9", 181.500, 243.500], ["M9", 185.500, 231.500],
    ["M9", 185.500, 235.500], ["M9", 185.500, 239.500], ["M9", 185.500, 243.500],
    ["M9", 189.500, 231.500], ["M9", 189.500, 235.500], ["M9", 189.500, 239.500],
    ["M9", 189.500, 243.500], ["M9", 193.500, 231.500], ["M9", 193.500, 235.500],
    ["M9", 193.500, 239.500], ["M9", 193.500, 243.500], ["M9", 231.500, 231.500],
    ["M9", 231.500, 235.500], ["M9", 231.500, 239.500], ["M9", 231.500, 243.500],
    ["M9", 235.500, 231.500], ["M9", 235.500, 235.500], ["M9", 235.500, 239.500],
    ["M9", 235.500, 243.500], ["M9", 239.500, 231.500], ["M9", 239.500, 235.500],
    ["M9", 239.500, 239.500], ["M9", 239.500, 243.500], ["M9", 243.500, 231.500],
    ["M9", 243.500, 235.500], ["M9", 243.500, 239.500], ["M9", 243.500, 243.500],
    ["M9", 281.500, 231.500], ["M9", 281.500, 235.500], ["M9", 281.500, 239.500],
    ["M9", 281.500, 243.500], ["M9", 285.500, 231.500], ["M9", 285.500, 235.500],
    ["M9", 285.500, 239.500], ["M9", 285.500, 243.500], ["M9", 289.500, 231.500],
    ["M9", 289.500, 235.500], ["M9", 289.500, 239.500], ["M9", 289.500, 243.500],
    ["M9", 293.500, 231.500], ["M9", 293.500, 235.500], ["M9", 293.500, 239.500],
    ["M9", 293.500, 243.500], ["M9", 331.500, 231.500], ["M9", 331.500, 235.500],
    ["M9", 331.500, 239.500], ["M9", 331.500, 243.500], ["M9", 335.500, 231.500],
    ["M9", 335.500, 235.500], ["M9", 335.500, 239.500], ["M9", 335.500, 243.500],
    ["M9", 339.500, 231.500], ["M9", 339.500, 235.500], ["M9", 339.500, 239.500],
    ["M9", 339.500, 243.500], ["M9", 343.500, 231.500], ["M9", 343.500, 235.500],
    ["M9", 343.500, 239.500], ["M9", 343.500, 243.500], ["M9", 381.500, 231.500],
    ["M9", 381.500, 235.500], ["M9", 381.500, 239.500], ["M9", 381.500, 243.500],
    ["M9", 385.500, 231.500], ["M9", 385.500, 235.500], ["M9", 385.500, 239.500],
    ["M9", 385.500, 243.500], ["M9", 389.500, 231.500], ["M9", 389.500, 235.500],
    ["M9", 389.500, 239.500], ["M9", 389.500, 243.500], ["M9", 393.500, 231.500],
    ["M9", 393.500, 235.500], ["M9", 393.500, 239.500], ["M9", 393.500, 243.500],
]

# the change's own targets: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
