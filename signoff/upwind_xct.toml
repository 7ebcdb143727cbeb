# UPWIND-XCT sign-off configuration
include = "signoff/upwind_xct.limits.toml"
design = "design.json"

[files]
synth = "build/upwind_xct/synth.v"
def = "build/upwind_xct/final.def"
gds = "build/upwind_xct/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/upwind_xct.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/upwind_xct.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# macros and their simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# scan is added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
