# Thread partition of the instruction front end: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the partition's estimate of 24,000 cells
cells = 48000

[limits]
# share of the 3% static drop per rail that the partition may spend; the top has 2%
ir_drop_pct = 1.0

[routing]
# partition signals on M1 to M6; M7 and above belong to the top
top_layer = "M6"
top_supply_layer = "M6"

[power]
# assumed SRAM power for the drop analysis
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 0.8

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze: 78.08 um by 78.08 um, the strap-period step nearest to 54% utilization
[[goal]]
figure = "die_area_um2"
max = 6097
