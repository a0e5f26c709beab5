# alabama_ldp.limits.toml: specification limits of the Alabama-LDP chip

kind = "block"
kit  = "ihp-sg13g2"

# Planned size about 31,000 instances; twice that as the ceiling. The first
# synthesis counted about 38,800 at the floor of 26 lanes, still under it.
cells = 62000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop: 2% per rail at 1.25 times the virus power is 1.6% at the virus power itself
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid up to TopMetal2
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Crossings and asynchronous inputs bounded within one core period
[timing]
max_delay_ns = 8.5

# ---------------------------------------------------------------------------
# Clocks, functional and memory BIST modes
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_res", "clk_res_fwd"]
modes          = ["func", "mbist"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_sns"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_apb"]
modes          = ["func", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Clocks, scan shift at 25 MHz
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Ports, functional and memory BIST modes
# ---------------------------------------------------------------------------

# Sensor link, against its forwarded clock sns_clk
[[timing.port]]
name     = ["sns_data*", "sns_valid"]
modes    = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver   = "sg13g2_buf_4"

# Result port, against the forwarded clock on res_clk
[[timing.port]]
name      = ["res_data*", "res_valid", "res_sof"]
modes     = ["func", "mbist"]
output_ns = [0.0, 7.5]
load_ff   = 10000.0

# APB and interrupt, system-synchronous to apb_pclk at the board
[[timing.port]]
name     = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes    = ["func", "mbist"]
input_ns = [2.0, 18.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["apb_prdata*", "apb_pready", "apb_pslverr", "irq"]
modes     = ["func", "mbist"]
output_ns = [0.0, 28.0]
load_ff   = 10000.0

# BIST pins, where they are timed against clk_core
[[timing.port]]
name       = ["mbist_start"]
modes      = ["func", "mbist"]
input_pct  = [0.0, 50.0]
driver     = "sg13g2_buf_4"
optional   = true

[[timing.port]]
name       = ["mbist_done", "mbist_fail"]
modes      = ["func", "mbist"]
output_pct = [0.0, 50.0]
load_ff    = 10000.0
optional   = true

# Board driver and load for every other port, clocks and resets included
[[timing.port]]
name    = ["*"]
modes   = ["func", "mbist"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0

# ---------------------------------------------------------------------------
# Ports, scan shift at 25 MHz: tester budget of 40% of the cycle each way
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000.0

# ---------------------------------------------------------------------------
# Throughput, from the bench's FIGURE lines
# ---------------------------------------------------------------------------

# Flyback readout: frame marker to acquisition again, all 64 gates assigned
[[goal]]
figure = "bench_readout_cycles"
max    = 30000

# Events sent at the full link rate that are missing from the histograms
[[goal]]
figure = "bench_lost_events"
max    = 0

# Outline fixed at RTL freeze: the 2,346.72 x 2,026.08 um core of 53% starting
# utilization inside the pad ring, with the seal ring clear of the corner pads
[[goal]]
figure = "die_area_um2"
max    = 8211300
