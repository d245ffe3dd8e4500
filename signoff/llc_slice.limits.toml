kind = "block"
kit = "asap7"

# twice the planned 26,000 cells
cells = 52000

# slice share of the 3% static drop per core rail
[limits]
ir_drop_pct = 1.0

# partition layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# sram power estimates
[power.macro_mw]
fakeram_256x128 = 1.0
fakeram7_64x256 = 0.7
fakeram_256x64 = 0.6
fakeram7_256x32 = 0.35

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 53% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 43275
