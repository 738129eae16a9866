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

# the partition keeps 12-bit local vertex indices, because every vertex of a tile shares
# VERTEX_BASE[31:12]; the boundary carries 32-bit IDs as the interface states
[[allow]]
what = "unread_input"
names = ["job_u[12]", "job_u[13]", "job_u[14]", "job_u[15]", "job_u[16]", "job_u[17]", "job_u[18]", "job_u[19]", "job_u[20]", "job_u[21]", "job_u[22]", "job_u[23]", "job_u[24]", "job_u[25]", "job_u[26]", "job_u[27]", "job_u[28]", "job_u[29]", "job_u[30]", "job_u[31]", "job_v[12]", "job_v[13]", "job_v[14]", "job_v[15]", "job_v[16]", "job_v[17]", "job_v[18]", "job_v[19]", "job_v[20]", "job_v[21]", "job_v[22]", "job_v[23]", "job_v[24]", "job_v[25]", "job_v[26]", "job_v[27]", "job_v[28]", "job_v[29]", "job_v[30]", "job_v[31]", "xreq_in_data[12]", "xreq_in_data[13]", "xreq_in_data[14]", "xreq_in_data[15]", "xreq_in_data[16]", "xreq_in_data[17]", "xreq_in_data[18]", "xreq_in_data[19]", "xreq_in_data[20]", "xreq_in_data[21]", "xreq_in_data[22]", "xreq_in_data[23]", "xreq_in_data[24]", "xreq_in_data[25]", "xreq_in_data[26]", "xreq_in_data[27]", "xreq_in_data[28]", "xreq_in_data[29]", "xreq_in_data[30]", "xreq_in_data[31]", "xrsp_in_data[12]", "xrsp_in_data[13]", "xrsp_in_data[14]", "xrsp_in_data[15]", "xrsp_in_data[16]", "xrsp_in_data[17]", "xrsp_in_data[18]", "xrsp_in_data[19]", "xrsp_in_data[20]", "xrsp_in_data[21]", "xrsp_in_data[22]", "xrsp_in_data[23]", "xrsp_in_data[24]", "xrsp_in_data[25]", "xrsp_in_data[26]", "xrsp_in_data[27]", "xrsp_in_data[28]", "xrsp_in_data[29]", "xrsp_in_data[30]", "xrsp_in_data[31]", "ctl_dominant[12]", "ctl_dominant[13]", "ctl_dominant[14]", "ctl_dominant[15]", "ctl_dominant[16]", "ctl_dominant[17]", "ctl_dominant[18]", "ctl_dominant[19]", "ctl_dominant[20]", "ctl_dominant[21]", "ctl_dominant[22]", "ctl_dominant[23]", "ctl_dominant[24]", "ctl_dominant[25]", "ctl_dominant[26]", "ctl_dominant[27]", "ctl_dominant[28]", "ctl_dominant[29]", "ctl_dominant[30]", "ctl_dominant[31]", "ctl_base[0]", "ctl_base[1]", "ctl_base[2]", "ctl_base[3]", "ctl_base[4]", "ctl_base[5]", "ctl_base[6]", "ctl_base[7]", "ctl_base[8]", "ctl_base[9]", "ctl_base[10]", "ctl_base[11]"]
reason = "upper vertex ID bits of jobs, requests, responses and the dominant root, and the low bits of the tile base, are the same for every vertex of a tile and are not needed inside the partition"
