# Surface partition sign-off
include = ["signoff/mcs_surface.limits.toml", "signoff/mcs_surface.power.toml"]
design = "designs/mcs_surface.json"

[files]
synth = "build/mcs_surface/results/asap7/mcs_surface/base/1_2_yosys.v"
odb = "build/mcs_surface/results/asap7/mcs_surface/base/6_final.odb"
gds = "build/mcs_surface/results/asap7/mcs_surface/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mcs_surface.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mcs_surface_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Simulated in the bench of the level above
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# Simulated in the bench of the level above
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

# Partition bench that fills the request queues and checks every grant and return
[[extra_bench]]
top = "mcs_surface_bench"
files = ["tests/surface/surface_bench.sv"]
plusargs = ["+test=queues +seed=1", "+test=knots +seed=2", "+test=resets +seed=3"]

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
