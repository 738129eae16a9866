kind = "block"
kit = "asap7"

# planned size 24,000 cells, with a bar at twice that because synthesis settings alone move the count by half
cells = 48000

[limits]
# the 3% static drop is shared between the levels because their drops add, 1% here and 2% in ccu_top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline of release 1.4: 48.384 x 105.84 um (5,121 um2), the core that gives 52% starting
# utilization, with 1% for a pin or strap move
[[goal]]
figure = "die_area_um2"
max = 5175
