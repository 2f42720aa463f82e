# Sign-off limits of the hydrogen-bond force unit, deep-list derivative (level hbu_deep)
# The low-power unit with up to 2,048 triplets in eight 256x34 banks with parity, at 1.0625 GHz

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis, at full rate; the 256x34 bank takes the
# 0.9 mW of a 256x32 macro scaled by its word width (an estimate)
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.6
fakeram7_256x34 = 0.96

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

# Throughput of the 512-triplet workload run, under 1,100 cycles at an interval of 2
[[goal]]
figure = "list_intervals"
value = "bench_list_cycles / bench_interval"
max = 549.5

# Throughput of the 2,048-triplet run: the fixed overhead of the 512-triplet
# bar (37.5 intervals) on 2,048 intervals, under 4,172 cycles at an interval of 2
[[goal]]
figure = "deep_list_intervals"
value = "bench_deep_list_cycles / bench_interval"
max = 2085.5

# One triplet per interval sustained across every bank switch: the 2,048-triplet
# list against its own 256-triplet prefix
[[goal]]
figure = "deep_sustained_ratio"
value = "(bench_deep_list_cycles - bench_deep_short_list_cycles) / (1792 * bench_interval)"
max = 1.0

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

# Outline: release 1.0's (29,872.3 um2) or one chosen from the measured area,
# at most 32,000 um2
[[goal]]
figure = "die_area_um2"
max = 32000.0

# Power at TT on the 512-triplet workload run: the fixed macro allowance of
# fifteen macros (23.1 mW), the gated macro views and the cells
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.5
