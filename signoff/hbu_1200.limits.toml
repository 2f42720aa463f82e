# Sign-off limits of the hydrogen-bond force unit, speed grade 1200 (level hbu_1200)
# The function of release 1.1 at 1.2 GHz, in the outline and pins of release 1.0

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis, at full rate: the 1.0625 GHz figures
# scaled by 1.2 / 1.0625 and rounded up
[power.macro_mw]
fakeram_256x128 = 3.39
fakeram_256x64 = 1.81
fakeram7_256x32 = 1.02

# Core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link ports, against the mean clock arrival of the abutted neighbour.
# The input and output budgets of one link add up to at least the period
# less the setup uncertainty (403 + 403 >= 833 - 28 ps), so two abutted
# copies that each meet their own budgets also meet the link between them.
[[timing.port]]
name = ["west_flit", "west_valid", "east_credit"]
modes = ["func"]
input_ns = [0.0, 0.403]

[[timing.port]]
name = ["east_flit", "east_valid", "west_credit"]
modes = ["func"]
output_ns = [0.0, 0.403]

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

# The outline of release 1.0: 211.68 x 141.12 um, so that the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
min = 29872.0
max = 29872.5
