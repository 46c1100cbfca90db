# Leery-CATA sign-off limits, 1,228.8 MHz speed grade, from the block specification

kind  = "block"
kit   = "asap7"
cells = 76000                       # twice the 37,719 instances of first synthesis at four lanes, as for release 1.0

[limits]
ir_drop_pct = 3                     # static drop per rail

[timing]
max_delay_ns = 0.6                  # pointer bus, launch to first synchronizer stage

# Clocks, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8138             # 1,228.8 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.6276             # core_clk divided by two outside the block
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 4.068              # 245.76 MHz plus 200 ppm
uncertainty_ns = [0.008, 0.100]

# Clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 10.0               # 100 MHz on all six clock pins
uncertainty_ns = [0.008, 0.100]

# Port budgets, functional mode: the neighbours' own delays, unchanged by the clock
[[timing.port]]
name     = "lane*"
modes    = ["func"]
input_ns = [0.2, 1.6]               # from the lane clock's edge at the pins
against  = "pin"

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.49]             # FFT ready
output_ns = [0.0, 0.4]

[[timing.port]]
name     = ["ref_*", "err_*"]
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.98]             # on ctl_clk
output_ns = [0.0, 0.98]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Port budgets, scan shift mode
[[timing.port]]
name      = "*"
modes     = ["scan"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every mode
[[timing.port]]
name   = ["core_clk", "ctl_clk", "rx_clk*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer        = "M7"             # M8 and M9 carry the top's power
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128    = 3.3   # delay-line bank, 3.0 mW at 1,125 MHz scaled to 1,228.8 MHz
macro_mw.fakeregfile_64x64  = 1.32  # elastic buffer, 1.2 mW scaled whole, rounded up

[[goal]]
figure = "bench_instants_per_10k_cycles"   # FIGURE instants_per_10k_cycles, sustained workload at +period_ns=0.8138
min    = 4000                              # 491.52 M instants/s at 1,228.8 MHz is 4,000.0

[[goal]]
figure = "die_area_um2"                     # release 1.0 outline: 237.6 x 148.5 um, 1.6:1
max    = 35284
