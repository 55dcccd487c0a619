kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

# 3% at 1.25 times peak power, with peak power at 1.1 GHz; static drop is linear in current, so 2.4% at the workload's peak power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis: the 1 GHz figures of the specification scaled to 1.1 GHz
[power]
macro_mw.fakeram_256x64 = 2.75
macro_mw.fakeregfile_128x64 = 3.3

# crossings bounded by the faster clock's period
[timing]
max_delay_ns = 0.909

# core clock, 1.1 GHz speed grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# fronthaul clock, asynchronous to the core clock
[[timing.clock]]
name = ["fh_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fh_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# ingress, from the decoder that abuts the notch
[[timing.port]]
name = ["fh_t*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# beamformer read port, across the south channel; the distance is unchanged, so the budget is too
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# status port, to the controller across the die
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# scan ports, 30% of the period of the clock they are timed against
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clocks, resets and every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput in cycles, normalized to an engine width of 4 points per cycle
[[goal]]
figure = "cycles_per_id"
value = "bench_id_cycles * bench_engine_width / 4"
max = 64

[[goal]]
figure = "cycles_per_id_bf"
value = "bench_id_cycles_bf * bench_engine_width / 4"
max = 72

# the outline of the 1.0 GHz grade: 222.912 x 138.240 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 30816
