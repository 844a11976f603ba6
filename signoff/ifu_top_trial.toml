include = "signoff/ifu_top.limits.toml"
design = "designs/ifu_top.json"

# The inverter pair leaves the function as it was, so the top's own
# synthesis stays the reference.
[files]
synth = "build/ifu_top/synth/synth.v"
def = "build/eco/ifu_top/final.def"
gds = "build/eco/ifu_top/ifu_top.gds"

[frozen]
start = "build/eco/ifu_top/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
reason = "metal-only change on the spare cells of the routed top"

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
gds = "build/ifu_thread/ifu_thread.gds"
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

# word accesses only: the two low address bits are ignored, and BUSY is
# answered as IDLE, so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "the slave serves word accesses and treats BUSY as IDLE, so these bits carry nothing it uses"

# request and acknowledge crossing of the AHB-Lite slave
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.offer", "u_ahb_slave.request", "u_config_regs.acknowledge", "u_config_regs.joined"]
reason = "four-phase handshake levels, each through a two-stage synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage", "u_fabric_reset_on_clk.first_stage", "u_fabric_reset_on_clk.second_stage"]
reason = "fabric reset synchronizers on hclk and on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_reset_on_hclk.first_stage", "u_core_reset_on_hclk.second_stage"]
reason = "core reset synchronizers on clk and on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.access_write_data", "u_ahb_slave.access_index", "u_ahb_slave.access_write"]
reason = "address, direction and write data are held on hclk from before the request is raised until the acknowledge returns, and clk uses them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.access_read_data"]
to = ["u_ahb_slave.hrdata"]
reason = "read data is held on clk from before the acknowledge is raised until the request falls, and hclk captures it only on the synchronized acknowledge"

# asynchronous assertion of the synchronized resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
reason = "each synchronized reset asserts at once with its pin so that no port takes a transfer in reset, and the registers behind it take it as a synchronous input; a reset lasts at least four running cycles, so a register that misses the first edge is reset at the next"
