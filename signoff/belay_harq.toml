include = "signoff/belay_harq.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/belay_harq.def"
gds = "$build/final/belay_harq.gds"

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

# bump map of the specification (Clock, power and test), written by scripts/power_sources.py
# from the straps of M9; do not edit
[power]
sources.VDD = [
    ["M9", 6.160, 6.500], ["M9", 6.160, 10.500], ["M9", 6.160, 14.500],
    ["M9", 6.160, 18.500], ["M9", 18.660, 6.500], ["M9", 18.660, 10.500],
    ["M9", 18.660, 14.500], ["M9", 18.660, 18.500], ["M9", 56.160, 6.500],
    ["M9", 56.160, 10.500], ["M9", 56.160, 14.500], ["M9", 56.160, 18.500],
    ["M9", 68.660, 6.500], ["M9", 68.660, 10.500], ["M9", 68.660, 14.500],
    ["M9", 68.660, 18.500], ["M9", 106.160, 6.500], ["M9", 106.160, 10.500],
    ["M9", 106.160, 14.500], ["M9", 106.160, 18.500], ["M9", 118.660, 6.500],
    ["M9", 118.660, 10.500], ["M9", 118.660, 14.500], ["M9", 118.660, 18.500],
    ["M9", 156.160, 6.500], ["M9", 156.160, 10.500], ["M9", 156.160, 14.500],
    ["M9", 156.160, 18.500], ["M9", 168.660, 6.500], ["M9", 168.660, 10.500],
    ["M9", 168.660, 14.500], ["M9", 168.660, 18.500], ["M9", 206.160, 6.500],
    ["M9", 206.160, 10.500], ["M9", 206.160, 14.500], ["M9", 206.160, 18.500],
    ["M9", 218.660, 6.500], ["M9", 218.660, 10.500], ["M9", 218.660, 14.500],
    ["M9", 218.660, 18.500], ["M9", 256.160, 6.500], ["M9", 256.160, 10.500],
    ["M9", 256.160, 14.500], ["M9", 256.160, 18.500], ["M9", 268.660, 6.500],
    ["M9", 268.660, 10.500], ["M9", 268.660, 14.500], ["M9", 268.660, 18.500],
    ["M9", 306.160, 6.500], ["M9", 306.160, 10.500], ["M9", 306.160, 14.500],
    ["M9", 306.160, 18.500], ["M9", 318.660, 6.500], ["M9", 318.660, 10.500],
    ["M9", 318.660, 14.500], ["M9", 318.660, 18.500], ["M9", 356.160, 6.500],
    ["M9", 356.160, 10.500], ["M9", 356.160, 14.500], ["M9", 356.160, 18.500],
    ["M9", 368.660, 6.500], ["M9", 368.660, 10.500], ["M9", 368.660, 14.500],
    ["M9", 368.660, 18.500], ["M9", 406.160, 6.500], ["M9", 406.160, 10.500],
    ["M9", 406.160, 14.500], ["M9", 406.160, 18.500], ["M9", 6.160, 56.500],
    ["M9", 6.160, 60.500], ["M9", 6.160, 64.500], ["M9", 6.160, 68.500],
    ["M9", 18.660, 56.500], ["M9", 18.660, 60.500], ["M9", 18.660, 64.500],
    ["M9", 18.660, 68.500], ["M9", 56.160, 56.500], ["M9", 56.160, 60.500],
    ["M9", 56.160, 64.500], ["M9", 56.160, 68.500], ["M9", 68.660, 56.500],
    ["M9", 68.660, 60.500], ["M9", 68.660, 64.500], ["M9", 68.660, 68.500],
    ["M9", 106.160, 56.500], ["M9", 106.160, 60.500], ["M9", 106.160, 64.500],
    ["M9", 106.160, 68.500], ["M9", 118.660, 56.500], ["M9", 118.660, 60.500],
    ["M9", 118.660, 64.500], ["M9", 118.660, 68.500], ["M9", 156.160, 56.500],
    ["M9", 156.160, 60.500], ["M9", 156.160, 64.500], ["M9", 156.160, 68.500],
    ["M9", 168.660, 56.500], ["M9", 168.660, 60.500], ["M9", 168.660, 64.500],
    ["M9", 168.660, 68.500], ["M9", 206.160, 56.500], ["M9", 206.160, 60.500],
    ["M9", 206.160, 64.500], ["M9", 206.160, 68.500], ["M9", 218.660, 56.500],
    ["M9", 218.660, 60.500], ["M9", 218.660, 64.500], ["M9", 218.660, 68.500],
    ["M9", 256.160, 56.500], ["M9", 256.160, 60.500], ["M9", 256.160, 64.500],
    ["M9", 256.160, 68.500], ["M9", 268.660, 56.500], ["M9", 268.660, 60.500],
    ["M9", 268.660, 64.500], ["M9", 268.660, 68.500], ["M9", 306.160, 56.500],
    ["M9", 306.160, 60.500], ["M9", 306.160, 64.500], ["M9", 306.160, 68.500],
    ["M9", 318.660, 56.500], ["M9", 318.660, 60.500], ["M9", 318.660, 64.500],
    ["M9", 318.660, 68.500], ["M9", 356.160, 56.500], ["M9", 356.160, 60.500],
    ["M9", 356.160, 64.500], ["M9", 356.160, 68.500], ["M9", 368.660, 56.500],
    ["M9", 368.660, 60.500], ["M9", 368.660, 64.500], ["M9", 368.660, 68.500],
    ["M9", 406.160, 56.500], ["M9", 406.160, 60.500], ["M9", 406.160, 64.500],
    ["M9", 406.160, 68.500], ["M9", 6.160, 106.500], ["M9", 6.160, 110.500],
    ["M9", 6.160, 114.500], ["M9", 6.160, 118.500], ["M9", 18.660, 106.500],
    ["M9", 18.660, 110.500], ["M9", 18.660, 114.500], ["M9", 18.660, 118.500],
    ["M9", 56.160, 106.500], ["M9", 56.160, 110.500], ["M9", 56.160, 114.500],
    ["M9", 56.160, 118.500], ["M9", 68.660, 106.500], ["M9", 68.660, 110.500],
    ["M9", 68.660, 114.500], ["M9", 68.660, 118.500], ["M9", 106.160, 106.500],
    ["M9", 106.160, 110.500], ["M9", 106.160, 114.500], ["M9", 106.160, 118.500],
    ["M9", 118.660, 106.500], ["M9", 118.660, 110.500], ["M9", 118.660, 114.500],
    ["M9", 118.660, 118.500], ["M9", 256.160, 106.500], ["M9", 256.160, 110.500],
    ["M9", 256.160, 114.500], ["M9", 256.160, 118.500], ["M9", 268.660, 106.500],
    ["M9", 268.660, 110.500], ["M9", 268.660, 114.500], ["M9", 268.660, 118.500],
    ["M9", 306.160, 106.500], ["M9", 306.160, 110.500], ["M9", 306.160, 114.500],
    ["M9", 306.160, 118.500], ["M9", 318.660, 106.500], ["M9", 318.660, 110.500],
    ["M9", 318.660, 114.500], ["M9", 318.660, 118.500], ["M9", 356.160, 106.500],
    ["M9", 356.160, 110.500], ["M9", 356.160, 114.500], ["M9", 356.160, 118.500],
    ["M9", 368.660, 106.500], ["M9", 368.660, 110.500], ["M9", 368.660, 114.500],
    ["M9", 368.660, 118.500], ["M9", 406.160, 106.500], ["M9", 406.160, 110.500],
    ["M9", 406.160, 114.500], ["M9", 406.160, 118.500], ["M9", 6.160, 156.500],
    ["M9", 6.160, 160.500], ["M9", 6.160, 164.500], ["M9", 6.160, 168.500],
    ["M9", 18.660, 156.500], ["M9", 18.660, 160.500], ["M9", 18.660, 164.500],
    ["M9", 18.660, 168.500], ["M9", 56.160, 156.500], ["M9", 56.160, 160.500],
    ["M9", 56.160, 164.500], ["M9", 56.160, 168.500], ["M9", 68.660, 156.500],
    ["M9", 68.660, 160.500], ["M9", 68.660, 164.500], ["M9", 68.660, 168.500],
    ["M9", 106.160, 156.500], ["M9", 106.160, 160.500], ["M9", 106.160, 164.500],
    ["M9", 106.160, 168.500], ["M9", 118.660, 156.500], ["M9", 118.660, 160.500],
    ["M9", 118.660, 164.500], ["M9", 118.660, 168.500], ["M9", 256.160, 156.500],
    ["M9", 256.160, 160.500], ["M9", 256.160, 164.500], ["M9", 256.160, 168.500],
    ["M9", 268.660, 156.500], ["M9", 268.660, 160.500], ["M9", 268.660, 164.500],
    ["M9", 268.660, 168.500], ["M9", 306.160, 156.500], ["M9", 306.160, 160.500],
    ["M9", 306.160, 164.500], ["M9", 306.160, 168.500], ["M9", 318.660, 156.500],
    ["M9", 318.660, 160.500], ["M9", 318.660, 164.500], ["M9", 318.660, 168.500],
    ["M9", 356.160, 156.500], ["M9", 356.160, 160.500], ["M9", 356.160, 164.500],
    ["M9", 356.160, 168.500], ["M9", 368.660, 156.500], ["M9", 368.660, 160.500],
    ["M9", 368.660, 164.500], ["M9", 368.660, 168.500], ["M9", 406.160, 156.500],
    ["M9", 406.160, 160.500], ["M9", 406.160, 164.500], ["M9", 406.160, 168.500],
    ["M9", 6.160, 206.500], ["M9", 6.160, 210.500], ["M9", 6.160, 214.500],
    ["M9", 6.160, 218.500], ["M9", 18.660, 206.500], ["M9", 18.660, 210.500],
    ["M9", 18.660, 214.500], ["M9", 18.660, 218.500], ["M9", 56.160, 206.500],
    ["M9", 56.160, 210.500], ["M9", 56.160, 214.500], ["M9", 56.160, 218.500],
    ["M9", 68.660, 206.500], ["M9", 68.660, 210.500], ["M9", 68.660, 214.500],
    ["M9", 68.660, 218.500], ["M9", 106.160, 206.500], ["M9", 106.160, 210.500],
    ["M9", 106.160, 214.500], ["M9", 106.160, 218.500], ["M9", 118.660, 206.500],
    ["M9", 118.660, 210.500], ["M9", 118.660, 214.500], ["M9", 118.660, 218.500],
    ["M9", 156.160, 206.500], ["M9", 156.160, 210.500], ["M9", 156.160, 214.500],
    ["M9", 156.160, 218.500], ["M9", 168.660, 206.500], ["M9", 168.660, 210.500],
    ["M9", 168.660, 214.500], ["M9", 168.660, 218.500], ["M9", 206.160, 206.500],
    ["M9", 206.160, 210.500], ["M9", 206.160, 214.500], ["M9", 206.160, 218.500],
    ["M9", 218.660, 206.500], ["M9", 218.660, 210.500], ["M9", 218.660, 214.500],
    ["M9", 218.660, 218.500], ["M9", 256.160, 206.500], ["M9", 256.160, 210.500],
    ["M9", 256.160, 214.500], ["M9", 256.160, 218.500], ["M9", 268.660, 206.500],
    ["M9", 268.660, 210.500], ["M9", 268.660, 214.500], ["M9", 268.660, 218.500],
    ["M9", 306.160, 206.500], ["M9", 306.160, 210.500], ["M9", 306.160, 214.500],
    ["M9", 306.160, 218.500], ["M9", 318.660, 206.500], ["M9", 318.660, 210.500],
    ["M9", 318.660, 214.500], ["M9", 318.660, 218.500], ["M9", 356.160, 206.500],
    ["M9", 356.160, 210.500], ["M9", 356.160, 214.500], ["M9", 356.160, 218.500],
    ["M9", 368.660, 206.500], ["M9", 368.660, 210.500], ["M9", 368.660, 214.500],
    ["M9", 368.660, 218.500], ["M9", 406.160, 206.500], ["M9", 406.160, 210.500],
    ["M9", 406.160, 214.500], ["M9", 406.160, 218.500], ["M9", 6.160, 256.500],
    ["M9", 6.160, 260.500], ["M9", 6.160, 264.500], ["M9", 6.160, 268.500],
    ["M9", 18.660, 256.500], ["M9", 18.660, 260.500], ["M9", 18.660, 264.500],
    ["M9", 18.660, 268.500], ["M9", 56.160, 256.500], ["M9", 56.160, 260.500],
    ["M9", 56.160, 264.500], ["M9", 56.160, 268.500], ["M9", 68.660, 256.500],
    ["M9", 68.660, 260.500], ["M9", 68.660, 264.500], ["M9", 68.660, 268.500],
    ["M9", 106.160, 256.500], ["M9", 106.160, 260.500], ["M9", 106.160, 264.500],
    ["M9", 106.160, 268.500], ["M9", 118.660, 256.500], ["M9", 118.660, 260.500],
    ["M9", 118.660, 264.500], ["M9", 118.660, 268.500], ["M9", 156.160, 256.500],
    ["M9", 156.160, 260.500], ["M9", 156.160, 264.500], ["M9", 156.160, 268.500],
    ["M9", 168.660, 256.500], ["M9", 168.660, 260.500], ["M9", 168.660, 264.500],
    ["M9", 168.660, 268.500], ["M9", 206.160, 256.500], ["M9", 206.160, 260.500],
    ["M9", 206.160, 264.500], ["M9", 206.160, 268.500], ["M9", 218.660, 256.500],
    ["M9", 218.660, 260.500], ["M9", 218.660, 264.500], ["M9", 218.660, 268.500],
    ["M9", 256.160, 256.500], ["M9", 256.160, 260.500], ["M9", 256.160, 264.500],
    ["M9", 256.160, 268.500], ["M9", 268.660, 256.500], ["M9", 268.660, 260.500],
    ["M9", 268.660, 264.500], ["M9", 268.660, 268.500], ["M9", 306.160, 256.500],
    ["M9", 306.160, 260.500], ["M9", 306.160, 264.500], ["M9", 306.160, 268.500],
    ["M9", 318.660, 256.500], ["M9", 318.660, 260.500], ["M9", 318.660, 264.500],
    ["M9", 318.660, 268.500], ["M9", 356.160, 256.500], ["M9", 356.160, 260.500],
    ["M9", 356.160, 264.500], ["M9", 356.160, 268.500], ["M9", 368.660, 256.500],
    ["M9", 368.660, 260.500], ["M9", 368.660, 264.500], ["M9", 368.660, 268.500],
    ["M9", 406.160, 256.500], ["M9", 406.160, 260.500], ["M9", 406.160, 264.500],
    ["M9", 406.160, 268.500],
]
sources.VSS = [
    ["M9", 34.760, 31.500], ["M9", 34.760, 35.500], ["M9", 34.760, 39.500],
    ["M9", 34.760, 43.500], ["M9", 84.760, 31.500], ["M9", 84.760, 35.500],
    ["M9", 84.760, 39.500], ["M9", 84.760, 43.500], ["M9", 134.760, 31.500],
    ["M9", 134.760, 35.500], ["M9", 134.760, 39.500], ["M9", 134.760, 43.500],
    ["M9", 184.760, 31.500], ["M9", 184.760, 35.500], ["M9", 184.760, 39.500],
    ["M9", 184.760, 43.500], ["M9", 234.760, 31.500], ["M9", 234.760, 35.500],
    ["M9", 234.760, 39.500], ["M9", 234.760, 43.500], ["M9", 284.760, 31.500],
    ["M9", 284.760, 35.500], ["M9", 284.760, 39.500], ["M9", 284.760, 43.500],
    ["M9", 334.760, 31.500], ["M9", 334.760, 35.500], ["M9", 334.760, 39.500],
    ["M9", 334.760, 43.500], ["M9", 384.760, 31.500], ["M9", 384.760, 35.500],
    ["M9", 384.760, 39.500], ["M9", 384.760, 43.500], ["M9", 34.760, 81.500],
    ["M9", 34.760, 85.500], ["M9", 34.760, 89.500], ["M9", 34.760, 93.500],
    ["M9", 84.760, 81.500], ["M9", 84.760, 85.500], ["M9", 84.760, 89.500],
    ["M9", 84.760, 93.500], ["M9", 134.760, 81.500], ["M9", 134.760, 85.500],
    ["M9", 134.760, 89.500], ["M9", 134.760, 93.500], ["M9", 184.760, 81.500],
    ["M9", 184.760, 85.500], ["M9", 184.760, 89.500], ["M9", 184.760, 93.500],
    ["M9", 234.760, 81.500], ["M9", 234.760, 85.500], ["M9", 234.760, 89.500],
    ["M9", 234.760, 93.500], ["M9", 284.760, 81.500], ["M9", 284.760, 85.500],
    ["M9", 284.760, 89.500], ["M9", 284.760, 93.500], ["M9", 334.760, 81.500],
    ["M9", 334.760, 85.500], ["M9", 334.760, 89.500], ["M9", 334.760, 93.500],
    ["M9", 384.760, 81.500], ["M9", 384.760, 85.500], ["M9", 384.760, 89.500],
    ["M9", 384.760, 93.500], ["M9", 34.760, 131.500], ["M9", 34.760, 135.500],
    ["M9", 34.760, 139.500], ["M9", 34.760, 143.500], ["M9", 84.760, 131.500],
    ["M9", 84.760, 135.500], ["M9", 84.760, 139.500], ["M9", 84.760, 143.500],
    ["M9", 134.760, 131.500], ["M9", 134.760, 135.500], ["M9", 134.760, 139.500],
    ["M9", 134.760, 143.500], ["M9", 234.760, 131.500], ["M9", 234.760, 135.500],
    ["M9", 234.760, 139.500], ["M9", 234.760, 143.500], ["M9", 284.760, 131.500],
    ["M9", 284.760, 135.500], ["M9", 284.760, 139.500], ["M9", 284.760, 143.500],
    ["M9", 334.760, 131.500], ["M9", 334.760, 135.500], ["M9", 334.760, 139.500],
    ["M9", 334.760, 143.500], ["M9", 384.760, 131.500], ["M9", 384.760, 135.500],
    ["M9", 384.760, 139.500], ["M9", 384.760, 143.500], ["M9", 34.760, 181.500],
    ["M9", 34.760, 185.500], ["M9", 34.760, 189.500], ["M9", 34.760, 193.500],
    ["M9", 84.760, 181.500], ["M9", 84.760, 185.500], ["M9", 84.760, 189.500],
    ["M9", 84.760, 193.500], ["M9", 134.760, 181.500], ["M9", 134.760, 185.500],
    ["M9", 134.760, 189.500], ["M9", 134.760, 193.500], ["M9", 184.760, 181.500],
    ["M9", 184.760, 185.500], ["M9", 184.760, 189.500], ["M9", 184.760, 193.500],
    ["M9", 234.760, 181.500], ["M9", 234.760, 185.500], ["M9", 234.760, 189.500],
    ["M9", 234.760, 193.500], ["M9", 284.760, 181.500], ["M9", 284.760, 185.500],
    ["M9", 284.760, 189.500], ["M9", 284.760, 193.500], ["M9", 334.760, 181.500],
    ["M9", 334.760, 185.500], ["M9", 334.760, 189.500], ["M9", 334.760, 193.500],
    ["M9", 384.760, 181.500], ["M9", 384.760, 185.500], ["M9", 384.760, 189.500],
    ["M9", 384.760, 193.500], ["M9", 34.760, 231.500], ["M9", 34.760, 235.500],
    ["M9", 34.760, 239.500], ["M9", 34.760, 243.500], ["M9", 84.760, 231.500],
    ["M9", 84.760, 235.500], ["M9", 84.760, 239.500], ["M9", 84.760, 243.500],
    ["M9", 134.760, 231.500], ["M9", 134.760, 235.500], ["M9", 134.760, 239.500],
    ["M9", 134.760, 243.500], ["M9", 184.760, 231.500], ["M9", 184.760, 235.500],
    ["M9", 184.760, 239.500], ["M9", 184.760, 243.500], ["M9", 234.760, 231.500],
    ["M9", 234.760, 235.500], ["M9", 234.760, 239.500], ["M9", 234.760, 243.500],
    ["M9", 284.760, 231.500], ["M9", 284.760, 235.500], ["M9", 284.760, 239.500],
    ["M9", 284.760, 243.500], ["M9", 334.760, 231.500], ["M9", 334.760, 235.500],
    ["M9", 334.760, 239.500], ["M9", 334.760, 243.500], ["M9", 384.760, 231.500],
    ["M9", 384.760, 235.500], ["M9", 384.760, 239.500], ["M9", 384.760, 243.500],
]
