include = ["signoff/ccu_top.limits.toml", "signoff/ccu_top.bumps.toml"]
design = "designs/ccu_top.json"

[vars]
lane_views = "build/ccu_lane/pnr"

[files]
synth = "build/ccu_top/synth/ccu_top.v"
def = "build/ccu_top/final/ccu_top.def"
gds = "build/ccu_top/final/ccu_top.gds"

[[macro]]
name = "ccu_lane"
lef = "$lane_views/ccu_lane.lef"
gds = "build/ccu_lane/final/ccu_lane.gds"
lib = { slow = "$lane_views/ccu_lane_ss.lib", typical = "$lane_views/ccu_lane_tt.lib", fast = "$lane_views/ccu_lane_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top.shift.sdc"]

# drivers and loads of every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports in func mode, at 40% of their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# shift mode holds every port to 40% of its 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer in each clock domain, which carries assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "shift mode keeps the functional reset synchronizers, which are left out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_port.u_in_fifo.write_gray", "u_fabric_port.u_in_fifo.read_gray", "u_fabric_port.u_out_fifo.write_gray", "u_fabric_port.u_out_fifo.read_gray"]
gated_by = ["u_reset_ctrl.fab_fifo_rst_n", "u_reset_ctrl.core_fifo_rst_n"]
reason = "Gray-coded FIFO pointers, each bit through its own two-flop synchronizer; the FIFO side's own synchronous reset clears both stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.fab_port_open", "u_reset_ctrl.core_fifo_open"]
reason = "port and FIFO open bits, each one bit through a two-flop synchronizer and read as a level"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_port.u_in_fifo.g_word*", "u_fabric_port.u_out_fifo.g_word*"]
reason = "FIFO words, read only after the write pointer that covers them has crossed"

[[inserted]]
hold = { scan_en = 0, "g_lane*.u_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out and the partitions' scan inputs low, and functional mode holds those inputs at 0 as the RTL does"

# the scan chains cross each partition boundary behind a latch that is open while the clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, one ahead of each partition on every top chain, hold the last top flop's value for half a cycle so that the chain survives the skew between the top and the partition"

# hand-off views, committed under views/ by make handoff-views
[[rebuilt]]
committed = "views/ccu_top.lef"
built = "build/handoff/ccu_top.lef"

[[rebuilt]]
committed = "views/ccu_top_ss.lib"
built = "build/handoff/ccu_top_ss.lib"

[[rebuilt]]
committed = "views/ccu_top_tt.lib"
built = "build/handoff/ccu_top_tt.lib"

[[rebuilt]]
committed = "views/ccu_top_ff.lib"
built = "build/handoff/ccu_top_ff.lib"

[[rebuilt]]
committed = "views/ccu_top.func.sdc"
built = "build/handoff/ccu_top.func.sdc"

[[rebuilt]]
committed = "views/ccu_top.shift.sdc"
built = "build/handoff/ccu_top.shift.sdc"
