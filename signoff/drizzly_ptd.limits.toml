# ----------------------------------------------------------------------------
# drizzly_ptd.limits.toml: specification limits for Drizzly-PTD sign-off
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 7.861
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.24]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# output serializer across the die
[[timing.port]]
name    = ["trk_*"]
modes   = ["func", "shift"]
load_ff = 30.0

# adjacent segment-link receiver
[[timing.port]]
name     = ["seg_*"]
modes    = ["func"]
input_ns = [0.0, 2.75]

[[timing.port]]
name      = ["trk_*"]
modes     = ["func"]
output_ns = [0.0, 3.9]

# AHB-Lite on the fabric clock
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# tester budget in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# last input word to first output word, the same for every frame
[[goal]]
figure = "bench_latency_cycles"
min    = 14
max    = 14

# one frame every four core cycles, sustained
[[goal]]
figure = "bench_cycles_per_frame"
max    = 4

# L-shaped outline at 56 % starting utilization, fixed at RTL freeze:
# bounding box 3374.4 x 2529 um (4:3) with the north-east notch cut out
[[goal]]
figure = "die_area_um2"
max    = 8534000
