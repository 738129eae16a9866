kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells, with a bar at twice that
cells = 28000

[limits]
# 2% of the 3% static drop, with the other 1% inside ccu_lane
ir_drop_pct = 2.0

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# each stream's budget holds for its ready in the other direction too
[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "label_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# sustained workload of 4,096 vertices and 48,000 edges with power-law degrees
[[goal]]
figure = "bench_workload_cycles"
max = 30000

# outline of release 1.4: the 2:1 rectangle of 293.76 x 146.88 um (43,147 um2) around the row of
# partitions, with 1% for a pin or strap move
[[goal]]
figure = "die_area_um2"
max = 43580
