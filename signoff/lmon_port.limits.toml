# lmon_port: the port partition, hardened once and placed four times.
# Targets from the Broomcorn-LMON block implementation specification.
kind = "block"
kit = "asap7"

# Planned 25,000 cells; the ceiling is twice that.
cells = 50000

[limits]
# 3 % per rail, shared out: 1 % inside the partition, 2 % at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# Gray-pointer buses are bounded at 600 ps; no crossing here has a looser bound.
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline at RTL freeze: the core sized from the frozen netlist's area at the
# specification's 56 % starting utilization, eight lane columns wide.
[[goal]]
figure = "die_area_um2"
max = 7050.0
