# Top level of the instruction front end: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 10,000 cells
cells = 20000

[limits]
# share of the 3% static drop per rail that the top may spend; each partition has 1%
ir_drop_pct = 2.0

[routing]
# top signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# assumed SRAM power for the drop analysis
macro_mw.fakeram7_128x64 = 1.5

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# fabric clock of the AHB-Lite slave, 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# instruction-cache side: line return and fetch request, on the notch's inner edges
[[timing.port]]
name = ["line_*", "fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.445]

# execution side: redirect and issue, on the long edge opposite the notch
[[timing.port]]
name = ["redirect_*", "issue_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

# AHB-Lite configuration slave on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports and every other port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained four-thread workload: packets issued per clock cycle
[[goal]]
figure = "bench_packets_per_cycle"
min = 0.95

# a redirect that hits the decoded-packet cache reaches the issue port within five cycles
[[goal]]
figure = "bench_max_redirect_hit_cycles"
max = 5

# outline at RTL freeze: the bounding box of the L-shaped die, 261.12 um by 226.56 um
[[goal]]
figure = "die_area_um2"
max = 59160
