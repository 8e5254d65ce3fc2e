# Lane partition sign-off
include = ["signoff/mcs_lane.limits.toml", "signoff/mcs_lane.power.toml"]
design = "designs/mcs_lane.json"

[files]
synth = "build/mcs_lane/results/asap7/mcs_lane/base/1_2_yosys.v"
odb = "build/mcs_lane/results/asap7/mcs_lane/base/6_final.odb"
gds = "build/mcs_lane/results/asap7/mcs_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mcs_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mcs_lane_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# Simulated in the bench of the level above
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Simulated in the bench of the level above
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The interface specification's step row keeps bits [15:6] spare: stored in the step table and read
# back, with no effect on the lane, which therefore reads none of them.
[[allow]]
what = "unread_input"
names = ["step_row[6]", "step_row[7]", "step_row[8]", "step_row[9]", "step_row[10]", "step_row[11]", "step_row[12]", "step_row[13]", "step_row[14]", "step_row[15]"]
reason = "spare bits of the step row, which the interface specification gives no effect"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

# Partition bench that answers the lane as the surface and the top would, within the rules of the ports
[[extra_bench]]
top = "mcs_lane_bench"
files = ["tests/lane/lane_bench.sv"]
plusargs = ["+test=steps +seed=1", "+test=credits +seed=2", "+test=resets +seed=3"]

# Partition port budgets from the specification's timing budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.040, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
