include = "signoff/ifu_top.limits.toml"
design = "designs/ifu_top.json"

[files]
synth = "build/ifu_top/synth/synth.v"
def = "build/ifu_top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/ifu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "ifu_thread"
lef = "build/ifu_thread/ifu_thread.lef"
lib = { slow = "build/ifu_thread/ifu_thread_slow.lib", fast = "build/ifu_thread/ifu_thread_fast.lib", typical = "build/ifu_thread/ifu_thread_typical.lib" }

# scan ports in functional mode, held by case analysis
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
