# Arusha-OPM operand memory: the specification's limits
kind = "block"
kit = "asap7"
cells = 104000                      # ceiling, twice the 52,000-cell estimate

[limits]
size_ratio = 1.0                    # the synthesised count stays under 'cells' itself
ir_drop_pct = 3                     # per rail

[routing]
top_layer = "M7"                    # signals and clocks on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the grid

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }   # each bank macro at full activity

# Clocks, by mode: the first entry that matches binds
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                          # scan shift, both clocks
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface and mode
[[timing.port]]
name = ["opd_*", "wb_*"]            # butterfly lanes, adjacent, west edge
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ls_*"]                     # load-store unit, across the core, south edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]                    # register port on reg_clk, east edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]                        # every other port and mode: scan, clocks, resets, shift
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Figures that the testbench prints (FIGURE read_latency, FIGURE radix4_stage_cycles)
[[goal]]
figure = "bench_read_latency"
max = 7

[[goal]]
figure = "bench_radix4_stage_cycles"
max = 135

# Outline at RTL freeze: the L's bounding box, 198.72 um square, from 46%
# starting utilization of the L rounded up to the 4.32 um step
[[goal]]
figure = "die_area_um2"
max = 39490
