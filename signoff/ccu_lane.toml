include = "signoff/ccu_lane.limits.toml"
design = "designs/ccu_lane.json"

[files]
synth = "build/ccu_lane/synth/ccu_lane.v"
def = "build/ccu_lane/final/ccu_lane.def"
gds = "build/ccu_lane/final/ccu_lane.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_lane.shift.sdc"]

# every partition port is registered on both sides, and the top's side takes 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# shift mode holds every port to 40% of its 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"


# the tile base is a multiple of 4096, so its low bits are zero and only bits 31 to 12 are read
[[allow]]
what = "unread_input"
names = ["ctl_base[0]", "ctl_base[1]", "ctl_base[2]", "ctl_base[3]", "ctl_base[4]", "ctl_base[5]", "ctl_base[6]", "ctl_base[7]", "ctl_base[8]", "ctl_base[9]", "ctl_base[10]", "ctl_base[11]"]
reason = "VERTEX_BASE is a multiple of 4096, so bits 11 to 0 of the tile base are zero and the partition reads only bits 31 to 12"

# hand-off views, committed under views/ by make handoff-views
[[rebuilt]]
committed = "views/ccu_lane/ccu_lane.lef"
built = "build/handoff/ccu_lane/ccu_lane.lef"

[[rebuilt]]
committed = "views/ccu_lane/ccu_lane_ss.lib"
built = "build/handoff/ccu_lane/ccu_lane_ss.lib"

[[rebuilt]]
committed = "views/ccu_lane/ccu_lane_tt.lib"
built = "build/handoff/ccu_lane/ccu_lane_tt.lib"

[[rebuilt]]
committed = "views/ccu_lane/ccu_lane_ff.lib"
built = "build/handoff/ccu_lane/ccu_lane_ff.lib"

[[rebuilt]]
committed = "views/ccu_lane/ccu_lane.func.sdc"
built = "build/handoff/ccu_lane/ccu_lane.func.sdc"

[[rebuilt]]
committed = "views/ccu_lane/ccu_lane.shift.sdc"
built = "build/handoff/ccu_lane/ccu_lane.shift.sdc"
