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

# scan ports: a share of the core period in func mode, where case analysis holds them
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.214]
output_ns = [0.0, 0.214]

# scan ports in shift mode, at 100 MHz
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = ["ct_*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["mb_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
load_ff = 10.0

[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10.0
