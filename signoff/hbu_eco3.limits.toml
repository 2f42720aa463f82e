# Sign-off limits of ECO 3 of the hydrogen-bond force unit: those of ECO 2, metal-only

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis, at full rate
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.6
fakeram7_256x32 = 0.9

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link ports, against the mean clock arrival of the abutted neighbour
[[timing.port]]
name = ["west_flit", "west_valid", "east_credit"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["east_flit", "east_valid", "west_credit"]
modes = ["func"]
output_ns = [0.0, 0.376]

# Every other port, and drivers and loads of all
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput of the workload run, under 1,100 cycles at an interval of 2
[[goal]]
figure = "list_intervals"
value = "bench_list_cycles / bench_interval"
max = 549.5

# One triplet per interval sustained, with no stall
[[goal]]
figure = "sustained_ratio"
value = "(bench_list_cycles - bench_short_list_cycles) / (256 * bench_interval)"
max = 1.0

[[goal]]
figure = "bench_pass_cycles"
max = 4

[[goal]]
figure = "bench_interval"
min = 2
max = 4

# Outline fixed at RTL freeze: 211.68 x 141.12 um, 1.5:1, for 53% utilization
[[goal]]
figure = "die_area_um2"
min = 29872.0
max = 29872.5

# Metal-only change on the routed layout of ECO 2: the frozen check's figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
