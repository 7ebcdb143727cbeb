# UPWIND-XCT translator, flat on ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 83,000 cells at four lanes; this is the ceiling
cells = 166000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, at 1.4 GHz, from abstract models (estimates)
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 3.0

# core clock: 1.4 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.025]

# scan shift runs every chain at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# coding-tree input, west edge: the mode-decision stage adjoins
[[timing.port]]
name = ["ct_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
load_ff = 4.0

# macroblock record output, east edge: the NoC port is across the die
[[timing.port]]
name = ["mb_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
load_ff = 10.0

# APB and interrupt, north edge, on apb_clk
[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10.0

# every port in every mode: drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# lanes stay within the accepted range
[[goal]]
figure = "bench_lanes"
min = 2
max = 5

# each lane finishes a macroblock every 32 cycles, sustained
[[goal]]
figure = "lane_cycles_per_mb"
value = "bench_cycles_per_mb * bench_lanes"
max = 32.0

# outline fixed at RTL freeze: 398.04 x 265.36 um die from 63% utilization at two lanes
[[goal]]
figure = "die_area_um2"
max = 105625.0
