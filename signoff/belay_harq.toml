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

# bump sites of the SoC, each a 16 um pad over two straps of its net, from scripts/power_sources.py
# on the routed DEF
[power]
sources.VDD = [
    ["M9", 18.660, 19.667], ["M9", 18.660, 25.000], ["M9", 18.660, 30.333],
    ["M9", 31.160, 19.667], ["M9", 31.160, 25.000], ["M9", 31.160, 30.333],
    ["M9", 68.660, 19.667], ["M9", 68.660, 25.000], ["M9", 68.660, 30.333],
    ["M9", 81.160, 19.667], ["M9", 81.160, 25.000], ["M9", 81.160, 30.333],
    ["M9", 118.660, 19.667], ["M9", 118.660, 25.000], ["M9", 118.660, 30.333],
    ["M9", 131.160, 19.667], ["M9", 131.160, 25.000], ["M9", 131.160, 30.333],
    ["M9", 168.660, 19.667], ["M9", 168.660, 25.000], ["M9", 168.660, 30.333],
    ["M9", 181.160, 19.667], ["M9", 181.160, 25.000], ["M9", 181.160, 30.333],
    ["M9", 218.660, 19.667], ["M9", 218.660, 25.000], ["M9", 218.660, 30.333],
    ["M9", 231.160, 19.667], ["M9", 231.160, 25.000], ["M9", 231.160, 30.333],
    ["M9", 268.660, 19.667], ["M9", 268.660, 25.000], ["M9", 268.660, 30.333],
    ["M9", 281.160, 19.667], ["M9", 281.160, 25.000], ["M9", 281.160, 30.333],
    ["M9", 318.660, 19.667], ["M9", 318.660, 25.000], ["M9", 318.660, 30.333],
    ["M9", 331.160, 19.667], ["M9", 331.160, 25.000], ["M9", 331.160, 30.333],
    ["M9", 368.660, 19.667], ["M9", 368.660, 25.000], ["M9", 368.660, 30.333],
    ["M9", 381.160, 19.667], ["M9", 381.160, 25.000], ["M9", 381.160, 30.333],
    ["M9", 406.160, 19.667], ["M9", 406.160, 25.000], ["M9", 406.160, 30.333],
    ["M9", 18.660, 69.667], ["M9", 18.660, 75.000], ["M9", 18.660, 80.333],
    ["M9", 31.160, 69.667], ["M9", 31.160, 75.000], ["M9", 31.160, 80.333],
    ["M9", 68.660, 69.667], ["M9", 68.660, 75.000], ["M9", 68.660, 80.333],
    ["M9", 81.160, 69.667], ["M9", 81.160, 75.000], ["M9", 81.160, 80.333],
    ["M9", 118.660, 69.667], ["M9", 118.660, 75.000], ["M9", 118.660, 80.333],
    ["M9", 131.160, 69.667], ["M9", 131.160, 75.000], ["M9", 131.160, 80.333],
    ["M9", 168.660, 69.667], ["M9", 168.660, 75.000], ["M9", 168.660, 80.333],
    ["M9", 181.160, 69.667], ["M9", 181.160, 75.000], ["M9", 181.160, 80.333],
    ["M9", 218.660, 69.667], ["M9", 218.660, 75.000], ["M9", 218.660, 80.333],
    ["M9", 231.160, 69.667], ["M9", 231.160, 75.000], ["M9", 231.160, 80.333],
    ["M9", 268.660, 69.667], ["M9", 268.660, 75.000], ["M9", 268.660, 80.333],
    ["M9", 281.160, 69.667], ["M9", 281.160, 75.000], ["M9", 281.160, 80.333],
    ["M9", 318.660, 69.667], ["M9", 318.660, 75.000], ["M9", 318.660, 80.333],
    ["M9", 331.160, 69.667], ["M9", 331.160, 75.000], ["M9", 331.160, 80.333],
    ["M9", 368.660, 69.667], ["M9", 368.660, 75.000], ["M9", 368.660, 80.333],
    ["M9", 381.160, 69.667], ["M9", 381.160, 75.000], ["M9", 381.160, 80.333],
    ["M9", 406.160, 69.667], ["M9", 406.160, 75.000], ["M9", 406.160, 80.333],
    ["M9", 18.660, 119.667], ["M9", 18.660, 125.000], ["M9", 18.660, 130.333],
    ["M9", 31.160, 119.667], ["M9", 31.160, 125.000], ["M9", 31.160, 130.333],
    ["M9", 68.660, 119.667], ["M9", 68.660, 125.000], ["M9", 68.660, 130.333],
    ["M9", 81.160, 119.667], ["M9", 81.160, 125.000], ["M9", 81.160, 130.333],
    ["M9", 118.660, 119.667], ["M9", 118.660, 125.000], ["M9", 118.660, 130.333],
    ["M9", 131.160, 119.667], ["M9", 131.160, 125.000], ["M9", 131.160, 130.333],
    ["M9", 168.660, 119.667], ["M9", 168.660, 125.000], ["M9", 168.660, 130.333],
    ["M9", 181.160, 119.667], ["M9", 218.660, 119.667], ["M9", 218.660, 125.000],
    ["M9", 218.660, 130.333], ["M9", 231.160, 119.667], ["M9", 231.160, 125.000],
    ["M9", 231.160, 130.333], ["M9", 268.660, 119.667], ["M9", 268.660, 125.000],
    ["M9", 268.660, 130.333], ["M9", 281.160, 119.667], ["M9", 281.160, 125.000],
    ["M9", 281.160, 130.333], ["M9", 318.660, 119.667], ["M9", 318.660, 125.000],
    ["M9", 318.660, 130.333], ["M9", 331.160, 119.667], ["M9", 331.160, 125.000],
    ["M9", 331.160, 130.333], ["M9", 368.660, 119.667], ["M9", 368.660, 125.000],
    ["M9", 368.660, 130.333], ["M9", 381.160, 119.667], ["M9", 381.160, 125.000],
    ["M9", 381.160, 130.333], ["M9", 406.160, 119.667], ["M9", 406.160, 125.000],
    ["M9", 406.160, 130.333], ["M9", 18.660, 169.667], ["M9", 18.660, 175.000],
    ["M9", 18.660, 180.333], ["M9", 31.160, 169.667], ["M9", 31.160, 175.000],
    ["M9", 31.160, 180.333], ["M9", 68.660, 169.667], ["M9", 68.660, 175.000],
    ["M9", 68.660, 180.333], ["M9", 81.160, 169.667], ["M9", 81.160, 175.000],
    ["M9", 81.160, 180.333], ["M9", 118.660, 169.667], ["M9", 118.660, 175.000],
    ["M9", 118.660, 180.333], ["M9", 131.160, 169.667], ["M9", 131.160, 175.000],
    ["M9", 131.160, 180.333], ["M9", 168.660, 169.667], ["M9", 168.660, 175.000],
    ["M9", 168.660, 180.333], ["M9", 181.160, 169.667], ["M9", 181.160, 175.000],
    ["M9", 181.160, 180.333], ["M9", 218.660, 169.667], ["M9", 218.660, 175.000],
    ["M9", 218.660, 180.333], ["M9", 231.160, 169.667], ["M9", 231.160, 175.000],
    ["M9", 231.160, 180.333], ["M9", 268.660, 169.667], ["M9", 268.660, 175.000],
    ["M9", 268.660, 180.333], ["M9", 281.160, 169.667], ["M9", 281.160, 175.000],
    ["M9", 281.160, 180.333], ["M9", 318.660, 169.667], ["M9", 318.660, 175.000],
    ["M9", 318.660, 180.333], ["M9", 331.160, 169.667], ["M9", 331.160, 175.000],
    ["M9", 331.160, 180.333], ["M9", 368.660, 169.667], ["M9", 368.660, 175.000],
    ["M9", 368.660, 180.333], ["M9", 381.160, 169.667], ["M9", 381.160, 175.000],
    ["M9", 381.160, 180.333], ["M9", 406.160, 169.667], ["M9", 406.160, 175.000],
    ["M9", 406.160, 180.333], ["M9", 18.660, 219.667], ["M9", 18.660, 225.000],
    ["M9", 18.660, 230.333], ["M9", 31.160, 219.667], ["M9", 31.160, 225.000],
    ["M9", 31.160, 230.333], ["M9", 68.660, 219.667], ["M9", 68.660, 225.000],
    ["M9", 68.660, 230.333], ["M9", 81.160, 219.667], ["M9", 81.160, 225.000],
    ["M9", 81.160, 230.333], ["M9", 118.660, 219.667], ["M9", 118.660, 225.000],
    ["M9", 118.660, 230.333], ["M9", 131.160, 219.667], ["M9", 131.160, 225.000],
    ["M9", 131.160, 230.333], ["M9", 168.660, 219.667], ["M9", 168.660, 225.000],
    ["M9", 168.660, 230.333], ["M9", 181.160, 219.667], ["M9", 181.160, 225.000],
    ["M9", 181.160, 230.333], ["M9", 218.660, 219.667], ["M9", 218.660, 225.000],
    ["M9", 218.660, 230.333], ["M9", 231.160, 219.667], ["M9", 231.160, 225.000],
    ["M9", 231.160, 230.333], ["M9", 268.660, 219.667], ["M9", 268.660, 225.000],
    ["M9", 268.660, 230.333], ["M9", 281.160, 219.667], ["M9", 281.160, 225.000],
    ["M9", 281.160, 230.333], ["M9", 318.660, 219.667], ["M9", 318.660, 225.000],
    ["M9", 318.660, 230.333], ["M9", 331.160, 219.667], ["M9", 331.160, 225.000],
    ["M9", 331.160, 230.333], ["M9", 368.660, 219.667], ["M9", 368.660, 225.000],
    ["M9", 368.660, 230.333], ["M9", 381.160, 219.667], ["M9", 381.160, 225.000],
    ["M9", 381.160, 230.333], ["M9", 406.160, 219.667], ["M9", 406.160, 225.000],
    ["M9", 406.160, 230.333], ["M9", 18.660, 259.797], ["M9", 18.660, 265.130],
    ["M9", 18.660, 270.463], ["M9", 31.160, 259.797], ["M9", 31.160, 265.130],
    ["M9", 31.160, 270.463], ["M9", 68.660, 259.797], ["M9", 68.660, 265.130],
    ["M9", 68.660, 270.463], ["M9", 81.160, 259.797], ["M9", 81.160, 265.130],
    ["M9", 81.160, 270.463], ["M9", 118.660, 259.797], ["M9", 118.660, 265.130],
    ["M9", 118.660, 270.463], ["M9", 131.160, 259.797], ["M9", 131.160, 265.130],
    ["M9", 131.160, 270.463], ["M9", 168.660, 259.797], ["M9", 168.660, 265.130],
    ["M9", 168.660, 270.463], ["M9", 181.160, 259.797], ["M9", 181.160, 265.130],
    ["M9", 181.160, 270.463], ["M9", 218.660, 259.797], ["M9", 218.660, 265.130],
    ["M9", 218.660, 270.463], ["M9", 231.160, 259.797], ["M9", 231.160, 265.130],
    ["M9", 231.160, 270.463], ["M9", 268.660, 259.797], ["M9", 268.660, 265.130],
    ["M9", 268.660, 270.463], ["M9", 281.160, 259.797], ["M9", 281.160, 265.130],
    ["M9", 281.160, 270.463], ["M9", 318.660, 259.797], ["M9", 318.660, 265.130],
    ["M9", 318.660, 270.463], ["M9", 331.160, 259.797], ["M9", 331.160, 265.130],
    ["M9", 331.160, 270.463], ["M9", 368.660, 259.797], ["M9", 368.660, 265.130],
    ["M9", 368.660, 270.463], ["M9", 381.160, 259.797], ["M9", 381.160, 265.130],
    ["M9", 381.160, 270.463], ["M9", 406.160, 259.797], ["M9", 406.160, 265.130],
    ["M9", 406.160, 270.463],
]
sources.VSS = [
    ["M9", 22.260, 19.667], ["M9", 22.260, 25.000], ["M9", 22.260, 30.333],
    ["M9", 34.760, 19.667], ["M9", 34.760, 25.000], ["M9", 34.760, 30.333],
    ["M9", 72.260, 19.667], ["M9", 72.260, 25.000], ["M9", 72.260, 30.333],
    ["M9", 84.760, 19.667], ["M9", 84.760, 25.000], ["M9", 84.760, 30.333],
    ["M9", 122.260, 19.667], ["M9", 122.260, 25.000], ["M9", 122.260, 30.333],
    ["M9", 134.760, 19.667], ["M9", 134.760, 25.000], ["M9", 134.760, 30.333],
    ["M9", 172.260, 19.667], ["M9", 172.260, 25.000], ["M9", 172.260, 30.333],
    ["M9", 184.760, 19.667], ["M9", 184.760, 25.000], ["M9", 184.760, 30.333],
    ["M9", 222.260, 19.667], ["M9", 222.260, 25.000], ["M9", 222.260, 30.333],
    ["M9", 234.760, 19.667], ["M9", 234.760, 25.000], ["M9", 234.760, 30.333],
    ["M9", 272.260, 19.667], ["M9", 272.260, 25.000], ["M9", 272.260, 30.333],
    ["M9", 284.760, 19.667], ["M9", 284.760, 25.000], ["M9", 284.760, 30.333],
    ["M9", 322.260, 19.667], ["M9", 322.260, 25.000], ["M9", 322.260, 30.333],
    ["M9", 334.760, 19.667], ["M9", 334.760, 25.000], ["M9", 334.760, 30.333],
    ["M9", 372.260, 19.667], ["M9", 372.260, 25.000], ["M9", 372.260, 30.333],
    ["M9", 384.760, 19.667], ["M9", 384.760, 25.000], ["M9", 384.760, 30.333],
    ["M9", 397.260, 19.667], ["M9", 397.260, 25.000], ["M9", 397.260, 30.333],
    ["M9", 409.760, 19.667], ["M9", 409.760, 25.000], ["M9", 409.760, 30.333],
    ["M9", 22.260, 69.667], ["M9", 22.260, 75.000], ["M9", 22.260, 80.333],
    ["M9", 34.760, 69.667], ["M9", 34.760, 75.000], ["M9", 34.760, 80.333],
    ["M9", 72.260, 69.667], ["M9", 72.260, 75.000], ["M9", 72.260, 80.333],
    ["M9", 84.760, 69.667], ["M9", 84.760, 75.000], ["M9", 84.760, 80.333],
    ["M9", 122.260, 69.667], ["M9", 122.260, 75.000], ["M9", 122.260, 80.333],
    ["M9", 134.760, 69.667], ["M9", 134.760, 75.000], ["M9", 134.760, 80.333],
    ["M9", 172.260, 69.667], ["M9", 172.260, 75.000], ["M9", 172.260, 80.333],
    ["M9", 184.760, 69.667], ["M9", 184.760, 75.000], ["M9", 184.760, 80.333],
    ["M9", 222.260, 69.667], ["M9", 222.260, 75.000], ["M9", 222.260, 80.333],
    ["M9", 234.760, 69.667], ["M9", 234.760, 75.000], ["M9", 234.760, 80.333],
    ["M9", 272.260, 69.667], ["M9", 272.260, 75.000], ["M9", 272.260, 80.333],
    ["M9", 284.760, 69.667], ["M9", 284.760, 75.000], ["M9", 284.760, 80.333],
    ["M9", 322.260, 69.667], ["M9", 322.260, 75.000], ["M9", 322.260, 80.333],
    ["M9", 334.760, 69.667], ["M9", 334.760, 75.000], ["M9", 334.760, 80.333],
    ["M9", 372.260, 69.667], ["M9", 372.260, 75.000], ["M9", 372.260, 80.333],
    ["M9", 384.760, 69.667], ["M9", 384.760, 75.000], ["M9", 384.760, 80.333],
    ["M9", 397.260, 69.667], ["M9", 397.260, 75.000], ["M9", 397.260, 80.333],
    ["M9", 409.760, 69.667], ["M9", 409.760, 75.000], ["M9", 409.760, 80.333],
    ["M9", 22.260, 119.667], ["M9", 22.260, 125.000], ["M9", 22.260, 130.333],
    ["M9", 34.760, 119.667], ["M9", 34.760, 125.000], ["M9", 34.760, 130.333],
    ["M9", 72.260, 119.667], ["M9", 72.260, 125.000], ["M9", 72.260, 130.333],
    ["M9", 84.760, 119.667], ["M9", 84.760, 125.000], ["M9", 84.760, 130.333],
    ["M9", 122.260, 119.667], ["M9", 122.260, 125.000], ["M9", 122.260, 130.333],
    ["M9", 134.760, 119.667], ["M9", 134.760, 125.000], ["M9", 134.760, 130.333],
    ["M9", 172.260, 119.667], ["M9", 184.760, 119.667], ["M9", 222.260, 119.667],
    ["M9", 222.260, 125.000], ["M9", 222.260, 130.333], ["M9", 234.760, 119.667],
    ["M9", 234.760, 125.000], ["M9", 234.760, 130.333], ["M9", 272.260, 119.667],
    ["M9", 272.260, 125.000], ["M9", 272.260, 130.333], ["M9", 284.760, 119.667],
    ["M9", 284.760, 125.000], ["M9", 284.760, 130.333], ["M9", 322.260, 119.667],
    ["M9", 322.260, 125.000], ["M9", 322.260, 130.333], ["M9", 334.760, 119.667],
    ["M9", 334.760, 125.000], ["M9", 334.760, 130.333], ["M9", 372.260, 119.667],
    ["M9", 372.260, 125.000], ["M9", 372.260, 130.333], ["M9", 384.760, 119.667],
    ["M9", 384.760, 125.000], ["M9", 384.760, 130.333], ["M9", 397.260, 119.667],
    ["M9", 397.260, 125.000], ["M9", 397.260, 130.333], ["M9", 409.760, 119.667],
    ["M9", 409.760, 125.000], ["M9", 409.760, 130.333], ["M9", 22.260, 169.667],
    ["M9", 22.260, 175.000], ["M9", 22.260, 180.333], ["M9", 34.760, 169.667],
    ["M9", 34.760, 175.000], ["M9", 34.760, 180.333], ["M9", 72.260, 169.667],
    ["M9", 72.260, 175.000], ["M9", 72.260, 180.333], ["M9", 84.760, 169.667],
    ["M9", 84.760, 175.000], ["M9", 84.760, 180.333], ["M9", 122.260, 169.667],
    ["M9", 122.260, 175.000], ["M9", 122.260, 180.333], ["M9", 134.760, 169.667],
    ["M9", 134.760, 175.000], ["M9", 134.760, 180.333], ["M9", 172.260, 169.667],
    ["M9", 172.260, 175.000], ["M9", 172.260, 180.333], ["M9", 184.760, 169.667],
    ["M9", 184.760, 175.000], ["M9", 184.760, 180.333], ["M9", 222.260, 169.667],
    ["M9", 222.260, 175.000], ["M9", 222.260, 180.333], ["M9", 234.760, 169.667],
    ["M9", 234.760, 175.000], ["M9", 234.760, 180.333], ["M9", 272.260, 169.667],
    ["M9", 272.260, 175.000], ["M9", 272.260, 180.333], ["M9", 284.760, 169.667],
    ["M9", 284.760, 175.000], ["M9", 284.760, 180.333], ["M9", 322.260, 169.667],
    ["M9", 322.260, 175.000], ["M9", 322.260, 180.333], ["M9", 334.760, 169.667],
    ["M9", 334.760, 175.000], ["M9", 334.760, 180.333], ["M9", 372.260, 169.667],
    ["M9", 372.260, 175.000], ["M9", 372.260, 180.333], ["M9", 384.760, 169.667],
    ["M9", 384.760, 175.000], ["M9", 384.760, 180.333], ["M9", 397.260, 169.667],
    ["M9", 397.260, 175.000], ["M9", 397.260, 180.333], ["M9", 409.760, 169.667],
    ["M9", 409.760, 175.000], ["M9", 409.760, 180.333], ["M9", 22.260, 219.667],
    ["M9", 22.260, 225.000], ["M9", 22.260, 230.333], ["M9", 34.760, 219.667],
    ["M9", 34.760, 225.000], ["M9", 34.760, 230.333], ["M9", 72.260, 219.667],
    ["M9", 72.260, 225.000], ["M9", 72.260, 230.333], ["M9", 84.760, 219.667],
    ["M9", 84.760, 225.000], ["M9", 84.760, 230.333], ["M9", 122.260, 219.667],
    ["M9", 122.260, 225.000], ["M9", 122.260, 230.333], ["M9", 134.760, 219.667],
    ["M9", 134.760, 225.000], ["M9", 134.760, 230.333], ["M9", 172.260, 219.667],
    ["M9", 172.260, 225.000], ["M9", 172.260, 230.333], ["M9", 184.760, 219.667],
    ["M9", 184.760, 225.000], ["M9", 184.760, 230.333], ["M9", 222.260, 219.667],
    ["M9", 222.260, 225.000], ["M9", 222.260, 230.333], ["M9", 234.760, 219.667],
    ["M9", 234.760, 225.000], ["M9", 234.760, 230.333], ["M9", 272.260, 219.667],
    ["M9", 272.260, 225.000], ["M9", 272.260, 230.333], ["M9", 284.760, 219.667],
    ["M9", 284.760, 225.000], ["M9", 284.760, 230.333], ["M9", 322.260, 219.667],
    ["M9", 322.260, 225.000], ["M9", 322.260, 230.333], ["M9", 334.760, 219.667],
    ["M9", 334.760, 225.000], ["M9", 334.760, 230.333], ["M9", 372.260, 219.667],
    ["M9", 372.260, 225.000], ["M9", 372.260, 230.333], ["M9", 384.760, 219.667],
    ["M9", 384.760, 225.000], ["M9", 384.760, 230.333], ["M9", 397.260, 219.667],
    ["M9", 397.260, 225.000], ["M9", 397.260, 230.333], ["M9", 409.760, 219.667],
    ["M9", 409.760, 225.000], ["M9", 409.760, 230.333], ["M9", 22.260, 259.797],
    ["M9", 22.260, 265.130], ["M9", 22.260, 270.463], ["M9", 34.760, 259.797],
    ["M9", 34.760, 265.130], ["M9", 34.760, 270.463], ["M9", 72.260, 259.797],
    ["M9", 72.260, 265.130], ["M9", 72.260, 270.463], ["M9", 84.760, 259.797],
    ["M9", 84.760, 265.130], ["M9", 84.760, 270.463], ["M9", 122.260, 259.797],
    ["M9", 122.260, 265.130], ["M9", 122.260, 270.463], ["M9", 134.760, 259.797],
    ["M9", 134.760, 265.130], ["M9", 134.760, 270.463], ["M9", 172.260, 259.797],
    ["M9", 172.260, 265.130], ["M9", 172.260, 270.463], ["M9", 184.760, 259.797],
    ["M9", 184.760, 265.130], ["M9", 184.760, 270.463], ["M9", 222.260, 259.797],
    ["M9", 222.260, 265.130], ["M9", 222.260, 270.463], ["M9", 234.760, 259.797],
    ["M9", 234.760, 265.130], ["M9", 234.760, 270.463], ["M9", 272.260, 259.797],
    ["M9", 272.260, 265.130], ["M9", 272.260, 270.463], ["M9", 284.760, 259.797],
    ["M9", 284.760, 265.130], ["M9", 284.760, 270.463], ["M9", 322.260, 259.797],
    ["M9", 322.260, 265.130], ["M9", 322.260, 270.463], ["M9", 334.760, 259.797],
    ["M9", 334.760, 265.130], ["M9", 334.760, 270.463], ["M9", 372.260, 259.797],
    ["M9", 372.260, 265.130], ["M9", 372.260, 270.463], ["M9", 384.760, 259.797],
    ["M9", 384.760, 265.130], ["M9", 384.760, 270.463], ["M9", 397.260, 259.797],
    ["M9", 397.260, 265.130], ["M9", 397.260, 270.463], ["M9", 409.760, 259.797],
    ["M9", 409.760, 265.130], ["M9", 409.760, 270.463],
]
