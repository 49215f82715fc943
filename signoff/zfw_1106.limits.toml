kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2                       # static drop per rail

[routing]
top_layer = "M7"                      # signals on M1 to M7
top_supply_layer = "M9"               # M8 and M9 for power

[power]
macro_mw = { fakeram7_128x64 = 2.5 }  # per SRAM

[timing]

# Clocks of the 1,105.92 MHz grade (36 x 30.72 MHz). Named entries come
# first, since the first entry that matches binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422                   # 1,105.92 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.80845                   # 552.96 MHz, related to core_clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                      # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets, from the mean clock arrival at the registers. They keep the
# base grade's times, so the abutting instance, the precoder and the AXI
# fabric see the same timing at the block's pins.
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.560]               # north_ready
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.017]               # the base grade's half AXI period
output_ns = [0.0, 1.017]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]               # west and east, to the abutting instance
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6
against = "mean"

# Throughput: 69 groups of one carrier within the 150 us budget, which is
# 165,888 cycles at 1,105.92 MHz.
[[goal]]
figure = "bench_carrier_cycles"
max = 165888

# The base grade's outline: 112.32 x 157.248 um.
[[goal]]
figure = "die_area_um2"
max = 17662.1
