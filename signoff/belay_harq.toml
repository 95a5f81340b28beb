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

# bump sites of the SoC, from scripts/power_sources.py on the routed DEF
[power]
sources.VDD = [
    ["M9", 31.160, 25.000], ["M9", 81.160, 25.000], ["M9", 131.160, 25.000],
    ["M9", 181.160, 25.000], ["M9", 231.160, 25.000], ["M9", 281.160, 25.000],
    ["M9", 331.160, 25.000], ["M9", 381.160, 25.000], ["M9", 406.160, 25.000],
    ["M9", 31.160, 75.000], ["M9", 81.160, 75.000], ["M9", 131.160, 75.000],
    ["M9", 181.160, 75.000], ["M9", 231.160, 75.000], ["M9", 281.160, 75.000],
    ["M9", 331.160, 75.000], ["M9", 381.160, 75.000], ["M9", 406.160, 75.000],
    ["M9", 31.160, 125.000], ["M9", 81.160, 125.000], ["M9", 131.160, 125.000],
    ["M9", 181.160, 119.995], ["M9", 231.160, 125.000], ["M9", 281.160, 125.000],
    ["M9", 331.160, 125.000], ["M9", 381.160, 125.000], ["M9", 406.160, 125.000],
    ["M9", 31.160, 175.000], ["M9", 81.160, 175.000], ["M9", 131.160, 175.000],
    ["M9", 181.160, 175.000], ["M9", 231.160, 175.000], ["M9", 281.160, 175.000],
    ["M9", 331.160, 175.000], ["M9", 381.160, 175.000], ["M9", 406.160, 175.000],
    ["M9", 31.160, 225.000], ["M9", 81.160, 225.000], ["M9", 131.160, 225.000],
    ["M9", 181.160, 225.000], ["M9", 231.160, 225.000], ["M9", 281.160, 225.000],
    ["M9", 331.160, 225.000], ["M9", 381.160, 225.000], ["M9", 406.160, 225.000],
    ["M9", 31.160, 264.995], ["M9", 81.160, 264.995], ["M9", 131.160, 264.995],
    ["M9", 181.160, 264.995], ["M9", 231.160, 264.995], ["M9", 281.160, 264.995],
    ["M9", 331.160, 264.995], ["M9", 381.160, 264.995], ["M9", 406.160, 264.995],
]
sources.VSS = [
    ["M9", 22.260, 25.000], ["M9", 72.260, 25.000], ["M9", 122.260, 25.000],
    ["M9", 172.260, 25.000], ["M9", 222.260, 25.000], ["M9", 272.260, 25.000],
    ["M9", 322.260, 25.000], ["M9", 372.260, 25.000], ["M9", 409.760, 25.000],
    ["M9", 22.260, 75.000], ["M9", 72.260, 75.000], ["M9", 122.260, 75.000],
    ["M9", 172.260, 75.000], ["M9", 222.260, 75.000], ["M9", 272.260, 75.000],
    ["M9", 322.260, 75.000], ["M9", 372.260, 75.000], ["M9", 409.760, 75.000],
    ["M9", 22.260, 125.000], ["M9", 72.260, 125.000], ["M9", 122.260, 125.000],
    ["M9", 172.260, 119.995], ["M9", 222.260, 125.000], ["M9", 272.260, 125.000],
    ["M9", 322.260, 125.000], ["M9", 372.260, 125.000], ["M9", 409.760, 125.000],
    ["M9", 22.260, 175.000], ["M9", 72.260, 175.000], ["M9", 122.260, 175.000],
    ["M9", 172.260, 175.000], ["M9", 222.260, 175.000], ["M9", 272.260, 175.000],
    ["M9", 322.260, 175.000], ["M9", 372.260, 175.000], ["M9", 409.760, 175.000],
    ["M9", 22.260, 225.000], ["M9", 72.260, 225.000], ["M9", 122.260, 225.000],
    ["M9", 172.260, 225.000], ["M9", 222.260, 225.000], ["M9", 272.260, 225.000],
    ["M9", 322.260, 225.000], ["M9", 372.260, 225.000], ["M9", 409.760, 225.000],
    ["M9", 22.260, 264.995], ["M9", 72.260, 264.995], ["M9", 122.260, 264.995],
    ["M9", 172.260, 264.995], ["M9", 222.260, 264.995], ["M9", 272.260, 264.995],
    ["M9", 322.260, 264.995], ["M9", 372.260, 264.995], ["M9", 409.760, 264.995],
]
