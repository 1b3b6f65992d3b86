# Guarana-NSD sign-off limits, from the specification

kind = "block"
kit  = "sky130hd"

# The requirements estimate about 37,000 placed cells; this is twice that.
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# Signal nets stop at met4. Met5 carries the grid and the clock trunks, and
# the project's own checks hold signal nets to met1 through met4.
[routing]
top_layer        = "met5"
top_supply_layer = "met5"

# Each SRAM macro is taken at 8 mW for power and static IR drop.
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.219
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.37]

# ---------------------------------------------------------------- ports

# West edge, correlator dumps on clk
[[timing.port]]
name      = "dump_*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 5.5]

# East edge, soft symbols to the decoder on clk
[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 5.5]

# East edge, decoded bits from the decoder on clk
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 5.5]

# North edge, AHB-Lite on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 9.0]

# North edge, interrupt on hclk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 9.0]

# ---------------------------------------------------------------- goals

# Sustained throughput from the workload run, cycles per channel-epoch per lane
[[goal]]
figure = "bench_lane_interval"
max    = 10.0

# Outline fixed at RTL freeze: 46% utilization of the synthesized cells and
# macros over the core, 2,925.36 x 1,950.24 um, held to within 0.05%
[[goal]]
figure = "die_area_um2"
min    = 5702300
max    = 5708000

# The outline is a 1.5:1 rectangle, width over height
[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.495
max    = 1.505
