# Amalfi-DCX top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 32000                       # twice the planned 16,000 top cells

[limits]
ir_drop_pct = 1.92                  # top share (2.4%) of 3% at 1.25 x full load, at the full-load workload

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs, one core period

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Display pipe interface, north edge
[[timing.port]]
name = "pl*_ready"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pl*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "px*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fc_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ring, south edge
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_*", "test_mode"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }    # full access, for IR; each head copy counts with its own run

# Throughput: one pixel a cycle for every head at full load
[[goal]]
figure = "bench_head_pixels_per_kcycle"
min = 1000

# Outline at RTL freeze: four heads of 54% utilization in a row, channels of at most 12 um, 2:1
[[goal]]
figure = "die_area_um2"
min = 113500
max = 120700
