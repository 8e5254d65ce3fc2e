# Top level sign-off
include = "signoff/lobelia_mcs.limits.toml"
design = "designs/lobelia_mcs.json"
patience = 4

[files]
synth = "build/lobelia_mcs/results/asap7/lobelia_mcs/base/1_2_yosys.v"
odb = "build/lobelia_mcs/results/asap7/lobelia_mcs/base/6_final.odb"
gds = "build/lobelia_mcs/results/asap7/lobelia_mcs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lobelia_mcs.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lobelia_mcs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan"
