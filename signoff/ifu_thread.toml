include = "signoff/ifu_thread.limits.toml"
design = "designs/ifu_thread.json"

[files]
synth = "build/ifu_thread/synth/synth.v"
def = "build/ifu_thread/final.def"
gds = "build/ifu_thread/ifu_thread.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_thread.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_thread.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the top's line buffer, in the bench only
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# north inputs, from top registers across a channel
[[timing.port]]
name = ["rst_n", "cfg_*", "fr_take", "lb_valid", "lb_data*", "lb_epoch*"]
modes = ["func"]
input_ns = [0.035, 0.300]

# scan inputs, from the top's scan ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.020, 0.300]

# scan_en, held at 0 in func
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.300]

# redirect, straight to the SRAM address
[[timing.port]]
name = ["rd_valid", "rd_pc*"]
modes = ["func"]
input_ns = [0.050, 0.400]

# issue acceptance, behind the top's issue_ready logic
[[timing.port]]
name = ["pk_take", "iss_acc"]
modes = ["func"]
input_ns = [0.0, 0.780]

# registered outputs
[[timing.port]]
name = ["fr_*", "lb_credit*", "init_busy", "pk_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]

# scan ports, with the top's wire
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.020, 3.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

# the other inputs in shift, with the minimum delays of func
[[timing.port]]
name = ["rst_n", "cfg_*", "fr_take", "lb_valid", "lb_data*", "lb_epoch*"]
modes = ["shift"]
input_ns = [0.035, 3.0]

[[timing.port]]
name = ["rd_valid", "rd_pc*"]
modes = ["shift"]
input_ns = [0.050, 3.0]

[[timing.port]]
name = ["pk_take", "iss_acc"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# scan_en is held at 1 in shift
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# every other port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
