# Surface partition sign-off
include = "signoff/mcs_surface.limits.toml"
design = "designs/mcs_surface.json"

[files]
synth = "build/mcs_surface/results/asap7/mcs_surface/base/1_synth.v"
odb = "build/mcs_surface/results/asap7/mcs_surface/base/6_final.odb"
gds = "build/mcs_surface/results/asap7/mcs_surface/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mcs_surface.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mcs_surface.sdc"]
vars = { MODE = "shift" }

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
