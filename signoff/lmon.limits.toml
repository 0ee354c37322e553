# lmon: the top, with four lmon_port partitions and 16 SRAMs.
# Targets from the Broomcorn-LMON block implementation specification.
kind = "block"
kit = "asap7"

# Planned 16,000 cells of the top's own logic; the ceiling is twice that.
cells = 32000

[limits]
# 3 % per rail, shared out: 2 % at the top, 1 % inside each partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 5 mW counted for each SRAM.
macro_mw.fakeram_256x64 = 5.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "p*_rx_clk_*"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Lane inputs: valid 430 ps after the lane clock at the pin.
[[timing.port]]
name = ["p*_rx_data_*", "p*_rx_sync_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Trace output: required 500 ps before the next core_clk edge.
[[timing.port]]
name = ["trace_valid", "trace_data*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "trace_ready"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port: 5.5 ns outside the block each way.
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained x8 throughput of the slowest port, from the workload run.
[[goal]]
figure = "bench_port_gbps"
min = 240.0

# Outline at RTL freeze: four partitions in a row with channels of at most
# 12 um, the SRAM row on the north edge, about 3:1.
[[goal]]
figure = "die_area_um2"
max = 62600.0
