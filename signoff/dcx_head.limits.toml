# Amalfi-DCX head partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 42000                       # twice the planned 21,000 head cells

[limits]
ir_drop_pct = 0.48                  # head share (0.6%) of 3% at 1.25 x full load, at the full-load workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw = { fakeram_256x128 = 4.0 }    # full access, for IR

# Outline at RTL freeze: the partition at 54% utilization, aspect 1:1 to 1:1.5
[[goal]]
figure = "die_area_um2"
min = 17000
max = 17650
