# UPWIND-XCT sign-off configuration
include = "signoff/upwind_xct.limits.toml"
design = "design.json"

[vars]
layout = "build/upwind_xct"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# port bits that no register or beat field uses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[31]", "ct_tdata[96]", "ct_tdata[97]", "ct_tdata[98]", "ct_tdata[99]", "ct_tdata[14]", "ct_tdata[15]", "ct_tdata[16]", "ct_tdata[17]", "ct_tdata[18]", "ct_tdata[19]", "ct_tdata[20]", "ct_tdata[21]", "ct_tdata[22]", "ct_tdata[23]", "ct_tdata[24]", "ct_tdata[25]", "ct_tdata[26]", "ct_tdata[27]", "ct_tdata[28]", "ct_tdata[29]", "ct_tdata[30]", "ct_tdata[31]", "ct_tdata[6]", "ct_tdata[7]"]
reason = "APB addresses are word aligned, no register has bit 31, and ct_tdata bits 99:96, 31:14 and 7:6 are zero in every beat kind (the picture beat's order count is not used)"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, sampled on assertion and release by two flops of their own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode hands the reset pins straight to the logic so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.commit_req", "u_regs.snap_req", "u_regs.event_seen*"]
reason = "APB-side levels and toggle acknowledges into the core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_ack", "u_regs.snap_ack", "u_regs.event_toggle*", "u_core_reset.stages*"]
reason = "core-side acknowledges, event toggles and the synchronized core reset into the APB side through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_regs.shadow*"]
to = ["scan_out*"]
reason = "the last flop of an apb_clk scan chain drives its scan output, which the tester reads only in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow*"]
reason = "the core copies the shadow tables only while the synchronized commit request is set, and APB writes to them are refused until its acknowledge has fallen"

[[crossing]]
scheme = "other"
from = ["u_regs.hold_*"]
reason = "the counter snapshot changes only in the core cycle after a SNAPSHOT request arrives, and software reads it at least 4 apb_clk cycles after the SNAPSHOT write"
